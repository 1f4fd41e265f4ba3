# Hand-off views of both levels

BUILD ?= build
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work

.PHONY: handoff check-faults-handoff

# Final databases after each level's ECO, the partition's views and the clock reports
# Point these at another build to write its views into this one.
HANDOFF_PORT_ECO ?= $(BUILD)/icp_port/eco
HANDOFF_TOP_ECO ?= $(BUILD)/taormina_icp/eco
HANDOFF_PORT_VIEWS ?= $(BUILD)/icp_port/final_views
HANDOFF_PORT_CLOCKS ?= $(BUILD)/icp_port
HANDOFF_TOP_CLOCKS ?= $(BUILD)/taormina_icp
HANDOFF_INPUTS = $(HANDOFF_PORT_ECO)/final.gds $(HANDOFF_TOP_ECO)/final.gds \
  $(addprefix $(HANDOFF_PORT_VIEWS)/,icp_port.lef icp_port_slow.lib icp_port_typ.lib icp_port_fast.lib) \
  $(addprefix $(HANDOFF_PORT_CLOCKS)/,clock_slow.txt clock_fast.txt) \
  $(addprefix $(HANDOFF_TOP_CLOCKS)/,clock_slow.txt clock_fast.txt)

# Sessions
# Each session loads one level on two threads, and two sessions run at once.
HANDOFF_THREADS = 2
HANDOFF_JOBS = 2
HANDOFF_LEVELS = icp_port taormina_icp
KLAYOUT ?= klayout
HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level), \
  .odb .def .gds .v .lef _slow.lib _typ.lib _fast.lib _slow.spef _fast.spef .func.sdc .shift.sdc \
  _clock_slow.txt _clock_fast.txt))

# Fail unless every file named is there and holds something
# $(1) files
define handoff_written
	@for file in $(1); do \
	  test -s $$file || { echo "HANDOFF FAIL: $$file was not written or is empty"; exit 1; }; \
	done
endef

# One session of the router's Tcl on one level, timed, with its log in the work folder
# $(1) level, $(2) script, $(3) name of the view, $(4) variables, $(5) files that it must write
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@echo "Handoff: writing $(3)"
	@rm -f $(5)
	@start=$$(date +%s); \
	  $(call flow_script,$(1),$(2),handoff_$(3),NUM_CORES=$(HANDOFF_THREADS) \
	    ICP_PORT_VIEWS=$(abspath $(HANDOFF_PORT_VIEWS)) $(4)) > $(HANDOFF_WORK)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(3).log; echo "HANDOFF FAIL: $(3), see $(HANDOFF_WORK)/$(3).log"; exit 1; }; \
	  echo "$(3) $$(( $$(date +%s) - start ))" >> $(HANDOFF_WORK)/seconds.txt; \
	  echo "Handoff: $(3) written in $$(( $$(date +%s) - start )) s"
	$(call handoff_written,$(5))
endef

# Views of one level
# $(1) level, $(2) its ECO folder, $(3) the folder of its clock reports, and for the top $(4) the partition's
# abstract and $(5) the partition and its number of copies, which the GDS must hold merged
# Every view is written from the copy of the database in the hand-off folder, so that all of them match it.
define handoff_level

# Routed database, DEF, GDS and netlist as the ECO left them
# The top's GDS already holds the partitions, merged when the ECO streamed it out. A GDS older than the DEF
# is left from an earlier ECO whose stream-out did not run, so it is refused.
$(HANDOFF)/$(1).odb $(HANDOFF)/$(1).def $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).v &: $(2)/final.def $(2)/final.gds \
  scripts/check_merged_gds.py
	@mkdir -p $(HANDOFF)
	@test ! $(2)/final.gds -ot $(2)/final.def || { echo "HANDOFF FAIL: $(2)/final.gds is older than final.def"; exit 1; }
	cp $(2)/final.odb $(HANDOFF)/$(1).odb
	cp $(2)/final.def $(HANDOFF)/$(1).def
	cp $(2)/final.gds $(HANDOFF)/$(1).gds
	cp $(2)/final.v $(HANDOFF)/$(1).v
	$$(call handoff_written,$(HANDOFF)/$(1).odb $(HANDOFF)/$(1).def $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).v)
	$(if $(5),$(KLAYOUT) -zz -r scripts/check_merged_gds.py -rd gds=$(HANDOFF)/$(1).gds -rd top=$(1) \
	  -rd partition=$(word 1,$(5)) -rd copies=$(word 2,$(5)) || { rm -f $(HANDOFF)/$(1).gds; exit 1; })

