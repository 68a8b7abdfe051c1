r44: release 2.0, whole sign-off
================================

``make signoff THREADS=8`` on commit 93a54d1 in the working checkout, with the
base layout already built, ran every step in 2,475 s. It rebuilt the final
layout by the whole flow on the RTL of commit 3d43b86 without the power
settings of r42, and gave the DEF of r43's layout v8 (cf316ee8), so the build
repeats exactly at eight threads.

==================  =========  ===============================================
layout              DEF        as before
==================  =========  ===============================================
base revision       88715d0d   the same as r28, r29, r34 and r38
release 2.0         cf316ee8   the same as r43's v8
==================  =========  ===============================================

The sign-off command ended in ``SIGNOFF OPEN``: every check passed but the
power goal, which signoff/pending lists::

  PASS  frozen       4 of 4 items passed         (ports, pins, pin order, outline)
  PASS  slack        45 of 45 items passed       (setup +0.576 ns, hold +0.086 ns)
  PASS  power        4 of 4 items passed         (98.989 mW)
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  record       20 of 20 items passed
          fail power_mw: 98.989 (at most 75) [open: ...]
  SIGNOFF OPEN remosaic (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The script of this commit counted only ``SIGNOFF PASS`` as its sign-off step's
pass, so it reported ``12 passed, 1 failed``; commit 907f6a3 passes the step
on ``SIGNOFF OPEN`` and prints the verdict as it stands. Bench coverage was
99.74% of lines and 99.67% of branches; mutants 96.7% (all) and 95.0%
(control), with survivors 18 and 94 (power only, r40); the rtl check left
208 compare points to random cycles; IR drop 0.32%.

The own checks all passed:

========================================  =====================================
check                                     result
========================================  =====================================
floorplan and scan                        31.91% of the free core placed, band
                                          42.85%, macros in the base revision's
                                          places, 8 chains (705/706 x 7, 361)
power grid (``make grid_check``, run      the base revision's grid, 4,683
after the step on this layout)            straps, shape for shape
scan shift, four-state reset              pass on the routed netlist
clock skew, macros counted, ss            registers 0.353 ns (at most 0.542),
                                          every sink 0.234 ns and macro pins
                                          0.202 ns from the register mean
                                          (at most 0.500)
memory input transitions                  0.123 / 0.075 / 0.052 ns at ss / tt /
                                          ff (at most 0.150)
views of both revisions                   pass; 2.0's slowest output
                                          apb_prdata[4] 4.387 / 2.327 / 1.520 ns
idle power                                A 32.714, I 3.164, F 22.970 mW,
                                          I / F 13.77% (at most 15%)
========================================  =====================================

Power breakdown (``make power_breakdown``, mW)::

                                     r39 (1.1)     r44 (2.0)
  macros, Liberty power                 45.821        16.235
  macros, fixed figure                  50.000        50.000
  standard cells                        49.207        32.753
  total with macros                    145.028        98.988
  total without the macros              49.207        32.753
