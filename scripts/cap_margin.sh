#!/bin/sh
# Timing with M1 to M4 capacitance raised

# scripts/cap_margin.sh --level tdfe_engine|tdfe --odb 6_final.odb [--views ENGINE_VIEWS] [--factor 1.10]
# The top needs the engine's timing views. Other options: --sdc, --rules, --out. The output folder keeps
# nominal.spef and raised.spef for scripts/flat_timing.sh. Exit 2 when a step can't run.

ROOT=$(cd "$(dirname "$0")/.." && pwd)
. "$ROOT/scripts/timing_liberty.sh"
PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
level=""
odb=""
views=""
sdc=""
rules=$PLATFORM/rcx_patterns.rules
factor=1.10
out=""

fail() {
  echo "cap_margin: FAIL: $1"
  exit 2
}

# options
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --rules) rules=$2; shift 2 ;;
    --factor) factor=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "unknown option $1 (see the comment at the head of $0)" ;;
  esac
done
case $level in
  tdfe_engine) ;;
  tdfe) [ -n "$views" ] || fail "--views, the engine's timing views, is required for the top" ;;
  *) fail "--level must be tdfe_engine or tdfe" ;;
esac
sdc=${sdc:-$ROOT/flow/$level/func.sdc}
out=${out:-$ROOT/build/cap_margin/$level}
for file in "$odb" "$sdc" "$rules" "$PLATFORM/setRC.tcl"; do
  [ -n "$file" ] && [ -s "$file" ] || fail "missing or empty input '$file'"
done
if [ $level = tdfe ]; then
  for corner in slow fast; do
    [ -s "$views/tdfe_engine_$corner.lib" ] || fail "missing $views/tdfe_engine_$corner.lib"
  done
fi
command -v openroad > /dev/null || fail "openroad is not installed"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.figures "$out"/*.spef
started=$(date +%s)

# Runs one step of cap_margin.tcl in its own openroad session, with the variables given.
session() {
  log=$1
  shift
  env -u TDFE_FLOW "$@" openroad -no_init -no_splash -threads 1 -exit "$ROOT/scripts/cap_margin.tcl" > "$out/$log" 2>&1
}

# raised rules
echo "cap_margin: writing rules with M1 to M4 capacitance x$factor"
tclsh "$ROOT/scripts/kit_update/rules.tcl" "$rules" "$out/raised.rules" "$factor" 1 4 || fail "rules not written"

# extract both, side by side
echo "cap_margin: extracting $odb with the kit's rules and the raised rules"
session extract_nominal.log CAP_STEP=extract CAP_LABEL=nominal CAP_ODB="$odb" CAP_RULES="$rules" \
  CAP_SET_RC="$PLATFORM/setRC.tcl" CAP_SPEF="$out/nominal.spef" CAP_LAYERS="$out/layers.tsv" &
nominal=$!
session extract_raised.log CAP_STEP=extract CAP_LABEL=raised CAP_ODB="$odb" CAP_RULES="$out/raised.rules" \
  CAP_SET_RC="$PLATFORM/setRC.tcl" CAP_SPEF="$out/raised.spef" &
raised=$!
wait $nominal
nominal_code=$?
wait $raised
raised_code=$?
for label in nominal raised; do
  grep '^cap_margin' "$out/extract_$label.log"
  grep -q "^cap_margin $label: wrote" "$out/extract_$label.log" || fail "$label extraction stopped, see $out/extract_$label.log"
done
[ $nominal_code = 0 ] && [ $raised_code = 0 ] || fail "an extraction session failed"
echo "cap_margin: extracted in $(( $(date +%s) - started )) s"

# measure the change
echo "cap_margin: comparing net capacitance and resistance"
session compare.log CAP_STEP=compare CAP_LABEL=compare CAP_FACTOR="$factor" CAP_NOMINAL_SPEF="$out/nominal.spef" \
  CAP_RAISED_SPEF="$out/raised.spef" CAP_LAYERS="$out/layers.tsv" CAP_REPORT="$out/compare.figures"
code=$?
grep '^cap_margin\|^  ' "$out/compare.log"
[ $code = 0 ] && grep -q '^resistance_changed' "$out/compare.figures" || fail "comparison stopped, see $out/compare.log"

# time four sessions, side by side
echo "cap_margin: timing nominal and raised at SS and FF"
pids=""
for corner in SS FF; do
  libraries=$(timing_liberty $corner "$out/liberty") || fail "Liberty files of $corner are missing"
  if [ $level = tdfe ]; then
    [ $corner = SS ] && view=slow || view=fast
    libraries="$libraries $views/tdfe_engine_$view.lib"
  fi
  for label in nominal raised; do
    session time_${label}_$corner.log CAP_STEP=time CAP_LABEL=$label CAP_CORNER=$corner CAP_ODB="$odb" \
      CAP_SPEF="$out/$label.spef" CAP_SDC="$sdc" CAP_LIBERTY="$(echo $libraries)" \
      CAP_REPORT="$out/${label}_$corner.figures" &
    pids="$pids $!"
  done
done
for pid in $pids; do
  wait $pid
done
for corner in SS FF; do
  for label in nominal raised; do
    grep '^cap_margin\|^  setup\|^  hold' "$out/time_${label}_$corner.log"
    grep -q '^end' "$out/${label}_$corner.figures" 2> /dev/null \
      || fail "timing of $label at $corner stopped, see $out/time_${label}_$corner.log"
  done
done

# summary
echo "cap_margin: $level, M1 to M4 capacitance x$factor, after $(( $(date +%s) - started )) s"
printf '%-9s %-8s %10s %10s %10s %12s %12s %10s\n' check clock "WNS nom" "WNS +cap" "delta" "TNS nom" "TNS +cap" "delta"
for pair in setup:SS hold:FF; do
  check=${pair%:*}
  corner=${pair#*:}
  awk -F'\t' -v check=$check -v corner=$corner '
    FNR == 1 { file++ }
    $1 == "slack" && $2 == check && $4 != "none" {
      if (file == 1) { order[++count] = $3; wns[$3] = $4; tns[$3] = $5 }
      else { raised_wns[$3] = $4; raised_tns[$3] = $5 }
    }
    END {
      if (!count) exit 1
      for (i = 1; i <= count; i++) {
        clock = order[i]
        if (!(clock in raised_wns)) exit 1
        printf "%-9s %-8s %10.1f %10.1f %+10.1f %12.1f %12.1f %+10.1f\n", check "/" corner, clock,
          wns[clock], raised_wns[clock], raised_wns[clock] - wns[clock],
          tns[clock], raised_tns[clock], raised_tns[clock] - tns[clock]
      }
    }' "$out/nominal_$corner.figures" "$out/raised_$corner.figures" || fail "no $check figures at $corner"
done
echo "cap_margin: done, figures in $out"
