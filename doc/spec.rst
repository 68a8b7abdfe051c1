Remosaic engine specification
=============================

The remosaic engine converts the RGBW readout of a 2560x1440 sensor into a
1280x720 Bayer stream. Each 2x2 block of raw pixels is binned into one output
site. The engine sits between the column readout and the CSI-2 packer, runs on
one 82.5 MHz pixel clock (``pix_clk``, 12.121 ns) and is configured over a
32-bit APB port on its own 50 MHz clock (``apb_clk``), asynchronous to the
pixel clock. It is one flat block, ``remosaic``, in sky130hd with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

The ports, the protocols and the register map are given in the interface
specification (doc/interface.rst). This document gives the function bit for
bit, the pipeline, the memories, the clocking and the floorplan.

Colour filter and bins
----------------------

The colour filter repeats every four rows and columns, with white on a
checkerboard. Raw row 0 of a frame is even.

============  ============================
row mod 4     columns 0, 1, 2, 3 (mod 4)
============  ============================
0             W G W R
1             G W R W
2             W B W G
3             B W G W
============  ============================

Binned row ``k`` is formed from raw rows ``2k`` (even) and ``2k+1`` (odd), and
bin ``c`` from raw columns ``2c`` and ``2c+1``. Each bin holds two white and two
same-colour samples:

========================  =================
sample                    raw position
========================  =================
even white ``We``         (2k, 2c)
even colour ``Ce``        (2k, 2c+1)
odd colour ``Co``         (2k+1, 2c)
odd white ``Wo``          (2k+1, 2c+1)
========================  =================

The binned image is Bayer GRBG. In an even binned row, bins at even columns are
green and bins at odd columns red. In an odd binned row, bins at even columns
are blue and bins at odd columns green.

Function
--------

All arithmetic is on unsigned integers unless a sign is stated. ``>>`` is a
shift toward zero and ``floor`` rounds toward zero.

Binning
~~~~~~~

For each sample pair ``(a, b)``, the even sample ``a`` and the odd sample ``b``
(both 10 bits), the noise test computes

* ``d = |a - b|`` (10 bits) and ``s = a + b`` (11 bits),
* ``threshold = NOISE_GAIN * s + NOISE_OFFSET * 16`` (20 bits),
* the pair is moving when ``d * d > threshold``.

``NOISE_GAIN`` (8 bits) and ``NOISE_OFFSET`` (12 bits) model the shot noise
variance, which grows with the collected charge ``s``, and the read noise. A
bin is moving when motion detection is enabled (``MOTION_EN``) and its white
pair or its colour pair is moving. A moving bin takes the odd (later) samples
doubled:

=============  =====================  ====================
bin            white sum ``W``        colour sum ``C``
=============  =====================  ====================
still          ``We + Wo``            ``Ce + Co``
moving         ``2 * Wo``             ``2 * Co``
=============  =====================  ====================

``W`` and ``C`` are 11 bits (0 to 2,046).

Ratio divider
~~~~~~~~~~~~~

``ratio = 0`` when ``W = 0``, else ``ratio = min(4095, floor(C * 1024 / W))``.
The ratio is unsigned 2.10 and saturates at 3.999.

Bin format
~~~~~~~~~~

=========  =======  =================================================
bits       field    content
=========  =======  =================================================
10:0       white    ``W``
22:11      ratio    ``ratio``
23         spare    0 in the base revision
=========  =======  =================================================

Window and mirrored borders
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output site ``(k, c)`` sees a window of 5 by 5 bins with offsets
``(dr, dc)``, ``-2 <= dr, dc <= 2``. Rows and columns outside the image are
mirrored about the edge bin, which keeps the Bayer phase. With ``Hb`` binned rows
in the frame, row ``r`` is read from ``mirror(r, Hb - 1)`` and column ``c`` from
``mirror(c, 1279)``, where ``mirror(x, last)`` is ``-x`` for ``x < 0``,
``2 * last - x`` for ``x > last`` and ``x`` otherwise. So row -1 comes from row 1,
row -2 from row 2, and rows ``Hb`` and ``Hb + 1`` from ``Hb - 2`` and
``Hb - 3``. Frames are at least 8 raw rows high, so that ``Hb >= 4``.