# Parasitics
# The kit's extraction rules hold one corner, so the fast file is the slow one's extraction.
$(HANDOFF)/$(1)_slow.spef $(HANDOFF)/$(1)_fast.spef &: $(HANDOFF)/$(1).odb flow/scripts/handoff_parasitics.tcl
	$$(call handoff_session,$(1),flow/scripts/handoff_parasitics.tcl,$(1)_parasitics,CORNERS=slow \
	  HANDOFF_DB=$$(abspath $(HANDOFF)/$(1).odb) HANDOFF_SPEF=$$(abspath $(HANDOFF)/$(1)_slow.spef),$(HANDOFF)/$(1)_slow.spef)
	cp $(HANDOFF)/$(1)_slow.spef $(HANDOFF)/$(1)_fast.spef

# Constraints of each mode, evaluated on the routed level
$(HANDOFF)/$(1).%.sdc: constraints/$(1).%.sdc $(HANDOFF)/$(1).odb $(HANDOFF)/$(1)_slow.spef \
  flow/scripts/handoff_constraints.tcl scripts/check_constraints.tcl $(wildcard constraints/$(1)*.sdc)
	$$(call handoff_session,$(1),flow/scripts/handoff_constraints.tcl,$(1)_$$*_constraints,CORNERS='slow fast' \
	  HANDOFF_DB=$$(abspath $(HANDOFF)/$(1).odb) HANDOFF_SPEF=$$(abspath $(HANDOFF)/$(1)_slow.spef) \
	  HANDOFF_MODE_SDC=$$(abspath $$<) HANDOFF_SDC=$$(abspath $$@),$$@)
	tclsh scripts/check_constraints.tcl $$@ || { rm -f $$@; exit 1; }

# Layout constraints without drivers, for the timing views
# They hold both modes' paths at the functional clocks, with scan_en free.
$(HANDOFF_WORK)/$(1).timing.sdc: constraints/$(1).flow.sdc $(HANDOFF)/$(1).odb $(HANDOFF)/$(1)_slow.spef \
  flow/scripts/handoff_constraints.tcl scripts/check_constraints.tcl $(wildcard constraints/$(1)*.sdc)
	$$(call handoff_session,$(1),flow/scripts/handoff_constraints.tcl,$(1)_layout_constraints,CORNERS='slow fast' \
	  HANDOFF_DB=$$(abspath $(HANDOFF)/$(1).odb) HANDOFF_SPEF=$$(abspath $(HANDOFF)/$(1)_slow.spef) \
	  HANDOFF_MODE_SDC=$$(abspath $$<) HANDOFF_SDC=$$(abspath $(HANDOFF_WORK)/$(1).flow.sdc),$(HANDOFF_WORK)/$(1).flow.sdc)
	grep -v '^set_driving_cell ' $(HANDOFF_WORK)/$(1).flow.sdc > $$@
	tclsh scripts/check_constraints.tcl $$@ no_drivers || { rm -f $$@; exit 1; }

# Timing view of each corner, one corner a session
$(HANDOFF)/$(1)_%.lib: $(HANDOFF)/$(1).odb $(HANDOFF)/$(1)_slow.spef $(HANDOFF_WORK)/$(1).timing.sdc \
  $(HANDOFF_PORT_VIEWS)/icp_port_%.lib flow/scripts/handoff_timing.tcl
	$$(call handoff_session,$(1),flow/scripts/handoff_timing.tcl,$(1)_$$*_timing,CORNERS=$$* \
	  HANDOFF_DB=$$(abspath $(HANDOFF)/$(1).odb) HANDOFF_SPEF=$$(abspath $(HANDOFF)/$(1)_slow.spef) \
	  HANDOFF_TIMING_SDC=$$(abspath $(HANDOFF_WORK)/$(1).timing.sdc) HANDOFF_LIB=$$(abspath $$@),$$@)

