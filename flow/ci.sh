#!/bin/bash
# Continuous-integration steps

set -uo pipefail
mkdir -p build/ci
passed=0
failed=0
results=build/flow/tdfe_engine/results/asap7/tdfe_engine/base
top_results=build/flow/tdfe/results/asap7/tdfe/base

# Run one named step, keep its log, and count it.
step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Start a long step beside the others, and count it in collect.
declare -A background_pid background_start
begin() {
  local name=$1
  shift
  echo "ci: $name started: $*"
  background_start[$name]=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1 &
  background_pid[$name]=$!
}

collect() {
  local name=$1
  if wait "${background_pid[$name]}"; then
    echo "ci: $name passed in $((SECONDS - background_start[$name])) s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED in $((SECONDS - background_start[$name])) s, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# lock, design and bench at each level
step engine-function signoff run signoff/tdfe_engine.toml --only lock,design,bench --out build/ci/engine-function
step top-function signoff run signoff/tdfe.toml --only lock,design,bench --out build/ci/top-function

# mutants of every module, through the top's bench
# They share no file with the flow, so they run beside it, and CI stays near 20 minutes.
begin top-mutants signoff run signoff/tdfe.toml --only mutants --out build/ci/top-mutants

# line and branch coverage of both levels' RTL through the top's bench, from RTL freeze on
begin top-coverage signoff run signoff/tdfe.toml --only coverage --out build/ci/top-coverage

# control outputs known after reset, in Icarus
step four-state scripts/four_state/run.sh

# engine flow through global placement, with its checks
step engine-gplace make engine-gplace
step engine-check make engine-check
step engine-floorplan-targets make engine-check-floorplan
step engine-early signoff run signoff/tdfe_engine.toml --early $results/3_3_place_gp.odb --out build/ci/engine-early

# top constraints on its synthesized netlist
step top-netlist make top-netlist
step top-early signoff run signoff/tdfe.toml --early $top_results/1_2_yosys.v --out build/ci/top-early

collect top-mutants
collect top-coverage

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
