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
# A 1.8:1 core for 52% utilization, sized from the routed cell area of run engine-route-2 (runs/engine-route-2.rst):
# 443 rows and 3,987 sites.
export DIE_AREA = 0 0 217.458 121.77
export CORE_AREA = 1.08 1.08 216.378 120.69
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
