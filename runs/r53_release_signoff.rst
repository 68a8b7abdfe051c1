r53: release 3.0, whole sign-off and own checks
===============================================

``signoff run signoff/remosaic_100mhz.toml -j 8 --record`` ran on commit
235abc2, on the layout of run r52 (DEF 0062fa9f), with the base revision
rebuilt from its commit (DEF 88715d0d) as the frozen check's start. It took
28 minutes and ended in ``SIGNOFF PASS``::

  PASS  lock         3 of 3 items passed
  PASS  bench        16 of 16 items passed      (the runs took 41 s in all)
  PASS  coverage     3 of 3 items passed        (99.7% of lines, 99.7% of branches)
  PASS  equiv        6 of 6 items passed
  PASS  slack        45 of 45 items passed      (setup +0.722 ns, hold +0.096 ns)
  PASS  crossings    7 of 7 items passed
  PASS  frozen       4 of 4 items passed        (ports, pins, pin order, outline)
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed        (110.97 mW)
  PASS  ir           2 of 2 items passed        (0.37% VGND, 0.39% VPWR)
  PASS  rtl          7 of 7 items passed        (208 points on random cycles)
  PASS  lvs          10 of 10 items passed
  PASS  mutants      2 of 2 items passed        (93.3% all, 95.0% control)
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed        (1,280 cycles, 4,093,019 um2, 110.97 mW)
  SIGNOFF PASS remosaic_100mhz: 30 passed; not applicable: rebuilt, levels, faults

The record check wrote the grade's 18 figures to runs/signoff.csv. The size
check counts 27,798 logic cells and 5,336 registers (release 2.1: 24,959
cells), since synthesis maps the arithmetic for speed at 10.000 ns.

The mutant survivors are release 2.0's 18 and 94 (power only, run r40) and
a new one, 29: the sequencer gate's reset term stuck at 1, which leaves the
gate open and changes power only. The bank gate check now fails a gate that
passes an edge at which nothing behind it loads, and
tests/cases/sequencer_gate_open.patch, that mutant, fails it in the gating
run (``make sequencer_gate_check_bad``).

Exceptions read again at 10.000 ns: the clock crossings stay bounded at
10 ns each way, one period of the faster clock; the reset pins at 10 ns, one
pixel period; the running-ratio loop keeps its limit of the period less 1 ns
(9.0 ns), which it meets by 0.957 ns at ss; the scan enable and test mode pins
stay at the 40 ns shift period in the flow only. No exception was added.

Own checks
----------

On the same layout and the run's parasitics:

========================================  =====================================
check                                     result
========================================  =====================================
floorplan and scan                        38.15% of the free core (routed
                                          layout), band 51.48%, 32.74% and
                                          44.03% placed; macros in the base
                                          revision's places, 8 chains
power grid                                the base revision's grid, 4,683
                                          straps, shape for shape
scan shift, four-state reset              pass on the routed netlist and the
                                          RTL (run r52)
extra benches on the routed netlist       11 of 11 pass at 9.99 ns (gating,
                                          FLAGS, crossings)
bank gate check                           pass on the locked, gating and FLAGS
                                          benches; both bad inputs fail
clock skew, macros counted, ss            registers 0.258 ns (at most 0.500),
                                          every sink and macro pins 0.177 ns
                                          from the register mean
pixel clock insertion delay               3.432 / 1.872 / 1.237 ns at ss / tt /
                                          ff (release 2.1: 3.383 / 1.866 /
                                          1.234)
memory input transitions                  0.118 / 0.071 / 0.052 ns at ss / tt /
                                          ff (at most 0.150)
idle power                                11.05% of the 60 fps average (run
                                          r52, the same DEF and parasitics)
views                                     each output's clock-to-output falls
                                          from ss to tt to ff; the slowest at
                                          ss is apb_prdata[3], 5.148 ns
frame control against release 2.1's       equivalent from the reset (make
                                          unit_equiv, 10 s); the bad input
                                          differs
========================================  =====================================

Releases 2.0 and 2.1 rebuilt from commit b2a9a33 by ``make
release_2_0_layout release_2_1_layout`` with their DEF checksums (cf316ee8,
5bad4ee9) in 3.0 minutes. Checksums are the first eight digits of each
file's MD5.

Not run here: release 2.1's whole sign-off from its commit (``make
release_2_signoff``, about 105 minutes, run r48), and density in the DRC
check, which the sign-off command does not check.
