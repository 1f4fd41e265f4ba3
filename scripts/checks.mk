# Project checks beside sign-off

# Keep the including makefile's default goal
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

include tools/checks.mk

BUILD ?= build
CHECKS = $(BUILD)/checks
CHECK_KIT = $(FLOW_HOME)/platforms/asap7
CHECK_TIMEOUT = 900

# Layouts under check
# Placed layouts until the routed ones are written; set these to the final netlists and DEFs for sign-off.
CHECK_PORT_NETLIST ?= $(BUILD)/icp_port/placed.v
CHECK_TOP_NETLIST ?= $(BUILD)/taormina_icp/placed.v
CHECK_PORT_DEF ?= $(BUILD)/icp_port/placed.def
CHECK_TOP_DEF ?= $(BUILD)/taormina_icp/placed.def
# Synthesized netlists, for the unknown-output check
CHECK_PORT_SYNTH ?= $(BUILD)/icp_port/synth/icp_port.v
CHECK_TOP_SYNTH ?= $(BUILD)/taormina_icp/synth/taormina_icp.v

# Sources and models for simulation
CELL_MODELS = $(CHECK_KIT)/verilog/stdcell
CELL_LEFS = $(foreach vt,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_MODELS = $(sort $(wildcard models/*.sv))
RTL_SOURCES = rtl/icp_pkg.sv $(sort $(filter-out rtl/icp_pkg.sv,$(wildcard rtl/*.sv)))

# Environment of the check scripts
CHECK_ENVIRONMENT = SIMULATOR='$(SIMULATOR)' SIMULATOR_OPTIONS='$(SIMULATOR_OPTIONS)' SIMULATOR_TOP='$(SIMULATOR_TOP)' \
  SIMULATOR_LIBRARY='$(SIMULATOR_LIBRARY)' SIMULATOR_DEFINE='$(SIMULATOR_DEFINE)' CHECK_TIMEOUT='$(CHECK_TIMEOUT)' \
  CELL_MODELS='$(CELL_MODELS)' CELL_LEFS='$(CELL_LEFS)' MACRO_MODELS='$(MACRO_MODELS)' RTL_SOURCES='$(RTL_SOURCES)'

SCAN_SCRIPTS = scripts/scan_shift.sh scripts/scan_chains.tcl scripts/scan_shift_tb.sv scripts/cell_models.sh
XPROP_SCRIPTS = scripts/xprop.sh scripts/xprop_tb.sv scripts/cell_models.sh

.PHONY: check-scan-port check-scan-top check-xprop check-slvt check-faults bench-depths bench-runs check-faults-bench

# Scan shift through every chain
check-scan-port: $(CHECK_PORT_NETLIST) $(MACRO_MODELS) $(SCAN_SCRIPTS)
	@$(CHECK_ENVIRONMENT) scripts/scan_shift.sh port $(CHECKS)/scan_port $(CHECK_PORT_NETLIST)

check-scan-top: $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(MACRO_MODELS) $(SCAN_SCRIPTS)
	@$(CHECK_ENVIRONMENT) scripts/scan_shift.sh top $(CHECKS)/scan_top $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)

# No unknown control output after reset, on the RTL and the synthesized netlists
check-xprop: $(CHECK_PORT_SYNTH) $(CHECK_TOP_SYNTH) $(RTL_SOURCES) $(MACRO_MODELS) $(XPROP_SCRIPTS)
	@$(CHECK_ENVIRONMENT) scripts/xprop.sh $(CHECKS)/xprop $(CHECK_PORT_SYNTH) $(CHECK_TOP_SYNTH)

# Partition bench at every receive FIFO depth that the interface allows, outside CI
BENCH_DEPTHS = 6 7 8
bench-depths: designs/icp_port.json $(RTL_SOURCES) $(MACRO_MODELS) $(wildcard tb/*.sv) scripts/bench_depths.sh scripts/cell_models.sh
	@$(CHECK_ENVIRONMENT) scripts/bench_depths.sh $(CHECKS)/bench_depths $(BENCH_DEPTHS)

# Every bench run of both levels: the design files' twelve each, which sign-off runs, and the run list's
BENCH_RUNS = $(CHECKS)/bench_runs
BENCH_SCRIPTS = scripts/bench_runs.sh scripts/cell_models.sh tb/bench_runs.txt
bench-runs: designs/icp_port.json designs/taormina_icp.json $(RTL_SOURCES) $(MACRO_MODELS) $(wildcard tb/*.sv) \
  $(BENCH_SCRIPTS)
	@$(CHECK_ENVIRONMENT) scripts/bench_runs.sh . $(BENCH_RUNS)

# The bench runner on inputs that it must refuse: a listed miss that passes, a run list line that it
# cannot read, and a design with a fault that only a run of the list finds
BENCH_FAULTS = $(CHECKS)/bench_faults
check-faults-bench: $(RTL_SOURCES) $(MACRO_MODELS) $(wildcard tb/*.sv) $(BENCH_SCRIPTS)
	@rm -rf $(BENCH_FAULTS) && mkdir -p $(BENCH_FAULTS)
	@echo "Fault 1: a run that passes, listed as a miss"
	@echo 'taormina_icp +test=reset_overlap miss=design_review_row_33' > $(BENCH_FAULTS)/miss.txt
	@! BENCH_ONLY=test=reset_overlap $(CHECK_ENVIRONMENT) scripts/bench_runs.sh . $(BENCH_FAULTS)/miss \
	  $(BENCH_FAULTS)/miss.txt > $(BENCH_FAULTS)/miss.log
	@grep -E '^  taormina_icp test=reset_overlap: pass, where design review row 33 lists it as a miss' $(BENCH_FAULTS)/miss.log
	@echo "Fault 2: a run list line with a word that the runner does not know"
	@echo 'taormina_icp +test=reset_overlap width=tb/icp_reset_meta.sv' > $(BENCH_FAULTS)/word.txt
	@! $(CHECK_ENVIRONMENT) scripts/bench_runs.sh . $(BENCH_FAULTS)/word $(BENCH_FAULTS)/word.txt > $(BENCH_FAULTS)/word.log
	@grep -E "^BENCH RUNS FAIL: run list: cannot read 'width=tb/icp_reset_meta.sv'" $(BENCH_FAULTS)/word.log
	@echo "Fault 3: a receiver that takes a good data flit after a gap for no loss, which sign-off's mutant check left alive"
	@mkdir -p $(BENCH_FAULTS)/gap && cp -r rtl tb designs models $(BENCH_FAULTS)/gap/
	@sed -i 's/(result_type == TYPE_DATA \&\& !duplicate)/1'"'"'b0/' $(BENCH_FAULTS)/gap/rtl/icp_rx_check.sv
	@! cmp -s rtl/icp_rx_check.sv $(BENCH_FAULTS)/gap/rtl/icp_rx_check.sv
	@! BENCH_ONLY=test=gap_loss $(CHECK_ENVIRONMENT) scripts/bench_runs.sh $(BENCH_FAULTS)/gap $(BENCH_FAULTS)/gap_runs \
	  tb/bench_runs.txt > $(BENCH_FAULTS)/gap.log
	@grep -E '^  icp_port test=gap_loss: FAIL' $(BENCH_FAULTS)/gap.log
	@echo "Every fault refused"

# SLVT share of standard cells at each level and over the block
SLVT_LEFS = $(foreach vt,R L SL,cells $(vt) $(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39 fakeregfile_64x64,block $(CHECK_KIT)/lef/$(ram).lef) \
  block $(BUILD)/icp_port/views/icp_port.lef
check-slvt: $(CHECK_PORT_DEF) $(CHECK_TOP_DEF) $(BUILD)/icp_port/views/icp_port.lef scripts/slvt_share.tcl
	@timeout $(CHECK_TIMEOUT) tclsh scripts/slvt_share.tcl limit 28 $(SLVT_LEFS) \
	  level icp_port $(CHECK_PORT_DEF) 8 level taormina_icp $(CHECK_TOP_DEF) 1

# Each check on a faulty copy of its input, which it must refuse for the stated reason
FAULTS = $(CHECKS)/faults
check-faults: $(CHECK_PORT_NETLIST) $(CHECK_PORT_DEF) $(CHECK_TOP_DEF) $(BUILD)/icp_port/synth/icp_port.v \
  $(CHECK_TOP_SYNTH) scripts/netlist_fault.tcl $(SCAN_SCRIPTS) $(XPROP_SCRIPTS) scripts/slvt_share.tcl
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	@tclsh scripts/scan_chains.tcl $(CHECK_PORT_NETLIST) icp_port $(FAULTS)/icp_port.chains > $(FAULTS)/trace.log
	@echo "Fault 1: chain 1 breaks in shift"
	@tclsh scripts/netlist_fault.tcl $(CHECK_PORT_NETLIST) $(FAULTS)/scan_enable.v scan_enable $(FAULTS)/icp_port.chains 1
	@! $(CHECK_ENVIRONMENT) scripts/scan_shift.sh port $(FAULTS)/scan_enable $(FAULTS)/scan_enable.v > $(FAULTS)/scan_enable.log
	@grep -E 'chain 1 .*FAIL' $(FAULTS)/scan_enable.log
	@echo "Fault 2: chain 1 inverts once more"
	@tclsh scripts/netlist_fault.tcl $(CHECK_PORT_NETLIST) $(FAULTS)/inverter.v inverter $(FAULTS)/icp_port.chains 1
	@! $(CHECK_ENVIRONMENT) scripts/scan_shift.sh port $(FAULTS)/inverter $(FAULTS)/inverter.v > $(FAULTS)/inverter.log
	@grep -E 'chain 1 .*ends (not )?inverting \(expected (not )?inverting\).*FAIL' $(FAULTS)/inverter.log
	@echo "Fault 3: chain 1 loses its first flop"
	@tclsh scripts/netlist_fault.tcl $(CHECK_PORT_NETLIST) $(FAULTS)/swap.v swap $(FAULTS)/icp_port.chains 1
	@! $(CHECK_ENVIRONMENT) scripts/scan_shift.sh port $(FAULTS)/swap $(FAULTS)/swap.v > $(FAULTS)/swap.log
	@grep -E 'scan flops are on no chain' $(FAULTS)/swap.log
	@echo "Fault 4: csr_ack has no reset"
	@tclsh scripts/netlist_fault.tcl $(BUILD)/icp_port/synth/icp_port.v $(FAULTS)/reset.v reset csr_ack
	@! $(CHECK_ENVIRONMENT) scripts/xprop.sh $(FAULTS)/xprop $(FAULTS)/reset.v $(CHECK_TOP_SYNTH) > $(FAULTS)/reset.log
	@grep -E 'Unknown output: csr_ack' $(FAULTS)/reset.log
	@echo "Fault 5: every placed cell SLVT"
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/s/(_ASAP7_75t_)(R|L) /\1SL /' $(CHECK_PORT_DEF) > $(FAULTS)/slvt.def
	@! tclsh scripts/slvt_share.tcl limit 28 $(SLVT_LEFS) level icp_port $(FAULTS)/slvt.def 8 \
	  level taormina_icp $(CHECK_TOP_DEF) 1 > $(FAULTS)/slvt.log
	@grep -E 'icp_port is above 28%' $(FAULTS)/slvt.log
	@echo "Every fault refused"

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
