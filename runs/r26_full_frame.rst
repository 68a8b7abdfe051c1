r26: one full frame at the 60 fps timing
========================================

``make full_frame`` builds the testbench in Verilator as the bench target does,
into build/full_frame/bench, and runs its ``full_frame`` case. The case commits
a configuration drawn from ``+seed=1`` over APB and then drives one 2560x1440
frame of the scene generator with the readout timing of 60 fps: a row every
916 cycles (640 beats and 276 cycles of horizontal blanking), 276 cycles from
the frame start to the first row and from the last row to the frame end, and
vertical blanking up to a frame period of 1,375,000 cycles. The readout data in
blanking are random. Every Bayer pixel is compared with the reference model,
and the monitor checks the start of every row against the readout, the flush
and the frame mark as in the other cases. The case is in neither BENCH_RUNS
nor the sign-off command's list of runs, so CI and sign-off do not run it.

The run passed with no mismatch. Its output rows follow the readout, two raw
rows apart, and the last Bayer beat left 1,308 cycles after the frame end,
inside the minimum blanking of 1,320 cycles. The workload case drives the same
frame size with rows back to back and is given for comparison.

===============================  ======================  ======================
figure                           workload                full_frame
===============================  ======================  ======================
raw rows, horizontal blanking    1,440, none             1,440, 276 cycles
configuration                    defaults                drawn from seed 1
pixels compared                  921,600                 921,600
mismatches                       0                       0
cycles per row pair              1,280                   1,832
frame mark high                  921,612 cycles          1,319,316 cycles
frame start to last Bayer beat   not printed             1,320,624 cycles
simulated time                   11 ms                   17 ms
simulation wall time             8.2 s                   8.7 s
===============================  ======================  ======================

The simulator is Verilator 5.046 on one thread. The build took a further 22 s
at four threads, so the whole target took 31 s and needs no background run.
The figures of the ``full_frame`` run::

  FIGURE pixels_compared 921600
  FIGURE row_pair_cycles 1832
  FIGURE frame_end_cycles 1319316
  FIGURE last_beat_cycles 1320624
  BENCH PASS
  wall time 8.7 s

The runs were made on an export of commit 68270ba with this change applied,
because the working tree held an uncommitted RTL edit at the time. The RTL of
that commit is the frozen RTL.

Other checks
------------

The twelve existing runs, built in the target's own folder, all passed, and
their logs match those of the testbench before the change except for line
numbers and wall times.

With one expected pixel changed in a copy of the testbench, the case reported
the mismatch and the target exited with an error::

  ERROR at 15608493.3 ns (pixel cycle 1287617): full frame: row 700 column 333 is 442, expected 443
  BENCH FAIL: 1 errors in full_frame

The synthesized netlist (md5 f111518b, 23,853 cells, 4,438 registers) was
copied from the synthesis folder and not rebuilt. The kit's cell models failed
in Verilator in r17, so the netlist frame ran in the four-state simulator,
with the kit's functional models without timing and the macro model of sim/,
as the scan simulations use them (tools/). It passed with the same four
figures in 48 s at four threads, build included. The same simulator ran the
RTL frame to the same figures in 2.7 s. Neither run is part of the target.

Not checked
-----------

Only seed 1 was run, so one configuration and one scene were compared. A
single frame is driven, so the start of a next frame after the vertical
blanking is not exercised here. The testbench stops at its tenth error, so a
failing run reports at most ten mismatches. The routed netlist was not run,
and no gate-level run had timing.

Commands
--------

::

  make full_frame THREADS=4
  make bench BENCH_DIR=build/full_frame/bench THREADS=4

The same target on the final revision's RTL (commit a77d34a), whose full frame
carries 64 highlight blobs, passed against the final model: 921,600 pixels
compared, the last Bayer beat 1,314 cycles after the frame end (limit 1,320),
9.4 s of wall time.
