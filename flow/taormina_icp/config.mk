# taormina_icp layout settings

ICP_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
ICP_BUILD ?= $(ICP_ROOT)/build/taormina_icp
ICP_PORT_VIEWS ?= $(ICP_ROOT)/build/icp_port/final_views
ICP_SCRIPTS = $(ICP_ROOT)/flow/scripts

export DESIGN_NAME = taormina_icp
export DESIGN_NICKNAME = taormina_icp
export PLATFORM = asap7

# Design inputs
export SYNTH_NETLIST_FILES = $(ICP_BUILD)/synth/taormina_icp.v
export SDC_FILE = $(ICP_ROOT)/constraints/taormina_icp.flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries, with the partition's abstract and its view of each corner
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(ICP_PORT_VIEWS)/icp_port.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ICP_PORT_VIEWS)/icp_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ICP_PORT_VIEWS)/icp_port_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(ICP_PORT_VIEWS)/icp_port_typ.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The fixed outline and the strip's regions are written by taormina_icp_outline.tcl.
-include $(ICP_BUILD)/outline.mk
export FOOTPRINT_TCL = $(ICP_SCRIPTS)/taormina_icp_floorplan.tcl
export POST_FLOORPLAN_TCL = $(ICP_SCRIPTS)/scan_replace.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ICP_SCRIPTS)/taormina_icp_pdn.tcl
export POST_PDN_TCL = $(ICP_SCRIPTS)/taormina_icp_pdn_trim.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ICP_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ICP_SCRIPTS)/place_repair.tcl
export STACKED_BUFFER_REACH = 5
export SCAN_CHAINS = 32 lclk 33 lclk 34 fclk
export SCAN_BUFFER_VT = L

# Clock tree and after
# The trunk script builds the lclk trunk and names the nets below it for the tree builder, which reads
# CTS_ARGS only after it. The taps are matched to the partitions' registers after the tree and again on the
# global routes, from the partition's own clock report of the slow corner.
export PRE_CTS_TCL = $(ICP_SCRIPTS)/taormina_icp_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ICP_SCRIPTS)/taormina_icp_post_cts.tcl
export TRUNK_PARTITION_REPORT = icp_port $(ICP_ROOT)/build/icp_port/clock_slow.txt

# Global route
# The flow's repair on the global routes is skipped because its slew step also buffers nets against
# coupling, which no limit asks for: here it added 58,000 buffers on 45,000 nets and overflowed the band by
# 125,000 tracks. The hook repairs timing alone, after the trunk's taps are matched.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(ICP_SCRIPTS)/taormina_icp_grt_repair.tcl

# Repair margins
# Setup keeps 15 ps for the router's detours and the sign-off extraction, as in the partition. Hold keeps
# 10 ps because the partition's views model its pins' timing only at the boundary, and flat timing reads
# crossing paths a few ps worse.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10

# M8 and M9 carry no resistance in the platform, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(ICP_SCRIPTS)/layer_rc.tcl
