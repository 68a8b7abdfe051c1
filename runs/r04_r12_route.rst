r04 to r12: clock tree, routing and ECO
=======================================

These runs took the r03 placement through the clock tree, routing, the ECO
stage and the GDS, at the 12.121 ns clock with ss_100C_1v60 for setup and both
corners for hold.

Clock tree. A single tree with ``-max_skew 0.2`` (r04) reached 5.7 to 5.8 ns of
insertion delay in 22 levels, because the macros' clock pins sit on the outer
edges of the die and the tree balanced every register to them. The registers
were then given one tree from the band centre, with the two unit clock gates
at its root, and the macros their own trees behind their gates (r05). Register
insertion delay fell to 3.6 ns, and later 3.15 ns once the RC values were
fitted to extraction (r08). The macros are clocked up to about 1 ns after the
registers, and hold into them passed at both corners.

=====================  ==============  ==============
clock sinks            ss_100C_1v60    ff_n40C_1v95
=====================  ==============  ==============
pix_clk registers      2.86-3.02 ns    1.04-1.09 ns
macro clock pins       2.69-4.05 ns    0.96-1.44 ns
apb_clk registers      1.65-1.73 ns    0.62-0.65 ns
=====================  ==============  ==============

Routing. Layer adjustments of 0.45, 0.35 and 0.1 on met1 to met3 (r06) left
1,021 tracks over on 549 global-route edges, all in the strip above the north
macros, where about 800 input-unit cells sit under the spread north pins.
Adjustments of 0.2 left 152 and 0.1 left 9, and no adjustment (r07) routed
with no overflow and no router violations. A blockage over that strip, or the
north pins kept over the centre channel, would free the adjustment again.

Scan outputs. The and gates that hold ``scan_out`` at 0 in function (r09) left
the sign-off command's ``port_buffers`` item failing on scan_out[7], which was
driven by a logic gate, so a buffer follows the gate since r10.

Setup margin. The repair's setup margin went from 0.05 to 0.2 (r11) and 0.4 ns
(r12), because the layout tool's own extraction read setup about 130 ps worse
than the sign-off command. With the sign-off command's parasitics read back,
the layout tool matched it within 5 ps.

Sign-off excerpt (r12, ``--only slack,electrical``)::

  PASS  slack        45 of 45 items passed, 125 s
  FAIL  electrical   13 of 19 items passed, 125 s
          fail slew/func/ss_100C_1v60: 180 pins over; worst u_lb.u_lb_mem3_0.u_macro/addr0[5] 0.4893 ns (at most 0.04)
  figures: period_ns=12.121 setup_slack_ns=0.54915 hold_slack_ns=0.095741

The 180 pins are the macros' address and mask pins, whose 0.04 ns limit no
cell meets. They are now listed as macro pins held to the constraints' limit.
The kit's DRC and LVS decks, power, IR drop and equivalence were not run in
these runs. Routed utilization is 27.5% (350,744 um2 of cells).
