#!/bin/bash
# whole sign-off from a clean checkout: the base layout from its commit,
# the layouts of releases 3.0 and 4.0, the sign-off command and the project's
# own checks on each
set -uo pipefail

threads="${THREADS:-8}"
final_db=build/remosaic/final/remosaic.odb
passed=0
failed=0
failures=""

# A step that fails is a listed miss only where its row signoff_NAME in
# signoff/pending covers every item that failed, on the side of the check's
# bounds that the row names and within the row's figures
# (scripts/listed_miss.py).
listed=0
source scripts/run_logged.sh
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local log=build/steps/signoff_$name.log
  run_logged "$log" "$@"
  local status=$?
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
  elif python3 scripts/listed_miss.py signoff/pending "signoff_$name" "$log" > "$log.listed"; then
    listed=$((listed + 1))
    echo "=== $name FAILED, a listed miss:"
    cat "$log.listed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED"
    cat "$log.listed"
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
step views make views LAYOUT_THREADS="$threads" THREADS="$threads"
step base_views make base_views THREADS="$threads"
step views_check make views_check views_check_bad
step signoff signoff_run remosaic_100mhz
step path_groups make path_groups_final
step unit_equiv make unit_equiv unit_equiv_bad
step floorplan_check make floorplan_check LAYOUT_THREADS="$threads" LAYOUT_UTILIZATION=47.0
step grid_check make grid_check grid_check_bad
step scan_shift make scan_shift SCAN_DB="$final_db" SCAN_DIR=build/remosaic/scan_final
step reset_x make reset_x SCAN_DB="$final_db" SCAN_DIR=build/remosaic/scan_final
step extra_gatesim make extra_gatesim SCAN_DB="$final_db" SCAN_DIR=build/remosaic/scan_final
step bank_gate_check make bank_gate_check bank_gate_check_bad sequencer_gate_check_bad flags_holdoff_bad THREADS="$threads"
step clock_skew make clock_skew clock_skew_bad
step idle_power make idle_power idle_power_bad
step power_breakdown make power_breakdown

# release 4.0, the low outline; its frozen check reads release 3.0's layout
step low_layout make low_finish low_final_picture LAYOUT_THREADS="$threads" THREADS="$threads"
step low_views make low_layout_views LAYOUT_THREADS="$threads" THREADS="$threads"
step low_signoff signoff_run remosaic_low
step low_path_groups make low_path_groups_final
step low_crossings make low_layout_crossings LAYOUT_THREADS="$threads"
step low_interface make low_interface_check low_interface_check_bad
step low_floorplan_check make low_floorplan_check LAYOUT_THREADS="$threads"
step low_floorplan_check_bad make low_floorplan_check_bad LAYOUT_THREADS="$threads"
step low_grid_check make low_grid_check low_grid_check_bad
step low_scan_checks make low_scan_checks
step low_extra_gatesim make low_extra_gatesim
step low_clock_skew make low_clock_skew
step low_idle_power make low_idle_power
step low_power_breakdown make low_power_breakdown

echo "failed, not listed:$failures"
echo "$passed passed, $listed listed misses, $failed failed"
echo "sign-off command's verdicts:"
printf '%s' "$verdicts"
if echo "$verdicts" | grep -q OPEN; then
  echo "not signed off where OPEN: the open items in signoff/pending failed"
fi
[ $failed -eq 0 ]
