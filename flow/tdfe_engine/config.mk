# tdfe_engine flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
ENGINE = $(TDFE_ROOT)/flow/tdfe_engine

export DESIGN_NAME = tdfe_engine
export DESIGN_NICKNAME = tdfe_engine
export TDFE_SDC = $(ENGINE)/func.sdc
export SDC_FILE = $(TDFE_SDC)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(TDFE_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(TDFE_ROOT)/rtl/engine/*.sv))
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/fakeram7_64x256.lef $(MACRO_VIEWS)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/fakeram7_64x256.lib $(MACRO_VIEWS)/lib/NLDM/fakeregfile_128x64.lib

# floorplan
# The die at 1.8:1 for 52% utilization of the frozen design: 6,500 um2 of routed cells and 7,348 um2 of macros
# (run engine-eco-8) over 0.52 give a 26,631 um2 core, which with 1.08 um margins is a 27,371 um2 die. On the
# site grid that is a 222.102 x 123.39 um die, 27,405 um2 at 1.8000:1.
# The final RTL routes with 6,183 um2 of cells (engine-eco-15), 50.75% of that die's 449-row core. The core is
# therefore 442 rows of 4,036 sites (217.944 x 119.34 um, 26,009 um2) in the same die, about 2.1 um in from
# each edge: 52.02% on those cells, and 51.93% at global routing in a trial on this core.
export DIE_AREA = 0 0 222.102 123.39
export CORE_AREA = 2.106 1.89 220.05 121.23
export MACRO_PLACEMENT_TCL = $(ENGINE)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(ENGINE)/pdn.tcl
# Pins are placed at fixed places in the floorplan, which also makes the flow skip its pin placer.
export FOOTPRINT_TCL = $(ENGINE)/pins.tcl

# scan, one chain per clock domain, in port order
export TDFE_SCAN_CHAINS = clk_core clk_fe

# placement
export PLACE_DENSITY = 0.62

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Keep leaf clusters small, because the landing banks' gated nets got 50 um clusters and 110 ps of clock slew.
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 12
export PRE_CTS_TCL = $(ENGINE)/clock_pre.tcl
export POST_CTS_TCL = $(ENGINE)/clock_post.tcl

# routing
export MAX_ROUTING_LAYER = M6
