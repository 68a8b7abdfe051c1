Remosaic engine specification
=============================

The remosaic engine converts the RGBW readout of a 2560x1440 sensor into a
1280x720 Bayer stream. Each 2x2 block of raw pixels is binned into one output
site. The engine sits between the column readout and the CSI-2 packer, runs on
one pixel clock (``pix_clk``) of 82.5 MHz (12.121 ns) or, in the 100 MHz
grade, 100 MHz (10.000 ns), and is configured over a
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
shift toward zero and ``floor`` rounds toward zero. The rules below are those
of the base revision. The final revision departs from them only where a white
sample is clipped (Final revision).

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
pair or its colour pair is moving. The final revision drops the white pair's
test next to a white at the clip level from release 2.1 on (Clipped bins). A
moving bin takes the odd (later) samples doubled:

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

The blend result never exceeds 4,095, and the hardware saturates it there. In
the base revision the first site of each colour is in the row's first column
pair, and the site's output takes the new ``R``. A zero weight sum (an isolated
bright bin with an edge-preserving table, or a table written to zero) therefore
never divides.

Output
~~~~~~

Each site's pixel is
``min(4095, (Wc * R * GAIN + 131072) >> 18)``, where, in the base revision,
``Wc`` is the 11-bit white sum zero-extended to 13 bits, ``R`` is the site's new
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

These are the base revision's latencies. The final revision lengthens the
chroma unit (Final revision).

A beat of an odd raw row is at s2 in cycle ``u``. Its even-row partner is read
from the raw row buffer in the same cycle and arrives at ``u + 3`` beside the odd
pixels, which pass through three more registers. Its two bins leave the divider
at ``u + 11`` (``T``). The line buffer is read for the same column pair at
``T - 3``, so the four stored rows and the live row reach the window together,
and the live pair is written into the line buffer at ``T``. The window shifts in
one column pair a cycle and emits the centre pair one cycle behind it. The pair
at column 0 of a row emits the previous row's last centre pair, whose right
neighbors are mirrored from the window, so rows follow each other with no gap.
In the base revision, a Bayer beat leaves 27 cycles after the readout beat that
completes its window (2 input stages, 3 for the raw buffer read, 2 binning, 6
divider, 1 window, 9 chroma, 3 output and 1 port register), and that beat is one
beat after the one that holds the pair's own columns. So row ``k`` begins 28
cycles after the first beat of its live row reaches the pins.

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
wrapper asserts against it in simulation. The write port's address, data and
enables are registered once more before the macros, so a word is written one
cycle after the window stage, and the address adders and the wires to the far
corner macros fall in separate cycles (runs r19 and r25). The write then trails
the read of its slot by at least five words.

From release 3.0 the read addresses of the line buffer and the addresses of
the raw row buffer are registered too. Each is formed a cycle ahead, from the
sequencer's pair of the next cycle or the predicted beat, and held behind a
gate of its own that passes the edges that start an access cycle, so the
latency is unchanged. The raw row buffer's two ports share one pair of
address registers, because a row either writes or reads. In simulation the
buffers stop with an error when a registered address differs from the one of
the access (run r50).

Read data leave the macros after the falling clock edge, so every read is
captured in a register beside the macro with no logic before it, and unpacked in
the next cycle.

Sizing
------

``NEIGHBORS`` sets ``NEIGHBORS + min(NEIGHBORS, 8)`` weight lanes, and
throughput does not depend on it. The first synthesis at the 82.5 MHz
constraints set it to 12, the largest allowed value and the one nearest the
planned 38,000 logic cells (run r01). At 12 the base revision has about 24,000
logic cells (23,965 in the sign-off size check at r01), and the final revision,
with about 8% more logic, about 26,000. These are the corrected estimates. The
size bound of the locked limits is 52,000 cells, twice the corrected estimate,
because synthesis settings alone move the count by up to half. It is a bound,
not an estimate.

Clocks and resets
-----------------

================  ===========  ==========  ==========
clock             port         func        shift
================  ===========  ==========  ==========
``pix_clk``       pix_clk      12.121 ns,  40 ns
                               10.000 ns
``apb_clk``       apb_clk      20 ns       40 ns
================  ===========  ==========  ==========

The pixel clock is 12.121 ns in release 2.1 and 10.000 ns in release 3.0, the
two speed grades of the final revision's function.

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
the next one. In the cycle that opens a transfer the held set takes the
pending events and the pending set takes that cycle's events, so an event in
that cycle goes with the next transfer. The held set has no reset and keeps
its value through a pixel reset, because the APB side may be sampling it.
After a pixel reset no transfer opens for four cycles, so that an acknowledge
still high from before the reset is seen before a new request rises. The APB
side ORs each transfer into the sticky flag register.

Clock gating
~~~~~~~~~~~~

Every clock gate is a ``clock_gate`` wrapper around a latch-based gate with a
test enable (tied to ``scan_en``). The enables of the unit and port gates are
decoded a cycle ahead and registered on the free pixel clock, so that each is
settled early in the cycle before the edge that it opens, and so that a gate
can open for the first edge of a frame (review finding P-2).

Release 2.0 gates the pixel-domain units by row phase and each memory port by
its selects. A unit gate is open for the edges that move a row slot through its
units. A row slot is a beat of an odd raw row or of a flush row at s2, the
sequencer's slot valid. For a slot at s2 in cycle ``u``:

=================  ================================================  ==================
gate               clocks                                            open for edges
=================  ================================================  ==================
``u_gate_front``   odd pixels' delay, raw row buffer read pipeline,  ``u + 1`` to
                   binning, divider, line buffer write stage         ``u + 12``
