#!/bin/sh
# Top unit benches: build each with Verilator and run it
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/top}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cd "$ROOT" || exit 1
failed=0

# bench NAME FILES
bench() {
  name=$1
  shift
  echo "bench $name: building"
  mkdir -p "$BUILD/$name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
      -Mdir "$BUILD/$name" -o sim "$CELLS" "$@" > "$BUILD/$name/build.log" 2>&1; then
    tail -20 "$BUILD/$name/build.log"
    echo "bench $name: build failed"
    failed=$((failed + 1))
    return
  fi
  echo "bench $name: running"
  "$BUILD/$name/sim" > "$BUILD/$name/run.log" 2>&1
  grep -E "^step|^FAIL" "$BUILD/$name/run.log"
  result=$(grep "BENCH" "$BUILD/$name/run.log" | tail -1)
  echo "bench $name: ${result:-no verdict}"
  [ "$result" = "BENCH PASS" ] || failed=$((failed + 1))
}

bench top_distributor_tb rtl/common/tdfe_clock_gate.sv rtl/top/top_distributor.sv tests/unit/top/top_distributor_tb.sv
bench top_tap_staging_tb rtl/common/tdfe_sync.sv rtl/common/tdfe_sync_clear.sv rtl/common/tdfe_clock_gate.sv rtl/common/tdfe_sram_256x64.sv \
  rtl/macros/fakeram_256x64.sv \
  rtl/top/top_tap_fifo.sv rtl/top/top_tap_staging.sv tests/unit/top/top_tap_staging_tb.sv
bench top_register_port_tb rtl/common/tdfe_sync.sv rtl/common/tdfe_clock_gate.sv rtl/top/top_channel_counters.sv \
  rtl/top/top_register_port.sv \
  tests/unit/top/top_register_port_tb.sv

echo "$failed bench(es) failed"
[ "$failed" -eq 0 ]
