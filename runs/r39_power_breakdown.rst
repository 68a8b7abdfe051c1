r39: where release 1.1's active power goes
==========================================

Release 1.1 draws 145.0 mW over the sustained workload's window (r37). Before
any change for release 2.0, scripts/power_breakdown.tcl split that figure by
memory port, clock-tree part, gate and register group, on release 1.1's routed
layout (DEF 9c08a5d1), the parasitics of r37's sign-off run and the activity
that r37's power check used (``make power_breakdown``). The groups add up to
145.028 mW against the sign-off command's 145.029 mW, and to 49.207 mW of
standard cells against its 49.208 mW::

  macros, Liberty power                                       10     45.821
  macros, fixed figure                                        10     50.000
  clock tree, behind u_gate_back                             312      6.646
  clock tree, behind u_gate_front                             83      2.355
  clock tree, free pix_clk                                    72      1.468
  registers, behind u_gate_back                             3455     14.274
  registers, behind u_gate_front                             994      4.658
  registers, free pix_clk                                    330      1.344
  repair and port buffers                                  10009      8.006
  other                                                    22615      7.073
  standard cells                                          154235     49.207
  total with macros                                       154245    145.028
  POWER BREAKDOWN PASS

The 20 memory clock chains draw 3.0 mW (0.12 to 0.18 mW each), the gate cells
themselves 0.04 mW and the APB side 0.26 mW. Each macro port draws 2.278 mW,
because the macro's Liberty charges every clock edge 13.8 pJ whether or not the
port is selected, and every port is clocked on every cycle of the window. The
fixed figure is the 5.0 mW per macro that the specification's limits add to
the Liberty power. It does not depend on the clock.

Select duty and working cycles
------------------------------

From the same activity (the fraction of the window in which each select is
active, and in which the unit gates are open):

=================================  ===========  ==========================
port or unit                       selected     clock edges per cycle
=================================  ===========  ==========================
raw write, each of 2               31.2%        1.00
raw read, each of 2                50.0%        1.00
line buffer read, each of 8        50.0%        1.00
line buffer write, each of 8       9.4%         1.00
front and back unit gates          n/a          1.00 (open all window)
=================================  ===========  ==========================

The window holds raw rows 8 to 1,437 back to back, so the binning, divider,
window, chroma and output units work in the odd rows, about half the cycles.

Predictions
-----------

- Port gates, each passing the edges of its port's selects: 6.37 port
  equivalents of 20, so the macros' Liberty power falls from 45.8 to about
  14.5 mW, and the chains from 3.0 to about 1.0 mW.
- Row-phase unit gates: the front and back trees and registers (27.9 mW) are
  clocked in about 52% of the cycles, which saves about 13 mW of their clock
  power. Their data switching stays.
- Together about 99 mW, of it 64.5 mW in the macros and about 34 mW in
  standard cells.

The goal of 75 mW leaves 25 mW for standard cells and the macros' Liberty
power together, since 50 mW is fixed. Even at zero macro Liberty power that is
half of the standard cells' release 1.1 figure. The idle target bounds the
standard cells too: active-row power must stay at least 9.45 times idle power
(2.98 mW in release 1.1), about 28 mW.
