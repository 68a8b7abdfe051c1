r28: whole sign-off of the base revision in the fixed outline
=============================================================

The sign-off command ran every check on the r25 layout (final DEF md5
88715d0d, commit 71c2f09 with the RTL of 1078559), in 25 minutes on 8 cores,
with ``--record``. The die area goal of the locked limits is met::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed, 1503 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS remosaic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==================  ==================
figure                          r23 (plan outline)  r28 (fixed outline)
==============================  ==================  ==================
die area                        4,210,933 um2       4,093,019 um2
setup and hold slack            +0.154, +0.111 ns   +0.988, +0.076 ns
power, of it macros             140.5, 95.8 mW      140.8, 95.8 mW
IR drop                         0.42%               0.44% (7.92 mV)
DRC violations                  0                   0
mutants killed, all             90.0% (27/30)       93.3% (28/30)
mutants killed, control         90.0% (18/20)       95.0% (19/20)
coverage, lines and branches    99.7%, 99.6%        99.7%, 99.6%
synthesis cells                 23,838              23,828
==============================  ==================  ==================

The three survivors are those of r22 (the raw buffer's write enable term, its
``rd_valid_pipe[1]`` and the raw write parity), which no port can see. Three
drawn mutants (two of all, one of control) were proved equivalent and drawn
again.

The project's own checks pass on the same layout: floorplan and scan at
placement (28.84% of the free core, band 39.24%, 8 chains), scan shift
through every chain and four-state reset on the routed netlist, clock skew
with the memory inputs at every corner (r25's figures, on the parasitics of a
``--only slack,electrical`` run of the same layout), and idle power (9.49%,
r27). The only open item is utilization against 43.5% (32.7% routed).
Not checked: DRC and LVS inside the macros, DRC density, glitch power, and
the other draws of mutants.
