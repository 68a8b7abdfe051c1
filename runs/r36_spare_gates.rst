r36: spare gates in the final revision's base layers
=====================================================

Release 1.1 starts with a full-layer change of the final revision: spare-gate
clusters for later metal-only changes, with the RTL of release 1.0. A new flow
stage after the scan stitch (flow/spares.tcl, commits aeb9001 and d518fd7)
cuts the 17 standard-cell regions into tiles whose half width plus half height
is at most 150 um and puts a cluster at each tile's centre::

  spares: 17 standard-cell regions, 100 clusters within 150 um
  spares: 1300 cells in 100 clusters, 6882 um2

The clusters lie 30 in the centre band, 12 in each row channel, 12 in the
column channels, 12 in the west and east strips and 11 in each of the north
and south strips. Each holds two NAND2, two NOR2, an AND2, an OR2, two
inverters, an XOR2, a MUX2, two BUF2 and a tie cell (Spare gates in the
specification). The flow ran at eight threads from synthesis to GDS; the
final DEF is 511ef01a. The start layout rebuilt from commit d518fd7 in a folder
of its own gave the same DEF.

The whole sign-off run, on commit d518fd7, ended in ``SIGNOFF PASS``, and its
frozen check held the ports, pins, pin order and outline to the base
revision's layout (88715d0d)::

  PASS  frozen       4 of 4 items passed, 395 s
  PASS  rtl          7 of 7 items passed, 834 s
  PASS  drc          3 of 3 items passed, 1688 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS remosaic: 31 passed; not applicable: rebuilt, levels, faults

==============================  ==================  ==================
figure                          release 1.0 (r32)   spare gates (r36)
==============================  ==================  ==================
setup slack at ss               +1.018 ns           +1.087 ns
hold slack at ff                +0.100 ns           +0.085 ns
power, of it macros             145.4, 95.8 mW      145.0, 95.8 mW
IR drop                         0.46% (8.33 mV)     0.46% (8.29 mV)
DRC and router violations       0, 0                0, 0
cell area (sign-off)            387,311 um2         393,581 um2
utilization, placed             31.24%              31.83%
utilization, routed             35.0%               35.52%
centre band density, placed     42.61%              42.99%
idle power, I / F               8.91%               8.78%
clock skew, worst sink at ss    0.215 ns            0.187 ns
memory input transition at ss   0.112 ns            0.118 ns
mutants, all and control        93.3%, 95.0%        93.3%, 95.0%
coverage, lines and branches    99.7%, 99.6%        99.7%, 99.6%
==============================  ==================  ==================

The spares add 6,882 um2, 1.75% of the standard-cell area, and 0.6 points of
placed utilization. Their inputs are tied, so they add leakage only. Idle
power moved from 8.91% to 8.78%, setup gained 69 ps and hold lost 15 ps, with
the placement and routing that changed around the clusters.

The project's own checks pass on this layout: floorplan and scan (8 chains of
5,269 flip-flops), scan shift through every chain and four-state reset on the
routed netlist, clock skew and memory input transitions at all three corners,
and idle power::

  active rows (A)                  49.157
  idle (I)                          2.980
  60 fps average (F)               33.930
  I / F 8.78 %, at most 15.00 %
  IDLE POWER PASS

Not checked: DRC and LVS inside the macros, DRC density, glitch power, and
the other draws of mutants.
