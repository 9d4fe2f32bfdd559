# Flow stages of each level, run through the ORFS makefile

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

WORK ?= build/flow
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# RTL_DIR can name a copy of a committed tree under build/, so that a run doesn't read files being edited.
RTL_DIR ?= rtl
ENGINE_RTL ?= $(sort $(wildcard $(RTL_DIR)/common/*.sv)) $(sort $(wildcard $(RTL_DIR)/engine/*.sv))
TOP_RTL ?= $(ENGINE_RTL) $(sort $(wildcard $(RTL_DIR)/top/*.sv))

# The top is built on the engine's implementation views, written from the engine's routed database before its
# timing ECO, so that the top's build runs beside the ECO. Its finish waits for the ECO and merges the engine's
# final layout; the top's sign-off and its port-skew and margin checks read the final views, from the ECO.
ENGINE_VIEWS ?= $(CURDIR)/$(WORK)/tdfe_engine/views_impl
ENGINE_FINAL_VIEWS = $(CURDIR)/$(WORK)/tdfe_engine/views
ENGINE_GDS ?= $(CURDIR)/$(WORK)/tdfe_engine/results/asap7/tdfe_engine/$(VIEW_VARIANT)/6_final.gds

# ORFS make command for a level
# The platform overwrites DONT_USE_CELLS, so it goes on the command line. The engine's final report first makes
# its names legal for the SPEF reader (the top's final_pre.tcl does the same). Detailed routing stops at its 15th
# iteration: the fifth engine routing had its last 2 violations at the 8th, and was stopped in its 53rd, 2 h 30 min
# later, with the same 2.
orfs = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(WORK)/$(1) TDFE_ROOT=$(CURDIR) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(addprefix $(CURDIR)/,$(2))" \
  DETAILED_ROUTE_END_ITERATION=15 $(if $(filter tdfe_engine,$(1)),PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/common/final_names.tcl) \
  ENGINE_VIEWS=$(ENGINE_VIEWS) ENGINE_GDS=$(ENGINE_GDS)
results = $(WORK)/$(1)/results/asap7/$(1)/base
eco_results = $(WORK)/$(1)/results/asap7/$(1)/eco
# the stage and results folder of a level's final database: the engine's comes from its timing ECO
final_stage = $(if $(filter tdfe_engine,$(1)),eco,finish)
final_results = $(if $(filter tdfe_engine,$(1)),$(call eco_results,$(1)),$(call results,$(1)))

# result, ORFS targets and ORFS stage names of each stage
netlist_result = 1_2_yosys.v
netlist_targets = do-yosys-canonicalize do-yosys
netlist_stages = synth
synth_result = 1_synth.odb
synth_targets = do-1_synth
synth_stages = synth
floorplan_result = 2_floorplan.odb
floorplan_targets = do-floorplan
floorplan_stages = floorplan
gplace_result = 3_3_place_gp.odb
gplace_targets = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
gplace_stages = place
place_result = 3_place.odb
place_targets = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
place_stages = place
cts_result = 4_cts.odb
cts_targets = do-cts
cts_stages = cts
grt_result = 5_1_grt.odb
grt_targets = do-5_1_grt
grt_stages = grt
route_result = 5_route.odb
route_targets = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
route_stages = route
finish_result = 6_final.gds
finish_targets = do-finish do-gds
finish_stages = final

# stage LEVEL STAGE PREVIOUS RTL FILES NEEDS
# A stage runs again when its key, the content of its settings, scripts and input database, changes.
define stage
$(WORK)/$(1)/$(2).key: FORCE $(if $(3),$(WORK)/$(1)/$(3).done) $(6)
	@ORFS_MAKE='$(call orfs,$(1),$(4))' flow/key.py $$@ $($(2)_stages) $(5) $(if $(3),$(call results,$(1))/$($(3)_result))

$(WORK)/$(1)/$(2).done: $(WORK)/$(1)/$(2).key
	$(call stage_command,$(1),$(2),$(4))
	test -s $(call results,$(1))/$($(2)_result)
	touch $$@
endef

# stage_command LEVEL STAGE RTL: the level's own recipe for the stage, LEVEL_STAGE_recipe, called with the RTL, or
# else the stage's ORFS targets
stage_command = $(if $(value $(1)_$(2)_recipe),$(call $(1)_$(2)_recipe,$(3)),$(call orfs,$(1),$(3)) $($(2)_targets))

# The top's finish repairs the routed database once more before its final report, with the engine's final views:
# top-route-10's partial sign-off on routed parasitics found hold 12.1 ps short at SS on 15 tap FIFO entries,
# whose gated branch is clocked 146 ps after the launching registers, 10.8 ps short at FF on 13 inputs of the
# engines, whose final views differ from the implementation views that the top was built on, 22 pins over the
# data slew limit at SS and 2 register clock pins at 103 ps at TT. After the fill step and the final report's
# name fixes (flow/tdfe/finish_names.tcl), the routing is extracted in a session of its own
# (flow/common/eco_extract.tcl), repaired on those parasitics by the engine's later ECO rounds' script
# (flow/common/eco_fix.tcl: clock pins over 75 ps at SS get a buffer of their own, then slew, setup to 0 ps and
# hold to 15 ps), and only the nets that it changes are routed again (flow/eco_route.sh).
top_final_orfs = $(call orfs,tdfe,$(1)) ENGINE_VIEWS=$(ENGINE_FINAL_VIEWS)
tdfe_finish_recipe = $(call top_final_orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc && \
  $(call top_final_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/tdfe/finish_names.tcl RUN_LOG_NAME_STEM=finish_names && \
  $(call top_final_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract && \
  rm -f $(call results,tdfe)/eco_fix_access.txt && \
  $(call top_final_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_fix.tcl RUN_LOG_NAME_STEM=eco_fix \
    TDFE_ECO_CLOCK_SLEW=75 TDFE_ECO_PRE_LEGALIZE_TCL=$(CURDIR)/flow/tdfe/eco_pre_legalize.tcl && \
  flow/eco_route.sh $(call results,tdfe) eco_fix_route $(call top_final_orfs,$(1)) && \
  $(call top_final_orfs,$(1)) do-6_report do-gds
tdfe_finish_files = flow/tdfe/finish_names.tcl flow/tdfe/eco_pre_legalize.tcl flow/common/eco_extract.tcl flow/common/eco_fix.tcl flow/common/eco_fix_route.tcl flow/eco_route.sh \
  $(foreach corner,slow typical fast,$(ENGINE_FINAL_VIEWS)/tdfe_engine_$(corner).lib) $(ENGINE_FINAL_VIEWS)/tdfe_engine.lef

# level LEVEL SHORT RTL VIEWS-BELOW
define level
$(call stage,$(1),netlist,,$(3),$(3) flow/$(1)/func.sdc $(wildcard flow/$(1)/synth_*.tcl))
$(call stage,$(1),synth,netlist,$(3),,$(4))
$(call stage,$(1),floorplan,synth,$(3),flow/$(1)/macros.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl flow/common/scan_swap.tcl)
$(call stage,$(1),gplace,floorplan,$(3),flow/$(1)/config.mk flow/common/scan_stitch.tcl flow/common/place_pre.tcl flow/common/place_post.tcl)
$(call stage,$(1),place,gplace,$(3),)
$(call stage,$(1),cts,place,$(3),flow/common/macro_clocks.tcl flow/common/clock_sinks.tcl flow/$(1)/func.sdc $(wildcard flow/$(1)/engine_clocks.tcl))
$(call stage,$(1),grt,cts,$(3),$(wildcard flow/$(1)/engine_clocks.tcl))
$(call stage,$(1),route,grt,$(3),)
$(call stage,$(1),finish,route,$(3),$($(1)_finish_files))

.PHONY: $(2)-netlist $(2)-synth $(2)-floorplan $(2)-gplace $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-finish
$(2)-netlist: $(WORK)/$(1)/netlist.done
$(2)-synth: $(WORK)/$(1)/synth.done
$(2)-floorplan: $(WORK)/$(1)/floorplan.done
$(2)-gplace: $(WORK)/$(1)/gplace.done
$(2)-place: $(WORK)/$(1)/place.done
$(2)-cts: $(WORK)/$(1)/cts.done
$(2)-grt: $(WORK)/$(1)/grt.done
$(2)-route: $(WORK)/$(1)/route.done
$(2)-finish: $(WORK)/$(1)/finish.done

# flow checks and floorplan targets, on the globally placed database unless CHECK_STAGE names another
.PHONY: $(2)-check $(2)-check-floorplan
$(2)-check: $(WORK)/$(1)/gplace.done
	$(call orfs,$(1),$(3)) run RUN_SCRIPT=$(CURDIR)/flow/common/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  TDFE_ODB=$(CURDIR)/$(call results,$(1))/$(CHECK_STAGE).odb
$(2)-check-floorplan: $(WORK)/$(1)/$(if $(filter 6_final,$(CHECK_STAGE)),$(call final_stage,$(1)),gplace).done
	TDFE_LEVEL=$(1) TDFE_CONFIG=flow/$(1)/config.mk TDFE_LIMITS=signoff/$(1).limits.toml TDFE_BUMPS=signoff/tdfe.bumps.toml \
	  TDFE_ODB=$(if $(filter 6_final,$(CHECK_STAGE)),$(call final_results,$(1)),$(call results,$(1)))/$(CHECK_STAGE).odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
endef

CHECK_STAGE ?= 3_3_place_gp

# eco LEVEL RTL: timing repair on the finished database, rerouted and reported again in the flow variant eco, in
# three make stages, each of which saves its database, so that a change or a stop restarts from the round that
# it concerns.
# Round 1 (eco1): repair on the routed parasitics, every signal net routed again, extraction, LVT pass.
# Round 2 (eco2): eco_fix.tcl repairs on the extracted parasitics of the new routing and routes only the nets
# it changes (eco_fix_route.tcl). The router can stop on a pin without access point (DRT-1231); the routing
# script then lists the pin and fails, and is run again with that pin's nets unrouted too, up to eight times.
# Round 3 (eco): repair on the second round's routing, with 10 ps of setup margin, and the nets that the second
# round's routing left with a violation routed again: engine-eco-11 ended with -11.7 ps of setup at SS, 0.48 ns
# of slew behind two BUFx2 that the second round's repair_design put 73 and 83 um from their sinks, and one M3
# spacing. The round also removes a supply via stack to which such a net kept a spacing violation
# (flow/common/supply_vias.tcl), and gives a register whose setup stays under 20 ps in the round's view a clock
# buffer of its own (flow/common/eco_skew.tcl): engine-eco-12 and 13 signed off with one path 3.56 and 2.48 ps
# short, which the round repairs to +10.9 ps in its view and its routing takes back. Then the final report and GDS.
define eco
$(WORK)/$(1)/eco1.key: FORCE $(WORK)/$(1)/finish.done
	@ORFS_MAKE='$(call orfs,$(1),$(2)) FLOW_VARIANT=eco' flow/key.py $$@ final flow/common/eco.tcl flow/common/eco_extract.tcl \
	  flow/common/eco_vt.tcl flow/common/clock_sinks.tcl $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef

$(WORK)/$(1)/eco1.done: $(WORK)/$(1)/eco1.key
	mkdir -p $(call eco_results,$(1))
	cp $(call results,$(1))/6_final.odb $(call eco_results,$(1))/eco_input.odb
	cp $(call results,$(1))/6_final.sdc $(call eco_results,$(1))/eco_input.sdc
	cp $(call results,$(1))/6_final.spef $(call eco_results,$(1))/eco_input.spef
	$(call orfs,$(1),$(2)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco
	$(call orfs,$(1),$(2)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	$(call orfs,$(1),$(2)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt
	cp $(call eco_results,$(1))/6_1_fill.odb $(call eco_results,$(1))/eco_round1.odb
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/eco_round1.sdc
	cp $(call eco_results,$(1))/eco_routed.spef $(call eco_results,$(1))/eco_round1.spef
	touch $$@

$(WORK)/$(1)/eco2.key: FORCE $(WORK)/$(1)/eco1.done
	@ORFS_MAKE='$(call orfs,$(1),$(2)) FLOW_VARIANT=eco' flow/key.py $$@ final flow/common/eco_fix.tcl \
	  flow/common/eco_fix_route.tcl flow/eco_route.sh $(call eco_results,$(1))/eco_round1.odb \
	  $(call eco_results,$(1))/eco_round1.spef

$(WORK)/$(1)/eco2.done: $(WORK)/$(1)/eco2.key
	cp $(call eco_results,$(1))/eco_round1.odb $(call eco_results,$(1))/6_1_fill.odb
	cp $(call eco_results,$(1))/eco_round1.sdc $(call eco_results,$(1))/6_1_fill.sdc
	cp $(call eco_results,$(1))/eco_round1.spef $(call eco_results,$(1))/eco_routed.spef
	rm -f $(call eco_results,$(1))/eco_fix_access.txt
	$(call orfs,$(1),$(2)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_fix.tcl RUN_LOG_NAME_STEM=eco_fix
	flow/eco_route.sh $(call eco_results,$(1)) eco_fix_route $(call orfs,$(1),$(2)) FLOW_VARIANT=eco
	cp $(call eco_results,$(1))/6_1_fill.odb $(call eco_results,$(1))/eco_round2.odb
	cp $(WORK)/$(1)/reports/asap7/$(1)/eco/eco_fix_route_drc.rpt $(call eco_results,$(1))/eco_round2_drc.rpt
	touch $$@

$(WORK)/$(1)/eco.key: FORCE $(WORK)/$(1)/eco2.done
	@ORFS_MAKE='$(call orfs,$(1),$(2)) FLOW_VARIANT=eco' flow/key.py $$@ final flow/common/eco_extract.tcl \
	  flow/common/eco_fix.tcl flow/common/supply_vias.tcl flow/common/eco_skew.tcl flow/common/eco_fix_route.tcl \
	  flow/eco_route.sh $(call eco_results,$(1))/eco_round2.odb \
	  $(call eco_results,$(1))/eco_round2_drc.rpt

$(WORK)/$(1)/eco.done: $(WORK)/$(1)/eco.key
	cp $(call eco_results,$(1))/eco_round2.odb $(call eco_results,$(1))/6_1_fill.odb
	cp $(call eco_results,$(1))/eco_round1.sdc $(call eco_results,$(1))/6_1_fill.sdc
	$(call orfs,$(1),$(2)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_2
	rm -f $(call eco_results,$(1))/eco_fix_access.txt
	$(call orfs,$(1),$(2)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_fix.tcl RUN_LOG_NAME_STEM=eco_fix_2 \
	  TDFE_ECO_SETUP_MARGIN=10 TDFE_ECO_DRC_REPORT=$(CURDIR)/$(call eco_results,$(1))/eco_round2_drc.rpt
	$(call orfs,$(1),$(2)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_skew.tcl RUN_LOG_NAME_STEM=eco_skew
	flow/eco_route.sh $(call eco_results,$(1)) eco_fix_route_2 $(call orfs,$(1),$(2)) FLOW_VARIANT=eco
	$(call orfs,$(1),$(2)) FLOW_VARIANT=eco do-6_report do-gds
	test -s $(call eco_results,$(1))/6_final.gds
	touch $$@
endef

# Views of a level for the one above, one corner per session: views NAME of the database STAGE of flow variant
# VARIANT, which the stage SOURCE writes, into the folder DIR. The engine's final views come from its ECO (from an
# earlier stage with VIEW_STAGE=3_place or 4_cts, for a trial), its implementation views from its routed database.
VIEW_STAGE ?= 6_final
VIEW_VARIANT = $(if $(filter 6_final,$(VIEW_STAGE)),eco,base)
view_source = $(if $(filter 3_place,$(1)),place,$(if $(filter 4_cts,$(1)),cts,eco))

# views LEVEL RTL NAME VARIANT STAGE SOURCE DIR
define views
$(WORK)/$(1)/$(3).key: FORCE $(WORK)/$(1)/$(6).done
	@ORFS_MAKE='$(call orfs,$(1),$(2)) FLOW_VARIANT=$(4)' flow/key.py $$@ generate_abstract \
	  flow/common/views.tcl flow/$(1)/func.sdc scripts/port_skew.tcl $(WORK)/$(1)/results/asap7/$(1)/$(4)/$(5).odb

$(WORK)/$(1)/$(3).done: $(WORK)/$(1)/$(3).key
	$(call orfs,$(1),$(2)) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=$(3)_slow TDFE_CORNER=slow TDFE_STAGE=$(5) TDFE_VIEW_DIR=$(CURDIR)/$(WORK)/$(1)/$(7)
	$(call orfs,$(1),$(2)) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=$(3)_typical TDFE_CORNER=typical TDFE_STAGE=$(5) TDFE_VIEW_DIR=$(CURDIR)/$(WORK)/$(1)/$(7)
	$(call orfs,$(1),$(2)) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=$(3)_fast TDFE_CORNER=fast TDFE_STAGE=$(5) TDFE_VIEW_DIR=$(CURDIR)/$(WORK)/$(1)/$(7)
	test -s $(WORK)/$(1)/$(7)/$(1).lef
	$(call orfs,$(1),$(2)) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/scripts/port_skew.tcl \
	  RUN_LOG_NAME_STEM=$(3)_port_skew TDFE_LEVEL=$(1) TDFE_ODB=$(CURDIR)/$(WORK)/$(1)/results/asap7/$(1)/$(4)/$(5).odb \
	  TDFE_INSERTION=$(CURDIR)/$(WORK)/$(1)/$(7)/$(1)_insertion.txt
	test -s $(WORK)/$(1)/$(7)/$(1)_insertion.txt
	touch $$@
endef

$(eval $(call level,tdfe_engine,engine,$(ENGINE_RTL)))
$(eval $(call eco,tdfe_engine,$(ENGINE_RTL)))
$(eval $(call views,tdfe_engine,$(ENGINE_RTL),views,$(VIEW_VARIANT),$(VIEW_STAGE),$(call view_source,$(VIEW_STAGE)),views))
$(eval $(call views,tdfe_engine,$(ENGINE_RTL),impl_views,base,6_final,finish,views_impl))
$(eval $(call level,tdfe,top,$(TOP_RTL),$(WORK)/tdfe_engine/impl_views.done))
# the top's finish merges the engine's final layout, and its sign-off reads the final views
$(WORK)/tdfe/finish.key: $(WORK)/tdfe_engine/views.done

.PHONY: engine-eco1 engine-eco2 engine-eco engine-views engine-impl-views
engine-eco1: $(WORK)/tdfe_engine/eco1.done
engine-eco2: $(WORK)/tdfe_engine/eco2.done
engine-eco: $(WORK)/tdfe_engine/eco.done
engine-views: $(WORK)/tdfe_engine/views.done
engine-impl-views: $(WORK)/tdfe_engine/impl_views.done

.PHONY: FORCE
FORCE:

# clock skew at the port registers: the engine's insertion delay, written with its views, then the top's
# registers that face it
.PHONY: engine-port-skew top-port-skew
engine-port-skew: $(WORK)/tdfe_engine/views.done
	cat $(WORK)/tdfe_engine/views/tdfe_engine_insertion.txt
top-port-skew: $(WORK)/tdfe/finish.done
	$(call orfs,tdfe,$(TOP_RTL)) run RUN_SCRIPT=$(CURDIR)/scripts/port_skew.tcl RUN_LOG_NAME_STEM=port_skew \
	  TDFE_LEVEL=tdfe TDFE_ODB=$(CURDIR)/$(call results,tdfe)/6_final.odb \
	  TDFE_INSERTION=$(ENGINE_FINAL_VIEWS)/tdfe_engine_insertion.txt
include flow/kitupdate.mk
include flow/handoff.mk
