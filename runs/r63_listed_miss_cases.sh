#!/bin/bash
# Runs r63 and r65: the step() functions of scripts/ci.sh and
# scripts/signoff.sh on hand-made failing commands and on the low floorplan
# check of release 4.0's placed and routed layouts and of their damaged
# copies. Needs both layouts built (make low_finish); writes nothing but
# build/steps and build/low_checks.
# Usage, from the repository's root: bash runs/r63_listed_miss_cases.sh
set -uo pipefail
threads=8
source scripts/run_logged.sh

use_step() {
  eval "$(sed -n '/^step() {/,/^}/p' "scripts/$1")"
  passed=0; failed=0; listed=0; failures=""
}
run() {
  step "$@"
  echo ">>> unlisted failures: '${failures}', listed misses: $listed"
  failures=""; listed=0
}

# the issue's case: a FAIL line of another item, and no closing line
fake_issue() { echo "FAIL  scan  chain 3 open"; return 1; }
# another item with the check's closing line
fake_scan() { echo "FAIL  scan         chain 3 open"; echo "floorplan check: FAIL (scan)"; return 1; }
# the covered items at a utilization worse than both rows give
fake_worse() {
  echo "FAIL  utilization  33.00 % of the free core, window 43.50 to 47.00 %"
  echo "FAIL  die height   1144.24 um high, bound 1110.00 um"
  echo "floorplan check: FAIL (utilization, die height)"
  return 1
}
# the covered items at a utilization above the window's other end
fake_high() {
  echo "FAIL  utilization  48.10 % of the free core, window 43.50 to 47.00 %"
  echo "FAIL  die height   1144.24 um high, bound 1110.00 um"
  echo "floorplan check: FAIL (utilization, die height)"
  return 1
}
# a crash after the covered items, before the closing line
fake_crash() {
  echo "FAIL  utilization  42.22 % of the free core, window 43.50 to 47.00 %"
  echo "Error: segmentation fault"
  return 139
}

for script in ci.sh signoff.sh; do
  use_step $script
  echo "##### $script step(), hand-made failures"
  for command in fake_issue fake_scan fake_worse fake_high fake_crash; do
    run low_floorplan_check $command
  done
done

use_step signoff.sh
echo "##### signoff.sh step(), release 4.0's routed layout and its damaged copy"
run low_floorplan_check make low_floorplan_check LAYOUT_THREADS="$threads"
run low_floorplan_check_bad make low_floorplan_check_bad LAYOUT_THREADS="$threads"
cp build/low_checks/damaged.odb build/low_checks/damaged_routed.odb
run low_floorplan_check make low_floorplan_check FLOORPLAN_LOW_DB=build/low_checks/damaged_routed.odb \
  LAYOUT_THREADS="$threads"

use_step ci.sh
low_placed=build/low/layout/6_dplace
echo "##### ci.sh step(), release 4.0's placed layout and its damaged copy"
run low_floorplan_check make low_floorplan_check FLOORPLAN_LOW_DB=$low_placed.odb LAYOUT_THREADS="$threads"
run low_floorplan_check_bad make low_floorplan_check_bad FLOORPLAN_LOW_DB=$low_placed.odb LAYOUT_THREADS="$threads"
cp build/low_checks/damaged.odb build/low_checks/damaged_placed.odb
run low_floorplan_check make low_floorplan_check FLOORPLAN_LOW_DB=build/low_checks/damaged_placed.odb \
  LAYOUT_THREADS="$threads"
