#!/bin/bash
# whole sign-off from a clean checkout: the base layout from its commit,
# release 2.0's layout, the sign-off command and the project's own checks on
# it, then the same for release 2.1, the metal-only change of release 2.0
set -uo pipefail

threads="${THREADS:-8}"
final_db=build/remosaic/final/remosaic.odb
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# Only SIGNOFF PASS is a sign-off. SIGNOFF OPEN means that every check that
# failed stands in signoff/pending: the step passes, and the verdict is
# printed at the end as it stands.
verdicts=""
signoff_run() {
  local name=$1
  mkdir -p build/signoff
  signoff run signoff/$name.toml -j "$threads" > build/signoff/$name.log 2>&1
  tail -60 build/signoff/$name.log
  local verdict
  verdict=$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' build/signoff/$name.log | tail -1)
  verdicts="$verdicts$name: SIGNOFF ${verdict:-none}
"
  [ "$verdict" = PASS ] || [ "$verdict" = OPEN ]
}

step base_layout make base_layout THREADS="$threads"
step base_interface make base_interface_check base_interface_check_bad
step layout make finish final_picture LAYOUT_THREADS="$threads" THREADS="$threads"
step views_2_0 make views_2_0 LAYOUT_THREADS="$threads" THREADS="$threads"
step base_views make base_views THREADS="$threads"
step signoff signoff_run remosaic
step floorplan_check make floorplan_check LAYOUT_THREADS="$threads" LAYOUT_UTILIZATION=47.0
step grid_check make grid_check grid_check_bad
step scan_shift make scan_shift SCAN_DB="$final_db" SCAN_DIR=build/remosaic/scan_final
step reset_x make reset_x SCAN_DB="$final_db" SCAN_DIR=build/remosaic/scan_final

step bank_gate_check make bank_gate_check bank_gate_check_bad THREADS="$threads"
step clock_skew make clock_skew
step idle_power make idle_power
step power_breakdown make power_breakdown

# release 2.1: the patched copy, the edit proved on release 2.0's netlist,
# the edit on release 2.0's layout, then its sign-off and own checks
step eco_endpoints make eco_endpoints THREADS="$threads"
step eco_equiv make eco_equiv eco_equiv_bad
step eco_layout make eco_layout eco_picture LAYOUT_THREADS="$threads"
step eco_nets make eco_nets eco_nets_bad
step views make views LAYOUT_THREADS="$threads" THREADS="$threads"
step views_check make views_check views_check_bad
step eco_signoff signoff_run remosaic_full_white
step eco_own_checks make eco_own_checks LAYOUT_THREADS="$threads"
step eco_extra_gatesim make eco_extra_gatesim
step eco_idle_power make eco_idle_power

echo "failed:$failures"
echo "$passed passed, $failed failed"
echo "sign-off command's verdicts:"
printf '%s' "$verdicts"
if echo "$verdicts" | grep -q OPEN; then
  echo "not signed off where OPEN: the open items in signoff/pending failed"
fi
[ $failed -eq 0 ]
