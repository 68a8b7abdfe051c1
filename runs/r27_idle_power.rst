r27: idle power by group, and bank clock gates
=============================================

Idle power passed at 14.93% of the 60 fps average in r17, 0.07 points from the
limit, and the final revision changes the design. The idle power check now
prints the idle window's power by group, by the clock that each cell traces
back to. The first breakdown, on the r19 layout with the r17 activity (the
power step in the layout tool, see tools/README.rst), showed what ran between frames:

====================================  =====  ========  ========
group                                 cells  r19 (mW)  r25 (mW)
====================================  =====  ========  ========
pixel clock tree, free part              43     1.431     1.415
registers on the free pixel clock       453     1.695     1.213
APB clock tree                           41     0.557     0.223
registers on the free APB clock         353     0.817     0.043
synchronizers                            15     0.042     0.042
unit and bank clock gates                 2     0.005     0.010
registers behind gates, their trees   3,879     0.000     0.000
other logic and buffers              27,290     0.002     0.002
leakage, all groups                             0.0001    0.0002
idle (I)                                        4.550     2.949
====================================  =====  ========  ========

Cell counts are r19's. Leakage at the typical corner is a fraction of a
microwatt and counts for nothing here.

Cause. Between frames the unit gates are closed, but the APB clock reached
every APB register at 50 MHz, though the staging set and the bus registers
load only on an access and the transfer set only on a commit. On the pixel
side the 129 shadow registers, which load only at a frame start after a
commit, sat on the free clock with an enable. Synthesis adds no register-level
clock gates, so an enable costs no clock power here, and the specification's
claim that it did was wrong. The free pixel tree, the input stages, the
sequencer and the Bayer registers must run, since the readout gives no
warning of a frame start.

Fix. Three bank gates in the clock-gate wrapper (Clock gating): the APB bus
registers from a setup phase to the cycle after the access, the transfer set
when a commit is accepted, the shadow set when it takes the transfer set. The
bus and shadow gates are also open in reset, because a two-state simulation
starts with the reset low and never sees it fall, so registers behind a closed
gate kept their start values (ten of twelve bench runs failed on the first
try for that reason). Function is unchanged: all bench runs, the mutants,
coverage and equivalence pass.

Result on the r25 layout (88715d0d) with the parasitics of its sign-off run::

  annotated pins, idle: 125735 of 126965 (99.0 %)
  idle power 2.949 mW over 242440 ns
  active rows (A)                  44.930
  idle (I)                          2.949
  60 fps average (F)               31.087
  I / F 9.49 %, at most 15.00 %
  IDLE POWER PASS

======================  ================  ================
figure                  r17 (r19 layout)  r27 (r25 layout)
======================  ================  ================
active rows (A)         43.244 mW         44.930 mW
idle (I)                4.550 mW          2.949 mW
I / F                   14.93%            9.49%
======================  ================  ================

r17 was computed in OpenROAD, r27 in the layout tool, which read the same r17 inputs
3.3% higher in the active rows and the same in idle (14.47% there, cause in r35). The
margin to the limit is now 5.5 points. The placement moved one bank gate to
drive 1 (repair resized it), so the check now makes the clock gate model of
sim/ stand in for every drive that the netlist uses.