Neighbors
~~~~~~~~~

The parameter ``NEIGHBORS`` (6 to 12) sets the number of same-colour
neighbors weighted at a green site. A red or blue site weighs
``min(NEIGHBORS, 8)``. Each site takes the first entries of its list:

====  ===============  ===============
#     green site       red or blue site
====  ===============  ===============
1     (-1, -1)         (0, -2)
2     (-1, +1)         (0, +2)
3     (+1, -1)         (-2, 0)
4     (+1, +1)         (+2, 0)
5     (0, -2)          (-2, -2)
6     (0, +2)          (-2, +2)
7     (-2, 0)          (+2, -2)
8     (+2, 0)          (+2, +2)
9     (-2, -2)
10    (-2, +2)
11    (+2, -2)
12    (+2, +2)
====  ===============  ===============

The centre bin is not among its own neighbor offsets. Next to an edge, a
mirrored offset can land on the centre bin itself (row 1 with ``dr = -2``, for
example), and it is then weighted like any other neighbor.

Weights and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~

For a site with centre white sum ``Wc`` and a neighbor ``i`` with white sum
``Wi`` and ratio ``Ri``:

* ``q_i = min(15, |Wc - Wi| >> WSHIFT)``, with ``WSHIFT`` of 0 to 7,
* ``w_i = WTABLE[q_i]``, from a table of 16 entries of 4 bits,
* ``T = sum(w_i)`` (at most 180) and ``S = sum(w_i * Ri)`` (at most 737,100),
* ``n = floor(S / T)`` when ``T > 0``. ``n`` is at most 4,095.

Running ratio
~~~~~~~~~~~~~

Each binned row has two colours, and each keeps a running ratio ``R`` (12 bits)
that is updated at its sites in column order. With the blend weight ``ALPHA``
(0 to 15):

=====================================  =========================================
site                                   new ``R``
=====================================  =========================================
first of its colour in the row, T > 0  ``n``
first of its colour in the row, T = 0  the centre bin's own ratio
later, T > 0                           ``((16 - ALPHA) * R + ALPHA * n + 8) >> 4``
later, T = 0                           ``R`` unchanged
=====================================  =========================================

The blend result never exceeds 4,095, and the hardware saturates it there. The
site's output takes the new ``R``. A zero weight sum (an isolated bright bin with
an edge-preserving table, or a table written to zero) therefore never divides.

Output
~~~~~~

Each site's pixel is
``min(4095, (Wc * R * GAIN + 131072) >> 18)``, where ``Wc`` enters as 13 bits
(the base revision's 11-bit white sum, zero-extended), ``R`` is the site's new
running ratio and ``GAIN`` is the channel gain of the site's colour (``GAIN_R``,
``GAIN_G`` or ``GAIN_B``, unsigned 4.8, 256 = 1.0). A full-scale bin (white 2,046,
ratio 3.999, gain 1.0) gives 8,182 before the clamp.

Register defaults
~~~~~~~~~~~~~~~~~

================  ==================================================
field             value after reset
================  ==================================================
ENABLE            1
MOTION_EN         1
GAIN_R, G, B      256 (1.0)
NOISE_GAIN        16
NOISE_OFFSET      64
ALPHA             4
WSHIFT            3
WTABLE[q]         ``max(1, 15 - q)``: 15, 14, ... 2, 1, 1
================  ==================================================

Every weight of the default table is nonzero.

Pipeline
--------

The readout never stalls, so the engine has no ready signal. Every unit is a
fixed-latency pipeline, and the sequencer (``frame_ctrl``) times the units from
the beat counters.

