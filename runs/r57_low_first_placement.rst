r57: release 4.0's crossing count and first placement
=====================================================

The first low outline had the planned band of 204.46 um (die 3,593.40 by
1,103.44 um), the macros in the slots of the specification's Low outline
section, and release 3.0's netlist and constraints at 10.000 ns with every
exception, scan flip-flop, clock gate, OCV and uncertainty in. Its regions
put the APB front end at the west mouth, binning and its neighbours in the
north half of the band under the raw pair, the output unit at the east end
and the window and chroma lanes in the rest.

Crossing count
--------------

``flow/crossings.tcl`` counted the nets across each section of the band on
the scanned netlist with the slots assigned, before placement, each cell at
the centre of its region and each capture register at its macro::

  band 204.46 um high, 300 met3 tracks; 35 clock nets left to the tree
  cut           x_um  read_data  shared_bus  held_config  other  total  tracks
  slot         370.1          0         84        129         51    264     88%
  channel      725.2         64        103        129         57    353    118%
  slot        1080.3         64        103        129         57    353    118%
  channel     1435.4        128        105         58        239    530    177%
  slot        1790.5         96        115         58        237    506    169%
  channel     2152.1        128        115         36        213    492    164%
  slot        2513.7         64        114         36         99    313    104%
  channel     2868.8         64        105         36         98    303    101%
  slot        3223.9          0         86          0          0     86     29%

The read data, the shared buses (one net a bit for each pair member, as the
RTL has them) and the 129 held configuration bits came out as the plan
counted, about 330 nets at the centre. The rest is the datapath's own
wiring between regions, which the plan did not count, and it takes the
centre sections to 164% to 177% of the met3 tracks before met1.

First placement
---------------

Detailed placement gave -0.40 ns (TNS -10.31 ns) on estimated wires at 37.8%
utilization, with 292 endpoints under 0.5 ns of slack, against 101 and
-0.034 ns for release 3.0's placement with the same scripts::

  unit              release 4.0, r57          release 3.0, same scripts
                    WNS     TNS      ends     WNS     TNS     ends
  output            -0.399  -1.511    42      +0.046  0        10
  bin               -0.300  -6.834    49      +0.284  0         1
  frame             -0.229  -0.455    10      +0.443  0         3
  chroma divider    -0.225  -0.367    31      -0.034  -0.043   33
  chroma lanes      -0.207  -0.431   118      +0.163  0        41
  chroma sums       -0.184  -0.716    19      +0.241  0         5
  ratio terms       +0.222  0          6      +0.238  0         7

The output unit's and the bin unit's worst paths started at the held
configuration (``u_cfg.shadow_cfg``) at the west mouth, 3.2 and 2.5 mm away
(R40-1). The frame and lanes classes crossed from the band's north half to
the window's select. Every class that crossed a region boundary missed by
0.2 to 0.4 ns at ss.

The second placement moved the output unit beside the APB front end and
placed the held configuration with its loads. It gave -0.61 ns: the chroma
divider (-0.612 ns) and the lanes' select from the window (-0.245 ns), both
spread along 2.8 mm of band. Its global route failed:

  [INFO GRT-9011] Tightest area (1449.0, 41.4) (1476.6, 69.0) um: 204% of what
  detailed routing can fill; 15.6% of the die is above 100%.
  [ERROR GRT-0116] Global routing finished with congestion.

with 4,018 tracks over in all (met1 517, met2 1,048, met3 1,081, met4 1,372
gcell edges). On that placement 700 to 775 nets crossed each section between
1,435 and 2,152 um, two and a half times the met3 tracks. The band and the
regions were then changed as r58 records.

Not run: a count on the first placement's own layout (the second's is
given), and the first placement's global route.
