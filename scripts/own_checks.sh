#!/bin/bash
# Targets that sign-off does not measure, on the final databases of both levels

# Run from the project's root after both levels are finished and signed off once, since flat timing reads
# the sign-off parasitics. WORK names the flow's work folder. With OWN_VARIANT=kitupdate the checks read the kit
# update's databases, views and ECO sign-off parasitics (build/signoff/<level>-kitupdate), add the ECO check
# against the frozen databases (scripts/kit_update/check_eco.tcl), and leave out the +10% capacitance runs, since
# the kit update's parasitics already carry that rise.
set -uo pipefail
WORK=${WORK:-build/flow}
OWN_VARIANT=${OWN_VARIANT:-frozen}
# The engine's frozen database is the one of its timing ECO (flow variant eco), the top's that of its finish.
engine_frozen=$WORK/tdfe_engine/results/asap7/tdfe_engine/eco
top_frozen=$WORK/tdfe/results/asap7/tdfe/base
case $OWN_VARIANT in
  frozen)
    OUT=${OUT:-build/own_checks}
    engine=$engine_frozen top=$top_frozen views=$WORK/tdfe_engine/views
    engine_signoff=build/signoff/tdfe_engine top_signoff=build/signoff/tdfe ;;
  kitupdate)
    OUT=${OUT:-build/own_checks_kitupdate}
    engine=$WORK/tdfe_engine/results/asap7/tdfe_engine/kitupdate top=$WORK/tdfe/results/asap7/tdfe/kitupdate
    views=$WORK/tdfe_engine/views_kitupdate
    engine_signoff=build/signoff/tdfe_engine-kitupdate top_signoff=build/signoff/tdfe-kitupdate ;;
  *)
    echo "own_checks: FAIL unknown OWN_VARIANT $OWN_VARIANT (frozen or kitupdate)"
    exit 2 ;;
esac
mkdir -p "$OUT"
passed=0
failed=0

# Run one named check, keep its log, and count it.
check() {
  local name=$1
  shift
  echo "own_checks: $name: $*"
  local start=$SECONDS
  if "$@" >"$OUT/$name.log" 2>&1; then
    echo "own_checks: $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "own_checks: $name FAILED in $((SECONDS - start)) s, last lines of $OUT/$name.log:"
    tail -n 15 "$OUT/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# the floorplan check of a level on a database, as make's LEVEL-check-floorplan runs it
floorplan() {
  env TDFE_LEVEL=$1 TDFE_CONFIG=flow/$1/config.mk TDFE_LIMITS=signoff/$1.limits.toml \
    TDFE_BUMPS=signoff/tdfe.bumps.toml TDFE_ODB=$2 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

echo "own_checks: $OWN_VARIANT databases, engine $engine, top $top"
# floorplan and scan targets of each routed level
if [ "$OWN_VARIANT" = frozen ]; then
  check engine-floorplan make --no-print-directory WORK="$WORK" CHECK_STAGE=6_final engine-check-floorplan
  check top-floorplan make --no-print-directory WORK="$WORK" CHECK_STAGE=6_final top-check-floorplan
else
  check engine-floorplan floorplan tdfe_engine "$engine/6_final.odb"
  check top-floorplan floorplan tdfe "$top/6_final.odb"
  # no banned instance, and every macro and engine where the frozen database has it
  check engine-eco env TDFE_FROZEN="$engine_frozen/6_final.odb" TDFE_ECO="$engine/6_final.odb" \
    TDFE_BANNED=eco/banned_cells.txt openroad -no_init -no_splash -exit scripts/kit_update/check_eco.tcl
  check top-eco env TDFE_FROZEN="$top_frozen/6_final.odb" TDFE_ECO="$top/6_final.odb" \
    TDFE_BANNED=eco/banned_cells.txt openroad -no_init -no_splash -exit scripts/kit_update/check_eco.tcl
fi
check engine-slvt env TDFE_ODB="$engine/6_final.odb" openroad -no_init -no_splash -exit scripts/check_slvt.tcl
check top-slvt env TDFE_ODB="$top/6_final.odb" openroad -no_init -no_splash -exit scripts/check_slvt.tcl

# clock skew at the engines' port registers
if [ "$OWN_VARIANT" = frozen ]; then
  check engine-port-skew make --no-print-directory WORK="$WORK" engine-port-skew
  check top-port-skew make --no-print-directory WORK="$WORK" top-port-skew
else
  check engine-port-skew make --no-print-directory WORK="$WORK" engine-kit-port-skew
  check top-port-skew make --no-print-directory WORK="$WORK" top-kit-port-skew
fi

# flat timing of the chip with sign-off parasitics
check flat-timing scripts/flat_timing.sh --out "$OUT/flat_timing" \
  --top "$top/6_final.v" --top-spef "$top_signoff/parasitics" \
  --engine "$engine/6_final.v" --engine-spef "$engine_signoff/parasitics"

# M1 to M4 capacitance raised by 10%, each level and the chip
if [ "$OWN_VARIANT" = frozen ]; then
  check engine-cap-margin scripts/cap_margin.sh --level tdfe_engine --odb "$engine/6_final.odb" \
    --out "$OUT/cap_margin/tdfe_engine"
  check top-cap-margin scripts/cap_margin.sh --level tdfe --odb "$top/6_final.odb" \
    --views "$views" --out "$OUT/cap_margin/tdfe"
  check flat-cap-margin scripts/flat_timing.sh --out "$OUT/flat_timing_raised" \
    --top "$top/6_final.v" --top-spef "$OUT/cap_margin/tdfe/raised.spef" \
    --engine "$engine/6_final.v" --engine-spef "$OUT/cap_margin/tdfe_engine/raised.spef"
fi

# scan shift through every chain, and the four-state run of the top
check engine-shift python3 scripts/scan/shift_sim.py --netlist "$engine/6_final.v" --top tdfe_engine \
  --chains "$WORK/tdfe_engine/reports/asap7/tdfe_engine/base/scan_chains.txt" --work "$OUT/shift/engine"
check top-shift python3 scripts/scan/shift_sim.py --netlist "$top/6_final.v" --top tdfe \
  --chains "$WORK/tdfe/reports/asap7/tdfe/base/scan_chains.txt" --work "$OUT/shift/top" \
  --partition "tdfe_engine:$engine/6_final.v:$WORK/tdfe_engine/reports/asap7/tdfe_engine/base/scan_chains.txt"
check four-state scripts/four_state/run.sh

echo "own_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
