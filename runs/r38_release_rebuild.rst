r38: make signoff on a clean clone of release 1.1
=================================================

A fresh clone of the repository without tags, checked out at the release
commit 23c75f9, ran ``make signoff THREADS=8`` with an empty build folder and
an empty HOME, under ``env -i``. It rebuilt the base revision and the start
layout from their commits, synthesized the release's RTL, found the patch,
made the metal-only change, wrote both revisions' views, ran the sign-off
command on the final layout and then the project's own checks. Every step
passed, in 2,789 s::

  14 passed, 0 failed
  rc=0 seconds=2789

==================  =========  ===============================================
layout              DEF        as before
==================  =========  ===============================================
base revision       88715d0d   the same as r28, r29 and r34
start (d518fd7)     511ef01a   the same as r36
release 1.1         9c08a5d1   the same as r37
==================  =========  ===============================================

The GDS files differ from r37's in their bytes, which this run did not trace
further; the DEFs that they are streamed from are equal.

The sign-off command ended in ``SIGNOFF PASS`` with the figures of r37
(setup +1.088 ns, hold +0.085 ns, 145.0 mW, IR drop 0.46%, 0 DRC
violations; frozen: 0 cells added, removed, resized or moved, 97 nets
rerouted)::

  PASS  equiv        6 of 6 items passed, 144 s
  PASS  electrical   19 of 19 items passed, 177 s
  PASS  frozen       5 of 5 items passed, 308 s
  PASS  rtl          7 of 7 items passed, 655 s
  SIGNOFF PASS remosaic: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no locked
limits beside it; it passed in r37 in the working clone. The own checks gave
the figures of r37: floorplan and scan on the start's placement (31.83%),
scan shift and four-state reset, clock skew (worst sink 0.187 ns from the
register mean at ss) and memory input transitions (0.118 ns at ss), the
patch step's bad input, the views check of both revisions (1.1's slowest
output bay_data[16] at 4.473 / 2.378 / 1.547 ns at ss / tt / ff), and idle
power::

  active rows (A)                  49.171
  idle (I)                          2.980
  60 fps average (F)               33.940
  I / F 8.78 %, at most 15.00 %

Not checked: DRC and LVS inside the macros, DRC density, glitch power and the
other draws of mutants, as in r37.
