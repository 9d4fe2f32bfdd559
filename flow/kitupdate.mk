# Kit update ECO on the frozen databases of both levels, in the flow variant kitupdate (eco/README.rst)

# The update bans the cells of eco/banned_cells.txt and raises M1 to M4 capacitance by 10%. Only these stages
# read the banned list, the scaled extraction rules and the scaled layer RC, so the frozen build stays as it is.
KIT_RULES = $(WORK)/kit_update/rcx_scaled.rules
BANNED_CELLS = $(shell grep -v '^\#' eco/banned_cells.txt | awk '{print $$1}')
KIT_VIEWS = $(CURDIR)/$(WORK)/tdfe_engine/views_kitupdate
KIT_ENGINE_GDS = $(CURDIR)/$(WORK)/tdfe_engine/results/asap7/tdfe_engine/kitupdate/6_final.gds
kit_results = $(WORK)/$(1)/results/asap7/$(1)/kitupdate
kit_reports = $(WORK)/$(1)/reports/asap7/$(1)/kitupdate
# the frozen database of a level: the engine's timing ECO, the top's finish
kit_frozen = $(call final_results,$(1))
# and its SDC: the timing ECO writes 6_1_fill.sdc and no 6_final.sdc
kit_frozen_sdc = $(call kit_frozen,$(1))/$(if $(filter tdfe_engine,$(1)),6_1_fill.sdc,6_final.sdc)

# ORFS make command of a level in the kit update: banned cells added to the don't-use list, the scaled rules for
# extraction, the scaled layer RC for estimates, and at the top the engine's kit-update views and GDS.
orfs_kit = $(subst ENGINE_GDS=$(ENGINE_GDS),ENGINE_GDS=$(KIT_ENGINE_GDS),$(subst \
  ENGINE_VIEWS=$(ENGINE_VIEWS),ENGINE_VIEWS=$(KIT_VIEWS),$(subst \
  DONT_USE_CELLS="$(DONT_USE)",DONT_USE_CELLS="$(DONT_USE) $(BANNED_CELLS)",$(call orfs,$(1),$(2))))) \
  FLOW_VARIANT=kitupdate RCX_RULES=$(CURDIR)/$(KIT_RULES) \
  LAYER_PARASITICS_FILE=$(CURDIR)/flow/common/wire_rc_kitupdate.tcl

$(KIT_RULES): scripts/kit_update/rules.tcl
	mkdir -p $(dir $@)
	tclsh scripts/kit_update/rules.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $@

# kitupdate LEVEL RTL FROZEN-STAGE VIEWS-BELOW
# Swap the banned cells on a copy of the frozen database (eco/swap.tcl), route the nets that the swap changed,
# extract with the scaled rules, then one repair round on those parasitics that routes only the nets it changes
# (flow/common/eco_fix.tcl, as in the engine's timing ECO), and the flow's final report and GDS. The round repairs
# setup to 15 ps, since the routing of its changed nets took 14.5 ps back from the worst engine path in the timing
# ECO's third round of engine-eco-12 (+10.9 ps in the round's own view, -3.56 ps at sign-off), which repairs to
# 10 ps. This file is in the stage's key.
define kitupdate
$(WORK)/$(1)/kitupdate.key: FORCE $(WORK)/$(1)/$(3).done $(4) $(KIT_RULES)
	@ORFS_MAKE='$(call orfs_kit,$(1),$(2))' flow/key.py $$@ final flow/kitupdate.mk eco/swap.tcl eco/swap_route.tcl \
	  eco/banned_cells.txt flow/common/eco_extract.tcl flow/common/eco_fix.tcl flow/common/eco_fix_route.tcl \
	  flow/eco_route.sh flow/common/wire_rc_kitupdate.tcl flow/common/wire_rc.tcl $(KIT_RULES) \
	  $(call kit_frozen,$(1))/6_final.odb $(call kit_frozen_sdc,$(1))

