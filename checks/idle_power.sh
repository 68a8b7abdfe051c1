#!/bin/sh
# usage: checks/idle_power.sh NETLIST POWER_DIR [LIMIT_PCT]
set -e
netlist=$(realpath "$1")
power_dir=$(realpath -m "$2")
limit_pct=${3:-15.0}
repo_dir=$(cd "$(dirname "$0")/.." && pwd)
threads=${CHECK_THREADS:-4}
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$power_dir"
cd "$repo_dir"

# gate-level testbench
# The trace set-up code is compiled without optimisation, which takes minutes
# off the build. CHECK_VERILATOR_FLAGS can add -O0, against the simulator's
# own optimisations, at a cost of far more than ten minutes of elaboration.
if [ ! -x "$power_dir/obj/bench" ] || [ "$netlist" -nt "$power_dir/obj/bench" ]; then
  verilator --binary --timing --trace-saif --trace-underscore ${CHECK_VERILATOR_FLAGS:-} \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j "$threads" --output-split-cfuncs 1000 --top-module remosaic_tb -Mdir "$power_dir/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" checks/idle_power.vlt "$netlist" \
    "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" sim/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    model/remosaic_model_pkg.sv tb/remosaic_tb.sv checks/idle_power.sv \
    > "$power_dir/build.log" 2>&1 || { tail -30 "$power_dir/build.log"; exit 1; }
fi

# windows from the RTL run, checked against the gate-level run afterwards
rtl_bench=build/bench/Vremosaic_tb
$rtl_bench +test=workload +period_ns=12.121 > "$power_dir/rtl_workload.log"
figure() { awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$power_dir/rtl_workload.log"; }
active_start=$(figure active_start_ns)
active_end=$(figure active_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
echo "active window $active_start to $active_end ns, idle window $idle_start to $idle_end ns"

# workload run and one run a window, side by side
run="$power_dir/obj/bench +test=workload +period_ns=12.121 +verilator+rand+reset+2 +verilator+seed+1"
$run > "$power_dir/workload.log" 2>&1 &
workload=$!
$run +window_start_ns=$active_start +window_end_ns=$active_end +window_file="$power_dir/active.saif" \
  > "$power_dir/active.log" 2>&1 &
active=$!
$run +window_start_ns=$idle_start +window_end_ns=$idle_end +window_file="$power_dir/idle.saif" \
  > "$power_dir/idle.log" 2>&1 &
idle=$!
wait $workload || true
wait $active || true
wait $idle || true

# The simulator counts toggles and T1 from the start of the dump, but DURATION
# and T0 from time 0. Each file is set to its window's length, with T0 taken
# as the window less T1. The testbench package comes out as a second top
# scope, which the power reader refuses, so it is cut.
for window in "active $active_start $active_end" "idle $idle_start $idle_end"; do
  set -- $window
  python3 - "$power_dir/$1.saif" "$2" "$3" <<'SCRIPT'
import re
import sys

path, start_ns, end_ns = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
text = open(path).read()
second = text.find("\n (INSTANCE ", text.find("\n (INSTANCE ") + 1)
if second > 0:
    text = text[:second] + "\n)\n"
unit = re.search(r"\(TIMESCALE\s+1(\w+)\)", text).group(1)
scale = {"ps": 1000, "ns": 1, "fs": 1000000}[unit]
window = (end_ns - start_ns) * scale
text = re.sub(r"\(DURATION\s+\d+\)", "(DURATION %d)" % window, text, count=1)
text = re.sub(r"\(T0 \d+\) \(T1 (\d+)\)", lambda match: "(T0 %d) (T1 %s)" % (window - int(match.group(1)), match.group(1)), text)
open(path, "w").write(text)
SCRIPT
done

CHECK_POWER_DIR=$power_dir CHECK_LIMIT_PCT=$limit_pct \
  openroad -threads "$threads" -no_splash -exit checks/idle_power.tcl > "$power_dir/power.log" 2>&1 || status=$?
grep -E '^(active|idle|60 fps|figure|I / F|IDLE|the )' "$power_dir/power.log"
exit ${status:-0}
