# asap7 settings for both levels

export PLATFORM = asap7
# read by the constraints, which hold scan_en only at sign-off
export TDFE_FLOW = 1
export TDFE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MACRO_VIEWS = $(FLOW_HOME)/platforms/asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Leave full adders to abc: the kit's FAx1 and HAxp5 chains were too slow for a 1111 ps clock.
export ADDER_MAP_FILE =

# timing corners, each with the macros' typical views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(TDFE_ROOT)/flow/common/wire_rc.tcl

# floorplan
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TIE_SEPARATION = 5

# scan: flops swapped after the floorplan, chains stitched by location after global placement
# (flow/common/place_post.tcl), which the engine reaches with every pin already fixed
export POST_FLOORPLAN_TCL = $(TDFE_ROOT)/flow/common/scan_swap.tcl
export TDFE_SCAN_REPORT = $(REPORTS_DIR)/scan_chains.txt

# placement, with the supply pins of repair buffers joined after each step
export PRE_GLOBAL_PLACE_TCL = $(TDFE_ROOT)/flow/common/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TDFE_ROOT)/flow/common/place_post.tcl
export POST_RESIZE_TCL = $(TDFE_ROOT)/flow/common/supply.tcl
export POST_DETAIL_PLACE_TCL = $(TDFE_ROOT)/flow/common/supply.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
# Repair slew and load a fifth inside the limits, because detailed routing lengthens nets after the last repair.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree, repaired in each level's own hook after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
# Repair aims past the freeze margins of 50 ps setup at SS and 10 ps hold at FF, because the second routed
# engine ended 20 ps of hold short of its flow margin, and flat timing reads hold inside an engine 4 to 6 ps worse.
export HOLD_SLACK_MARGIN = 30
export SETUP_SLACK_MARGIN = 60

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# GDS
# The kit's fakeram and fakeregfile macros have no layout, so their cells stay empty in the merged GDS.
export GDS_ALLOW_EMPTY = fake.*