$(WORK)/$(1)/kitupdate.done: $(WORK)/$(1)/kitupdate.key
	rm -rf $(call kit_results,$(1))
	mkdir -p $(call kit_results,$(1)) $(call kit_reports,$(1))
	cp $(call kit_frozen,$(1))/6_final.odb $(call kit_results,$(1))/eco_input.odb
	cp $(call kit_frozen_sdc,$(1)) $(call kit_results,$(1))/eco_input.sdc
	cp $(call kit_frozen_sdc,$(1)) $(call kit_results,$(1))/6_1_fill.sdc
	$(call orfs_kit,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/eco/swap.tcl RUN_LOG_NAME_STEM=swap \
	  TDFE_ECO_INPUT=$(CURDIR)/$(call kit_results,$(1))/eco_input.odb \
	  TDFE_ECO_OUTPUT=$(CURDIR)/$(call kit_results,$(1))/6_1_fill.odb TDFE_BANNED=$(CURDIR)/eco/banned_cells.txt \
	  TDFE_ECO_REPORT=$(CURDIR)/$(call kit_reports,$(1))/swap.rpt TDFE_ECO_NETS=$(CURDIR)/$(call kit_results,$(1))/swap_nets.txt
	if [ -s $(call kit_results,$(1))/swap_nets.txt ]; then \
	  $(call orfs_kit,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/eco/swap_route.tcl RUN_LOG_NAME_STEM=swap_route \
	    TDFE_ECO_NETS=$(CURDIR)/$(call kit_results,$(1))/swap_nets.txt && \
	  flow/eco_route.sh $(call kit_results,$(1)) swap_route_drt $(call orfs_kit,$(1),$(2)); \
	else echo "kitupdate: the swap changed no net, the routing stands"; fi
	rm -f $(call kit_results,$(1))/eco_fix_access.txt
	$(call orfs_kit,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	$(call orfs_kit,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_fix.tcl RUN_LOG_NAME_STEM=eco_fix \
	  TDFE_ECO_SETUP_MARGIN=15
	flow/eco_route.sh $(call kit_results,$(1)) eco_fix_route $(call orfs_kit,$(1),$(2))
	$(call orfs_kit,$(1),$(2)) do-6_report do-gds
	test -s $(call kit_results,$(1))/6_final.gds
	touch $$@
endef

# The engine's views from its kit-update database, one corner per session, for the top's kit update, and the
# engine's insertion delay at its port registers, for the port-skew check at the top.
$(WORK)/tdfe_engine/kitupdate_views.done: $(WORK)/tdfe_engine/kitupdate.done flow/common/views.tcl scripts/port_skew.tcl
	$(foreach corner,slow typical fast,$(call orfs_kit,tdfe_engine,$(ENGINE_RTL)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) TDFE_CORNER=$(corner) \
	  TDFE_STAGE=6_final TDFE_VIEW_DIR=$(KIT_VIEWS) && ) true
	test -s $(KIT_VIEWS)/tdfe_engine.lef
	$(call orfs_kit,tdfe_engine,$(ENGINE_RTL)) run RUN_SCRIPT=$(CURDIR)/scripts/port_skew.tcl \
	  RUN_LOG_NAME_STEM=views_port_skew TDFE_LEVEL=tdfe_engine \
	  TDFE_ODB=$(CURDIR)/$(call kit_results,tdfe_engine)/6_final.odb TDFE_INSERTION=$(KIT_VIEWS)/tdfe_engine_insertion.txt
	test -s $(KIT_VIEWS)/tdfe_engine_insertion.txt
	touch $@

$(eval $(call kitupdate,tdfe_engine,$(ENGINE_RTL),eco,))
$(eval $(call kitupdate,tdfe,$(TOP_RTL),finish,$(WORK)/tdfe_engine/kitupdate_views.done))

.PHONY: engine-kitupdate engine-kit-views top-kitupdate kitupdate
engine-kitupdate: $(WORK)/tdfe_engine/kitupdate.done
engine-kit-views: $(WORK)/tdfe_engine/kitupdate_views.done
top-kitupdate: $(WORK)/tdfe/kitupdate.done
kitupdate: engine-kitupdate top-kitupdate

# clock skew at the port registers after the kit update, as engine-port-skew and top-port-skew
.PHONY: engine-kit-port-skew top-kit-port-skew
engine-kit-port-skew: $(WORK)/tdfe_engine/kitupdate_views.done
	cat $(KIT_VIEWS)/tdfe_engine_insertion.txt
top-kit-port-skew: $(WORK)/tdfe/kitupdate.done
	$(call orfs_kit,tdfe,$(TOP_RTL)) run RUN_SCRIPT=$(CURDIR)/scripts/port_skew.tcl RUN_LOG_NAME_STEM=port_skew \
	  TDFE_LEVEL=tdfe TDFE_ODB=$(CURDIR)/$(call kit_results,tdfe)/6_final.odb \
	  TDFE_INSERTION=$(KIT_VIEWS)/tdfe_engine_insertion.txt