=====================  =========  ================================================
unit                   latency    function
=====================  =========  ================================================
``pix_input``          2          stages s1 and s2 on the free-running clock; marks,
                                  row slots, frame start and end, error events
``raw_row_buffer``     3 (read)   even row written at s2; odd row read from s2
``bin_unit``           2          noise test and sums, two bins per beat
``ratio_divider``      6          two lanes, 2 quotient bits a stage
``line_buffer``        3 (read)   four binned rows, read ahead of the live row
``bin_window``         1          5 by 6 bins, row and column mirroring
``chroma_unit``        9          weights, normalization, running ratio
``output_unit``        3          white times ratio times gain, round, clamp
output registers       1          ``bay_*``
=====================  =========  ================================================

A beat of an odd raw row is at s2 in cycle ``u``. Its even-row partner is read
from the raw row buffer in the same cycle and arrives at ``u + 3`` beside the odd
pixels, which pass through three more registers. Its two bins leave the divider
at ``u + 11`` (``T``). The line buffer is read for the same column pair at
``T - 3``, so the four stored rows and the live row reach the window together,
and the live pair is written into the line buffer at ``T``. The window shifts in
one column pair a cycle and emits the centre pair one cycle behind it. The pair
at column 0 of a row emits the previous row's last centre pair, whose right
neighbors are mirrored from the window, so rows follow each other with no gap.
A Bayer beat leaves 27 cycles after the readout beat that completes its window
(2 input stages, 3 for the raw buffer read, 2 binning, 6 divider, 1 window, 9
chroma, 3 output and 1 port register), and that beat is one beat after the one
that holds the pair's own columns. So row ``k`` begins 28 cycles after the first
beat of its live row reaches the pins.

Binned row ``k`` is emitted while raw row ``2k + 5`` arrives, one pixel pair per
beat. After the frame ends, the sequencer runs two flush rows of 640 beats each
from the line buffer alone, which emit binned rows ``Hb - 2`` and ``Hb - 1``.
Binned rows 0 and 1 are emitted while binned rows 2 and 3 arrive, with rows
``-1`` and ``-2`` mirrored, so every binned row is emitted exactly once.

Running ratio loop
~~~~~~~~~~~~~~~~~~

Each colour recurs every beat, so the running ratio is a one-cycle loop. The
product ``ALPHA * n + 8`` is formed a stage ahead, and the loop holds one 4-bit
by 12-bit multiply, a three-input add, the shift and the clamp. The final
revision adds a hold for clipped bins as the register's enable, so the base
loop keeps 1 ns of slack at the slow corner after routing.

Memories
--------

=========================  ================================  ======================
instances                  use                               packing
=========================  ================================  ======================
``u_raw_mem0``, ``1``      even raw row                      16 pixels to 5 words,
                                                             400 words a macro
``u_lb_mem{0..3}_{0,1}``   binned rows, one pair per slot    4 bins to 3 words,
                                                             480 words a macro
=========================  ================================  ======================

Word ``w`` of a pair is stored in macro ``w mod 2`` at address ``w >> 1``, so
consecutive words alternate between the two macros, and each macro sees at most
one write and one read per beat. Port 0 only writes and port 1 only reads.
Write masks are all ones.

Raw row buffer. Beat ``b`` (40 bits, pixel ``i`` at bits ``10i+9:10i``) occupies
bits ``40b`` to ``40b + 39`` of the row, and word ``w`` holds bits ``32w`` to
``32w + 31``. A beat always spans two consecutive words, one in each macro, so
the odd row reads both for every beat. The even row writes a word as soon as its
last bit has arrived: one word at beats ``4g``, ``4g+1`` and ``4g+2``, and two at
beat ``4g+3``.

