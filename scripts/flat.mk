# Flat timing of the block across its partitions

BUILD ?= build
STAMPS ?= $(BUILD)/stamps
FLAT = $(BUILD)/flat

.PHONY: flat-timing check-faults-flat

# Netlists, database and parasitics under test
# Point these at another build, such as a frozen copy, to time that instead.
FLAT_TOP_NETLIST ?= $(BUILD)/taormina_icp/eco/final.v
FLAT_TOP_SPEF ?= $(BUILD)/taormina_icp/eco/after.spef
FLAT_PORT_NETLIST ?= $(BUILD)/icp_port/eco/final.v
FLAT_PORT_DB ?= $(BUILD)/icp_port/eco/final.odb
FLAT_PORT_SPEF ?= $(FLAT)/icp_port.spef
FLAT_PORT_COPIES = $(foreach port,0 1 2 3 4 5 6 7,u_port$(port))

# Session settings
# Each session takes one thread and two run at once. A driver counts as unannotated only where its net has a
# load, and none may be at any level.
FLAT_CASES = func_slow func_fast shift_slow shift_fast
FLAT_PATHS = 5
FLAT_UNANNOTATED_LIMIT = 0
FLAT_TIMEOUT = 1800
FLAT_THREADS = 1

# Partition parasitics
# The top's SPEF is read as its ECO wrote it from the final database. The partition's is extracted here from
# the ECO database, so that it matches the netlist under test whatever views were written before the ECO.
# The kit has one set of extraction rules, so one file serves both corners.
$(STAMPS)/flat-port-spef.hash: $(FLAT_PORT_DB)
$(FLAT)/icp_port.spef: $(STAMPS)/flat-port-spef.hash scripts/flat_timing.tcl
	@mkdir -p $(@D)
	@echo "Flat timing: extracting the partition's parasitics from $(FLAT_PORT_DB)"
	@timeout $(FLAT_TIMEOUT) $(call flow_script,icp_port,scripts/flat_timing.tcl,flat_extract,NUM_CORES=$(FLAT_THREADS) CORNERS=slow \
	  FLAT_EXTRACT_DB=$(abspath $(FLAT_PORT_DB)) FLAT_EXTRACT_SPEF=$(abspath $@)) > $(FLAT)/extract.log 2>&1 \
	  || { tail -20 $(FLAT)/extract.log; rm -f $@; exit 1; }

# One session of a mode and a corner
# The top's own library lists carry the partition's timing view, which must not stand in for its netlist, so
# the session gets the cells and the four memories alone.
# $(1) mode, $(2) corner, $(3) report, $(4) inputs that replace those above
define flat_session
	timeout $(FLAT_TIMEOUT) $(call flow_script,taormina_icp,scripts/flat_timing.tcl,flat_$(notdir $(basename $(3))),NUM_CORES=$(FLAT_THREADS) \
	  CORNERS=$(2) SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(PORT_MEMORY_LIBS) $(TOP_MEMORY_LIBS)' \
	  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(PORT_MEMORY_LIBS) $(TOP_MEMORY_LIBS)' \
	  FLAT_MODE=$(1) FLAT_REPORT=$(abspath $(3)) FLAT_PATHS=$(FLAT_PATHS) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	  FLAT_SDC=$(abspath constraints/taormina_icp.$(1).sdc) FLAT_PORT_SDC=$(abspath constraints/icp_port.sdc) \
	  FLAT_PARTITION=icp_port FLAT_PARTITION_COPIES='$(FLAT_PORT_COPIES)' \
	  FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_PORT_NETLIST=$(abspath $(FLAT_PORT_NETLIST)) \
	  FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) FLAT_PORT_SPEF=$(abspath $(FLAT_PORT_SPEF)) $(4)) 2>&1 \
	  | tee $(basename $(3)).log | grep --line-buffered -E '^(Flat timing,|FAIL|PASS)'
endef

# Sessions of every mode and corner
# A session that ends with a verdict, PASS or FAIL, has done its work, and the summary judges the verdicts. One
# that stops without a verdict, by a crash or the time-out, fails here.
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) \
  $(wildcard constraints/taormina_icp*.sdc) constraints/icp_port.sdc scripts/flat_timing.tcl
$(STAMPS)/flat.hash: $(FLAT_INPUTS)
$(FLAT)/%.rpt: $(STAMPS)/flat.hash $(FLAT_PORT_SPEF)
	@mkdir -p $(@D)
	@rm -f $@
	@echo "Flat timing: $(subst _, mode at the ,$*) corner, log in $(FLAT)/$*.log"
	@-$(call flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@)
	@grep -qE '^(PASS|FAIL) ' $@ 2>/dev/null || { echo "FAIL $*: no verdict, see $(FLAT)/$*.log"; tail -5 $(FLAT)/$*.log; exit 1; }

