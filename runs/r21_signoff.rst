r21: whole sign-off of the r19 layout, recorded
===============================================

The sign-off command ran every check on the r19 layout (final DEF md5
1982dcf6) with ``--record``, in 23 minutes on 8 cores, and wrote its main
figures to runs/signoff.csv. A rebuild from the floorplan at 8 threads gave
the same DEF. Every check passed::

  PASS  slack        45 of 45 items passed, 136 s
  PASS  electrical   19 of 19 items passed, 134 s
  PASS  gatesim      24 of 24 items passed, 538 s
  PASS  power        4 of 4 items passed, 681 s
  PASS  ir           2 of 2 items passed, 731 s
  PASS  mutants      2 of 2 items passed, 820 s
  PASS  lvs          10 of 10 items passed, 869 s
  PASS  drc          3 of 3 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  =============  =============
figure                                 r15 (r12)      r21 (r19)
=====================================  =============  =============
setup slack, ss                        +0.549 ns      +0.154 ns
hold slack                             +0.096 ns      +0.111 ns
power, workload active window          138.2 mW       140.5 mW
of it macros                           95.8 mW        95.8 mW
clock tree power                       n/a            11.2 mW
static IR drop                         0.387%         0.416% (7.49 mV)
cell area (sign-off's figure)          330,925 um2    336,046 um2
wire length                            1.998 m        2.068 m
DRC violations, router violations      0, 0           0, 0
mutants killed, all and control        86.7%, 85.0%   86.7%, 85.0%
coverage, lines and branches           99.7%, 99.6%   99.7%, 99.6%
=====================================  =============  =============

The project's own checks ran on the same layout and the command's
parasitics: clock skew passes at every corner (worst sink 0.211 ns from the
register mean at ss), the floorplan and scan check passes (25.9% at detailed
placement, band 36.0%), and the scan shift and four-state reset simulations of
the final netlist pass. Idle power and utilization against 43.5% stay open in
signoff/pending.

Not checked by this run: DRC and LVS inside the macros (black boxes), DRC
density, and glitch power. Power and IR drop rest on the macros' typical view
and 5 mW a macro, so they are estimates. The command's rtl check rests on
20,000 random cycles for 203 of its 13,961 compare points (u_bin.colour).
Seven mutants survive the default draw: three registers that are never reset
(u_input.start2, u_input.frame2, u_apb_rst.stage2), the clock gate's test
enable stuck at 1, and three stuck-at faults in the raw row buffer's write
enable, its read-valid pipe and the sequencer's raw write valid.
