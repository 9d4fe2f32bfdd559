#!/bin/bash
# make signoff: both levels from RTL to GDS, the kit update by ECO at both, the four sign-off runs, the own checks
# of the frozen and the kit-update databases, and the hand-off views

# Called by make with MAKE, NUM_CORES and SIGNOFF_ARGS in the environment. Independent stages run side by side,
# each build on half of the cores, in five phases:
#   1. the engine to its routed database and its implementation views (all cores)
#   2. the engine's timing ECO and final views, beside the top's build to detailed routing
#   3. the engine's sign-off, beside the engine's kit update and its views, beside the top's finish
#   4. the top's sign-off, beside the engine's ECO sign-off, beside the top's kit update
#   5. the top's ECO sign-off, the own checks of both builds, the hand-off views
# Every step runs even when one before it fails, and the script fails if any did. Logs of the steps that run in
# the background are printed after them, from build/signoff/*.log.
set -uo pipefail
MAKE=${MAKE:-make}
NUM_CORES=${NUM_CORES:-15}
HALF=$(( (NUM_CORES + 1) / 2 ))
read -r -a ARGS <<< "${SIGNOFF_ARGS:-}"
LOGS=build/signoff
mkdir -p "$LOGS"
status=0
start=$SECONDS

phase() { echo "signoff.sh: $(date -u +%H:%M:%S) phase $1 ($(( (SECONDS - start) / 60 )) min)"; }
# wait for a background step and print its log
collect() {
  wait "$1" || { echo "signoff.sh: $2 FAILED"; status=1; }
  cat "$LOGS/$2.log"
}

phase "1: engine to GDS and implementation views"
$MAKE NUM_CORES="$NUM_CORES" engine-impl-views || status=1

phase "2: engine timing ECO and views beside the top's build"
( $MAKE NUM_CORES="$HALF" engine-views > "$LOGS/engine-views.log" 2>&1 ) & eco=$!
$MAKE NUM_CORES="$HALF" top-route || status=1
collect $eco engine-views

phase "3: engine sign-off and kit update beside the top's finish"
( signoff run signoff/tdfe_engine.toml --out build/signoff/tdfe_engine "${ARGS[@]}" \
  > "$LOGS/tdfe_engine.log" 2>&1 ) & engine=$!
( $MAKE NUM_CORES="$HALF" engine-kit-views > "$LOGS/engine-kitupdate.log" 2>&1 ) & kit=$!
$MAKE NUM_CORES="$HALF" top-finish || status=1
collect $kit engine-kitupdate
collect $engine tdfe_engine

phase "4: top sign-off and engine ECO sign-off beside the top's kit update"
( signoff run signoff/tdfe.toml --out build/signoff/tdfe "${ARGS[@]}" > "$LOGS/tdfe.log" 2>&1 ) & top=$!
( signoff run signoff/tdfe_engine_eco.toml --out build/signoff/tdfe_engine-kitupdate "${ARGS[@]}" \
  > "$LOGS/tdfe_engine-kitupdate.log" 2>&1 ) & engine_eco=$!
$MAKE NUM_CORES="$HALF" top-kitupdate || status=1
collect $top tdfe
collect $engine_eco tdfe_engine-kitupdate

phase "5: top ECO sign-off, own checks, hand-off"
signoff run signoff/tdfe_eco.toml --out build/signoff/tdfe-kitupdate "${ARGS[@]}" || status=1
WORK=${WORK:-build/flow} OWN_VARIANT=frozen scripts/own_checks.sh || status=1
WORK=${WORK:-build/flow} OWN_VARIANT=kitupdate scripts/own_checks.sh || status=1
$MAKE NUM_CORES="$NUM_CORES" handoff || status=1

phase "end, status $status"
exit $status
