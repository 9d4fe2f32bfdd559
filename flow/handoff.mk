# Hand-off views of both levels, from the kit update's databases (HANDOFF_VARIANT names another flow variant for
# a trial, such as eco for the engine's timing ECO or base)

# Each level's folder under build/handoff holds: GDS; abstract LEF; Liberty for SS, TT and FF, each written in a
# session of its own (flow/common/views.tcl, from the constraints without drivers); the Verilog netlist with and
# without physical cells, and the SDC of each mode written out by OpenSTA, so that it sources nothing
# (scripts/handoff.tcl); the SPEF of each corner; and MANIFEST, with a checksum of every file. The kit has one
# set of extraction rules for all corners, so the three SPEFs of a level are the same extraction (with the kit
# update's scaled rules in the kitupdate variant). build/handoff/eco holds the ECO's scripts.
HANDOFF_VARIANT ?= kitupdate
HANDOFF = build/handoff
handoff_orfs = $(if $(filter kitupdate,$(HANDOFF_VARIANT)),$(call orfs_kit,$(1),$(2)),$(call orfs,$(1),$(2)) \
  FLOW_VARIANT=$(HANDOFF_VARIANT))
handoff_results = $(WORK)/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT)
handoff_corners = slow:SS typical:TT fast:FF

# handoff LEVEL RTL NEEDS
define handoff
$(HANDOFF)/$(1).done: $(3) flow/common/views.tcl scripts/handoff.tcl flow/$(1)/func.sdc flow/$(1)/shift.sdc
	rm -rf $(HANDOFF)/$(1) $$@
	mkdir -p $(HANDOFF)/$(1)
	cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	$(foreach pair,$(handoff_corners),$(call handoff_orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(word 1,$(subst :, ,$(pair))) TDFE_CORNER=$(word 1,$(subst :, ,$(pair))) \
	  TDFE_STAGE=6_final TDFE_VIEW_DIR=$(CURDIR)/$(HANDOFF)/$(1) && \
	  mv $(HANDOFF)/$(1)/$(1)_$(word 1,$(subst :, ,$(pair))).lib $(HANDOFF)/$(1)/$(1)_$(word 2,$(subst :, ,$(pair))).lib && \
	  cp $(call handoff_results,$(1))/6_final.spef $(HANDOFF)/$(1)/$(1)_$(word 2,$(subst :, ,$(pair))).spef && ) true
	$(call handoff_orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/scripts/handoff.tcl RUN_LOG_NAME_STEM=handoff_func \
	  TDFE_HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(1) TDFE_MODE=func TDFE_NETLISTS=1 TDFE_SDC_DIR=$(CURDIR)/flow/$(1)
	$(call handoff_orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/scripts/handoff.tcl RUN_LOG_NAME_STEM=handoff_shift \
	  TDFE_HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(1) TDFE_MODE=shift TDFE_SDC_DIR=$(CURDIR)/flow/$(1)
	for file in $(1).gds $(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).v $(1)_physical.v \
	  $(1)_SS.spef $(1)_TT.spef $(1)_FF.spef $(1)_func.sdc $(1)_shift.sdc; do \
	  test -s $(HANDOFF)/$(1)/$$$$file || { echo "handoff: $(1): $$$$file missing or empty"; exit 1; }; done
	cd $(HANDOFF)/$(1) && sha256sum * > MANIFEST
	touch $$@
endef

$(eval $(call handoff,tdfe_engine,$(ENGINE_RTL),$(if $(filter kitupdate,$(HANDOFF_VARIANT)),$(WORK)/tdfe_engine/kitupdate.done)))
$(eval $(call handoff,tdfe,$(TOP_RTL),$(if $(filter kitupdate,$(HANDOFF_VARIANT)),$(WORK)/tdfe/kitupdate.done)))

$(HANDOFF)/eco.done: $(wildcard eco/*) flow/kitupdate.mk $(wildcard scripts/kit_update/*)
	rm -rf $(HANDOFF)/eco
	mkdir -p $(HANDOFF)/eco
	cp eco/* flow/kitupdate.mk scripts/kit_update/* $(HANDOFF)/eco/
	touch $@

.PHONY: handoff
handoff: $(HANDOFF)/tdfe_engine.done $(HANDOFF)/tdfe.done $(HANDOFF)/eco.done
