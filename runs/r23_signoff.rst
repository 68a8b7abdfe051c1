r23: whole sign-off after the testbench cases of r22
====================================================

The sign-off command ran every check again on the r19 layout (final DEF md5
1982dcf6), with the testbench of r22, in 25 minutes on 8 cores, with
``--record``. The recorded figures did not change from r21::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ===============  ===============
figure                          r21              r23
==============================  ===============  ===============
mutants killed, all             86.7% (26/30)    90.0% (27/30)
mutants killed, control         85.0% (17/20)    90.0% (18/20)
coverage, lines and branches    99.7%, 99.6%     99.7%, 99.6%
setup and hold slack            +0.154, +0.111   +0.154, +0.111
power, IR drop                  140.5 mW, 0.42%  140.5 mW, 0.42%
==============================  ===============  ===============

The project's own checks pass on this layout and these parasitics: clock skew
(0.211 ns at ss), floorplan and scan, scan shift, four-state reset, and idle
power (14.93%, run r17, whose tt parasitics are the same as this run's below
the file header). The open items are utilization against 43.5% and the
locked cell count. Not checked: DRC and LVS inside the macros, DRC density,
glitch power, and the other draws of mutants.
