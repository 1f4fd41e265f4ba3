# Standard-cell power drained and gated against full load

# Keep the including makefile's default goal
POWER_DEFAULT_GOAL := $(.DEFAULT_GOAL)

include tools/power.mk

# Final netlists and parasitics of both levels
POWER_TOP_NETLIST ?= $(BUILD)/taormina_icp/eco/final.v
POWER_TOP_SPEF ?= $(BUILD)/taormina_icp/eco/after.spef
POWER_PARTITION_NETLIST ?= $(BUILD)/icp_port/eco/final.v
POWER_PARTITION_SPEF ?= $(BUILD)/icp_port/eco/after.spef
POWER_PARTITION_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Limits, in % of the workload's standard-cell power and of the pins with activity
POWER_LIMIT_PCT = 15
POWER_COVERAGE_PCT = 95

# The activity run of one window takes about 12 minutes on two threads.
POWER_TIMEOUT = 2400
POWER = $(CHECKS)/power
POWER_FAULTS = $(CHECKS)/power_faults
POWER_BENCH_TOP = taormina_icp_tb
POWER_SCOPE = $(POWER_BENCH_TOP)/dut
POWER_BENCH = $(addprefix tb/,icp_ref_pkg.sv icp_scoreboard.sv icp_link_partner.sv icp_ahb_master.sv \
  icp_fabric_source.sv icp_fabric_sink.sv icp_tx_monitor.sv taormina_icp_tb.sv)
POWER_SCRIPTS = scripts/power_activity.sh scripts/cell_models.sh
POWER_ENVIRONMENT = $(CHECK_ENVIRONMENT) SIMULATOR_POWER_OPTIONS='$(SIMULATOR_POWER_OPTIONS)' \
  SIMULATOR_ACTIVITY='$(SIMULATOR_ACTIVITY)' SIMULATOR_ACTIVITY_SCOPE='$(SIMULATOR_ACTIVITY_SCOPE)' \
  SIMULATOR_ACTIVITY_FROM='$(SIMULATOR_ACTIVITY_FROM)' SIMULATOR_STOP='$(SIMULATOR_STOP)' \
  SIMULATOR_STATUS='$(SIMULATOR_STATUS)' SIMULATOR_STOPPED='$(SIMULATOR_STOPPED)' POWER_TIMEOUT='$(POWER_TIMEOUT)' \
  POWER_BENCH='$(POWER_BENCH)' POWER_BENCH_TOP='$(POWER_BENCH_TOP)' POWER_SCOPE='$(POWER_SCOPE)'

# Power of every window in one session of the top's flow, at the typical corner
# $(1) workload, $(2) GATED and $(3) SLEEP files without their .window or .saif, $(4) log name
power_ratio = timeout $(POWER_TIMEOUT) $(call flow_script,taormina_icp,scripts/power_ratio.tcl,$(4),FLOW_VARIANT=power \
  CORNERS=typ POWER_PARTITION=icp_port POWER_SCOPE=$(POWER_SCOPE) POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) \
  POWER_COVERAGE_PCT=$(POWER_COVERAGE_PCT) POWER_SDC=$(abspath constraints/taormina_icp.func.sdc) \
  POWER_LIBS='$(POWER_PARTITION_LIBS)' \
  POWER_TOP_NETLIST=$(abspath $(POWER_TOP_NETLIST)) POWER_TOP_SPEF=$(abspath $(POWER_TOP_SPEF)) \
  POWER_PARTITION_NETLIST=$(abspath $(POWER_PARTITION_NETLIST)) POWER_PARTITION_SPEF=$(abspath $(POWER_PARTITION_SPEF)) \
  POWER_WORKLOAD_WINDOW=$(abspath $(1).window) POWER_WORKLOAD_ACTIVITY=$(abspath $(1).saif) \
  POWER_GATED_WINDOW=$(abspath $(2).window) POWER_GATED_ACTIVITY=$(abspath $(2).saif) \
  POWER_SLEEP_WINDOW=$(abspath $(3).window) POWER_SLEEP_ACTIVITY=$(abspath $(3).saif))

.PHONY: check-power-ratio check-faults-power
check-power-ratio check-faults-power: private THREADS = $(CHECK_THREADS)

# Activity of every window on the final netlists
# GATED and SLEEP are windows of one run, test=sleep, which drains the block, gates the partitions, idles,
# then closes the center and route table gates as well and idles again.
POWER_WINDOWS = $(POWER)/workload.saif $(POWER)/gated.saif $(POWER)/sleep.saif
$(STAMPS)/power-activity.hash: $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) $(MACRO_MODELS) $(POWER_BENCH) \
  $(POWER_SCRIPTS) tools/power.mk tools/checks.mk
