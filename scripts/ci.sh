#!/bin/bash
# landing checks: each step runs even when an earlier one failed, so that
# every miss shows in one run; a step that fails is a listed miss only where
# its row ci_NAME in signoff/pending covers every item that failed, on the
# side of the check's bounds that the row names and within the row's figures
# (scripts/listed_miss.py)
set -uo pipefail

threads="${THREADS:-8}"
passed=0
failed=0
listed=0
failures=""

source scripts/run_logged.sh
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  local log=build/steps/ci_$name.log
  run_logged "$log" "$@"
  local status=$?
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    if python3 scripts/listed_miss.py signoff/pending "ci_$name" "$log" > "$log.listed"; then
      listed=$((listed + 1))
      echo "=== $name FAILED in $((SECONDS - start)) s, a listed miss:"
    else
      failures="$failures $name"
      echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
    cat "$log.listed"
  fi
}

signoff_only() {
  local config=$1 out=$2 jobs=$3
  shift 3
  rm -rf "$out"
  signoff run "signoff/$config.toml" -j "$jobs" --out "$out" "$@" > "$out.log" 2>&1
  local status=$?
  tail -40 "$out.log"
  [ $status -eq 0 ] && ! grep -q '^SIGNOFF FAIL\|^SIGNOFF ERROR' "$out.log"
}

mkdir -p build/signoff
step function signoff_only remosaic_100mhz build/signoff/ci "$threads" --only lock,design,bench,coverage,mutants
step layout make detail_place LAYOUT_THREADS="$threads" THREADS="$threads"
step flow_check make flow_check flow_check_bad LAYOUT_THREADS="$threads"
step equivalence make equiv THREADS="$threads"
step equivalence_bad make equiv_bad THREADS="$threads"
step early signoff_only remosaic_100mhz build/signoff/early "$threads" --early build/remosaic/layout/6_dplace.def
step floorplan_check make floorplan_check floorplan_check_bad LAYOUT_THREADS="$threads"
step grid_check make grid_check grid_check_bad GRID_DEF=build/remosaic/layout/6_dplace.def
step scan_shift make scan_shift scan_shift_bad
step reset_x make reset_x reset_x_bad
step bank_gate_check make bank_gate_check bank_gate_check_bad sequencer_gate_check_bad flags_holdoff_bad THREADS="$threads"

# release 4.0, the low outline, to detailed placement
low_placed=build/low/layout/6_dplace
step low_layout make low_detail_place LAYOUT_THREADS="$threads" THREADS="$threads"
step low_flow_check make low_flow_check LAYOUT_THREADS="$threads"
step low_early signoff_only remosaic_low build/signoff/low_early "$threads" --early $low_placed.def
step low_floorplan_check make low_floorplan_check FLOORPLAN_LOW_DB=$low_placed.odb LAYOUT_THREADS="$threads"
step low_floorplan_check_bad make low_floorplan_check_bad FLOORPLAN_LOW_DB=$low_placed.odb LAYOUT_THREADS="$threads"
step low_grid_check make low_grid_check low_grid_check_bad LOW_DEF=$low_placed.def

[ -n "$failures" ] && echo "failed, not listed:$failures"
[ $listed -gt 0 ] && echo "$listed of the failures are listed misses in signoff/pending"
echo "$passed passed, $failed failed"
[ -z "$failures" ]
