r58: release 4.0's band height and regions
==========================================

After r57 the band was changed in height and in its regions, one cause at a
time, judged at global route and then on the extracted routed layout. Every
run took release 3.0's netlist and constraints and eight or seven threads.
Overflow is the global router's total of tracks over capacity, and the zones
come from ``scripts/congestion_zones.py`` on its congestion report.

Regions
-------

v2 is the arrangement that r57 ended with: APB front end at the west mouth,
the output unit beside it, binning and its neighbours in the band's north
half under the raw pair, and the window and lanes everywhere else. v3 lays
the units out end to end in data-flow order (output, lanes of group 0 and 1,
window, line buffer logic, binning) with each region as long as its cells
need. v4 keeps v3's ends but stacks the lanes of group 0 over the window and
those of group 1 under it, so that the window's 720 output bits run across the
band.

=====  ==========  =======================  ===========  ===========================  =======================
band   regions     other change             placed WNS   global route over            routed
=====  ==========  =======================  ===========  ===========================  =======================
204    v2          r57's second placement   -0.61        4,018                        not routed
204    v2          density 0.62 / 0.70      -0.86/-1.14  not run                      not routed
204    v3                                   -0.60 (a     peak 315%, 18% of the die    not routed
                                            reset path)  over 100%
204    v4                                   -0.70        11,423, peak 230%            not routed
218    v2          strips 18.3 um           n/a          3,477: band 1,819, over the  not routed
                                                         macros 1,597
218    v4          strips 18.3 um           n/a          12,889: band 4,927           not routed
218    v2          slots by member (R40-2)  n/a          3,374: band 3,132            not routed
246    v2                                   -1.03        14, north strip              -0.456 (-0.505 after
                                                                                      ECO), setup margin 0.4
287    v2                                   n/a          2                            not pursued
246    v2          both outer strips        n/a          251, then 3,684 after        not routed
                   softly blocked                        repair
239    v2                                   n/a          6, north strip               not routed
246    v2          setup margin 0.8         -1.03        14, north strip              -0.153 (-0.139 after
                                                                                      ECO)
246    v2          margin 0.8, Bayer pins   -1.03        14                           +0.008 after ECO;
                   closed up, east strip                                              sign-off +0.105, 15 pins
                   18.4 um                                                            over the slew limit
246    v2          north strip over the     -0.21        0                            +0.190 (+0.194 after
                   raw pair softly blocked                                            ECO)
218    v2          north strip blocked      n/a          5,584                        not routed
232    v2          north strip blocked      -1.26        7                            -0.949 (-1.208 after
                                                                                      ECO)
246    v2          north strip blocked,     -0.21        0                            +0.392 after ECO;
                   100 spare clusters                                                 sign-off +0.363, hold
                                                                                      +0.108
=====  ==========  =======================  ===========  ===========================  =======================

Bands are 204.46, 218.26, 232.06, 238.96, 245.86 and 287.26 um, steps of the
6.9 um row pitch. Compact regions closed the placement (v3 left only a reset
path) but crowded the wiring of the window and its lanes into one stretch of
band. v2 spreads the lanes over 2.8 mm and costs timing at placement, but its
wiring uses the band's whole length. At 218.26 um, the tallest band under the
1,110 um die height with 18.3 um strips, no arrangement came within 3,000
tracks. Release 4.0 keeps v2 in a band of 245.86 um (die 3,593.86 by
1,144.24 um), where the global route leaves nothing over.

Two more causes showed on the routed layout. The input unit's registers
moved into the north strip beside the readout pins, and the wires round them
broke the slew limit, so a soft blockage keeps the datapath out of the strip
over the raw pair. Routes along the band came out longer than their
estimates, so repair after the tree keeps 0.8 ns in hand (0.4 ns in release
3.0). With both, the routed layout met setup with +0.363 ns and hold with
+0.108 ns at sign-off (``--only slack,electrical``), and 11 pins over the slew
limit and one memory output over its load limit were left, which the routed
repair meets with 0.15 ns of setup, 30% of the slew limit and 20% of the load
limit in hand (r59).

Also tried and not kept: a higher effort setting of the layout tool (-0.173
ns extracted against -0.456 ns with the same margin of 0.4 ns, but -0.932 ns
after the routed repair), a routed timing repair whose two rounds
the tool undid because rerouting in the band lost more than it gained, and the
capture registers placed in the region at their macro's read edge, whose
detailed route still had 5,524 violations after four passes and was stopped.

Cost: the band exceeds the 211 um at which the 43.5% utilization floor can
hold, and the die exceeds 1,110 um and 4,000,000 um2. All three stand in
signoff/pending with their figures.
