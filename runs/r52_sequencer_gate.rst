r52: a clock gate for the sequencer's registers
===============================================

At 100 MHz a 60 fps frame has 1,666,667 cycles, 921,600 of them with pixels,
so idle power must stay below about 8.9% of active-row power, against 10.6% at
82.5 MHz. Run r51 drew 9.56% (I 4.054 mW against A 42.417 mW) and failed the
bound at 16.04% of the 60 fps average. Its idle breakdown put 2.347 mW in the
free pixel clock tree and 1.275 mW in the 279 registers on it.

Of those registers, the sequencer in frame control held 164. 144 of them load
only while a row slot is at s2 or in the valid pipeline, at a frame's end, or
while the drain after a flush counts: the row selects and tags (21), the
window's selects, tag and slot (21), the valid pipeline (44), the line
buffer's read and write pair counts (20) and the flush row, height, count,
rows left and drain (38). They now run behind ``u_frame.u_gate_sequencer``,
whose enable is the union of their load conditions (slot valid at s2, any bit
of the valid pipeline, the frame's end, a drain that counts) and the reset. The
valid pipeline only shifts zeros once every bit is clear, so it holds between
frames. The slot and flush state, the gate-enable counters, the input stages
and mark detection stay on the free clock (review finding R30-2).

The change adds a gate and keeps every register and its function, so every
register loads the same value at the same edge. The locked bench passes
unchanged at 9.99 ns and the workload at 10.0 ns, and so do the gating,
FLAGS and crossing benches and the bank gate check. Three copies that each
drop one term of the enable fail: without the frame's end ``malformed``
fails, without the drain every run but the workload fails, and without the
valid pipeline the line buffer's address assertion stops ``borders``.

Idle power on the routed layout (``make idle_power``, the run's parasitics at
tt, mW):

================================  ======  ======
part of idle power                r51     r52
================================  ======  ======
clock tree, free pixel clock      2.347   1.588
registers, free pixel clock       1.275   0.596
clock tree, APB clock             0.180   0.219
other logic, synchronizers        0.251   0.245
leakage                           0.193   0.190
idle (I)                          4.054   2.653
active rows (A)                   42.417  41.289
60 fps average (F)                25.267  24.017
I / F                             16.04%  11.05%
================================  ======  ======

The free tree lost 22 buffers with its 144 leaves. ``signoff run
signoff/remosaic_100mhz.toml --only slack,electrical,power`` on the same
layout: setup +0.722 ns and hold +0.096 ns at ss and ff, electrical 19 of 19,
and active power 110.97 mW (112.10 in r51), since the pipeline's registers
also stop in the blanking between rows. The four-state reset and the scan
shift pass on its routed netlist (``make reset_x scan_shift``).
