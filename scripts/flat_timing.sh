#!/bin/sh
# Flat timing across the hierarchy

# scripts/flat_timing.sh [--top TOP.v --top-spef SPEF] --engine ENGINE.v --engine-spef SPEF
# SPEF is a folder of SS.spef, TT.spef and FF.spef, or one file for every corner. Other options: --sdc,
# --corners, --paths, --out, and --no-top-spef for a trial without top parasitics. Exit 1 on a setup miss
# at SS or a hold miss at FF, 2 when the timing can't run.

ROOT=$(cd "$(dirname "$0")/.." && pwd)
. "$ROOT/scripts/timing_liberty.sh"

# defaults, from FLAT_ variables if set
top=${FLAT_TOP:-}
top_spef=${FLAT_TOP_SPEF:-}
engine=${FLAT_ENGINE:-}
engine_spef=${FLAT_ENGINE_SPEF:-}
sdc=${FLAT_SDC:-}
corners=${FLAT_CORNERS:-SS FF}
paths=${FLAT_PATHS:-10}
out=${FLAT_OUT:-$ROOT/build/flat_timing}
no_top_spef=0

fail() {
  echo "flat_timing: FAIL: $1"
  exit 2
}

# options
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --no-top-spef) no_top_spef=1; shift ;;
    --engine) engine=$2; shift 2 ;;
    --engine-spef) engine_spef=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --paths) paths=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) fail "unknown option $1 (see the comment at the head of $0)" ;;
  esac
done
[ -n "$engine" ] || fail "--engine is required"
if [ -n "$top" ]; then
  design=tdfe
  [ -n "$top_spef" ] || [ $no_top_spef = 1 ] || fail "--top-spef is required with --top"
  [ -z "$top_spef" ] || [ $no_top_spef = 0 ] || fail "--top-spef and --no-top-spef exclude each other"
else
  design=tdfe_engine
  [ $no_top_spef = 0 ] || fail "--no-top-spef needs --top"
fi
sdc=${sdc:-$ROOT/flow/$design/func.sdc}
case " $corners " in
  *" SS "*) ;;
  *) fail "--corners must hold SS, for setup" ;;
esac
case " $corners " in
  *" FF "*) ;;
  *) fail "--corners must hold FF, for hold" ;;
esac
command -v sta > /dev/null || fail "sta is not installed"
for file in "$engine" "$top" "$sdc"; do
  [ -z "$file" ] || [ -s "$file" ] || fail "missing or empty input $file"
done

# Prints the SPEF of a corner, from a folder of corners or one file.
spef_of() {
  if [ -d "$1" ]; then
    echo "$1/$2.spef"
  else
    echo "$1"
  fi
}

# one timing session a corner
status=0
rm -f "$out"/*.figures
for corner in $corners; do
  libraries=$(timing_liberty $corner "$out/liberty") || fail "Liberty files of $corner are missing"
  figures=$out/$corner.figures
  echo "flat_timing: $design at $corner, log $out/$corner.log"
  start=$(date +%s)
  env -u TDFE_FLOW FLAT_CORNER=$corner FLAT_DESIGN=$design FLAT_TOP_NETLIST="$top" \
    FLAT_TOP_SPEF="$([ -n "$top_spef" ] && spef_of "$top_spef" $corner)" FLAT_NO_TOP_SPEF=$no_top_spef \
    FLAT_ENGINE_NETLIST="$engine" FLAT_ENGINE_SPEF="$(spef_of "$engine_spef" $corner)" FLAT_SDC="$sdc" \
    FLAT_LIBERTY="$(echo $libraries)" FLAT_PATHS=$paths FLAT_REPORT="$figures" \
    sta -no_splash -threads 4 -exit "$ROOT/scripts/flat_timing.tcl" > "$out/$corner.log" 2>&1
  code=$?
  grep '^flat_timing\|^  ' "$out/$corner.log"
  echo "flat_timing: $corner took $(( $(date +%s) - start )) s"
  if [ $code -ne 0 ] || ! grep -q '^end' "$figures" 2> /dev/null; then
    grep -m 3 '^Warning 199\|^Error' "$out/$corner.log"
    grep -q 'flat_timing: FAIL' "$out/$corner.log" || tail -5 "$out/$corner.log"
    fail "the $corner session stopped (exit $code), see $out/$corner.log"
  fi
done

# summary, setup at SS and hold at FF
echo "flat_timing: summary of $design"
[ $no_top_spef = 1 ] && echo "flat_timing: the top's nets carry no parasitics, so these are not sign-off figures"
printf '%-9s %-8s %10s %12s %10s\n' check clock "WNS (ps)" "TNS (ps)" endpoints
for pair in setup:SS hold:FF; do
  check=${pair%:*}
  corner=${pair#*:}
  rows=$(awk -F'\t' -v check=$check '$1 == "slack" && $2 == check && $4 != "none"' "$out/$corner.figures")
  [ -n "$rows" ] || fail "no $check figures at $corner"
  echo "$rows" | awk -F'\t' -v corner=$corner '{ printf "%-9s %-8s %10s %12s %10s\n", $2 "/" corner, $3, $4, $5, $6 }'
  if echo "$rows" | awk -F'\t' '$4 < 0 { missed = 1 } END { exit !missed }'; then
    status=1
  fi
done
for pair in setup:SS hold:FF; do
  check=${pair%:*}
  corner=${pair#*:}
  awk -F'\t' -v check=$check -v corner=$corner '$1 == "boundary" && $2 == check { sub("_", " ", $3)
    printf "%s/%s across the engine boundary, %s: worst %s ps at %s\n", check, corner, $3, $4, $5 }' "$out/$corner.figures"
done
for corner in $corners; do
  awk -F'\t' -v corner=$corner '$1 == "skew" {
    printf "%s clock skew at %s, %s flops against top flops: means %s ps, largest pair %s ps\n", $2, corner, $3, $4, $5 }' \
    "$out/$corner.figures"
done
if [ $status -ne 0 ]; then
  echo "flat_timing: MISS, a clock fails setup at SS or hold at FF"
elif [ $no_top_spef = 1 ]; then
  echo "flat_timing: MET without top parasitics, not a sign-off figure"
else
  echo "flat_timing: PASS"
fi
exit $status
