# Simulator options for the activity of a power window

# The simulator writes SAIF of the nets under a scope from a time on, and the run ends at a given time.
# Times are in ticks of the finest precision of the sources. The status file's second line tells how
# the run ended, as this word and the time of its last event when it stopped at the given time.
SIMULATOR_ACTIVITY = --activity
SIMULATOR_ACTIVITY_SCOPE = --activity-scope
SIMULATOR_ACTIVITY_FROM = --activity-from
SIMULATOR_STOP = -timeout
SIMULATOR_STATUS = --status-ended --status
SIMULATOR_STOPPED = timeout
SIMULATOR_POWER_OPTIONS = --build-threads $(CHECK_THREADS)
