# Taormina-ICP build

BUILD = build
STAMPS = $(BUILD)/stamps
include tools/tools.mk
include scripts/checks.mk
include model/model.mk
include scripts/bumps.mk
include scripts/flat.mk
include scripts/power.mk
include scripts/handoff.mk
.DEFAULT_GOAL := all

# Sources
RTL = rtl/icp_pkg.sv $(sort $(filter-out rtl/icp_pkg.sv,$(wildcard rtl/*.sv)))
PORT_SOURCES ?= $(addprefix rtl/,icp_pkg.sv icp_sync.sv icp_reset_sync.sv icp_clock_gate.sv icp_vc_ram.sv \
  icp_replay_ram.sv icp_rx_capture.sv icp_rx_framer.sv icp_rx_fifo.sv icp_rx_crc.sv icp_rx_check.sv \
  icp_vc_queues.sv icp_vc_buffer.sv icp_rx_path.sv icp_tx_buffer.sv icp_tx_crc.sv icp_tx_path.sv \
  icp_link_ctrl.sv icp_port_regs.sv icp_port.sv)
TOP_SOURCES ?= $(RTL)
PORT_MEMORY_LIBS = $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
TOP_MEMORY_LIBS = $(ASAP7_LIB)/fakeram7_2048x39.lib $(ASAP7_LIB)/fakeregfile_64x64.lib

PORT = $(BUILD)/icp_port
PORT_RESULTS = $(PORT)/flow/results/asap7/icp_port/base
TOP = $(BUILD)/taormina_icp
TOP_RESULTS = $(TOP)/flow/results/asap7/taormina_icp/base

.PHONY: all ci ci-port ci-checks ci-sources-port ci-sources-top synth-port floorplan-port place-port views-port final-views-port cts-port grt-port \
        route-port final-port eco-port check-port check-port-rotated check-port-supply-layer \
        check-placed-faults equiv-port equiv-placed-port early-port synth-top floorplan-top place-top check-top \
        early-top band-top clock-report-port cts-top grt-top route-top final-top eco-top clock-report-top \
        signoff signoff-port signoff-top signoff-scripts release-signoff doc-picture clean FORCE
all: place-top check-port check-top band-top

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so stages follow content, not dates.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

# Placed level against its constraints, macro places and supplies
# $(1) level, $(2) DEF, $(3) constraints, $(4) verdict file
check_placed = $(call flow_script,$(1),scripts/check_placed.tcl,check_placed,CHECK_DEF=$(abspath $(2)) \
  CHECK_SDC=$(abspath $(3)) CHECK_RESULT=$(abspath $(4)))

# Partition synthesis
synth-port: $(PORT)/synth/icp_port.v
$(STAMPS)/synth-port.hash: $(PORT_SOURCES) $(wildcard constraints/icp_port*.sdc) tools/synth.tcl tools/tools.mk
$(PORT)/synth/icp_port.v: $(STAMPS)/synth-port.hash
	$(call synthesize,icp_port,$(PORT_SOURCES),constraints/icp_port.flow.sdc,$(PORT)/synth,$(PORT_MEMORY_LIBS),)

# Partition floorplan: outline, macros, pins, scan flops, taps and grid
floorplan-port: $(PORT)/floorplan.odb
$(STAMPS)/floorplan-port.hash: $(PORT)/synth/icp_port.v $(wildcard constraints/icp_port*.sdc) tools/tools.mk \
  flow/icp_port/config.mk flow/scripts/icp_port_outline.tcl \
  flow/scripts/icp_port_macros.tcl flow/scripts/icp_port_pins.tcl flow/scripts/pin_util.tcl \
  flow/scripts/icp_port_pdn.tcl flow/scripts/scan_replace.tcl
$(PORT)/floorplan.odb: $(STAMPS)/floorplan-port.hash
	$(call hand_over,icp_port,$(PORT)/synth/icp_port.v,constraints/icp_port.flow.sdc)
	$(call flow_script,icp_port,flow/scripts/icp_port_outline.tcl,outline,OUTLINE_NETLIST=$(abspath $(PORT)/synth/icp_port.v) OUTLINE_OUT=$(abspath $(PORT)/outline.mk))
	$(call layout,icp_port,do-1_synth do-floorplan)
	$(call layout,icp_port,run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=floorplan_def \
	  ODB_FILE=$(abspath $(PORT_RESULTS)/2_floorplan.odb) DEF_FILE=$(abspath $(PORT)/floorplan.def))
	cp $(PORT_RESULTS)/2_floorplan.odb $@

# Partition placement with scan chains
place-port: $(PORT)/placed.odb
$(STAMPS)/place-port.hash: $(PORT)/floorplan.odb flow/icp_port/config.mk flow/scripts/scan_stitch.tcl \
  flow/scripts/place_repair.tcl flow/scripts/report_placed.tcl scripts/check_placed.tcl
$(PORT)/placed.odb: $(STAMPS)/place-port.hash
	$(call layout,icp_port,do-place)
	$(call flow_script,icp_port,flow/scripts/report_placed.tcl,report_placed,PLACED_OUT=$(abspath $(PORT)))
	$(call check_placed,icp_port,$(PORT)/placed.def,constraints/icp_port.flow.sdc,$(PORT)/placed_check.txt)
	cp $(PORT_RESULTS)/3_place.odb $@

# Partition views for the top, one corner a session
# The placed views let the top start; the final ones come from the routed partition with its clock tree.
# $(1) stage of the partition's database, $(2) the database, $(3) output folder
define write_views
	mkdir -p $(3)
	$(call flow_script,icp_port,flow/scripts/write_views.tcl,views_slow,CORNERS=slow VIEWS_STAGE=$(1) \
	  VIEWS_DB=$(abspath $(2)) VIEWS_OUT=$(abspath $(3)))
	$(call flow_script,icp_port,flow/scripts/write_views.tcl,views_typ,CORNERS=typ VIEWS_STAGE=$(1) \
	  VIEWS_DB=$(abspath $(2)) VIEWS_OUT=$(abspath $(3)))
	$(call flow_script,icp_port,flow/scripts/write_views.tcl,views_fast,CORNERS=fast VIEWS_STAGE=$(1) \
	  VIEWS_DB=$(abspath $(2)) VIEWS_OUT=$(abspath $(3)))
endef

# Picture of a layout, drawn by OpenROAD without a display
# $(1) level, $(2) DEF, $(3) image
picture = $(call layout,$(1),run RUN_SCRIPT=$(abspath flow/scripts/picture.tcl) RUN_LOG_NAME_STEM=picture \
  OPENROAD_EXE=$(shell command -v openroad) PICTURE_DEF=$(abspath $(2)) PICTURE_OUT=$(abspath $(3)) QT_QPA_PLATFORM=offscreen)

PORT_VIEWS = $(addprefix $(PORT)/views/,icp_port.lef icp_port_slow.lib icp_port_typ.lib icp_port_fast.lib)
views-port: $(PORT_VIEWS)
$(STAMPS)/views-port.hash: $(PORT)/placed.odb flow/icp_port/config.mk constraints/icp_port.sdc constraints/icp_port.flow.sdc \
  flow/scripts/write_views.tcl
$(PORT_VIEWS) &: $(STAMPS)/views-port.hash
	$(call write_views,3_place,$(PORT)/placed.odb,$(PORT)/views)

PORT_FINAL_VIEWS = $(addprefix $(PORT)/final_views/,icp_port.lef icp_port_slow.lib icp_port_typ.lib icp_port_fast.lib)
final-views-port: $(PORT_FINAL_VIEWS)
$(STAMPS)/final-views-port.hash: $(PORT)/eco/final.def constraints/icp_port.sdc constraints/icp_port.flow.sdc \
  flow/scripts/write_views.tcl
$(PORT_FINAL_VIEWS) &: $(STAMPS)/final-views-port.hash
	$(call write_views,6_final,$(PORT)/eco/final.odb,$(PORT)/final_views)

# Partition clock tree, with insertion delay and skew at both corners
cts-port: $(PORT)/cts.odb
$(STAMPS)/cts-port.hash: $(PORT)/placed.odb flow/icp_port/config.mk flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl \
  flow/scripts/report_clocks.tcl
$(PORT)/cts.odb: $(STAMPS)/cts-port.hash
	$(call layout,icp_port,do-cts)
	$(call flow_script,icp_port,flow/scripts/report_clocks.tcl,report_clocks_cts,CLOCKS_STAGE=4_cts \
	  CLOCKS_OUT=$(abspath $(PORT)/cts_clocks.txt))
	cp $(PORT_RESULTS)/4_cts.odb $@

# Partition global route, which must end without overflow before detailed routing starts
grt-port: $(PORT)/grt.odb
$(STAMPS)/grt-port.hash: $(PORT)/cts.odb flow/icp_port/config.mk
$(PORT)/grt.odb: $(STAMPS)/grt-port.hash
	$(call layout,icp_port,do-5_1_grt)
	$(call flow_script,icp_port,flow/scripts/report_clocks.tcl,report_clocks_grt,CLOCKS_STAGE=5_1_grt \
	  CLOCKS_OUT=$(abspath $(PORT)/grt_clocks.txt))
	cp $(PORT_RESULTS)/5_1_grt.odb $@

# Partition detailed route
route-port: $(PORT)/routed.odb
$(STAMPS)/route-port.hash: $(PORT)/grt.odb flow/icp_port/config.mk
$(PORT)/routed.odb: $(STAMPS)/route-port.hash
	$(call layout,icp_port,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(PORT_RESULTS)/5_route.odb $@

# Partition final database, DEF, GDS, netlist and picture
final-port: $(PORT)/final.def
$(STAMPS)/final-port.hash: $(PORT)/routed.odb flow/icp_port/config.mk flow/scripts/report_clocks.tcl flow/scripts/picture.tcl
$(PORT)/final.def $(PORT)/final.gds &: $(STAMPS)/final-port.hash
	$(call layout,icp_port,do-finish do-gds)
	cp $(PORT_RESULTS)/6_final.odb $(PORT)/final.odb
	cp $(PORT_RESULTS)/6_final.v $(PORT)/final.v
	cp $(PORT_RESULTS)/6_final.gds $(PORT)/final.gds
	cp $(PORT_RESULTS)/6_final.def $(PORT)/final.def
	$(call flow_script,icp_port,flow/scripts/report_clocks.tcl,report_clocks_final,CLOCKS_STAGE=6_final \
	  CLOCKS_OUT=$(abspath $(PORT)/final_clocks.txt))
	$(call picture,icp_port,$(PORT)/final.def,$(PORT)/icp_port.png)

# Partition hold ECO on the routed database
# It writes a folder of its own and leaves the routed partition as it is. The GDS is streamed by the flow
# from a variant whose last DEF is the ECO's.
PORT_ECO = $(PORT)/eco
PORT_ECO_RESULTS = $(PORT)/flow/results/asap7/icp_port/eco
eco-port: $(PORT_ECO)/final.gds
$(STAMPS)/eco-port.hash: $(PORT)/final.def flow/icp_port/config.mk flow/scripts/route_eco.tcl \
  $(wildcard constraints/icp_port*.sdc)
$(PORT_ECO)/final.def $(PORT_ECO)/final.gds &: $(STAMPS)/eco-port.hash
	$(call flow_script,icp_port,flow/scripts/route_eco.tcl,eco,FLOW_VARIANT=eco CORNERS='slow typ fast' \
	  ECO_SOURCE=$(abspath $(PORT)/final.odb) ECO_OUT=$(abspath $(PORT_ECO)))
	cp $(PORT_ECO)/final.def $(PORT_ECO_RESULTS)/6_final.def
	$(call layout,icp_port,FLOW_VARIANT=eco do-gds)
	cp $(PORT_ECO_RESULTS)/6_final.gds $(PORT_ECO)/final.gds

# Partition floorplan and scan check
check-port: $(PORT)/placed.odb scripts/check_floorplan.tcl
	$(call flow_script,icp_port,scripts/check_floorplan.tcl,check_floorplan,CHECK_DEF=$(abspath $(PORT)/placed.def) CHECK_FLOORPLAN_DEF=$(abspath $(PORT)/floorplan.def))

# Floorplan check on a layout with one memory turned by 90 degrees, which it must refuse
check-port-rotated: $(PORT)/placed.odb scripts/check_floorplan.tcl
	sed -E '0,/fakeregfile_128x64 \+ (FIXED|PLACED) \( ([0-9]+) ([0-9]+) \) FN/s//fakeregfile_128x64 + \1 ( \2 \3 ) W/' \
	  $(PORT)/placed.def > $(PORT)/rotated.def
	! $(call flow_script,icp_port,scripts/check_floorplan.tcl,check_rotated,CHECK_DEF=$(abspath $(PORT)/rotated.def) CHECK_FLOORPLAN_DEF=$(abspath $(PORT)/floorplan.def))

# Floorplan check on a layout with one VDD strap on M7, which it must refuse
check-port-supply-layer: $(PORT)/placed.odb scripts/check_floorplan.tcl
	sed -E '0,/^( *)\+ ROUTED M5 120 \+ SHAPE STRIPE/s//\1+ ROUTED M7 544 + SHAPE STRIPE ( 2000 2000 ) ( 2000 90000 )\n\1NEW M5 120 + SHAPE STRIPE/' \
	  $(PORT)/placed.def > $(PORT)/supply_layer.def
	grep -q 'ROUTED M7 544' $(PORT)/supply_layer.def
	! $(call flow_script,icp_port,scripts/check_floorplan.tcl,check_supply_layer,CHECK_DEF=$(abspath $(PORT)/supply_layer.def) CHECK_FLOORPLAN_DEF=$(abspath $(PORT)/floorplan.def))

# Placed check on five faulty copies of the partition, each of which it must refuse for its reason
PLACED_FAULTS = $(PORT)/placed_faults
check-placed-faults: $(PORT)/placed.odb scripts/check_placed.tcl
	rm -rf $(PLACED_FAULTS) && mkdir -p $(PLACED_FAULTS)/unconstrained $(PLACED_FAULTS)/unmatched
	@echo "Fault 1: phy_tx_data has no output delay"
	cp constraints/icp_port*.sdc $(PLACED_FAULTS)/unconstrained
	sed -i '/set_output_delay .*phy_tx_data/d' $(PLACED_FAULTS)/unconstrained/icp_port.sdc
	! $(call check_placed,icp_port,$(PORT)/placed.def,$(PLACED_FAULTS)/unconstrained/icp_port.flow.sdc,$(PLACED_FAULTS)/unconstrained.txt) \
	  > $(PLACED_FAULTS)/unconstrained.log
	grep -E '^FAIL endpoints' $(PLACED_FAULTS)/unconstrained.log
	@echo "Fault 2: a false path from a port that does not exist"
	cp constraints/icp_port*.sdc $(PLACED_FAULTS)/unmatched
	echo 'set_false_path -from [get_ports phy_rx_valid]' >> $(PLACED_FAULTS)/unmatched/icp_port.sdc
	! $(call check_placed,icp_port,$(PORT)/placed.def,$(PLACED_FAULTS)/unmatched/icp_port.flow.sdc,$(PLACED_FAULTS)/unmatched.txt) \
	  > $(PLACED_FAULTS)/unmatched.log
	grep -E '^FAIL constraints' $(PLACED_FAULTS)/unmatched.log
	@echo "Fault 3: a replay memory moved onto its neighbour"
	sed -E 's/^( *- u_tx\.u_replay_ram\.g_bank\\\[1\\\]\.u_ram fakeram_256x64 \+ FIXED \( )[0-9]+/\190000/' \
	  $(PORT)/placed.def > $(PLACED_FAULTS)/overlap.def
	! $(call check_placed,icp_port,$(PLACED_FAULTS)/overlap.def,constraints/icp_port.flow.sdc,$(PLACED_FAULTS)/overlap.txt) \
	  > $(PLACED_FAULTS)/overlap.log
	grep -E '^FAIL macros .*overlaps' $(PLACED_FAULTS)/overlap.log
	@echo "Fault 4: VDD reaches no cell"
	sed -E '/^ *- VDD \( PIN VDD \)/s/\( \* VDD \) //' $(PORT)/placed.def > $(PLACED_FAULTS)/supply.def
	! $(call check_placed,icp_port,$(PLACED_FAULTS)/supply.def,constraints/icp_port.flow.sdc,$(PLACED_FAULTS)/supply.txt) \
	  > $(PLACED_FAULTS)/supply.log
	grep -E '^FAIL supply pins' $(PLACED_FAULTS)/supply.log
	@echo "Fault 5: the VDD straps on M5 removed, so the rails are cut off from the supply pins"
	sed -E '/^ *- VDD /,/^ *- VSS /{/^ *NEW M5 120 /d}' $(PORT)/placed.def > $(PLACED_FAULTS)/grid.def
	! $(call check_placed,icp_port,$(PLACED_FAULTS)/grid.def,constraints/icp_port.flow.sdc,$(PLACED_FAULTS)/grid.txt) \
	  > $(PLACED_FAULTS)/grid.log
	grep -E '^FAIL grid VDD' $(PLACED_FAULTS)/grid.log
	@echo "Every fault refused"

# Partition netlist against the RTL, synthesized and placed
# The placed netlist is proved in functional mode, with scan_en at 0 and the scan outputs, which the RTL ties
# off, left out of both designs.
equiv-port: $(PORT)/synth/icp_port.v
	$(call prove,icp_port,$(PORT_SOURCES),$(PORT)/synth/icp_port.v,$(PORT)/synth/stages,$(PORT_MEMORY_LIBS),lclk rxclk,$(PORT)/equiv)

equiv-placed-port: $(PORT)/placed.odb
	$(call prove,icp_port,$(PORT_SOURCES),$(PORT)/placed.v,$(PORT)/synth/stages,$(PORT_MEMORY_LIBS),lclk rxclk,$(PORT)/equiv_placed,,scan_en=0,scan_out)

# Early sign-off of the placed partition
early-port: $(PORT)/placed.odb
	signoff run signoff/icp_port.toml --early $(PORT)/placed.def -j $(THREADS)

# Top synthesis with the partition as a black box
synth-top: $(TOP)/synth/taormina_icp.v
# The top is built against the routed partition's views. CI, which places the
# partition only, builds and checks it against the placed partition's views.
TOP_PORT_VIEWS ?= $(PORT)/final_views
$(STAMPS)/synth-top.hash: $(TOP_SOURCES) $(wildcard constraints/taormina_icp*.sdc) tools/synth.tcl tools/tools.mk \
  $(TOP_PORT_VIEWS)/icp_port_slow.lib
$(TOP)/synth/taormina_icp.v: $(STAMPS)/synth-top.hash
	$(call synthesize,taormina_icp,$(TOP_SOURCES),constraints/taormina_icp.flow.sdc,$(TOP)/synth,$(TOP_MEMORY_LIBS) $(abspath $(TOP_PORT_VIEWS)/icp_port_slow.lib),icp_port)

# Early sign-off of the synthesized top
early-top: $(TOP)/synth/taormina_icp.v $(addprefix $(TOP_PORT_VIEWS)/,icp_port.lef icp_port_slow.lib icp_port_typ.lib icp_port_fast.lib)
	signoff run signoff/taormina_icp.toml --early $(TOP)/synth/taormina_icp.v -D port_views=$(TOP_PORT_VIEWS) -j $(THREADS)

# Top floorplan: strip, partitions, memories, pins, scan flops, taps and grid
floorplan-top: $(TOP)/floorplan.odb
$(STAMPS)/floorplan-top.hash: $(TOP)/synth/taormina_icp.v $(PORT)/final_views/icp_port.lef \
  $(PORT)/final_views/icp_port_slow.lib $(PORT)/final_views/icp_port_fast.lib $(wildcard constraints/taormina_icp*.sdc) \
  tools/tools.mk flow/taormina_icp/config.mk \
  flow/scripts/taormina_icp_outline.tcl flow/scripts/taormina_icp_floorplan.tcl flow/scripts/taormina_icp_macros.tcl \
  flow/scripts/taormina_icp_pins.tcl flow/scripts/taormina_icp_regions.tcl flow/scripts/pin_util.tcl \
  flow/scripts/taormina_icp_pdn.tcl flow/scripts/taormina_icp_pdn_trim.tcl flow/scripts/scan_replace.tcl
$(TOP)/floorplan.odb: $(STAMPS)/floorplan-top.hash
	$(call hand_over,taormina_icp,$(TOP)/synth/taormina_icp.v,constraints/taormina_icp.flow.sdc)
	$(call flow_script,taormina_icp,flow/scripts/taormina_icp_outline.tcl,outline,OUTLINE_OUT=$(abspath $(TOP)/outline.mk))
	$(call layout,taormina_icp,do-1_synth do-floorplan)
	$(call layout,taormina_icp,run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=floorplan_def \
	  ODB_FILE=$(abspath $(TOP_RESULTS)/2_floorplan.odb) DEF_FILE=$(abspath $(TOP)/floorplan.def))
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# Top placement with scan chains
place-top: $(TOP)/placed.odb
$(STAMPS)/place-top.hash: $(TOP)/floorplan.odb flow/taormina_icp/config.mk flow/scripts/scan_stitch.tcl \
  flow/scripts/place_repair.tcl flow/scripts/report_placed.tcl scripts/check_placed.tcl
$(TOP)/placed.odb: $(STAMPS)/place-top.hash
	$(call layout,taormina_icp,do-place)
	$(call flow_script,taormina_icp,flow/scripts/report_placed.tcl,report_placed,PLACED_OUT=$(abspath $(TOP)))
	$(call check_placed,taormina_icp,$(TOP)/placed.def,constraints/taormina_icp.flow.sdc,$(TOP)/placed_check.txt)
	cp $(TOP_RESULTS)/3_place.odb $@

# Partition clock arrival of each corner, which the top's trunk balance and clock report read
PORT_CLOCK_REPORTS = $(PORT)/clock_slow.txt $(PORT)/clock_fast.txt
clock-report-port: $(PORT_CLOCK_REPORTS)
$(PORT)/clock_%.txt: $(PORT)/final_views/icp_port_%.lib constraints/icp_port.func.sdc constraints/icp_port.sdc \
  scripts/clock_report.tcl
	$(call flow_script,icp_port,scripts/clock_report.tcl,clock_report_$*,CORNERS=$* \
	  CLOCK_REPORT_DB=$(abspath $(PORT)/eco/final.odb) CLOCK_REPORT_SDC=$(abspath constraints/icp_port.func.sdc) \
	  CLOCK_REPORT_SPEF=$(abspath $(PORT)/final_views/icp_port_$*.spef) CLOCK_REPORT_OUT=$(abspath $@))

# Top clock tree on the lclk trunk, with the taps matched to the partitions' registers
cts-top: $(TOP)/cts.odb
$(STAMPS)/cts-top.hash: $(TOP)/placed.odb $(PORT)/clock_slow.txt flow/taormina_icp/config.mk \
  flow/scripts/taormina_icp_trunk.tcl flow/scripts/taormina_icp_trunk_balance.tcl flow/scripts/post_cts.tcl \
  flow/scripts/taormina_icp_post_cts.tcl
$(TOP)/cts.odb: $(STAMPS)/cts-top.hash
	$(call layout,taormina_icp,do-cts)
	cp $(TOP_RESULTS)/4_cts.odb $@

# Top global route, with the taps matched again on the global routes
grt-top: $(TOP)/grt.odb
$(STAMPS)/grt-top.hash: $(TOP)/cts.odb flow/taormina_icp/config.mk flow/scripts/taormina_icp_trunk_balance.tcl \
  flow/scripts/taormina_icp_grt_repair.tcl
$(TOP)/grt.odb: $(STAMPS)/grt-top.hash
	$(call layout,taormina_icp,do-5_1_grt)
	cp $(TOP_RESULTS)/5_1_grt.odb $@

# Top detailed route
route-top: $(TOP)/routed.odb
$(STAMPS)/route-top.hash: $(TOP)/grt.odb flow/taormina_icp/config.mk
$(TOP)/routed.odb: $(STAMPS)/route-top.hash
	$(call layout,taormina_icp,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(TOP_RESULTS)/5_route.odb $@

# Top final database, DEF, GDS, netlist and picture
final-top: $(TOP)/final.def
$(STAMPS)/final-top.hash: $(TOP)/routed.odb $(PORT)/eco/final.gds flow/taormina_icp/config.mk flow/scripts/picture.tcl
$(TOP)/final.def $(TOP)/final.gds &: $(STAMPS)/final-top.hash
	$(call layout,taormina_icp,do-finish do-gds ADDITIONAL_GDS=$(abspath $(PORT)/eco/final.gds))
	cp $(TOP_RESULTS)/6_final.odb $(TOP)/final.odb
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP)/final.spef
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final.def
	$(call picture,taormina_icp,$(TOP)/final.def,$(TOP)/taormina_icp.png)

# Top slew and hold ECO on the routed database, with the partition's GDS merged again
# The slew limit is the kit's 320 ps, with 5% in hand for the sign-off extraction.
TOP_ECO = $(TOP)/eco
TOP_ECO_RESULTS = $(TOP)/flow/results/asap7/taormina_icp/eco
eco-top: $(TOP_ECO)/final.gds
$(STAMPS)/eco-top.hash: $(TOP)/final.def $(PORT)/eco/final.gds flow/taormina_icp/config.mk flow/scripts/route_eco.tcl \
  $(wildcard constraints/taormina_icp*.sdc)
$(TOP_ECO)/final.def $(TOP_ECO)/final.gds &: $(STAMPS)/eco-top.hash
	$(call flow_script,taormina_icp,flow/scripts/route_eco.tcl,eco,FLOW_VARIANT=eco CORNERS='slow fast' \
	  ECO_SOURCE=$(abspath $(TOP)/final.odb) ECO_OUT=$(abspath $(TOP_ECO)) ECO_SLEW=1 ECO_MAX_SLEW=320 ECO_SLEW_MARGIN=5 \
	  ECO_SETUP=1 ECO_SETUP_MARGIN=5)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO)/final.def $(TOP_ECO_RESULTS)/6_final.def
	$(call layout,taormina_icp,FLOW_VARIANT=eco do-gds ADDITIONAL_GDS=$(abspath $(PORT)/eco/final.gds))
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO)/final.gds
	$(call picture,taormina_icp,$(TOP_ECO)/final.def,$(TOP)/taormina_icp.png)

# Top clock arrival of each corner, over the partitions' registers too
TOP_CLOCK_REPORTS = $(TOP)/clock_slow.txt $(TOP)/clock_fast.txt
clock-report-top: $(TOP_CLOCK_REPORTS)
$(TOP)/clock_%.txt: $(TOP_ECO)/final.def $(PORT)/clock_%.txt constraints/taormina_icp.func.sdc constraints/taormina_icp.sdc \
  scripts/clock_report.tcl
	$(call flow_script,taormina_icp,scripts/clock_report.tcl,clock_report_$*,CORNERS=$* \
	  CLOCK_REPORT_DB=$(abspath $(TOP_ECO)/final.odb) CLOCK_REPORT_SDC=$(abspath constraints/taormina_icp.func.sdc) \
	  CLOCK_REPORT_SPEF=$(abspath $(TOP_ECO)/after.spef) CLOCK_REPORT_PARTITIONS="icp_port $(abspath $(PORT)/clock_$*.txt)" \
	  CLOCK_REPORT_OUT=$(abspath $@))

# Top floorplan and scan check
check-top: $(TOP)/placed.odb scripts/check_floorplan.tcl
	$(call flow_script,taormina_icp,scripts/check_floorplan.tcl,check_floorplan,CHECK_DEF=$(abspath $(TOP)/placed.def) CHECK_FLOORPLAN_DEF=$(abspath $(TOP)/floorplan.def))

# Repeated wire in the band
band-top: $(TOP)/placed.odb flow/scripts/band_wire.tcl
	$(call flow_script,taormina_icp,flow/scripts/band_wire.tcl,band_wire,BAND_OUT=$(abspath $(TOP)/band_wire.txt) \
	  BAND_SYNTH=$(abspath $(TOP)/synth/taormina_icp.v))

# Sign-off from a clean checkout
# Both levels are built to GDS with their ECOs, each gets its whole sign-off, and the project's own checks
# measure what sign-off does not on the final netlists, layouts and RTL. Run it with make -k to see every miss.
FINAL_CHECKS = CHECK_PORT_NETLIST=$(PORT)/eco/final.v CHECK_TOP_NETLIST=$(TOP_ECO)/final.v \
  CHECK_PORT_DEF=$(PORT)/eco/final.def CHECK_TOP_DEF=$(TOP_ECO)/final.def
# The partition's sign-off runs beside the top's layout and ECO, and the top's sign-off beside the project's
# checks, at fixed thread counts that fill 14 cores. The top's run reads the partition's, so it starts after it.
SIGNOFF_JOBS = $(THREADS)
SCRIPT_THREADS = $(THREADS)
signoff:
	$(MAKE) eco-port
	$(MAKE) -j 2 signoff-port eco-top SIGNOFF_JOBS=6
	$(MAKE) -j 2 -k signoff-top signoff-scripts SIGNOFF_JOBS=11 SCRIPT_THREADS=3

signoff-port: eco-port
	signoff run signoff/icp_port.toml -j $(SIGNOFF_JOBS) --record

signoff-top: eco-top $(PORT_FINAL_VIEWS) bump-sources
	signoff run signoff/taormina_icp.toml -j $(SIGNOFF_JOBS) --record

# Release bars on the same databases, after make signoff has recorded their figures
# Nothing may stand open in signoff/pending. Each run keeps its own folder beside the recorded one.
release-signoff:
	signoff run signoff/icp_port.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/icp_port_release
	signoff run signoff/taormina_icp.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/taormina_icp_release

signoff-scripts: eco-port eco-top
	$(MAKE) -k $(FINAL_CHECKS) THREADS=$(SCRIPT_THREADS) clock-report-port clock-report-top check-port \
	  check-port-supply-layer check-top check-scan-port check-scan-top check-xprop check-slvt check-faults flat-timing \
	  check-faults-flat check-power-ratio check-faults-power bench-runs check-faults-bench

# The README's picture: the routed top after its ECO, scaled to 1,000 pixels (outside make signoff)
doc-picture: $(TOP_ECO)/final.gds
	convert $(TOP)/taormina_icp.png -resize 1000x doc/layout.png

# Continuous integration
# Sources and benches at both levels, then the partition through placement with its proof and checks, then
# the top's synthesized netlist against its constraints.
# The top's sources take about half of the time, so they run beside the rest, which runs in order.
# CI stops at the partition's placement, so the top is built against the placed partition's views
CI_TOP_THREADS = 6
ci:
	$(MAKE) -j 2 ci-sources-top ci-port
	@echo "CI PASS"

ci-port:
	$(MAKE) -j 1 ci-checks TOP_PORT_VIEWS=$(PORT)/views

ci-checks: ci-sources-port bench-runs check-faults-bench place-port check-port equiv-placed-port early-port check-xprop \
  check-scan-port early-top

ci-sources-port:
	mkdir -p $(BUILD)
	signoff run signoff/icp_port.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_icp_port -j $(THREADS)

ci-sources-top:
	mkdir -p $(BUILD)
	signoff run signoff/taormina_icp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_taormina_icp -j $(CI_TOP_THREADS)

clean:
	rm -rf $(PORT) $(TOP) $(STAMPS)

