# tdfe flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
TOP = $(TDFE_ROOT)/flow/tdfe
# The engine's implementation views, from its routed database before its timing ECO; make passes them, and a
# trial can name a copy, so that it doesn't see them change.
ENGINE_VIEWS ?= $(TDFE_ROOT)/build/flow/tdfe_engine/views_impl

export DESIGN_NAME = tdfe
export DESIGN_NICKNAME = tdfe
export TDFE_SDC = $(TOP)/func.sdc
export SDC_FILE = $(TDFE_SDC)

# synthesis
# The engine is a hardened partition: synthesis leaves it a black box, and later stages read its views.
export VERILOG_FILES ?= $(sort $(wildcard $(TDFE_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(TDFE_ROOT)/rtl/engine/*.sv)) \
  $(sort $(wildcard $(TDFE_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = tdfe_engine
export SYNTH_CANONICALIZE_TCL = $(TOP)/synth_blackbox.tcl
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeram_256x64.lef $(MACRO_VIEWS)/lef/fakeregfile_128x64.lef \
  $(ENGINE_VIEWS)/tdfe_engine.lef
# The engine's memory wrappers stand among the sources, so synthesis reads their macro's view as well.
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeram_256x64.lib $(MACRO_VIEWS)/lib/NLDM/fakeregfile_128x64.lib \
  $(MACRO_VIEWS)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/tdfe_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/tdfe_engine_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/tdfe_engine_typical.lib

# floorplan
# Four engines and three 10 um channels wide, with 0.08 um to spare because place_macro moves each engine up to
# 0.048 um east onto the pin tracks: 17,009 sites, a 918.486 um core. With one site more, the last engine left
# a 0.13 um sliver of core east of it that the grid generator could not fill (PDN-0179 on M6). 879 rows high for 54% utilization: the
# 113,290 um2 of cells, macros and partitions of run top-route-7 plus four times the engine's growth to its 52%
# outline (925 um2 each) over 0.54, plus the keep-out and the core ring. The die is 920.646 x 239.49 um,
# 220,486 um2.
export DIE_AREA = 0 0 920.646 239.49
export CORE_AREA = 1.08 1.08 919.566 238.41
export MACRO_PLACEMENT_TCL = $(TOP)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(TOP)/pdn.tcl
export IO_CONSTRAINTS = $(TOP)/pins.tcl

# scan, in port order: two clk_core chains, each through two engines' chain 0, one clk_fe chain through
# every engine's chain 1, west to east, and one clk_reg chain
export TDFE_SCAN_CHAINS = {clk_core u_engine0:0 u_engine1:0} {clk_core u_engine2:0 u_engine3:0} \
  {clk_fe u_engine0:1 u_engine1:1 u_engine2:1 u_engine3:1} {clk_reg}

# placement, with a clustered buffer tree on scan_en after global placement
export POST_GLOBAL_PLACE_TCL = $(TOP)/place_post.tcl
export PLACE_DENSITY = 0.60
# The engines' abstracts block M1 to M6, so the placer's congestion estimate finds every tile above them
# overflowed (48% of the tiles) and inflates the top's cells without end. The top places for timing alone.
export GPL_ROUTABILITY_DRIVEN = 0

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP)/clock_pre.tcl
export POST_CTS_TCL = $(TOP)/clock_post.tcl

# routing, with the engine clock chains levelled again on a first global route
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP)/route_post.tcl

# GDS, with the engine's final layout, from its timing ECO (make passes it)
ENGINE_GDS ?= $(ENGINE_VIEWS)/../results/asap7/tdfe_engine/eco/6_final.gds
export ADDITIONAL_GDS = $(ENGINE_GDS)

# final report
export PRE_FINAL_REPORT_TCL = $(TOP)/final_pre.tcl