``u_gate_back``    line buffer read pipeline, window, chroma,        ``u + 9`` to
                   output unit and its marks                         ``u + 32``
``u_gate_raw``     raw row buffer write stage (the bits held for     from a decoded
                   the next word)                                    frame start to 32
                                                                     cycles after the
                                                                     frame's last row
=================  ================================================  ==================

The front window ends when the last pair has reached the line buffer's write
stage (``T + 1``). The back window starts when the line buffer read leaves the
macros and ends when the last Bayer beat has left the marks, so that the marks
are cleared before the gate closes and no beat is repeated (review finding
P-4). It has no spare edge, so a stage added behind the window must lengthen
it. Flush slots open both windows like live ones, so the two flush rows are
sent. ``u_gate_raw`` keeps release 1.1's front window. A frame start that is not
accepted opens it for one edge. Between windows the registers of a unit hold their values, which no
output reads, because every unit carries a valid bit through its pipeline.

Each of the 20 memory ports has its own gate inside the ``sram_512x32`` wrapper,
driven from the free pixel clock. A macro latches its inputs at the rising edge
and accesses its array while the clock is low, and a gate stops the clock low,
so a port gate passes the edge of every access and the edge after it, at which
the port is deselected. Its enable is therefore the port's select for the next
edge or for the current one. In reset every port gate is open and every select
is low, so a reset never leaves a port in an access.

=================  ======================================================
ports              enable register
=================  ======================================================
raw write (2)      the next beat is of an even row and writes a word of
                   the macro, from the s1 marks and the s2 slot state;
                   a frame start decoded at s1 (``load``) counts as
                   beat 0 of row 0
raw read (2)       the next beat is of an odd row (flush beats read
                   only the line buffer)
line buffer        the sequencer's read valid of the next cycle, one
read (8)           register for each port
line buffer        the port's staged write enable of the next cycle
write (8)          (the select)
=================  ======================================================

The raw ports' enables are predicted from s1. The next beat continues the open
row slot, or, with no slot open, a line mark at s1 starts a row, as at s2. The
prediction takes every frame start as accepted, so it holds every select and
can open a gate for an edge with no access. A frame start counts as a write of
beat 0 whatever the committed ENABLE, because the shadow set takes ENABLE at the
same edge as s2 (review finding P-3). In simulation the memory wrapper stops
with an error when a port is selected at an edge that its gate does not pass,
or when its gate stops the edge after an access, in every mode.

The port gates stand at the roots of the memory clock chains (Clock tree),
beside the unit gates, so that a closed gate stops its chain's buffers as well
as the macro pin. A gate beside its macro would leave the chain running from
frame start to frame end, and a free branch out to 20 gates at the macros would
add its buffers to the idle power (review finding P-2). The register that
captures a port's read data stays on its unit's clock, which is open for every
capture edge, the edge after the read, which the port gate passes too. The
line buffer's read valid comes from the sequencer on the free clock, so the
first read of a row needs no edge of the back gate, and from release 3.0 its
read addresses are registered behind a gate that passes the edge before each
read cycle (Memories).

The readout input register and the stage after it, the mark detection, the
sequencer's slot and flush state, every gate's enable register, the line
buffer's write enables, the
``bay_valid``, ``bay_frame`` and ``bay_line`` registers and both
synchronizers run on the free clock; s2's data and ``bay_data`` have bank
gates of their own (below). The readout
gives no warning of a frame start, so the first gated stage is the third one:
the enables decoded from s1 are registered at s2 and open the gates for the
edge that loads s3.

In the ``shift`` mode every gate is open, so the macros see the selects that
the scan chains shift through their registers, as in release 1.1. The macros
hold no test state.

Bank gates, in the same wrapper, clock registers that load only on an event,
so that no clock reaches them between frames or between accesses. The first
three date from the base revision; release 2.0 added the other four when idle
power missed its bound (run r40). Their enables are decoded in the cycle
before the edge that they pass, from registers, because each register behind
them loads at the edge of its own event.

================  ======================================  ===========================
gate              clocks                                  open
================  ======================================  ===========================
``u_gate_bus``    APB address, data, response and         from a setup phase to the
                  staging registers                       cycle after the access, and
                                                          in reset
``u_gate_``       transfer set                            in the cycle that accepts a
``transfer``                                              commit
``u_gate_``       shadow set                              in the cycle that takes the
``shadow``                                                transfer set, and in reset
``u_input.``      s2's 40 data bits                       while s1's valid is high
``u_gate_data2``
``u_status.``     pending FLAGS events                    with an event or a transfer,
``u_gate_``                                               and in reset
``pending``
``u_status.``     FLAGS events held for the APB side      in the cycle that opens a
``u_gate_held``                                           transfer
``u_gate_bay``    ``bay_data``                            with a Bayer beat, the edge
                                                          after it, and in reset
``u_frame.``      the sequencer's row selects and tags,   while a slot is at s2 or in
``u_gate_``       its valid pipeline, the line buffer's   the valid pipeline, at a
``sequencer``     read and write pair counts and the      frame's end and while the
                  flush row, height and drain counts      drain counts, and in reset
``u_lb.u_gate_``  the line buffer's read addresses        the read valid of the next
``address``                                               cycle
``u_raw.``        the raw row buffer's addresses          a raw write or read of the
``u_gate_``                                               next cycle
``address``
================  ======================================  ===========================