# Every mode and corner, two sessions at once, and one table of their figures (ps)
flat-timing: $(FLAT_PORT_SPEF)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j2 $(FLAT_CASES:%=$(FLAT)/%.rpt)
	@{ printf "%-6s %-5s %10s %12s %7s %10s %12s %7s %8s  %s\n" mode corner setup_wns setup_tns fails \
	    hold_wns hold_tns fails seconds verdict; \
	  for case in $(FLAT_CASES); do sed -n 's/^Summary: //p' $(FLAT)/$$case.rpt; done; } > $(FLAT)/summary.txt
	@cat $(FLAT)/summary.txt
	@test $$(grep -c ' PASS$$' $(FLAT)/summary.txt) -eq $(words $(FLAT_CASES)) \
	  || { echo "FLAT TIMING FAIL: see $(FLAT)/*.rpt"; exit 1; }
	@echo "FLAT TIMING PASS"

# Each fault on a copy of the inputs, which the check must refuse for the stated reason
# The hold fault puts a delay cell into the clock of the register that ends the partition's worst inner hold
# path at the fast corner, as the good run found it.
# $(1) pattern of the verdict, $(2) report
define flat_refused
	@grep -qE '$(1)' $(2) || { echo "FAIL: $(2) does not refuse the fault for its reason"; exit 1; }
	@echo "Refused: $$(grep -oE '$(1)' $(2) | head -1)"
endef

FLAT_FAULTS = $(FLAT)/faults
check-faults-flat: $(FLAT)/func_fast.rpt
	@rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)/constraints
	@echo "Fault 1: the top's parasitics are missing"
	@-$(call flat_session,func,slow,$(FLAT_FAULTS)/missing.rpt,FLAT_TOP_SPEF=$(abspath $(FLAT_FAULTS)/final.spef))
	$(call flat_refused,^FAIL func slow: input: top parasitics .* is missing,$(FLAT_FAULTS)/missing.rpt)
	@echo "Fault 2: u_port3 names a module that no netlist holds"
	@sed 's/^ icp_port u_port3 (/ icp_port_unbuilt u_port3 (/' $(FLAT_TOP_NETLIST) > $(FLAT_FAULTS)/module.v
	@-$(call flat_session,func,slow,$(FLAT_FAULTS)/module.rpt,FLAT_TOP_NETLIST=$(abspath $(FLAT_FAULTS)/module.v))
	$(call flat_refused,^FAIL func slow: link: .*icp_port_unbuilt.*u_port3,$(FLAT_FAULTS)/module.rpt)
	@echo "Fault 3: the partition's SPEF keeps its first 100 nets alone"
	@awk '/^\*D_NET/ { nets++ } nets <= 100' $(FLAT_PORT_SPEF) > $(FLAT_FAULTS)/icp_port.spef
	@-$(call flat_session,func,slow,$(FLAT_FAULTS)/parasitics.rpt,FLAT_PORT_SPEF=$(abspath $(FLAT_FAULTS)/icp_port.spef))
	$(call flat_refused,parasitics: [0-9]+ drivers with a load have no parasitics in u_port0,$(FLAT_FAULTS)/parasitics.rpt)
	@echo "Fault 4: a false path from ports that do not exist"
	@cp constraints/taormina_icp*.sdc $(FLAT_FAULTS)/constraints
	@echo 'set_false_path -from [get_ports phy8_rx_data*]' >> $(FLAT_FAULTS)/constraints/taormina_icp.sdc
	@-$(call flat_session,func,slow,$(FLAT_FAULTS)/constraints.rpt,FLAT_SDC=$(abspath $(FLAT_FAULTS)/constraints/taormina_icp.func.sdc))
	$(call flat_refused,constraints: [^;]*phy8_rx_data[^;]*,$(FLAT_FAULTS)/constraints.rpt)
	@echo "Fault 5: a delay cell in the clock of a hold-critical register"
	@end=$$(sed -n 's/^  u_port0 .* -> u_port0\/\(.*\)\/[A-Za-z0-9]*$$/\1/p' $(FLAT)/func_fast.rpt); \
	  test -n "$$end" || { echo "FAIL: no inner hold path in $(FLAT)/func_fast.rpt"; exit 1; }; \
	  line=$$(grep -nF " \\$$end " $(FLAT_PORT_NETLIST) | head -1 | cut -d: -f1); \
	  clock=$$(sed -n "$${line}s/.*\.CLK(\([^)]*\)).*/\1/p" $(FLAT_PORT_NETLIST)); \
	  test -n "$$clock" || { echo "FAIL: no clock pin on the line of $$end"; exit 1; }; \
	  echo "Delay cell between $$clock and $$end"; \
	  sed -e "$${line}s/\.CLK([^)]*)/.CLK(flat_fault_clock)/" -e '0,/^ wire /s//  wire flat_fault_clock;\n wire /' \
	    -e "s/^endmodule/ HB4xp67_ASAP7_75t_R flat_fault_delay (.A($$clock), .Y(flat_fault_clock));\nendmodule/" \
	    $(FLAT_PORT_NETLIST) > $(FLAT_FAULTS)/hold.v
	@-$(call flat_session,func,fast,$(FLAT_FAULTS)/hold.rpt,FLAT_PORT_NETLIST=$(abspath $(FLAT_FAULTS)/hold.v))
	$(call flat_refused,hold: worst -[0-9.]+ ps at u_port[0-7]/[^ ]*/SI,$(FLAT_FAULTS)/hold.rpt)
	@echo "Every fault refused"
