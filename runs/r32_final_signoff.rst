r32: whole sign-off of the final revision
=========================================

The sign-off command ran every check on the final revision's layout d of r30
(final DEF fc29f556, commit a77d34a), with ``--record``. The frozen check held
the ports, pins, pin order and outline to the base revision's layout, rebuilt
from the ``base`` tag (88715d0d)::

  PASS  frozen       4 of 4 items passed
  PASS  rtl          7 of 7 items passed, 914 s
  PASS  mutants      2 of 2 items passed, 990 s
  PASS  lvs          10 of 10 items passed, 1196 s
  SIGNOFF PASS remosaic: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ==================  ==================
figure                          base (r28)          final (r32)
==============================  ==================  ==================
die area                        4,093,019 um2       4,093,019 um2
setup and hold slack            +0.988, +0.076 ns   +1.018, +0.100 ns
power, of it macros             140.8, 95.8 mW      145.4, 95.8 mW
IR drop                         0.44% (7.92 mV)     0.46% (8.33 mV)
DRC violations                  0                   0
synthesis cells                 23,828              24,900
cell area (sign-off)            360,966 um2         387,311 um2
mutants killed, all             93.3% (28/30)       93.3% (28/30)
mutants killed, control         95.0% (19/20)       95.0% (19/20)
coverage, lines and branches    99.7%, 99.6%        99.7%, 99.6%
throughput (row_pair_cycles)    1,280               1,280
==============================  ==================  ==================

The rtl check proved every register but 208 compare points, which rest on
20,000 random cycles (the binning unit's unpacked arrays, as in the base). The
survivors are the base's three, which no port can see.

The project's own checks pass on this layout and these parasitics: floorplan
and scan (31.24% of the free core, band 42.61%, macros as in the base, 8
chains of 5,269 flip-flops), scan shift through every chain and four-state
reset on the routed netlist, clock skew and memory input transitions at all
three corners (worst sink 0.215 ns from the register mean and inputs at
0.112 ns at ss), and idle power::

  active rows (A)                  49.520
  idle (I)                          3.047
  60 fps average (F)               34.195
  I / F 8.91 %, at most 15.00 %
  IDLE POWER PASS

A second whole run on the same commit with ``--release`` (the release bars)
also ended in ``SIGNOFF PASS``, 31 checks passed. The project's own open row,
utilization against 43.5% for the base, is not an item of the command, so the
release bars do not see it; it stays open all the same.

Not checked: DRC and LVS inside the macros, DRC density, glitch power, and
the other draws of mutants.
