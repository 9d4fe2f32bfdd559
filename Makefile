# Kitalpha-TDFE build

include flow/flow.mk

# stages of both levels
.PHONY: synth floorplan place cts route finish
synth: engine-synth top-synth
floorplan: engine-floorplan top-floorplan
place: engine-place top-place
cts: engine-cts top-cts
route: engine-route top-route
finish: engine-finish top-finish

# engine flow through global placement, with its checks
.PHONY: ci-flow
ci-flow: engine-gplace
	$(MAKE) engine-check
	$(MAKE) engine-check-floorplan

# supply sources for the drop analysis of both levels, from the top's floorplan
.PHONY: feeds
feeds: $(WORK)/tdfe/floorplan.done
	TDFE_ODB=$(call results,tdfe)/2_floorplan.odb TDFE_OUT=build/tdfe.bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bumps.tcl
	TDFE_ODB=$(call results,tdfe)/2_floorplan.odb TDFE_OUT=build/tdfe_engine.feeds.toml \
	  openroad -no_init -no_splash -exit scripts/engine_feeds.tcl
	mv build/tdfe.bumps.toml signoff/tdfe.bumps.toml
	mv build/tdfe_engine.feeds.toml signoff/tdfe_engine.feeds.toml

# checks of every landing
.PHONY: ci
ci:
	flow/ci.sh

# every level from RTL to GDS, then sign-off at each and the project's own checks
# Every step runs even when one before it fails, and the target fails if any did. SIGNOFF_ARGS passes options
# to both sign-off runs, such as -j 14 --record. The top's build, on the engine's implementation views, runs
# beside the engine's timing ECO, each with half of NUM_CORES; the top's finish then merges the ECO's layout. The
# engine's sign-off runs beside the top's finish; its output comes after, from build/signoff/tdfe_engine.log.
SIGNOFF_ARGS ?=
HALF_CORES = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))
.PHONY: signoff
signoff:
	$(MAKE) engine-impl-views
	status=0; mkdir -p build/signoff; \
	( $(MAKE) NUM_CORES=$(HALF_CORES) engine-views > build/signoff/engine-views.log 2>&1 ) & eco=$$!; \
	$(MAKE) NUM_CORES=$(HALF_CORES) top-route || status=1; \
	wait $$eco || status=1; \
	cat build/signoff/engine-views.log; \
	( signoff run signoff/tdfe_engine.toml --out build/signoff/tdfe_engine $(SIGNOFF_ARGS) \
	  > build/signoff/tdfe_engine.log 2>&1 ) & engine=$$!; \
	$(MAKE) top-finish || status=1; \
	wait $$engine || status=1; \
	cat build/signoff/tdfe_engine.log; \
	signoff run signoff/tdfe.toml --out build/signoff/tdfe $(SIGNOFF_ARGS) || status=1; \
	WORK=$(WORK) scripts/own_checks.sh || status=1; \
	exit $$status
