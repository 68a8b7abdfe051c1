#!/bin/sh
# usage: checks/idle_power.sh NETLIST POWER_DIR [LIMIT_PCT]
set -e
netlist=$(realpath "$1")
power_dir=$(realpath -m "$2")
limit_pct=${3:-15.0}
repo_dir=$(cd "$(dirname "$0")/.." && pwd)
threads=${CHECK_THREADS:-4}
# a metal-only change brings its own model and testbench
bench_root=${CHECK_BENCH_ROOT:-.}
# the layout tool that reads the routed design and computes the power
timer=${CHECK_TIMER:?CHECK_TIMER names the layout tool for the power step}
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
cell_models=$power_dir/sky130_fd_sc_hd_tt_cells.v
mkdir -p "$power_dir"
cd "$repo_dir"

fail() {
  echo "$1"
  echo "IDLE POWER FAIL"
  exit 1
}

# cell models from the typical library
# The library has no function for the latch clock gate, which comes from sim/
# instead. Any other cell without a model stops the build below.
if [ ! -s "$cell_models" ] || [ "$liberty" -nt "$cell_models" ]; then
  yosys -q -l "$power_dir/cell_models.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $cell_models" \
    || fail "cell models not written, see $power_dir/cell_models.log"
fi

# The clock gate model of sim/ stands in for every drive of the gate that the
# layout uses, since repair may resize a bank gate.
gate_models=""
for gate in $(grep -o 'sky130_fd_sc_hd__sdlclkp_[0-9]*' "$netlist" | sort -u); do
  if [ "$gate" = sky130_fd_sc_hd__sdlclkp_4 ]; then
    gate_models="$gate_models sim/$gate.v"
  else
    sed "s/sky130_fd_sc_hd__sdlclkp_4/$gate/" sim/sky130_fd_sc_hd__sdlclkp_4.v > "$power_dir/$gate.v"
    gate_models="$gate_models $power_dir/$gate.v"
  fi
done

# gate-level testbench
# The models' asynchronous resets act on an edge. A register whose random
# start value already matches its reset, behind a clock gate that starts
# closed, then keeps its start value through reset, which broke the workload
# at seed 1. --x-initial-edge gives every start value an edge at time zero.
bench=$power_dir/obj/bench
sources="checks/idle_power.vlt $netlist $cell_models $gate_models
  sim/sky130_sram_2kbyte_1rw1r_32x512_8.v $bench_root/model/remosaic_model_pkg.sv $bench_root/tb/remosaic_tb.sv
  checks/idle_power.sv"
stale=$([ -x "$bench" ] && find $sources -newer "$bench" | head -1 || echo none)
if [ -n "$stale" ]; then
  rm -f "$bench"
  verilator --binary --timing --trace-saif --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --x-initial unique --x-assign unique --x-initial-edge \
    -j "$threads" --output-split-cfuncs 1000 --top-module remosaic_tb -Mdir "$power_dir/obj" -o bench $sources \
    > "$power_dir/build.log" 2>&1 || { tail -30 "$power_dir/build.log"; fail "gate-level testbench not built"; }
fi

# whole workload, which gives the windows
period=10.0
run="$bench +test=workload +period_ns=$period +verilator+rand+reset+2 +verilator+seed+1"
rm -f "$power_dir/idle.saif"
$run > "$power_dir/workload.log" 2>&1 || true
grep -q '^BENCH PASS' "$power_dir/workload.log" \
  || fail "the gate-level workload did not pass: $(grep -m1 '^BENCH' "$power_dir/workload.log" || echo 'no result')"
figure() { awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$power_dir/workload.log"; }
active_start=$(figure active_start_ns)
active_end=$(figure active_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[ -n "$active_start" ] && [ -n "$active_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
  || fail "the workload gave no windows"
echo "active window $active_start to $active_end ns, idle window $idle_start to $idle_end ns"

# The active window is dumped in parts, side by side with the idle window,
# because one traced run over it takes about an hour. Each part replays the
# workload from time zero and dumps only its own stretch. Power is linear in
# the activity, so the active figure is the parts' mean weighted by length.
parts=${CHECK_ACTIVE_PARTS:-8}
rm -f "$power_dir"/active_*.saif "$power_dir"/active_*.log
: > "$power_dir/windows.txt"
part=0
while [ $part -lt $parts ]; do
  start=$((active_start + (active_end - active_start) * part / parts))
  end=$((active_start + (active_end - active_start) * (part + 1) / parts))
  echo "active_$part $start $end" >> "$power_dir/windows.txt"
  part=$((part + 1))
done
echo "idle $idle_start $idle_end" >> "$power_dir/windows.txt"
pids=""
while read -r name start end; do
  $run +window_start_ns="$start" +window_end_ns="$end" +window_file="$power_dir/$name.saif" \
    > "$power_dir/$name.log" 2>&1 &
  pids="$pids $!"
done < "$power_dir/windows.txt"
for pid in $pids; do
  wait "$pid" || true
done

# The simulator counts toggles and T1 from the start of the dump, but DURATION
# and T0 from time 0. Each file is set to its window's length, with T0 taken
# as the window less T1. The testbench package comes out as a second top
# scope, which the power reader refuses, so it is cut. The pixel clock's
# toggles show whether the dump covers the window.
while read -r name start end; do
  [ -s "$power_dir/$name.saif" ] || fail "no $name activity, see $power_dir/$name.log"
  python3 - "$power_dir/$name.saif" "$start" "$end" "$period" <<'SCRIPT' || fail "the $name activity does not cover its window"
import re
import sys

path, start_ns, end_ns, period_ns = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), float(sys.argv[4])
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

clock = re.search(r"\(pix_clk \(T0 \d+\) \(T1 \d+\).*?\(TC (\d+)\)", text[text.find("(INSTANCE dut"):])
toggles = int(clock.group(1)) if clock else 0
expected = 2.0 * (end_ns - start_ns) / period_ns
print("pix_clk toggles in the %s window: %d, %.0f expected" % (path.split("/")[-1][:-5], toggles, expected))
if abs(toggles - expected) > 0.001 * expected:
    sys.exit(1)
SCRIPT
done < "$power_dir/windows.txt"

CHECK_POWER_DIR=$power_dir CHECK_LIMIT_PCT=$limit_pct CHECK_THREADS=$threads \
  $timer -threads "$threads" -no_splash -exit checks/idle_power.tcl > "$power_dir/power.log" 2>&1 || status=$?
grep -E '^(active|idle|60 fps|figure|pix_clk|annotated|I / F|IDLE|the |missing |  )' "$power_dir/power.log" \
  || tail -20 "$power_dir/power.log"
grep -q '^IDLE POWER PASS' "$power_dir/power.log" || status=${status:-1}
exit ${status:-0}
