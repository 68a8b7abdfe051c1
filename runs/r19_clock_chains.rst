r19: memory clock pins on balanced chains
=========================================

The clock skew check of r16 failed at ss and tt: the memories behind the front
gate (the line buffers' write clocks and both clocks of the raw row buffer)
were clocked 1.26 to 1.38 ns after the registers' mean at ss. Their tree from
the tree builder reached pins on the macros' outer edges, up to 2.1 mm from the
gate, and balanced every pin to the farthest one. Its stages were 0.5 to
0.7 ns each at ss, some of them clkbuf_4 cells on long wires. The read clocks
behind the back gate were within 0.16 ns, because their pins face the band.

Two trials on the same placement, judged by the arrivals at the tree step:

=============================================  ===================
memory tree                                    worst memory pin
                                               from register mean
=============================================  ===================
tree builder, as in r12                        +1.33 ns
tree builder, clkbuf_16 only                   +0.88 ns
tree builder, clkbuf_16, 250 um, 0.15 ns slew  +2.05 ns
one chain a pin, stages fitted (r19)           +0.13 ns
=============================================  ===================

The clock tree step now gives each memory clock pin a chain of clkbuf_16
stages from a root buffer beside its gate, along the nearer row channel, and
lengthens or shortens each chain by the offset of its pin over 0.3 ns. Six
stages at first, then three to six after two rounds. The chain cells are kept
from later repair.

The same run showed a new miss in the sign-off command's ``port_buffers``
item: setup repair had taken out the buffer between ``apb_rst_n`` and its
bypass mux. Buffers on port nets are now kept. A first attempt that kept the
port nets themselves stopped hold repair on the readout inputs (hold -0.145 ns
at tt, 40 endpoints), so only the buffers are kept.

Figures (``--only slack,electrical`` and the clock skew check on its
parasitics, layout 1982dcf6):

====================================  ===============  ===============
figure                                r12 (r15, r16)   r19
====================================  ===============  ===============
setup slack, ss                       +0.549 ns        +0.154 ns
hold slack                            +0.096 ns        +0.111 ns
worst sink from register mean, ss     1.381 ns FAIL    0.211 ns
worst sink from register mean, tt     0.778 ns FAIL    0.101 ns
worst sink from register mean, ff     0.472 ns         0.064 ns
register skew, ss                     0.219 ns         0.280 ns
insertion delay (register mean), ss   3.150 ns         3.155 ns
====================================  ===============  ===============

Setup slack fell because the write paths into the corner macros lost the
1.3 ns by which their clock used to come late. The worst path is now
``u_frame.delay_first[11]`` to the address of ``u_lb_mem0_1`` (+0.154 ns).
Hold into the macros still meets at both corners.

::

  PASS  electrical   19 of 19 items passed, 113 s
  PASS  slack        45 of 45 items passed, 114 s
  figures: period_ns=12.121 setup_slack_ns=0.15429 hold_slack_ns=0.11081

The register skew of 0.280 ns at ss is under its bound of 0.542 ns but larger
than in r16. The cause was not traced: the register tree is built with the
same settings, and the new layout's repair and legalization differ. The skew
figures use the sign-off command's parasitics, and the macros' timing views
are typical only, so paths into them are estimates.