Line buffer. Column pair ``p`` (bins ``2p`` and ``2p+1``, 48 bits) occupies bits
``48p`` to ``48p + 47`` of the binned row, packed the same way. An even pair
writes one word and an odd pair two. Reading pair ``p`` needs words
``floor(3p/2)`` and the next, one in each macro. The slot of the oldest row
(``(k - 2) mod 4`` while row ``k`` is emitted) is read for the window and then
overwritten by the live row ``k + 2`` at the same column, three pairs (at least
four words) behind the read, so one address is never read and written in one
cycle. The read data of these macros are undefined for that case, and the
wrapper asserts against it in simulation.

Read data leave the macros after the falling clock edge, so every read is
captured in a register beside the macro with no logic before it, and unpacked in
the next cycle.

Sizing
------

``NEIGHBORS`` sets ``NEIGHBORS + min(NEIGHBORS, 8)`` weight lanes. It is set by
the first synthesis at the 82.5 MHz constraints to bring the logic cell count
nearest 38,000. The counts tried are recorded in runs/. Throughput does not
depend on it.

Clocks and resets
-----------------

================  ===========  ==========  ==========
clock             port         func        shift
================  ===========  ==========  ==========
``pix_clk``       pix_clk      12.121 ns   40 ns
``apb_clk``       apb_clk      20 ns       40 ns
================  ===========  ==========  ==========

Each domain has an active-low reset (``pix_rst_n``, ``apb_rst_n``) that is
asserted asynchronously and released through a two-stage ``reset_sync`` in its
own domain. A domain leaves reset on the second rising edge of its clock after
its reset pin rises. ``test_mode``, which is 1 in the ``shift`` mode, bypasses
both synchronizers.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The APB side holds a staging set, which software writes at any time, and a
transfer set without reset. A commit copies the staging set into the transfer
set and raises a four-phase request through a ``sync_2ff``. At its next
frame start that is not dropped, the pixel side copies the transfer set into its shadow registers,
sets its loaded flag and raises the acknowledge. The transfer set is stable
from the request to the acknowledge, so the copy is a held-data crossing
qualified by the synchronized request.

============  =============================================================
APB state     meaning
============  =============================================================
IDLE          no handshake open
REQUEST       request high, waiting for the acknowledge
RELEASE       request low, waiting for the acknowledge to fall
============  =============================================================

A commit in IDLE is accepted. A commit in REQUEST or RELEASE is answered with
PSLVERR and changes nothing. The commit-pending status bit is set outside IDLE.
The APB side leaves reset in RELEASE, so it raises no request until it sees the
acknowledge low.

The pixel side's reset clears its loaded flag and its shadow takes the reset
defaults. While the flag is clear, the APB side (in IDLE, once any commit has
been accepted since its own reset) raises a request by itself. This reload is an
open commit: the pending bit is set and a commit is refused until the handshake
ends. Every one-domain reset therefore has one outcome:

=====================================  ========================================
event                                  outcome
=====================================  ========================================
pixel reset after a commit             defaults until the reload; the reload
                                       copies the last committed set at the
                                       first frame start after it that is not dropped
pixel reset with a request open        the request stays up and the set is
                                       copied at the first frame start that is not dropped
APB reset with a request open          the request falls; a set copied before it
                                       stays, and no staging reset value is
                                       ever copied
APB reset alone                        the pixel domain keeps its shadow
=====================================  ========================================

Status crossing
~~~~~~~~~~~~~~~

The pixel domain collects its error events and sends them across with the same
four-phase handshake. Events that arrive while a transfer is open are kept for
the next one. The APB side ORs each transfer into the sticky flag register.

Clock gating
~~~~~~~~~~~~

Every unit clock gate is a ``clock_gate`` wrapper around a latch-based gate with
a test enable (tied to ``scan_en``), placed near the clock root. Enables are
decoded a cycle ahead in ``frame_ctrl`` and registered beside the gates.

