r16: clock skew with the macros counted
=======================================

checks/clock_skew.tcl read the r12 layout with the sign-off command's
parasitics of r15 and took the late arrival of the rising edge at every
register clock pin and at each macro's clk0 and clk1. Registers pass at every
corner, and the macros' pins fail at ss and tt.

=========  =============  ===============  =================  ===================  ======
clock      corner         register skew    register mean      worst macro offset   result
=========  =============  ===============  =================  ===================  ======
pix_clk    ss_100C_1v60   0.219 ns         3.150 ns           1.381 ns             FAIL
pix_clk    tt_025C_1v80   0.119 ns         1.742 ns           0.778 ns             FAIL
pix_clk    ff_n40C_1v95   0.069 ns         1.161 ns           0.472 ns             pass
apb_clk    ss, tt, ff     0.077 ns at ss   1.915 ns at ss     no macros            pass
=========  =============  ===============  =================  ===================  ======

The bound is 3% of the period or 500 ps, whichever is larger, from the
register mean. The late pins are the line buffers' write clocks and both clocks
of the raw row buffer, behind ``u_gate_front`` on a macro tree of six buffer
levels. Setup and hold into the macros met in r15, so the miss costs no slack
today, but the trees must be balanced against the register tree, or bounded in
the clock tree step, before the check can pass. A run with a 20 ps bound fails
on every row, as the bad-input test expects.
