r48: make signoff on a clean clone of release 2.1
==================================================

``make signoff THREADS=8`` ran on a fresh clone of commit b2a9a33, without
tags, with an empty build folder and an empty HOME (``env -i``). It passed all
24 steps in 6,285 s (104.7 minutes) and rebuilt every layout with the DEF
checksums of the runs before it:

==================  =========  ===============================================
layout              DEF        as before
==================  =========  ===============================================
base revision       88715d0d   r28, r29, r34, r38, r45
release 2.0         cf316ee8   r43, r44, r45
release 2.1         5bad4ee9   r46, r47
==================  =========  ===============================================

Both configurations ended in ``SIGNOFF OPEN``, with every check passed but the
power goal, which signoff/pending lists for each::

  remosaic:            SIGNOFF OPEN (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
  remosaic_full_white: SIGNOFF OPEN (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

The lock check was not applicable in the clone, which has no locked limits
beside it; it passed in r47. The record check compared each configuration's
figures with runs/signoff.csv and passed (20 of 20 items each), so setup
(+0.576 ns and +0.575 ns), hold (+0.086 ns and +0.087 ns) and power
(98.989 mW) repeat r44 and r47. The rtl check left 208 points to random cycles
in each, and the mutant survivors are 18 and 94 in each.

Release 2.1's steps repeated r46 and r47: 48 changed endpoints, the edited
netlist equivalent and the unedited one not, 25 nets changed and the bad input
failing, and the own checks passing. The extra benches of the copy passed on
release 2.1's routed netlist (7 of 7).

========================================  ======================  ======================
check                                     release 2.0             release 2.1
========================================  ======================  ======================
clock skew, every sink at ss              0.234 ns                0.234 ns
memory input transitions, ss              0.123 ns                0.123 ns
idle power I / F                          13.77%                  13.78%
slowest output at ss / tt / ff            apb_prdata[4] 4.387 /   apb_prdata[4] 4.393 /
                                          2.327 / 1.520 ns        2.330 / 1.520 ns
========================================  ======================  ======================

The base revision's views gave bay_data[10] at 4.854 / 2.612 / 1.709 ns, as
before.
