r13: first whole sign-off run
=============================

The sign-off command ran every check on the routed layout of r12 (commit
7b139aa, NEIGHBORS = 12 in synthesis), in both modes at all three corners, in
28 minutes on 8 cores. Since the level is flat, its timing is the flat timing
of the whole block.

::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  FAIL  gatesim      12 of 24 items passed
  FAIL  rtl          5 of 6 items passed
  ERROR power        0 of 1 items passed
  ERROR ir           0 of 1 items passed
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL remosaic (not signed off): 25 passed; failed: gatesim, rtl, power, ir, record

================================  ==========================
figure                            value
================================  ==========================
setup slack (worst mode, corner)  +0.549 ns
hold slack                        +0.096 ns
clock skew / mean latency (ss)    0.209 ns / 3.00 ns
clock slew at typical             125 ps
die                               2,890.06 by 1,457.04 um
core                              2,869.94 by 1,436.16 um
standard-cell area                330,925 um2 (31,130 cells)
logic cells                       23,838
wire length                       1,998,488 um
================================  ==========================

Causes. The rtl check read the RTL with its default NEIGHBORS of 8 while the
netlist was built at 12, so 135 registers of the extra lanes had no partner
and the BUILD register's bit 2 differed. The default is now 12. The gate-level
simulation passed on the synthesized netlist but failed every run on the final
netlist with a simulation that does not converge ("NBA region did not
converge"), and power and IR drop run the same workload on it, so all three
stopped there. The cause is under investigation. The record check needs a
first run with ``--record``. DRC and LVS treat the macros as black boxes, and
DRC density was not checked.
