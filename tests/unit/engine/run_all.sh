#!/bin/sh
# Engine regression: generate each case from the model, run the bench, check the outputs
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/engine}
HERE=$ROOT/tests/unit/engine
cd "$ROOT" || exit 1
failed=0

# case NAME GENERATOR-ARGUMENTS -- BENCH-ARGUMENTS
run_case() {
  name=$1
  shift
  generate=""
  while [ "$1" != "--" ]; do generate="$generate $1"; shift; done
  shift
  folder=$BUILD/cases/$name
  echo "case $name: generating"
  python3 "$HERE/make_stream.py" "$folder" $generate > "$folder.gen.log" 2>&1 || { echo "case $name: generator failed"; failed=$((failed + 1)); return; }
  if echo "$*" | grep -q "+log"; then
    "$HERE/run.sh" +case="$folder" +log="$folder/run.log" "$@" > "$folder.sim.log" 2>&1
    python3 "$HERE/check_log.py" "$folder/run.log" "$folder" > "$folder.check.log" 2>&1
    result=$(tail -1 "$folder.check.log")
  else
    "$HERE/run.sh" +case="$folder" "$@" > "$folder.sim.log" 2>&1
    result=$(grep "BENCH" "$folder.sim.log" | tail -1)
  fi
  echo "case $name: $result"
  case "$result" in
    *PASS*) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

mkdir -p "$BUILD/cases"
REBUILD=1 "$HERE/run.sh" +case=none > "$BUILD/build_check.log" 2>&1
TAP_UNITS=48 REBUILD=1 "$HERE/run.sh" +case=none > "$BUILD/build_check_48.log" 2>&1
run_case one_channel --channels 0 --segments 3 --seed 1 -- +gap=30
run_case eight_channels --channels 0,1,2,3,4,5,6,7 --segments 3 --seed 2 -- +gap=60
run_case three_fields --channels 3 --segments 10 --field-every 4 --seed 3 -- +stall=50
run_case four_channels --channels 0,2,5,7 --segments 6 --field-every 3 --seed 4 -- +stall=20
run_case double_field_sync --channels 2,5 --segments 7 --fields 0,1,3,4 --seed 13 -- +stall=10
run_case lost_symbol --channels 1,6 --segments 6 --field-every 3 --lose 1000 --seed 7 --
run_case commits_in_traffic --channels 0,1,2,3,4,5,6,7 --segments 3 --seed 9 -- +log
run_case link_reset --channels 0,3,6 --segments 5 --field-every 2 --seed 11 -- +log +reset_link=30000
run_case core_reset --channels 0,3,6 --segments 5 --field-every 2 --seed 11 -- +log +reset_core=30000
run_case reset_in_commit --channels 0,3,6 --segments 5 --field-every 2 --seed 11 -- +log +reset_core=700
run_case link_reset_in_commit --channels 0,3,6 --segments 5 --field-every 2 --seed 11 -- +log +reset_link=1000 +gap=80
run_case disabled_outputs --channels 0,3,6 --segments 5 --field-every 2 --seed 12 -- +log +reset_link=25000 +stall=40 +dec_enable=bf +err_enable=f7

# the legal larger engine, whose extra units have no tap words to work on
TAP_UNITS=48 run_case forty_eight_units --channels 0,4,7 --segments 3 --seed 21 --

# control outputs after reset, in four-state Icarus
echo "case reset_four_state: building"
iverilog -g2012 -o "$BUILD/reset_tb.vvp" -s tdfe_engine_reset_tb \
  ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  rtl/common/*.sv rtl/macros/*.sv rtl/engine/*.sv "$HERE/tdfe_engine_reset_tb.sv" > "$BUILD/reset_tb.build.log" 2>&1
result=$(vvp -n "$BUILD/reset_tb.vvp" 2>&1 | tee "$BUILD/reset_tb.log" | grep BENCH | tail -1)
echo "case reset_four_state: ${result:-no verdict}"
[ "$result" = "BENCH PASS" ] || failed=$((failed + 1))

echo "engine regression: $failed failed"
[ "$failed" -eq 0 ]
