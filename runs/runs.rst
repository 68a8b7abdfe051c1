Runs
====

Each run that decided something has a record beside this table. Slacks are at
ss_100C_1v60 in ns, from the layout tool's own timing unless the record names
the sign-off command. Area is standard-cell area in um2, fill and decap aside.

=====  ==========================  ================  =======  =======  ======  ========  =====  =======
run    what                        stage reached     WNS      TNS      hold    overflow  DRC    area
=====  ==========================  ================  =======  =======  ======  ========  =====  =======
r01    NEIGHBORS sizing            synthesis         n/a      n/a      n/a     n/a       n/a    243,958
r02    first placement, N = 8      detailed place    +0.17    0        n/a     n/a       n/a    316,390
r03    placement, N = 12           detailed place    -0.13    -0.13    n/a     n/a       n/a    330,807
=====  ==========================  ================  =======  =======  ======  ========  =====  =======

Areas of r02 and r03 include scan flip-flops and the buffers of repair_design.
Placement timing uses ideal clocks and placement parasitics.
