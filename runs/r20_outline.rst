r20: outline trials against 43.5% utilization
=============================================

The outline is to be fixed so that the routed base measures 43.5%
utilization (standard cells other than fill and decap, over the core less the
macros). The plan's outline gives far less, because the design has 23,838
logic cells at NEIGHBORS = 12 against the planned 38,000 (r01), and about
0.36 mm2 of cells after scan, tree and repair against the planned 0.55 mm2.
Three outlines were tried with the same netlist and scripts. The trial
outlines are set by the flow's FLOW_CORE_HEIGHT and FLOW_ROW_CHANNEL
settings, and were run to GDS in their own build folders.

=====  ==============================  ==============  ================  ======================
run    outline                         core (um)       utilization       result
=====  ==============================  ==============  ================  ======================
r19    plan: 70 um row channels        2,869.94 x      27.88% routed     routed, signed (r21)
                                       1,436.16
r20a   60 um row channels, 12 um       2,869.94 x      32.04% routed     routed, 0 violations,
       edges                           1,395.36                          0 overflow
r20b   40 um row channels              2,869.94 x      n/a               floorplan fails
                                       1,357.00
=====  ==============================  ==============  ================  ======================

r20a is the tightest outline that keeps the plan's macro grid with row
channels at the 60 um that these SRAMs need between them. Its band density was
42.6% (38.5% in r19). In the layout tool's own timing, the APB front end in
the narrower west channel sections came out worse: the reset recovery paths of
the APB registers read -2.09 ns against -0.42 ns in r19 (flow mode, before
sign-off extraction, where r19 signs off with positive slack). It was not
taken through the sign-off command.

r20b stopped in the floorplan. With 40 um row channels the pin placer found
77 slots at the row-channel mouths and corners of the west edge for the 101
west pins, and gave up. The log lines are kept with the tool notes
(tools/outline_r20.log).

Bound. The r19 layout has 355,800 um2 of counted cells. At 43.5% they need
818,000 um2 of free core, so the core would be 3.66 mm2. At the grid's
smallest width of 2,869.94 um that is 1,276 um high, which leaves 27 um for
both row channels and both edge strips together. A 2:1 core of that area
(2,706 by 1,353 um) is narrower than four macros side by side (2,732 um), so
the three-by-four grid does not fit at all, and three macros across with three
rows leave 101 um of height for every row channel and edge. No arrangement of
the ten macros with channels on their pin edges reaches 43.5% without cells
that serve no function.

Decision. The outline stays the plan's: die 2,890.06 by 1,457.04 um
(4,210,933 um2), core 2,869.94 by 1,436.16 um (4,121,693 um2). It routes with
margin, holds the 101 west pins, and leaves room for the final revision's
logic. r20a would gain 4 points of utilization and 2.8% of die area, short of
the target by 11 points, with less room on the west edge. Utilization against
43.5% stays an open item with this figure and cause.