=============  ==============================================  ===================
gate           clocks                                          open
=============  ==============================================  ===================
front          raw row buffer, binning, divider, line buffer   from frame start to
               write                                           32 cycles after the
                                                               last row slot
back           line buffer read, window, chroma, output unit   from frame start to
                                                               32 cycles after the
                                                               last flush beat
=============  ==============================================  ===================

The readout input register and the stage after it, the mark detection, the
sequencer, ``bay_*`` registers and both synchronizers run on the free clock. The
readout gives no warning of a frame start, so the first gated stage is the third
one: the enable decoded from s1 is registered at s2 and opens the gate for the
edge that loads s3. Synthesis adds register-level gates inside the units.

Power is judged as standard-cell power. The 60 fps figure is the average over a
whole 60 fps frame of 1,375,000 cycles, of which 921,600 carry pixels. It weights
the active-row power of the workload and its idle power by their cycles. Idle
power, with the block enabled between frames, must be at most 15% of that
average, which is about 10.6% of active-row power.

Clock tree
~~~~~~~~~~

The clock root and both unit gates stand at the centre of the band. The
registers behind each gate, and those on the free clock, hang on one tree from
the root. The memories' clock pins lie on the macros' outer edges, up to about
2.1 mm from the gates, so a tree that balanced them with the registers was over
5.7 ns deep at ss. Each memory clock pin therefore has a chain of its own: a
root buffer beside its gate, then clkbuf_16 stages along the row channels to
the macro. The number of stages in each chain is set after the register tree
is built, so that the pin is clocked within one stage (about 0.3 ns at ss) of
the registers' mean arrival.

=====================================  =====================================
rule, at every corner                  bound
=====================================  =====================================
register skew of a clock               2% of the period plus 0.3 ns
every sink from the registers' mean    3% of the period or 0.5 ns, whichever
(macro clock pins included)            is larger
=====================================  =====================================