# Abstract, checked against the sides and supply pins of the specification
$(HANDOFF)/$(1).lef: $(HANDOFF)/$(1).odb $(HANDOFF)/$(1).def $(4) flow/scripts/handoff_abstract.tcl scripts/check_abstract.tcl
	$$(call handoff_session,$(1),flow/scripts/handoff_abstract.tcl,$(1)_abstract, \
	  HANDOFF_DB=$$(abspath $(HANDOFF)/$(1).odb) HANDOFF_LEF=$$(abspath $$@),$$@)
	tclsh scripts/check_abstract.tcl $(1) $$@ $(HANDOFF)/$(1).def $(4) || { rm -f $$@; exit 1; }

# Clock arrival reports of the routed level
$(HANDOFF)/$(1)_clock_%.txt: $(3)/clock_%.txt
	cp $$< $$@
	$$(call handoff_written,$$@)
endef

$(eval $(call handoff_level,icp_port,$(HANDOFF_PORT_ECO),$(HANDOFF_PORT_CLOCKS),,))
$(eval $(call handoff_level,taormina_icp,$(HANDOFF_TOP_ECO),$(HANDOFF_TOP_CLOCKS),$(HANDOFF)/icp_port.lef,icp_port 8))

# Every view, then a list of them with the seconds that each session took
# The levels' ECOs and clock reports are made first, one at a time, and the views two at a time.
handoff: $(HANDOFF_INPUTS)
	@rm -f $(HANDOFF_WORK)/seconds.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(HANDOFF_JOBS) $(HANDOFF_VIEWS)
	$(call handoff_written,$(HANDOFF_VIEWS))
	@echo "Handoff views in $(HANDOFF)"
	@ls -l $(HANDOFF_VIEWS) | awk '{ count = split($$NF, parts, "/"); printf "  %-32s %14d\n", parts[count], $$5 }'
	@test ! -s $(HANDOFF_WORK)/seconds.txt || { echo "Seconds a session"; awk '{ printf "  %-40s %6d\n", $$1, $$2 }' $(HANDOFF_WORK)/seconds.txt; }
	@echo "HANDOFF PASS"

# Each check on a faulty copy of a hand-off view, which it must refuse for its reason
# $(1) check command, $(2) log, $(3) pattern of the reason
define handoff_refused
	@! $(1) > $(2) 2>&1 || { echo "FAIL: the check passed $(2:.log=)"; exit 1; }
	@grep -m1 -E '$(3)' $(2) || { echo "FAIL: $(2) does not refuse the fault for its reason"; exit 1; }
endef

HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
check-faults-handoff: $(HANDOFF)/icp_port.lef $(HANDOFF)/icp_port.def $(HANDOFF)/taormina_icp.lef $(HANDOFF)/taormina_icp.def \
  $(HANDOFF)/taormina_icp.gds $(HANDOFF)/icp_port.func.sdc $(HANDOFF_WORK)/icp_port.flow.sdc scripts/check_abstract.tcl \
  scripts/check_constraints.tcl scripts/check_merged_gds.py
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	@echo "Fault 1: the partition's VDD pin moved up to M7"
	@sed '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER M6 ;/LAYER M7 ;/' $(HANDOFF)/icp_port.lef > $(HANDOFF_FAULTS)/supply.lef
	$(call handoff_refused,tclsh scripts/check_abstract.tcl icp_port $(HANDOFF_FAULTS)/supply.lef $(HANDOFF)/icp_port.def,\
	  $(HANDOFF_FAULTS)/supply.log,supply pin VDD is on M7, not on M6)
	@echo "Fault 2: the partition's phy_tx_data[0] moved to the north edge"
	@sed -E '/^  PIN phy_tx_data\[0\]$$/,/^  END phy_tx_data\[0\]$$/s/RECT .*/RECT 100 102.246 100.024 102.33 ;/' \
	  $(HANDOFF)/icp_port.lef > $(HANDOFF_FAULTS)/side.lef
	$(call handoff_refused,tclsh scripts/check_abstract.tcl icp_port $(HANDOFF_FAULTS)/side.lef $(HANDOFF)/icp_port.def,\
	  $(HANDOFF_FAULTS)/side.log,pin phy_tx_data\[0\] is on the north edge, not the south edge)
	@echo "Fault 3: the top's phy2_rx_data[0] moved under u_port5"
	@sed -E '/^  PIN phy2_rx_data\[0\]$$/,/^  END phy2_rx_data\[0\]$$/s/RECT .*/RECT 1100 0 1100.024 0.084 ;/' \
	  $(HANDOFF)/taormina_icp.lef > $(HANDOFF_FAULTS)/port.lef
	$(call handoff_refused,tclsh scripts/check_abstract.tcl taormina_icp $(HANDOFF_FAULTS)/port.lef $(HANDOFF)/taormina_icp.def \
	  $(HANDOFF)/icp_port.lef,$(HANDOFF_FAULTS)/port.log,pin phy2_rx_data\[0\] at x = 1100.012 um is outside)
	@echo "Fault 4: the constraints source the sign-off helper again"
	@{ cat $(HANDOFF)/icp_port.func.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_FAULTS)/source.sdc
	$(call handoff_refused,tclsh scripts/check_constraints.tcl $(HANDOFF_FAULTS)/source.sdc,\
	  $(HANDOFF_FAULTS)/source.log,sources another file)
	@echo "Fault 5: a budget given by a variable and a computed reference pin"
	@{ cat $(HANDOFF)/icp_port.func.sdc; \
	  echo 'set_input_delay $$phy_delay -clock [get_clocks {rxclk}] -max [get_ports {phy_rx_data[0]}]'; \
	  echo 'set_output_delay 300 {*}[at_mean_arrival lclk] -max [get_ports {scan_out[0]}]'; } > $(HANDOFF_FAULTS)/computed.sdc
	$(call handoff_refused,tclsh scripts/check_constraints.tcl $(HANDOFF_FAULTS)/computed.sdc,\
	  $(HANDOFF_FAULTS)/computed.log,reads a variable)
	@grep -m1 -E 'computes a value with at_mean_arrival' $(HANDOFF_FAULTS)/computed.log
	@echo "Fault 6: the clocks left ideal"
	@grep -v '^set_propagated_clock ' $(HANDOFF)/icp_port.func.sdc > $(HANDOFF_FAULTS)/ideal.sdc
	$(call handoff_refused,tclsh scripts/check_constraints.tcl $(HANDOFF_FAULTS)/ideal.sdc,\
	  $(HANDOFF_FAULTS)/ideal.log,clock lclk is not propagated)
	@echo "Fault 7: the timing views' constraints with their drivers"
	$(call handoff_refused,tclsh scripts/check_constraints.tcl $(HANDOFF_WORK)/icp_port.flow.sdc no_drivers,\
	  $(HANDOFF_FAULTS)/drivers.log,sets a driving cell)
	@echo "Fault 8: the top's GDS with an empty partition cell, as streamed without the partition's GDS"
	@printf 'import pya\nlayout = pya.Layout()\nlayout.read(source)\nlayout.cell("icp_port").clear()\nlayout.write(target)\n' \
	  > $(HANDOFF_FAULTS)/unmerge.py
	@$(KLAYOUT) -zz -r $(HANDOFF_FAULTS)/unmerge.py -rd source=$(HANDOFF)/taormina_icp.gds -rd target=$(HANDOFF_FAULTS)/unmerged.gds
	$(call handoff_refused,$(KLAYOUT) -zz -r scripts/check_merged_gds.py -rd gds=$(HANDOFF_FAULTS)/unmerged.gds \
	  -rd top=taormina_icp -rd partition=icp_port -rd copies=8,$(HANDOFF_FAULTS)/unmerged.log,cell icp_port in .* is empty)
	@rm -f $(HANDOFF_FAULTS)/unmerged.gds
	@echo "Every fault refused"
