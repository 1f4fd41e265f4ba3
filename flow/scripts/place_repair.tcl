# Timing repair after detailed placement

# Read the constraints again, so that repair sees the port budgets as written
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts [format "Before repair: slow setup WNS %.1f TNS %.1f" \
  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]

# Repair slew, load and fanout, then setup at the slow corner
repair_design
repair_timing -setup

# Repeat setup repair while a round gains, at most twice more
# A round ends early when its worst path looks out of reach, and leaves paths that a further round closes.
for {set round 2} {$round <= 3} {incr round} {
  set before [worst_slack -max -scene slow]
  if {$before >= 0} break
  repair_timing -setup
  puts [format "Setup repair round %d: slow setup WNS %.1f" $round [worst_slack -max -scene slow]]
  if {[worst_slack -max -scene slow] < $before + 1.0} break
}

# Take out repair buffers stacked at a driver, then size the cells that drive the rest
# Each round of setup repair can put a new buffer ahead of the last one at a weak driver instead of sizing it,
# so chains of up to eight buffers stand within a few um, each driving only the next. On the top of run 11
# such a chain at the allocator's grant register cost about 125 ps and missed setup by 11.5 ps after routing.
# Repeaters spaced along a wire are kept: only a buffer whose single load is another repair buffer within
# STACKED_BUFFER_REACH um goes.
if {[info exists ::env(STACKED_BUFFER_REACH)]} {
  set block [ord::get_db_block]
  set reach [expr {$::env(STACKED_BUFFER_REACH) * [$block getDbUnitsPerMicron]}]
  set stacked {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]]} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lappend loads [$sink getInst]
        }
      }
    }
    if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} continue
    lassign [$inst getLocation] x0 y0
    lassign [[lindex $loads 0] getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $reach} {
      lappend stacked [$inst getName]
    }
  }
  puts "Stacked repair buffers: [llength $stacked]"
  if {[llength $stacked]} {
    remove_buffers {*}$stacked
    estimate_parasitics -placement
    repair_timing -setup -skip_buffering
  }
}

# Legalize the new and resized cells
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "After repair: slow setup WNS %.1f TNS %.1f" \
  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
