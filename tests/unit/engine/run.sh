#!/bin/sh
# Build the engine bench with Verilator and run it on one case folder
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/engine}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNITS=${TAP_UNITS:-32}
OBJ=$BUILD/obj_$UNITS
mkdir -p "$BUILD"
if [ ! -x "$OBJ/Vtdfe_engine_tb" ] || [ -n "$REBUILD" ]; then
  echo "building the engine bench with $UNITS tap units in $OBJ"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tdfe_engine_tb \
    -GTAP_UNITS="$UNITS" -Mdir "$OBJ" -o Vtdfe_engine_tb "$CELLS" \
    "$ROOT"/rtl/common/*.sv "$ROOT"/rtl/macros/*.sv "$ROOT"/rtl/engine/*.sv \
    "$ROOT"/tests/unit/engine/tdfe_engine_tb.sv > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
fi
cd "$ROOT"
"$OBJ/Vtdfe_engine_tb" "$@"