Release 3.0 added the last three. At 100 MHz a 60 fps frame has 44.7% of its
cycles without pixels, against 33.0% at 82.5 MHz, so idle power weighs more in
the frame's average. With release 2.1's clocking at 100 MHz it was 16.04% of
that average (run r51). The sequencer gate takes 144 registers off the free
clock between frames (run r52).

Between events the registers behind these gates hold values that nothing
reads: s2's data counts only with its valid, and ``bay_data`` is already zero
when ``bay_valid`` is low, which is the value that the edge after a beat
loads. A beat with s2's valid low inside a row slot is taken as zero pixels
by the beat's data select, whatever s2's data holds. s1's data stays on the
free clock: the readout gives no warning of a beat, and a gate enabled straight from ``rdo_valid`` would take an enable that
changes at the falling edge, where the locked bench's readout driver changes
it. A trial with such a gate failed eight of the bench's runs in simulation,
because the latch missed an enable that changed in the same instant as the
clock.

A gate that is open in reset lets a two-state simulation, which starts with the
reset low and so never sees it fall, reset the registers behind it. Synthesis
adds no other clock gates, so every other register that holds its value does so
through an enable.

Power is judged as standard-cell power. The 60 fps figure is the average over a
whole 60 fps frame of 1,375,000 cycles at 82.5 MHz, or 1,666,667 cycles at
100 MHz, of which 921,600 carry pixels. It weights the active-row power of the
workload and its idle power by their cycles. Idle power, with the block
enabled between frames, must be at most 15% of that average, which is about
10.6% of active-row power at 82.5 MHz and 8.9% at 100 MHz.

Active power is judged over the workload's window with the macros included,
as the sum of the standard cells' power, each macro's Liberty power and a
fixed 5.0 mW a macro from the specification's limits, against a goal of at
most 75 mW at 82.5 MHz and 115 mW at 100 MHz. The 100 MHz goal is the grade's
own: release 2.1's measured 49.0 mW of macro Liberty and standard-cell power,
scaled to 100 MHz, with the fixed 50 mW gives 109.4 mW, and the goal leaves
5.6 mW for the upsizing that the faster clock needs. The idle bound above stays on standard-cell power alone. Reports give it with and without the
macros. The macro's Liberty charges every clock edge at a port the same energy
whether the port is selected or not, so the macro part of the port gates'
saving is the model's figure: it counts the edges that a gate stops. A silicon
macro likely spends less on an edge without a select than on one with it, so
its saving from the port gates is likely smaller than the model's.

Clock tree
~~~~~~~~~~

The clock root, the unit gates and the 20 port gates stand at the centre of the
band, each gate beside its enable register. The registers behind each unit gate,
and those on the free clock, hang on one tree from the root. The memories' clock
pins lie on the macros' outer edges, up to about 2.1 mm from the gates, so a tree
that balanced them with the registers was over 5.7 ns deep at ss. Each memory
clock pin therefore has a chain of its own: its port gate, a root buffer beside
it, then clkbuf_16 stages along the row channels to the macro. The number of
stages in each chain is set after the register tree is built, so that the pin
is clocked within one stage (about 0.3 ns at ss) of the registers' mean
arrival.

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

The base revision's RTL was frozen at commit 1b6d59a. From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, stated in
its commit message. Two changes followed, both in the closure in the fixed
outline: the line buffer's write stage, for the write address into the far
corner macros (runs r19 and r25), and the three bank clock gates, for the idle
power breakdown (run r27). The base revision is commit bfbfe06.

Coverage joins the landing checks at the freeze: the testbench's runs reach
99.7% of lines and 99.6% of branches (run r15, no exclusions), against 90% for
each. The outline is fixed at the same point (Floorplan).

Final revision
--------------

White pixels clip before colour ones. In the final revision, a bin with a
clipped white sample sets its spare bit and carries its colour sum ``C`` in place
of its ratio. The chroma unit rebuilds the white sum of such a bin from ``C`` and
the running ratio, and keeps the bin out of the neighbor weights and the running
ratio. A frame with no clipped white sample gives the base revision's output.
The ports, the register map, the outline, the pins, the memories and
``NEIGHBORS`` are those of the base revision. The two changes seen at the
boundary, in BUILD and in the Bayer latency, are given in the interface
specification. The final revision's RTL is that of commit 9adcdfe, built on the
base revision's commit bfbfe06.

Release 1.1 first adds spare gates to the final revision's base layers, with
the RTL of release 1.0 (Spare gates). It then lowers the clip level of a white
sample from exactly 1,023 to 1,008 (Clipped bins) and sets BUILD's metal
revision to 1, in metal alone. Nothing else changes.

Release 2.0 has new base layers that change clocking and power only (Clock
gating), with the function and BUILD of release 1.1. Release 2.1 is a
metal-only change of release 2.0's routed layout. A white sample at or above
the clip level is no longer taken as evidence of motion (Clipped bins), and
BUILD's metal revision reads 2. Ports, registers, latency and throughput are those of
release 2.0.

Clipped bins
~~~~~~~~~~~~

A bin is clipped when a white sample that enters its white sum ``W`` is at full
scale, which is 1,008 or above: its six upper bits are all ones. A white that
saturates a few codes below the 10-bit full scale of 1,023 therefore clips its
bin, which closes review finding F-3. A white that saturates below 1,008 is not
recovered, and a white from 1,008 to 1,022 clips its bin even where it is not
saturated. ``W`` and ``C`` are those of the base revision.

From release 2.1 a white at or above the clip level is not taken as evidence
of motion. Next to a clipped white, rebuilding the highlight is preferred to
the motion select, which would drop the even white and could leave the bin
unclipped. The white pair's noise test is therefore not taken when either
white of the bin is at 1,008 or above, and the colour pair's test stands. With
``MOTION_EN`` at 1:

==============================  ================================================
whites                          bin moving when
==============================  ================================================
``We`` and ``Wo`` below 1,008   the white pair or the colour pair is moving
``We`` or ``Wo`` at 1,008 up    the colour pair is moving
==============================  ================================================

With ``MOTION_EN`` at 0 every bin is still. Whether a bin is clipped depends
on its motion:

==========  ==================================
bin         clipped when
==========  ==================================
still       ``We >= 1008`` or ``Wo >= 1008``
moving      ``Wo >= 1008``
==========  ==================================

A moving bin does not use its even white, which therefore does not clip it. A
bin with a full white and a still colour pair is still, sums both whites and is
clipped. A bin whose colour pair moves keeps release 2.0's outcome. For example,
with ``We = Wo = 1023``, ``Ce = 100`` and ``Co = 700`` at the register defaults,
the colour pair's ``d * d`` of 360,000 is above its threshold of 13,824, so the
bin is moving, clipped by ``Wo``, with ``C = 1400`` (review finding E-2).

Before release 2.1 the white pair was tested like any other. A full white
beside a white well below it then made the bin moving, so the bin dropped its
even white and doubled the odd one. When the even white was the full one, the
bin came out unclipped at twice the odd white, and the highlight was not
rebuilt.

The colour samples are not tested against the clip level, so a bin with colour
samples at 1,023 and no white sample at 1,008 or above keeps its ratio. In
release 1.0 the clip level was exactly 1,023 (``We = 1023`` or ``Wo = 1023``).

Bin format
~~~~~~~~~~

=========  ======================  ===========================================
bits       bin not clipped         clipped bin
=========  ======================  ===========================================
10:0       ``W``                   ``W``, not used downstream
22:11      ``ratio``               ``C`` at 21:11, bit 22 at 0
23         0                       1
=========  ======================  ===========================================

The ratio divider still divides for a clipped bin, and its quotient is dropped.
The line buffer and the window carry the 24-bit bins as in the base revision.

Neighbor weights
~~~~~~~~~~~~~~~~

A neighbor entry that reads a clipped bin has ``w_i = 0``, whatever its ``q_i``
and the table hold. It adds nothing to ``T`` or ``S``, which is the same as
leaving it out of both sums, and the colour sum in its ratio field never reaches
``S``. Each entry of the list is decided on its own. A clipped bin that two
mirrored offsets reach gives two zero weights, and an offset that lands on the
centre itself is clipped when the centre is and weighted as in the base revision
when it is not. When every entry is clipped, ``T = 0``, no ``n`` is formed and the
zero weight sum rules of the running ratio apply. A clipped centre uses no ``n``.

Running ratio
~~~~~~~~~~~~~

The running ratio of each colour starts again in every row. The first site of a
colour in the row is its first site that is not clipped, and the clipped sites
of that colour ahead of it are leading sites.

=================================  ===============================================
site                               new ``R``
=================================  ===============================================
not clipped                        as in the base revision's table
clipped, after the first           ``R`` unchanged
clipped, leading                   0, and the next site of the colour is still
                                   the first
=================================  ===============================================

A clipped site leaves the running ratio as it found it. The next site of its
colour blends from the ``R`` of the last unclipped site before it or, when none
came before it in the row, starts the row's ratio with ``n`` (its own ratio when
``T = 0``). A clipped site in the row's first column pair is always a leading
site, and no leading site takes the ``R`` of the row before.

Output
~~~~~~

The output unit forms each pixel as in the base revision,
``min(4095, (Wc * R * GAIN + 131072) >> 18)``, from the 13-bit white ``Wc`` and
the 12-bit ratio that the chroma unit hands it:

=============  =======================================  ========================
site           ``Wc``                                   ratio
=============  =======================================  ========================
not clipped    ``W``, zero-extended                     ``R``
clipped        ``min(8191, floor(C * 1024 / R'))``      ``R' = max(R, 256)``
=============  =======================================  ========================

``R`` is the site's new ``R`` from the running ratio table, so a leading site has
``R' = 256`` and ``Wc = 4 * C``. With ``R'`` at least 256 (0.25) and ``C`` at most
2,046, ``Wc`` is at most 8,184, so the clamp at 8,191 never acts and the rebuild
never divides by zero. An unclipped site uses its ``R`` even below 256, as in the
base revision. Because ``Wc * R'`` falls short of ``C * 1024`` by less than
``R'``, the pixel of a clipped site at gain 1.0 lies between ``C - 4`` and ``C``,
whatever its ``R``.

Pipeline
~~~~~~~~

=====================  =========  ================================================
unit                   latency    added work
=====================  =========  ================================================
``bin_unit``           2          clipped flag of each bin
``ratio_divider``      6          ``C`` and the flag carried, fields selected
``chroma_unit``        15         zero weights, hold, rebuild divider
=====================  =========  ================================================

The other units keep their latency and function. The bin unit registers whether
``We`` and ``Wo`` are at 1,008 or above (bits 9:4 all ones) in its first stage
and forms the flag in its second, with the moving select that picks ``W`` and
``C``. From release 2.1 the same two bits also mask the white pair's noise test
in the second stage, and no register is added. The ratio divider carries ``C``
and the flag beside its six stages and puts them in the ratio field and the
spare bit in its output register.

In the chroma unit, stage 1 loads a zero weight in every lane whose neighbor is
clipped. The site's flag travels with it, together with its ``C``, or its ``W``
when it is not clipped. Stages 2 to 6 are those of the base revision. Each colour
group keeps a started bit, and its registers ahead of the loop load from stage 6
as follows (``n`` is the normalization's quotient, the centre's own ratio when
``T = 0``, as in the base revision):

==============  ==================================================================
register        value
==============  ==================================================================
started         on a valid site, set when the site is not clipped, otherwise
                cleared in the row's first column pair and kept elsewhere
first           site in the row's first column pair, or started bit clear
update          site valid, and either first or ``T > 0`` with the site not
                clipped
blend offset    0 when first and clipped, ``16 * n`` when first and not clipped,
                otherwise ``ALPHA * n + 8``
==============  ==================================================================

Stage 8 is the base revision's loop, with the registered first bit masking the
old ratio. A clipped site after the first keeps the register through its
enable, and a leading site loads 0 from the masked ratio and the zero offset.

Stage 9 selects each site's ``R`` from the two groups as in the base revision,
forms ``R'`` for a clipped site and takes the first step of the rebuild. The
rebuild divider is a restoring division of ``C * 1024`` by ``R'``, one quotient
bit a step from bit 12 down. It starts from the remainder ``C >> 3``, which is
below 256 and so below ``R'``, so no quotient bit above 12 is set.

===========  ======================  =====================
stage        quotient bits           bits brought down
===========  ======================  =====================
9            12                      ``C[2]``
10           11, 10                  ``C[1]``, ``C[0]``
11 to 15     9 to 0, two a stage     0
===========  ======================  =====================

The rebuild divider thus has seven stages, 9 to 15, the first shared with the
site select. Stage 15 also selects the white and ratio of the output table. An
unclipped site carries its ``W`` and ``R`` through stages 10 to 15 beside the
divider.

With it, the chroma unit takes 15 cycles instead of 9. A Bayer beat leaves 33
cycles after the readout beat that completes its window, and binned row ``k``
begins 34 cycles after the first beat of raw row ``2k + 5`` reaches the pins. The
last flush beat reaches the Bayer port 32 cycles after its s2 cycle. In
releases 1.0 and 1.1 the back gate, open until 32 cycles after that beat,
passed the last edge that the flush needs with two edges to spare. Release
2.0's row-phase back gate passes exactly the edges up to ``u + 32`` and has no
spare edge (Clock gating). The minimum vertical blanking stays 1,320 cycles.

Timing
~~~~~~

The running ratio loop keeps the base revision's path. The hold is the ratio
register's existing enable, registered at stage 7 with the clipped flag among its
inputs, and the masking bit is a register as before. No gate is added between the
ratio register and its input. In the sign-off timing of run r23 the loop met its
limit, the period less 1 ns, with 0.90 ns to spare at ss, and that limit is kept.
A hold built as a multiplexer inside the loop would spend part of the 1 ns held
back for it, and is not used.

Each step of the rebuild compares a trial remainder with ``R'`` and keeps the
difference when it is not negative. From bit 9 on, the bit brought down is 0, so
the trial's lowest position needs no logic and its borrow chain has eleven
working positions, like a step of the ratio divider. The steps of bits 12 to 10
work on remainders of at most 9, 10 and 11 bits (``C >> 2``, ``C >> 1`` and
``C``), and the registers of stages 9 and 10 keep those widths. No step is deeper
than a step of the ratio divider, whose stages of two steps closed with at least
1.17 ns of slack at ss in run r23, about 4.5 ns a step. Two steps a stage fit,
and a third does not (a full adder alone takes about 1.2 ns at ss). Stage 9 had
8.6 ns of slack in the base revision, which leaves room for the ``R'`` select and
the narrow first step.

A few paths of the base revision grow, and their slack is checked again at the
final revision's first placement:

===================================  ==========  =================================
path                                 r23 slack   change
===================================  ==========  =================================
chroma lane weight lookup, stage 1   0.54 ns     zero for a clipped neighbor,
                                                 one gate at most
blend offset, stage 7                0.55 ns     zero on the ``16 * n`` input,
                                                 off the ``ALPHA`` product
output unit, white times ratio       0.72 ns     two more bits in the final adder
output unit, gain and round          0.45 ns     two more bits in the final adder
ratio divider output select          1.17 ns     clipped select, one gate
===================================  ==========  =================================

Synthesis removed the two constant top bits of the base revision's 13-bit white,
so both multipliers of the output unit widen in the final revision. Their
carry-save trees should keep five levels (13 rows reduce in as many levels as
11), so that only the final adders grow.

Examples
~~~~~~~~

The cases below use one frame of 20 raw rows (``Hb = 10``), the register
defaults and ``NEIGHBORS = 12``. Every white sample is 400, every green 210,
every red 300 and every blue 50, which gives green, red and blue ratios of 537,
768 and 128, and pixels of 420, 600 and 100 at sites whose window and running
ratio no special bin reaches, except in these bins:

================================  ====  ====  ====  ====  ===========  ==========
bins ``(k, c)``                   We    Ce    Co    Wo    clipped      bin word
================================  ====  ====  ====  ====  ===========  ==========
(0, 2), (1, 1), (2, 0), (2, 2)    1023  700   701   1023  yes, still   0xABCFFE
twelve around (5, 101)            1023  700   701   1023  yes, still   0xABCFFE
(0, 0), (5, 101)                  400   250   250   400   no           0x140320
(3, 6)                            1023  1023  1023  1023  yes, still   0xBFF7FE
(5, 61)                           400   210   600   1023  yes, moving  0xA587FE
(1, 1101)                         300   200   203   1023  yes, still   0x8C9D2B
(2, 1000)                         1023  210   210   400   yes, still   0x8D258F
(7, 1201)                         1023  100   260   400   no, moving   0x14CB20
(8, 41)                           400   1023  1023  400   no           0x51D320
================================  ====  ====  ====  ====  ===========  ==========

The bins around (5, 101) are the twelve of its green neighbor list: (4, 100),
(4, 102), (6, 100), (6, 102), (5, 99), (5, 103), (3, 101), (7, 101), (3, 99),
(3, 103), (7, 99) and (7, 103). The Bayer pixels of these sites are then:

==========  =====  =====  =====================================================
site        pixel  base   rule checked
==========  =====  =====  =====================================================
(0, 0)      500    548    first site, every entry clipped: own ratio 640
(0, 2)      1401   1397   clipped after the first: ``R' = 640``, ``Wc = 2241``
(0, 4)      480    515    blend from 640, ``n = 537`` without (0, 2) and (2, 2)
(1, 1)      1401   1381   leading: ``R = 0``, ``R' = 256``, ``Wc = 5604``
(1, 3)      420    511    first unclipped site of row 1: ``R = n = 537``
(1, 1101)   403    977    still, clipped by ``Wo``: ``R' = 537``, ``Wc = 768``
(2, 2)      1401   1373   second leading site of a row
(2, 1000)   420    421    still, clipped by ``We``: ``R' = 537``, ``Wc = 800``
(3, 6)      2046   260    ``R = 128``: ``R' = 256``, ``Wc = 8184``
(3, 8)      100    103    clipped blue neighbor left out
(5, 61)     1200   1073   moving, clipped by ``Wo``: ``R' = 537``, ``Wc = 2288``
(5, 101)    420    474    later site, every entry clipped: ``R`` stays 537
(7, 1201)   421    422    moving by its colour pair, not clipped by ``We``
(8, 43)     775    775    colour samples at 1,023 are weighted as usual
==========  =====  =====  =====================================================

The base column is the base revision's output for the same frame. The bins
(1, 1101) and (2, 1000), each with a white at or above the clip level beside a
white well below it and a still colour pair, are still and clipped by release
2.1's rule, whereas release 2.0 takes them as moving and gives 406 at
(1, 1101). Single clipped sites, with the gain of the site's colour:

=====  =====  =====  =====  =====  =====
C      R      GAIN   R'     Wc     pixel
=====  =====  =====  =====  =====  =====
2046   4095   256    4095   511    2044
1023   1000   256    1000   1047   1022
7      4095   256    4095   1      4
2046   300    600    300    6983   4095
0      537    256    537    0      0
=====  =====  =====  =====  =====  =====

Floorplan
---------

The outline is a rectangle of about 2:1, width along the north and south edges.
Utilization is the area of placed standard cells other than fill and decap,
over the core area less the macro area. The outline is fixed at RTL freeze so
that the base revision's routed design measures 43.5% and the final revision's
at most 47.0%.

The design has about 0.36 mm2 of cells after scan, tree and repair, not the
0.55 mm2 planned (run r01). At that size 43.5% needs a core of 3.66 mm2, and a
2:1 core of that area is narrower than four macros side by side, while three
macro rows leave too little height for the channels that the macros' two data
edges need (run r20). The outline is therefore the tightest that holds the
macro grid with channels that route: die 2,890.06 by 1,416.24 um (4,093,020 um2,
within the 4,100,000 um2 of the locked limits), core 2,869.94 by 1,395.36 um
(4,004,599 um2). The base revision measures 32.7% in it (run r25), and 43.5%
stays a listed miss.

Ten macros of 683.1 by 416.54 um take 2.845 mm2 on a grid of three rows and
four columns. Four macros take 2,732.4 um of the width and leave 137.5 um. Each
core edge keeps an 18.4 um strip, which holds a tapped row beside the 4 um
halo for the buffers of the outer macros' side pins. The centre column channel
takes 40 um and the other two 30.4 um each. Three macros take 1,249.6 um of
the height and leave 145.7 um. The macros' top edges stand 0.8 um above a
multiple of 6.9 um, where their read pins were seen to route, so the row pitch
is a whole number of 6.9 um steps. Row channels of 52.66 um then leave a
21.88 um strip below the south row and an 18.54 um strip above the north row.
Both strips hold tapped rows for the buffers of the write pins on the outer
rows' outer edges.

=====================  ========  =================================================
space                  size      holds
=====================  ========  =================================================
west and east strips   18.4 um   buffers for the side pins of the outer columns
column channels        30.4 um   side pins of the inner columns, routes to the
                                 outer strips
centre channel         40 um     read pins of the inner columns, the Bayer path
row channels           52.66 um  read data and capture registers, APB front end
south strip            21.88 um  write-pin buffers of the south row, low west pins
north strip            18.54 um  write-pin buffers of the north row, high west
                                 pins
=====================  ========  =================================================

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
middle row with the centre parts of both row channels, 1,467 by 522 um
(0.77 mm2). The floorplan check holds the band's density to 65%, and the base
revision places it at 39.2% (run r25). Logic that is not datapath stays out of
the band: each macro's capture and packing registers beside its own edges, the
APB front end, its synchronizers and the port buffers in the west sections of
the row channels, and the output registers at the south end of the centre
column channel. Soft blockages at the mouths of the outer row-channel sections
keep the placer from filling them with datapath. The clock root and the unit
clock gates are at the centre of the band.

The 101 west pins take about 137 um of met3 edge at two tracks a pin, against
about 143 um of openings at the two row-channel mouths and the two corners,
where the pin row also uses the die margin. The APB clock, its reset and
``test_mode`` enter at the north row channel's mouth, beside the two reset
synchronizers that they reach.

Spare gates
~~~~~~~~~~~

From release 1.1 the final revision's base layers hold spare gates, so that a
later change can be made in metal alone. A flow stage after global placement
cuts every standard-cell region (row pieces of one extent, stacked without a
gap) into the fewest equal tiles whose half width plus half height is at most
150 um, and places a cluster at the centre of each tile. Every row site is then
within 150 um of a cluster, measured along x and y as a fix wire runs. The 17
regions give 100 clusters: 30 in the centre band, 12 along each row channel,
whose west sections hold the APB front end and its synchronizers, and the rest
in the column channels and edge strips beside the macros' read and write pins.
Detailed placement legalizes them.

The reach follows from the gates that a fix uses. A spare NOR2 gives about
28 ns of transition per pF at the slow corner, so the ECO stage drives any
patch output longer than 40 um through spare buffers (7.4 ns/pF), each of
which takes up to 250 um of wire, the pitch of the clusters along a row
channel, within 0.675 ns. The patch joins an existing net to a cluster only
where the net's slew in the start layout and its driver's transition per load
keep it within that bound with the branch, and touched nets are held to 90% of
the 0.75 ns limit, since the sign-off extraction read them about 3% above the
flow's (run r37). A weak driver, such as a NAND4 inside an old cone, cannot
take a branch of 100 um, so patches are built from register outputs and
buffered nets where the cones' own nodes are too weak.

================  =====  ========
cell              count  um2
================  =====  ========
nand2_1           2      7.51
nor2_1            2      7.51
and2_1            1      6.26
or2_1             1      6.26
inv_1             2      7.51
xor2_1            1      8.76
mux2_1            1      11.26
buf_2             2      10.01
conb_1 (tie)      1      3.75
cluster           13     68.82
================  =====  ========

Each gate's inputs are tied to its cluster's tie-low output, its outputs are
left open, and the gates and the tie net are ``dont_touch``. The tie cell's
outputs also serve a fix as constants. The 100 clusters hold 1,300 cells and
6,882 um2, 1.75% of the 393,581 um2 of standard cells. A cluster holds the
gates of one small fix: an AND or OR of six inputs, or a term added to a
decode, fits in it. There are no spare flip-flops, because a ``dont_touch``
flip-flop stops the tree builder and a free one would join the scan chains
and the clock tree. A change that needs a new register is a change of the
base layers.

Signals route on met1 to met4. The power grid is met4 vertical straps over the
standard-cell areas and met5 horizontal straps over the whole core, joined to
each macro's met4 supply pins. Supplies enter at both ends of the met5 straps,
on the west and east edges. Static drop is at most 3% of each rail, counting
5 mW for each macro.

Low outline
~~~~~~~~~~~

Release 4.0 places release 3.0's netlist in a low outline, for a die that sits
under the pixel array, where the block's height adds to the die's across the
whole array width. The ten macros stand in two rows of five with one datapath
band between them, and the north and south edges keep release 3.0's pins in
their order.

=====================  ===========  ==================================================
space                  size         holds
=====================  ===========  ==================================================
west and east strips   18.4 um      buffers for the side pins of the end macros
column channels        27.14 um     side pins of both neighbours, the Bayer pins in
                                    the one between the south row's first two slots
raw pair's channel     40.02 um     read-port side pins of both raw macros, readout,
                                    clock and reset into the band
south strip            21.88 um     write-pin buffers of the south row
north strip            22.54 um     write-pin buffers of the north row, the raw
                                    pair's write data from the readout pins
band                   245.86 um    all logic, capture registers along both read
                                    edges
=====================  ===========  ==================================================

Five macros of 683.1 um and the channels make a core 3,573.74 um wide, with
every channel on the 0.46 um site grid. Two rows take 833.08 um of height. The
north row is mirrored, so that every read edge (port 1 data) faces the band,
and the macros east of the raw pair's channel are flipped, so that their port
1 address pins face the centre. The row pitch is a whole number of 6.9 um
steps, as in the base outline, so the band can only be 190.66, 197.56,
204.46, 211.36, 218.26, 225.16, 232.06, 238.96 or 245.86 um high, and so on.

=========  ======================  ===========================================
row        slots 0 to 4            reason
=========  ======================  ===========================================
north      lb1_0, lb2_0, raw0,     raw pair in the two centre-most slots under
           raw1, lb0_0             the readout pins
south      lb1_1, lb2_1, lb3_0,    slot 3's pair nearest the window, since its
           lb3_1, lb0_1            read logic is the deepest (5.42 ns of slack
                                   from its capture registers in release 3.0),
                                   then slot 2's (5.63 ns), then slot 1 (5.96
                                   ns) west and slot 0 (5.94 ns, and the least
                                   on its write pins) east, nearer the binning
                                   unit that writes it
=========  ======================  ===========================================

A pair's two macros alternate words and are read together, so each pair
stands one over the other (slots 0, 1 and 4) or side by side (slots 2 and 3).
The write data, write address and read address are shared by pair member,
so slots by member (even words west, odd words east) would give each bus one
side of the band. Tried on the routed layout (run r61), they saved 0.45 mW
and broke the slew limit at 18 pins. The stage registers stand beside the
binning unit, which writes them, so the even bus still ran 2 mm west, and
each pair's two read words met from columns far apart.

The band's height was planned from two counts, the datapath's area at the 65%
bound and the nets that cross each section of the band. Only the read data
are per-macro wires: the write data, write address and read address reach
the four macros of one pair member as one net a bit, from one register. At
the planned 204.46 um the read data, buses and held configuration came to
about 330 nets at the centre against 300 met3 tracks, and the datapath's own
wiring between its regions took the centre sections to 164% to 177% before
placement (run r57). Global routing overflowed in every arrangement tried at
204.46 um and at 218.26 um, the tallest band under a die height of 1,110 um,
by 3,374 to 12,889 tracks. At 232.06 um the layout routed but missed setup by
1.2 ns, and at 245.86 um it routed with nothing over and met timing (run
r58). The band is therefore 245.86 um, and the die 3,593.86 by 1,144.24 um
(4,112,238 um2) against the plan's 1,110 um and 4,000,000 um2. The core
less the macros is 1,169,212 um2, on which 43.5% would need 508,600 um2 of
cells, and release 4.0's cells fill 42.22% of it after routing (33.50%
placed, run r59), so the
utilization floor is missed too. All three stand listed.

