#!/bin/sh
# Top level four-state simulation in Icarus

# RTL_DIR may name a copy of the RTL tree.
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/four_state}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$BUILD"

# compile
echo "four_state: compiling $RTL with Icarus"
iverilog -g2012 -o "$BUILD/tdfe_four_state.vvp" -s tdfe_four_state_tb "$CELLS" \
  "$RTL"/common/*.sv "$RTL"/macros/*.sv "$RTL"/engine/*.sv "$RTL"/top/*.sv \
  "$ROOT/scripts/four_state/tdfe_four_state_tb.sv" > "$BUILD/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$BUILD/compile.log"
  echo "four_state: FAIL, iverilog stopped"
  exit 1
fi

# run, passing only on the bench's own PASS line
echo "four_state: running"
vvp -n "$BUILD/tdfe_four_state.vvp" | tee "$BUILD/run.log"
if [ "$(grep -c '^four_state: PASS' "$BUILD/run.log")" -ne 1 ]; then
  echo "four_state: FAIL"
  exit 1
fi
