r43: release 2.0, bank gates for idle power
===========================================

The first layout of release 2.0 missed the idle bound (r40: 16.26%), with
2.068 mW in the free clock tree and 1.358 mW in 363 free registers between
frames. The locked bench drives random words on ``rdo_data`` between beats,
so s2's 40 data flip-flops also switched, and their loads with them. Two RTL
steps took registers off the free clock (the specification's Clock gating
section):

* commit 3d43b86, first step: ``u_input.u_gate_data2`` clocks s2's data only
  while s1's valid is high. A gate for s1's data enabled straight from
  ``rdo_valid`` was tried first and failed eight of the locked bench's twelve
  runs on RTL (row 0, column 0 of later frames wrong): the bench changes
  ``rdo_valid`` at the falling edge, and the latch model missed an enable
  that changed in the same instant as the clock. It was dropped.
* commit 3d43b86, second step: ``u_status.u_gate_pending``,
  ``u_status.u_gate_held`` and ``u_gate_bay`` clock the FLAGS event registers
  and ``bay_data`` only with their events.

Each step was laid out twice at eight threads, with and without the power
settings of r42, judged by ``signoff run --only power,slack,electrical`` and
the idle power check (``make idle_power``), and split by ``make
power_breakdown``:

======  ===========  ========  ======  =======  ======  ======  =====  ==========
layout  RTL          settings  power   setup    A       I       I/F    DEF
                               mW      ns       mW      mW
======  ===========  ========  ======  =======  ======  ======  =====  ==========
v5      data2 gate   no        99.039  +1.012   32.769  3.171   13.78  02a0480f
v6      data2 gate   yes       99.103  +0.803   32.827  3.315   14.35  7bb11462
v7      four gates   yes       98.778  +0.495   32.496  3.295   14.41  260fab1e
v8      four gates   no        98.989  +0.576   32.714  3.164   13.77  cf316ee8
======  ===========  ========  ======  =======  ======  ======  =====  ==========

Every one passed slack and electrical and the idle bound. Idle power (mW),
free clock tree and free registers:

======  ==============  ==============
layout  free tree       free registers
======  ==============  ==============
r40     2.068 (97)      1.358 (363)
v5      1.550 (65)      1.225 (323)
v6      1.662 (66)      1.225 (323)
v7      1.863 (95)      1.052 (279)
v8      1.682 (87)      1.052 (279)
======  ==============  ==============

The four gates took 44 more registers off the free clock, but the tree
builder gave the free tree more buffers in v7 and v8 than in v5. The macros'
Liberty power stayed at 16.23 to 16.24 mW in all four; the
standard cells drew 32.54 to 32.87 mW over the workload window. The settings
of r42 saved 0.21 mW on the four-gate RTL and cost 0.06 mW on the data2
RTL, and made idle power higher in both, so the release flow does not use
them. Layout v8 (commit 3d43b86's RTL, the flow without the settings) is the
release's: on it the sign-off command's function, equivalence, crossing,
clock, constraint, placement, routing, grid and IR checks passed
(``signoff run --only`` in three parts), with the same mutant survivors as
r40 (18 and 94, both power only) and 208 rtl compare points left to random
cycles.
