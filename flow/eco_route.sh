#!/bin/sh
# Detailed routing of an ECO round, run again while the router stops on pins without access point

# flow/eco_route.sh RESULTS_DIR LOG_STEM ORFS-COMMAND...
# Runs ORFS-COMMAND with flow/common/eco_fix_route.tcl up to eight times. That script adds each pin on which the
# router stops with DRT-1231 to RESULTS_DIR/eco_fix_access.txt and fails; a run that fails without adding a pin
# ends the loop with status 1.
results=$1
stem=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
for attempt in 1 2 3 4 5 6 7 8; do
  if "$@" run RUN_SCRIPT="$root/flow/common/eco_fix_route.tcl" RUN_LOG_NAME_STEM="${stem}_$attempt"; then
    echo "eco_route: routed in run $attempt"
    exit 0
  fi
  listed=$(cat "$results/eco_fix_access.txt" 2>/dev/null | wc -l)
  if [ "$listed" -lt "$attempt" ]; then
    echo "eco_route: run $attempt failed without a pin to list"
    exit 1
  fi
  echo "eco_route: run $attempt stopped on a pin without access point, $listed listed"
done
echo "eco_route: still stopping after 8 runs"
exit 1
