# icp_port layout settings

ICP_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
ICP_BUILD ?= $(ICP_ROOT)/build/icp_port
ICP_SCRIPTS = $(ICP_ROOT)/flow/scripts

export DESIGN_NAME = icp_port
export DESIGN_NICKNAME = icp_port
export PLATFORM = asap7

# Design inputs
export SYNTH_NETLIST_FILES = $(ICP_BUILD)/synth/icp_port.v
export SDC_FILE = $(ICP_ROOT)/constraints/icp_port.flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries
# Flops and clock buffers take the first threshold; the other two serve repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The fixed outline is written by icp_port_outline.tcl, which reports the starting utilization.
-include $(ICP_BUILD)/outline.mk
export FOOTPRINT_TCL = $(ICP_SCRIPTS)/icp_port_pins.tcl
export POST_FLOORPLAN_TCL = $(ICP_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(ICP_SCRIPTS)/icp_port_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ICP_SCRIPTS)/icp_port_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# A low target density and a site of padding on each side of every cell spread the receive path, whose
# logic overflowed the horizontal layers at global route when packed to 0.62.
export PLACE_DENSITY = 0.56
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ICP_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ICP_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = 0 lclk 1 lclk 2 lclk 3 rxclk
export SCAN_BUFFER_VT = L

# Clock tree and after
# The memories join the register tree after it is built, and repair then sees the tree and port budgets.
export PRE_CTS_TCL = $(ICP_SCRIPTS)/pre_cts.tcl
export CTS_MEMORY_MASTERS = fakeram_256x64 fakeregfile_128x64
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ICP_SCRIPTS)/post_cts.tcl

# Repair margins
# Setup keeps 15 ps for the router's detours and the sign-off extraction, since repair to zero ended the
# routed partition 0.14 ps short at SS. Hold keeps 10 ps for flat timing, which reads a few ps worse than
# the partition alone.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10
