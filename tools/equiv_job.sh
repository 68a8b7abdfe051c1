#!/bin/sh
# usage: equiv_job.sh NAME CANDIDATE HINTS BUDGET THREADS LIBERTY... > NAME.yaml
# Paths must be real, and the candidate must lie in a folder below the one the
# job runs in.
set -eu

name=$1
candidate=$2
hints=$3
budget=$4
threads=$5
shift 5

libraries=""
for library in "$@"; do
  libraries="$libraries${libraries:+, }'$library'"
done

# Mode replace is the job that synthesis documents for a netlist with its
# stages, and only there does the checker follow them across the whole design.
# With registers paired it reads them as data alone and leaves the products of
# the noise test in u_bin undecided.
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['$candidate', 'in/ref.v.boxes']
verilog_design1_top: remosaic
verilog_design2_top: remosaic
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: [pix_clk, apb_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['$hints']
threads: $threads
budget_wall_s: $budget
report_json: $name.json
log_file: $name.log
JOB