The clock skew check measures both on the routed layout with extracted
parasitics, and reports the insertion delay (the registers' mean arrival) of
each clock at each corner.

Scan
~~~~

Every flip-flop is a scan flip-flop. Chains do not cross clock domains: the
``apb_clk`` flip-flops form chain 7, and chains 0 to 6 share the pixel domain
within 5% of each other. No chain ends on the first stage of a synchronizer.
Scan flip-flops are swapped in after the floorplan and stitched by location
after the first global placement. In the ``shift`` mode (``test_mode`` and
``scan_en`` at 1) every clock gate is open.

RTL freeze
----------

The base revision's RTL is frozen at commit 1b6d59a. The files listed in
design.json, and the macro and clock-gate models in sim/, have not changed
since. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, stated in its commit message. Coverage joins the
landing checks at the freeze: the testbench's runs reach 99.7% of lines and
99.6% of branches (run r15, no exclusions), against 90% for each. The outline
is fixed at the same point (Floorplan).

Final revision
--------------

White pixels clip before colour ones. The final revision sets the spare bit of a
bin with a clipped white sample (either ``We`` or ``Wo`` at 1,023, or ``Wo`` at
1,023 in a moving bin) and stores its colour sum ``C`` in the ratio field. The
chroma unit rebuilds the white sum of such a bin from ``C`` and the running
ratio and leaves the bin out of the neighbor weights and the running ratio.

For a clipped bin, ``R' = max(R, 256)`` (0.25) is used in both the rebuild and the
output multiply, and the rebuilt white is ``min(8191, floor(C * 1024 / R'))``,
13 bits. The largest colour sum then gives 8,184 and fits. A ratio of zero
therefore never divides, and a low running ratio no longer turns a recovered
highlight dark. A clipped centre bin leaves the running ratio of its colour
unchanged. The final revision is not built yet.

Floorplan
---------

The outline is a rectangle of about 2:1, width along the north and south edges.
Utilization is the area of placed standard cells other than fill and decap,
over the core area less the macro area. The outline is fixed at RTL freeze so
that the base revision's routed design measures 43.5% and the final revision's
at most 47.0%.

The outline fixed at RTL freeze is the one below: die 2,890.06 by 1,457.04 um
(4,210,933 um2), core 2,869.94 by 1,436.16 um (4,121,693 um2). The base
revision measures 27.9% in it (run r19), not 43.5%. The design has about
0.36 mm2 of cells after scan, tree and repair, not the 0.55 mm2 planned, and
the smallest outline that holds the macro grid with its channels and the west
pins measures 32.0% (run r20). The final revision stays well under 47.0%.

Ten macros of 683.1 by 416.54 um take 2.845 mm2. About 0.55 mm2 of cells after
scan, tree and repair at 43.5% need 1.26 mm2 of free core, so the core is about
4.11 mm2, 2,870 by 1,435 um. The macros stand on a grid of three rows and four
columns. Four macros take 2,732 um of the width, which leaves 138 um for the
channels: 60 um for the centre column channel, 27 um for each of the other two,
and 12 um at each core edge. Three macros take 1,250 um of the height, which
leaves 185 um: 70 um for each row channel and about 22 um at each core edge.

::

            north: pix_clk, pix_rst_n, rdo_*
   +--------+--------+--------+--------+
   | lb0_0  | raw0   | raw1   | lb0_1  |   read edge faces south
   +--------+--------+--------+--------+
   | lb1_0  |  datapath band  | lb1_1  |
   +--------+--------+--------+--------+
   | lb2_0  | lb3_0  | lb3_1  | lb2_1  |   read edge faces north
   +--------+--------+--------+--------+
            south: bay_*
   west: APB and test pins at the row-channel mouths and corners

The datapath is budgeted against the centre band: the two centre slots of the
middle row with the centre parts of both row channels, about 1,480 by 557 um
(0.82 mm2). About 0.51 mm2 of cells gives 62%, and the floorplan check holds
the band's density to 65% at the base revision. Logic that is not datapath
stays out of the band: the input registers and the raw buffer's write side in
the north channel, each macro's capture and packing registers beside its own
edges, the APB front end, its synchronizers and the port buffers in the west
sections of the row channels, and the output registers at the south end of the
centre column channel. Soft blockages at the mouths of the outer row-channel
sections keep the placer from filling them with datapath. The clock root and
the unit clock gates are at the centre of the band.

The 101 west pins need about 137 um of met3 edge at two tracks a pin, against
185 um of openings at the two row-channel mouths and the corners.

Signals route on met1 to met4. The power grid is met4 vertical straps over the
standard-cell areas and met5 horizontal straps over the whole core, joined to
each macro's met4 supply pins. Supplies enter at both ends of the met5 straps,
on the west and east edges. Static drop is at most 3% of each rail, counting
5 mW for each macro.

Timing budget
-------------

Setup is signed at ss_100C_1v60 with maximum RC, 5% OCV and 0.36 ns of
uncertainty (0.6 ns on APB), and hold at ss_100C_1v60 and ff_n40C_1v95 with
50 ps. The macros have a typical view only, so they carry a 10% derate and every
figure on an SRAM path is an estimate. The macros' address and mask pins have a
0.04 ns transition limit that no cell meets at the slow corner. They are listed
as macro pins with that reason, held to an SDC transition limit, and driven by
buffers placed within about 100 um. Readout inputs arrive 4.8 ns after the
clock and Bayer outputs are due 6.1 ns before it, both counted from the mean
clock arrival at the registers, and APB takes 10 ns each way. Every readout,
Bayer and APB port is registered with no logic between pin and flip-flop. The
test ports meet a buffer beside their pins (``test_mode`` feeds the reset
bypass muxes, and each ``scan_out`` follows an AND gate with ``test_mode``).

The block is one flat level with no hardened partitions, so the sign-off
command's timing of the routed layout is the flat timing of the whole block,
and no separate flat timing across a hierarchy is run.
