r17: idle power of the routed netlist
=====================================

The idle power check replays the testbench's workload (``+test=workload
+period_ns=12.121``) on the routed netlist, dumps the activity over the active
rows and over the idle stretch between frames, and takes standard-cell power
with the typical corner's extracted parasitics in OpenROAD. The 60 fps average
is F = (921600 A + 453400 I) / 1375000, and the check passes when I / F is at
most 15 %.

Cause
-----

The first version never gave a figure. The workload in Verilator with the
kit's cell models ended with "BENCH FAIL: 11 errors in workload" after 213 s:
no APB read was answered from the start, and the frame never finished. The
same netlist passes the workload in the four-state simulator, so the
netlist was not at fault. The reason that the kit's models fail in Verilator
was not traced further.

Two other ways were tried first:

* The four-state simulator ran the whole gate-level workload with the kit's
  models to BENCH PASS in 37 s, with the same four windows as the RTL. With a
  dump of the netlist's nets in the design, it ran at about 300 cycles a
  second from time zero, not only inside the window. The idle run reached its
  window after 51 minutes, and a dump of the active window would come to
  about 33 GB (30 MB for each 10 us). That is too slow and too large for a
  check, and its dump of nets annotated only the 173 port pins in the power
  reader, as below.
* The simulator's Verilator-compatible build, with the kit's models, built in
  15 s but fell back to a slower form and had not finished the start-up
  sequence after 30 minutes. It was stopped.

Verilator with cell models generated from the typical Liberty by Yosys then
passed the workload at start seeds 2, 3 and 7 and from a zero start, but
failed at seed 1 with "bay_valid outside bay_frame" from the ninth cycle. The
models' asynchronous resets act on an edge. ``mark_valid`` is clocked
behind ``u_gate_back``, which starts closed, so with a random start value
equal to the asserted reset there is neither an edge on the reset nor a clock
during reset, and the register keeps its start value. Silicon clears it by
level.

A first dump of the nets alone annotated 173 of 114,073 pins, because the
power reader matches activity to cell pins and not to nets. The check now
stops on such a file.

Fix
---

* The routed netlist is written without fill and tap cells, which have no
  model.
* The cell models are written by Yosys from the tt_025C_1v80 Liberty into the
  power folder. The two ``sdlclkp_4`` clock gates, the only latch cells in
  the netlist, use the model in sim/.
* Verilator runs with ``--x-initial-edge``, so that every start value gives an
  edge at time zero and the resets act as in silicon.
* The cell models stay traced, so that the activity file holds every cell
  pin.
* The windows are taken from the gate-level workload run, which must print
  BENCH PASS. Each window run must report its window, the pixel clock's
  toggles in each file must match the window within 0.1 %, and at least 95 %
  of the pins must be annotated.
* One traced run over the active window took over 50 minutes, so the
  active window is dumped in eight parts of 1.387 ms, side by side with the
  idle window. Each part replays the workload from time zero untraced and
  dumps only its own stretch. Power is linear in the activity, so A is the
  parts' mean weighted by their lengths. The parts must tile the active
  window with no gap.
* ``make idle_power_bad`` repeats the power step on the same activity with a
  1 % bound, and passes only if the figures are printed and the check fails.

Figures
-------

Layout of r19 (final DEF md5 1982dcf6), with the tt_025C_1v80 parasitics that
the sign-off command extracted from it, testbench seed 1. The windows printed
by the gate-level workload run are the RTL run's::

  active window 62816 to 11156871 ns, idle window 11193115 to 11435555 ns
  pix_clk toggles in the idle window: 40001, 40003 expected
  annotated pins, idle: 114734 of 115964 (98.9 %)
  active_0 power 43.358 mW over 1386756 ns
  active_7 power 43.201 mW over 1386757 ns
  idle power 4.550 mW over 242440 ns
  I / F 14.93 %, at most 15.00 %
  IDLE POWER PASS

=================================  ======================  ==================
figure                             before                  r17
=================================  ======================  ==================
gate-level workload                BENCH FAIL, 11 errors   BENCH PASS
pins annotated, every window       none read               98.9 %
active power A, standard cells     none                    43.244 mW
idle power I, standard cells       none                    4.550 mW
60 fps average F                   none                    30.485 mW
I / F                              none                    14.93 %, pass
whole check                        did not finish          19 minutes
=================================  ======================  ==================

The eight parts lie between 43.15 and 43.36 mW. The unannotated pins are the
macros'. With the same bound at 1 %, ``make idle_power_bad`` fails as
expected. The sign-off command's own power figure for the same window is
44.7 mW of standard cells (140.5 mW less 95.8 mW of macros, run r21), within
4 % of A.

The margin is small: idle power is 0.07 points under the bound. Nearly all of
it is the free-running clock tree (about 2.0 mW) and the clock pins of the
registers on the free clock (about 2.5 mW internal), measured on the r15
layout in a trial, so a later change that adds registers on the free clock,
or clock buffers before the unit gates, can break it.

What stays unchecked
--------------------

Only seed 1 was run with ``--x-initial-edge``. The figures are taken with the
typical Liberty's functions in two-state logic and zero-delay cells, so
glitches are not counted. The macros' own power is left out, as the check
requires. The reason that the kit's models fail in Verilator is not known.
