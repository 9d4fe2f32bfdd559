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

# every level from RTL to GDS, the kit update by ECO at both, the four sign-off runs, the own checks of both
# builds and the hand-off views (flow/signoff.sh gives the phases). Every step runs even when one before it
# fails, and the target fails if any did. SIGNOFF_ARGS passes options to every sign-off run, such as -j 14
# --record. Independent stages run side by side, each build on half of NUM_CORES.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	MAKE='$(MAKE)' NUM_CORES=$(NUM_CORES) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' WORK=$(WORK) flow/signoff.sh
