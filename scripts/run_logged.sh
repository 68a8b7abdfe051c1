# run_logged LOG COMMAND...: runs the command in the calling shell, so that
# the variables that it sets are kept, shows its output and keeps it in LOG,
# and returns the command's status. Sourced by scripts/ci.sh and
# scripts/signoff.sh, whose failed steps scripts/listed_miss.py reads.
run_logged() {
  local log=$1
  shift
  mkdir -p "$(dirname "$log")"
  rm -f "$log"
  { "$@"; } > >(tee "$log") 2>&1
  local status=$?
  wait $!
  return $status
}
