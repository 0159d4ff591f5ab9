# Sakata-MLE layout settings for OpenROAD-flow-scripts

export DESIGN_NAME = mle
export DESIGN_NICKNAME = mle
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The SRAMs have only a typical view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Run settings
export NUM_CORES = 6
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# Floorplan
# A 2:1 core at 54% utilization of the first synthesis (about 10,500 um2 of
# cells and 8,427 um2 of macros), 488 rows high so that both core edges lie
# on the M4 track grid: 263.574 x 131.760 um at 54.4% (make outline). The die
# adds a margin of eight rows for the pins.
export DIE_AREA = 0 0 267.894 136.080
export CORE_AREA = 2.160 2.160 265.734 133.920
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TRACKER_BANK_PATTERN = *track*
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/port_regions.tcl
export PORT_REGION_WIDTH = 20
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_HALO = 1.0
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export TAP_DISTANCE = 24

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_global.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CORE_CHAINS = 7

# Spare groups on a 26 um array put every cell within 30 um of one: half
# the pitch in each direction, 26.4 um, to the group's centre, and at most
# 1.9 um from there to its farthest cell (Specification, Spare cells).
export SPARE_PITCH = 26
export SPARE_REACH = 28

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 50
export HOLD_SLACK_MARGIN = 15
# Repair aims 15 ps past the setup limit: a layout built to 0 read -3.6 ps at
# sign-off's extraction on the stage-6 result path.
export SETUP_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