The units are placed by region, in data-flow order along the band:

==========  ===========================  =====================================
region      box                          units
==========  ===========================  =====================================
apb         west core edge to 320 um,    APB registers, configuration and
            whole band                   status crossings, APB reset
output      320 to 720 um, whole band    output unit, over the Bayer pins'
                                         channel
front       1,449 to 2,855 um, north     input, frame control, raw buffer,
            half                         binning, ratio divider
back        the rest of the band         window, chroma lanes, line buffer
==========  ===========================  =====================================

The held configuration registers go with the region of most of their loads,
so that the long wire from the west mouth falls on the crossing into them,
which has a 10 ns bound and no logic. Every cell is fenced into its region
for global placement, and the fences are taken down before repair, so that
buffers may use any row. Soft blockages keep the datapath out of the column
channels and out of the north strip over the raw pair, which carries the
readout pins' wires and the raw pair's write data. On the routed layout the
regions hold 14.34% (apb), 54.75% (output), 52.75% (front) and 58.37% (back)
of their area in cells, and the band 53.04%, against the 65% bound (run r59).

The readout, clock and reset pins keep release 3.0's spacing over the raw pair
(x 1,739.03 to 2,565.19 um). The 27 Bayer pins close up to two met2 tracks a
pin (x 713.23 to 737.15 um) in the south channel nearest the output unit, which
runs from 711.62 to 738.76 um. The 100 west pins stand at two met3 tracks a pin
in the middle of the band's mouth (y 504.90 to 639.54 um), in release 3.0's
order, and ``scan_in[7]`` keeps release 3.0's place in the south-west corner,
so that each edge keeps its order from the corner.

