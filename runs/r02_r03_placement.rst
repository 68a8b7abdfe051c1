r02 and r03: first placements
=============================

Both runs took the synthesized netlist through the floorplan, grid, scan swap,
global placement, scan stitch and detailed placement with repair_design, on
the plan's outline (core 2,870 by 1,435 um), with constraints/remosaic.sdc in
its flow mode.

=========================  ==============  ==============
figure                     r02, N = 8      r03, N = 12
=========================  ==============  ==============
setup WNS (ss, ideal)      +0.17 ns        -0.13 ns
setup TNS                  0               -0.13 ns
utilization                24.79%          25.92%
centre band density        33.97%          35.94%
flip-flops on 8 chains     4,415           4,438
=========================  ==============  ==============

The worst r03 path ends in a chroma lane's weight times ratio product::

  u_chroma.g_group[1].g_lane[0].u_lane.product[14]$_DFF_P_/D  11.26  11.40  -0.13 (VIOLATED)

It is within the 0.6 ns allowed at placement, and the product stage has a
whole cycle of its own, so the miss is left to repair after the clock tree.
r03 also carries the running ratio loop's 1 ns budget, which met. Both runs
left the east half of the band almost empty, with the datapath drawn toward
the west mouths by the APB and line-buffer connections. The band stays well
under its 65% bound. Routing was not run.