# The three runs go side by side, each on the simulator's two threads.
$(POWER_WINDOWS) &: $(STAMPS)/power-activity.hash
	@mkdir -p $(POWER)
	@$(POWER_ENVIRONMENT) scripts/power_activity.sh workload $(POWER) $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) & \
	  workload=$$!; \
	  $(POWER_ENVIRONMENT) scripts/power_activity.sh gated $(POWER) $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) +test=sleep & \
	  gated=$$!; \
	  $(POWER_ENVIRONMENT) scripts/power_activity.sh sleep $(POWER) $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) & \
	  sleep=$$!; \
	  status=0; for run in $$workload $$gated $$sleep; do wait $$run || status=1; done; exit $$status

check-power-ratio: $(POWER_WINDOWS) $(POWER_TOP_SPEF) $(POWER_PARTITION_SPEF) scripts/power_ratio.tcl
	@$(call power_ratio,$(POWER)/workload,$(POWER)/gated,$(POWER)/sleep,power_ratio) > $(POWER)/ratio.log 2>&1; status=$$?; \
	  grep -E '^(Power|POWER)' $(POWER)/ratio.log; \
	  [ $$status -ne 124 ] || echo "POWER RATIO FAIL: the power session took longer than $(POWER_TIMEOUT) s"; \
	  exit $$status

# The check on faulty inputs, which it must refuse for the stated reason
check-faults-power: $(POWER_WINDOWS) $(POWER_TOP_SPEF) $(POWER_PARTITION_SPEF) \
  scripts/power_ratio.tcl $(POWER_SCRIPTS)
	@rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)
	@echo "Fault 1: the workload's activity given for the sleep window too"
	@cp $(POWER)/workload.saif $(POWER_FAULTS)/same.saif
	@cp $(POWER)/sleep.window $(POWER_FAULTS)/same.window
	@! $(call power_ratio,$(POWER)/workload,$(POWER)/gated,$(POWER_FAULTS)/same,power_fault_same) > $(POWER_FAULTS)/same.log 2>&1
	@grep -E '^POWER RATIO FAIL: the sleep activity is identical to the workload activity' $(POWER_FAULTS)/same.log
	@echo "Fault 2: the sleep run is one that has no sleep window"
	@! $(POWER_ENVIRONMENT) scripts/power_activity.sh sleep $(POWER_FAULTS) $(POWER_TOP_NETLIST) \
	  $(POWER_PARTITION_NETLIST) +test=workload > $(POWER_FAULTS)/missing.log 2>&1
	@grep -E '^POWER ACTIVITY FAIL: sleep: the run printed no FIGURE sleep_from_ns' $(POWER_FAULTS)/missing.log
	@echo "Fault 3: the sleep window's end moved by 1000 ns"
	@cp $(POWER)/sleep.saif $(POWER_FAULTS)/short.saif
	@awk '$$2 == "sleep_to_ns" { $$3 += 1000 } { print }' $(POWER)/sleep.window > $(POWER_FAULTS)/short.window
	@! $(call power_ratio,$(POWER)/workload,$(POWER)/gated,$(POWER_FAULTS)/short,power_fault_short) > $(POWER_FAULTS)/short.log 2>&1
	@grep -E '^POWER RATIO FAIL: the sleep activity lasts .* but its window is' $(POWER_FAULTS)/short.log
	@echo "Fault 4: the partitions left out of the sleep activity"
	@awk '/^\(INSTANCE u_port/ { skip = 1; depth = 0 } skip { depth += gsub(/\(/, "("); depth -= gsub(/\)/, ")"); \
	  if (depth <= 0) skip = 0; next } { print }' $(POWER)/sleep.saif > $(POWER_FAULTS)/partial.saif
	@cp $(POWER)/sleep.window $(POWER_FAULTS)/partial.window
	@! $(call power_ratio,$(POWER)/workload,$(POWER)/gated,$(POWER_FAULTS)/partial,power_fault_partial) > $(POWER_FAULTS)/partial.log 2>&1
	@grep -E '^POWER RATIO FAIL: the sleep activity covers .* of the pins, under' $(POWER_FAULTS)/partial.log
	@echo "Fault 5: the workload's activity, recorded again, given for the sleep window"
	@sed 's/^(PROGRAM_NAME .*/&\n/' $(POWER)/workload.saif > $(POWER_FAULTS)/again.saif
	@cp $(POWER)/sleep.window $(POWER_FAULTS)/again.window
	@! $(call power_ratio,$(POWER)/workload,$(POWER)/gated,$(POWER_FAULTS)/again,power_fault_again) > $(POWER_FAULTS)/again.log 2>&1
	@grep -E '^POWER RATIO FAIL: the sleep activity lasts .* but its window is' $(POWER_FAULTS)/again.log
	@echo "Every fault refused"

.DEFAULT_GOAL := $(POWER_DEFAULT_GOAL)