The power grid is that of the base outline, drawn for this one: met4 straps
over the standard-cell areas at a 27.14 um pitch, met5 straps over the whole
core at 27.2 um, and supply pins only at the west and east ends of the met5
straps. The straps are 3.57 mm long, and the band draws through fewer of them
than release 3.0's centre band. The clock root and the unit clock gates stand
at the band's centre, and the memory clock chains run along the band's middle
and turn into the column channel beside each write clock pin. The routed
register tree comes out later than the tree builder's estimate, and later
than the chains, so the routed repair puts one clock buffer ahead of each
memory clock pin that the routed wires clock more than 0.25 ns before the
registers' mean at ss (13 pins in run r59), which holds every memory clock
pin within 0.321 ns of that mean at ss against the 0.5 ns bound. The 100 spare
clusters (1,300 cells) keep every row site within 150 um of a cluster; the
reach alone needs 90 here, and the regions with the largest tiles take the
other ten.

Timing budget
-------------

Setup is signed at ss_100C_1v60 with maximum RC, 5% OCV and 0.36 ns of
uncertainty (0.6 ns on APB), and hold at ss_100C_1v60 and ff_n40C_1v95 with
50 ps. The macros have a typical view only, so they carry a 10% derate and every
figure on an SRAM path is an estimate. Readout inputs arrive 4.8 ns after the
clock and Bayer outputs are due 6.1 ns before it, both counted from the mean
clock arrival at the registers, and APB takes 10 ns each way. Every readout,
Bayer and APB port is registered with no logic between pin and flip-flop. The
test ports meet a buffer beside their pins (``test_mode`` feeds the reset
bypass muxes, and each ``scan_out`` follows an AND gate with ``test_mode``).

The macros' address and mask pins carry a 0.04 ns transition limit, which no
cell meets at the slow corner, and every timing table of the macro's view ends
at 0.04 ns of input transition. Every memory input other than the clocks
(address, mask, data in, chip selects and write enable) is held to 0.15 ns
instead. A buf_8 within about 100 um of a pin gives about 0.1 ns at ss, so
0.15 ns leaves room for the spread between the flow's extraction and the
sign-off's, and setup and hold into the macros are read at most about four
times past the end of their tables, not twelve. The layout tool's
set_max_transition takes no pins, so the constraints cannot name this limit.
The flow holds it through its run-time copy of the macro view, which gives each
of these pins 0.15 ns, and the routed change step gives the strongest size to
the driver of any such pin above 0.12 ns on the extracted wires. The sign-off
command lists the address and mask pins as macro pins held to the constraints'
design-wide 0.75 ns, and the clock skew check measures the worst transition at
all 570 memory inputs at each corner against 0.15 ns.

The block is one flat level with no hardened partitions, so the sign-off
command's timing of the routed layout is the flat timing of the whole block,
and no separate flat timing across a hierarchy is run.
