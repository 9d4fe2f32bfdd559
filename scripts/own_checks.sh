#!/bin/bash
# Targets that sign-off does not measure, on the final databases of both levels

# Run from the project's root after both levels are finished and signed off once, since flat timing reads
# the sign-off parasitics. WORK names the flow's work folder.
set -uo pipefail
WORK=${WORK:-build/flow}
OUT=${OUT:-build/own_checks}
# The engine's final database is the one of its timing ECO (flow variant eco).
engine=$WORK/tdfe_engine/results/asap7/tdfe_engine/eco
top=$WORK/tdfe/results/asap7/tdfe/base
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

# floorplan and scan targets of each routed level
check engine-floorplan make --no-print-directory WORK="$WORK" CHECK_STAGE=6_final engine-check-floorplan
check top-floorplan make --no-print-directory WORK="$WORK" CHECK_STAGE=6_final top-check-floorplan
check engine-slvt env TDFE_ODB="$engine/6_final.odb" openroad -no_init -no_splash -exit scripts/check_slvt.tcl
check top-slvt env TDFE_ODB="$top/6_final.odb" openroad -no_init -no_splash -exit scripts/check_slvt.tcl

# clock skew at the engines' port registers
check engine-port-skew make --no-print-directory WORK="$WORK" engine-port-skew
check top-port-skew make --no-print-directory WORK="$WORK" top-port-skew

# flat timing of the chip with sign-off parasitics
check flat-timing scripts/flat_timing.sh --out "$OUT/flat_timing" \
  --top "$top/6_final.v" --top-spef build/signoff/tdfe/parasitics \
  --engine "$engine/6_final.v" --engine-spef build/signoff/tdfe_engine/parasitics

# M1 to M4 capacitance raised by 10%, each level and the chip
check engine-cap-margin scripts/cap_margin.sh --level tdfe_engine --odb "$engine/6_final.odb" \
  --out "$OUT/cap_margin/tdfe_engine"
check top-cap-margin scripts/cap_margin.sh --level tdfe --odb "$top/6_final.odb" \
  --views "$WORK/tdfe_engine/views" --out "$OUT/cap_margin/tdfe"
check flat-cap-margin scripts/flat_timing.sh --out "$OUT/flat_timing_raised" \
  --top "$top/6_final.v" --top-spef "$OUT/cap_margin/tdfe/raised.spef" \
  --engine "$engine/6_final.v" --engine-spef "$OUT/cap_margin/tdfe_engine/raised.spef"

# scan shift through every chain, and the four-state run of the top
check engine-shift python3 scripts/scan/shift_sim.py --netlist "$engine/6_final.v" --top tdfe_engine \
  --chains "$WORK/tdfe_engine/reports/asap7/tdfe_engine/base/scan_chains.txt" --work "$OUT/shift/engine"
check top-shift python3 scripts/scan/shift_sim.py --netlist "$top/6_final.v" --top tdfe \
  --chains "$WORK/tdfe/reports/asap7/tdfe/base/scan_chains.txt" --work "$OUT/shift/top" \
  --partition "tdfe_engine:$engine/6_final.v:$WORK/tdfe_engine/reports/asap7/tdfe_engine/base/scan_chains.txt"
check four-state scripts/four_state/run.sh

echo "own_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
