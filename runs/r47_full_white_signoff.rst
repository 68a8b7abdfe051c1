r47: release 2.1, whole sign-off and own checks
================================================

``signoff run signoff/remosaic_full_white.toml -j 8 --record`` ran on the
files of commit cbdc7b1 (the working checkout of 68e7c90 with the copy's new
cases moved into the highlights run), on release 2.1's layout of r46 (DEF
5bad4ee9, rebuilt identically after the run by ``make eco_layout``). Its start,
release 2.0's DEF, was cf316ee8.

The sign-off command ended in ``SIGNOFF OPEN``: every check passed but the
power goal, which signoff/pending lists for release 2.1 as for release 2.0::

  PASS  lock         2 of 2 items passed         (no note on the limits)
  PASS  bench        16 of 16 items passed       (the copy's bench, full_white and full_white_frame included)
  PASS  coverage     3 of 3 items passed         (99.7% of lines, 99.7% of branches)
  PASS  mutants      2 of 2 items passed         (96.7% all, 95.0% control)
  PASS  gatesim      24 of 24 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed         (208 points on random cycles)
  PASS  frozen       5 of 5 items passed         (base layers, ports, pins, pin order, outline)
  PASS  slack        45 of 45 items passed       (setup +0.575 ns, hold +0.087 ns)
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  OPEN  goals        7 of 8 items passed
          fail power_mw: 98.989 (at most 75) [open: ...]
  SIGNOFF OPEN remosaic_full_white (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The goals of the change itself passed: no cell added, removed, resized or
moved, and 25 nets rerouted, the touched set of r46. The mutant survivors are
release 2.0's 18 and 94, which change power only (r40); the draw puts no
mutant in the new logic, whose seven hand-made mutants the bench's
``full_white`` case catches. IR drop is 0.32%. The record check wrote the
release's 18 figures to runs/signoff.csv; the next run compares with them.

Own checks
----------

``make eco_own_checks eco_nets eco_nets_bad``, ``make views views_check`` and
``make eco_idle_power`` on the same layout and the run's parasitics:

========================================  =====================================
check                                     result
========================================  =====================================
floorplan and scan                        35.45% of the free core (routed
                                          layout), band 47.33%, macros in the
                                          base revision's places, 8 chains
                                          (705/706 x 7, 361)
power grid                                the base revision's grid, 4,683
                                          straps, shape for shape
scan shift, four-state reset              pass on the routed netlist; the
                                          reset also on the copy's RTL
clock skew, macros counted, ss            registers 0.352 ns (at most 0.542),
                                          every sink 0.234 ns and macro pins
                                          0.203 ns from the register mean
memory input transitions                  0.123 / 0.075 / 0.052 ns at ss / tt /
                                          ff (at most 0.150)
net-by-net comparison                     25 nets changed, all allowed; the
                                          bad input fails
views of 2.1, 2.0 and the base            pass; 2.1's slowest output
                                          apb_prdata[4] 4.393 / 2.330 / 1.520 ns
idle power                                A 32.715, I 3.165, F 22.971 mW,
                                          I / F 13.78% (at most 15%)
========================================  =====================================

The floorplan figures are those of the routed layout, with the clock tree and
repair buffers, where release 2.0's 31.91% and 42.85% were measured on its
detailed placement (r44); the cells and places are release 2.0's, which the
frozen check holds.

An accident during the run
--------------------------

While the sign-off ran, a make of the own checks with ``RTL_FILES`` set to the
copy's sources also took release 2.0's synthesis as stale, synthesized it from
the copy and rebuilt release 2.0's layout from it (DEF a16b7961), before the
ECO stage stopped on net names that no longer matched. The frozen check had
already read the start (its copy of the start DEF is cf316ee8), and the other
checks read only release 2.1's files, so the run stands. Release 2.0 was then
rebuilt from its own RTL to cf316ee8, and ``make eco_own_checks`` now gives the
copy's sources to the RTL reset check alone (commit cbdc7b1). A partial run of
release 2.0's configuration that overlapped the accident (bench and gatesim)
is not used.
