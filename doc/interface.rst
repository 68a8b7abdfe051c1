Remosaic engine interface
=========================

This document gives all that is seen at the ports and registers of
``remosaic``. It is the reference for the testbench. The function of the
datapath, bit for bit, is in the specification (doc/spec.rst).

Ports
-----

=================  =====  ======  ==========  =====================================
port               dir    width   clock       function
=================  =====  ======  ==========  =====================================
``pix_clk``        in     1                   pixel clock, 82.5 or 100 MHz
``pix_rst_n``      in     1       async       pixel domain reset, active low
``rdo_valid``      in     1       pix_clk     readout beat valid
``rdo_frame``      in     1       pix_clk     readout frame mark (level)
``rdo_line``       in     1       pix_clk     readout line mark (first beat of a row)
``rdo_data``       in     40      pix_clk     four 10-bit pixels, pixel ``i`` at
                                              ``10i+9:10i``
``bay_valid``      out    1       pix_clk     Bayer beat valid
``bay_frame``      out    1       pix_clk     Bayer frame mark (level)
``bay_line``       out    1       pix_clk     Bayer line mark (first beat of a row)
``bay_data``       out    24      pix_clk     two 12-bit pixels, the even column at
                                              ``11:0``
``apb_clk``        in     1                   APB clock, 50 MHz
``apb_rst_n``      in     1       async       APB domain reset, active low
``apb_psel``       in     1       apb_clk     APB select
``apb_penable``    in     1       apb_clk     APB enable
``apb_pwrite``     in     1       apb_clk     APB write
``apb_paddr``      in     12      apb_clk     APB byte address
``apb_pwdata``     in     32      apb_clk     APB write data
``apb_prdata``     out    32      apb_clk     APB read data
``apb_pready``     out    1       apb_clk     APB ready
``apb_pslverr``    out    1       apb_clk     APB error
``test_mode``      in     1       static      0 in function, 1 in scan
``scan_en``        in     1       static      scan shift enable
``scan_in``        in     8       both        scan chain inputs (chain 7 on apb_clk)
``scan_out``       out    8       both        scan chain outputs, 0 in function
=================  =====  ======  ==========  =====================================

All inputs are registered on their clock with no logic before the first
flip-flop, and all outputs come straight from flip-flops.

Readout protocol
----------------

The readout sends a frame as a run of rows while ``rdo_frame`` is high. Each row
is 640 beats, 2,560 pixels, in consecutive cycles, with ``rdo_valid`` high on
each beat and ``rdo_line`` high with the first. Beat ``b`` carries columns ``4b``
to ``4b + 3``. Rows may follow each other with no gap. The frame height is the
number of rows, an even number from 8 to 1,440.

The engine samples the marks on every rising edge of ``pix_clk``:

* A frame start is a sample of ``rdo_frame`` at 1 after a sample at 0, once the
  engine has sampled ``rdo_frame`` at 0 at least once since its reset ended.
  When no flush is running, the configuration is loaded (see Configuration),
  and the frame is accepted if the loaded ``ENABLE`` is 1. The first row may
  start in the same cycle.
* A frame end is a sample of ``rdo_frame`` at 0 after a sample at 1.
* A row starts at a sample with ``rdo_line`` at 1 inside an accepted frame, when
  no row slot is open and fewer than 1,440 rows have started. It opens a row
  slot of 640 cycles, whose samples are the row's beats.


Minimum blanking
~~~~~~~~~~~~~~~~

Horizontal blanking may be zero. After a frame ends the engine emits its last
two binned rows from the line buffer, which takes 1,280 cycles plus the
pipeline. The flush runs from the frame end until 32 cycles after its last beat,
which is at most 1,320 cycles, so that is the minimum vertical blanking from the
frame end to the next frame start. A frame that is not accepted has no flush. A
frame that starts while the flush runs is dropped whole: none of its rows is
taken, no configuration is loaded at its start, and FRAME_DROPPED is set. The
flush then completes with the configuration that it started with. After a frame
of fewer than two binned rows the flush is shorter, and so is the time in which
a start is dropped.

Malformed input
~~~~~~~~~~~~~~~

The engine keeps its own row and frame timing, so that malformed input changes
only pixel values and sets a sticky flag. The output of a frame with any flag
other than FRAME_DROPPED has the usual number of rows and beats. The table says
how each beat is taken. The pixel values of such a frame are not specified.

====================  ====  ======================================================
case                  flag  outcome
====================  ====  ======================================================
short row, or a gap   0     a beat of an open row slot with ``rdo_valid`` at 0 is
                            taken as four zero pixels
long row              1     a valid beat inside a frame after its row slot ended
                            and before the next row start is ignored
line mark in a row    2     a line mark inside a row slot while ``rdo_frame`` is
                            high is ignored and the row slot goes on
valid outside frame   3     a valid beat outside a row slot while ``rdo_frame`` is
                            low, or before the frame's first row, is ignored
line mark outside     4     a line mark while ``rdo_frame`` is low is ignored,
                            inside a row slot too
frame mark in a row   5     a frame end inside a row slot, other than on its last
                            beat, takes effect when the slot has ended, and the
                            slot's beats are taken. A frame end on the slot's last
                            beat takes that beat and is no fault
missing frame end     6     row starts after the 1,440th are ignored until the
                            frame ends, and flag 1 may also be set for their beats
odd row count         7     the last even row has no partner and is not binned
short frame           8     fewer than 8 rows; ``Hb`` rows are still emitted
frame dropped         9     a frame start inside the flush, see above
====================  ====  ======================================================

Beats of a frame that is not accepted (disabled, dropped, or started before the
engine had sampled ``rdo_frame`` low) are ignored without a flag, except for
FRAME_DROPPED.

Bayer protocol
--------------

The engine emits binned row ``k`` as 640 beats in consecutive cycles, with
``bay_valid`` high on each and ``bay_line`` high with the first. Beat ``j``
carries the pixels of columns ``2j`` (bits 11:0) and ``2j + 1`` (bits 23:12).
``bay_frame`` rises with the first beat of row 0 and falls in the cycle after
the last beat of row ``Hb - 1``. ``bay_data`` and ``bay_line`` are 0 whenever
``bay_valid`` is 0.

Binned row ``k`` begins 34 cycles (28 in the base revision) after the first
beat of raw row ``2k + 5`` reaches the pins, so in a frame whose rows follow each other with no gap, rows
start every 1,280 cycles. The last two rows are emitted back to back after the
frame ends.

APB protocol and registers
--------------------------

The port is APB3. Every transfer has one wait state: ``apb_pready`` is high in
the second cycle of the access phase, together with ``apb_prdata`` and
``apb_pslverr``. Outside that cycle all three are 0. ``apb_paddr[1:0]`` are ignored. While the
APB domain is in reset, ``apb_pready`` stays low and nothing is accepted. A
transfer whose setup phase is in the first cycle after the domain leaves reset
completes normally.

==========  ==========  ====  ==============================================
address     register    type  fields
==========  ==========  ====  ==============================================
0x000       ID          RO    0x524D0001
0x004       BUILD       RO    [3:0] NEIGHBORS, [8] highlight recovery,
                              [15:12] METAL_REV (table below)
0x008       CTRL        RW    [0] ENABLE, [1] MOTION_EN
0x00C       COMMIT      WO    [0] 1: commit the staging set; reads 0
0x010       STATUS      RO    [0] commit pending, [1] pixel domain loaded
0x014       FLAGS       W1C   [9:0] sticky error flags (table above)
0x020       GAIN_R      RW    [11:0] red gain, 4.8
0x024       GAIN_G      RW    [11:0] green gain, 4.8
0x028       GAIN_B      RW    [11:0] blue gain, 4.8
0x030       NOISE       RW    [7:0] NOISE_GAIN, [27:16] NOISE_OFFSET
0x034       BLEND       RW    [3:0] ALPHA, [10:8] WSHIFT
0x040       WTABLE0     RW    WTABLE[q] at [4q+3:4q], q = 0 to 7
0x044       WTABLE1     RW    WTABLE[q] at [4q-29:4q-32], q = 8 to 15
==========  ==========  ====  ==============================================

RW registers form the staging set. They read back the staging value, not the
one the pixel domain is using. Unused bits read 0. A write to ID, BUILD or
STATUS, and any access to an address not listed, completes with
``apb_pslverr`` high and changes nothing (reads return 0). A write to COMMIT
with bit 0 at 0 does nothing.

BUILD gives the build's fixed choices:

=======  ==========  ==========================================================
bits     field       value
=======  ==========  ==========================================================
3:0      NEIGHBORS   the parameter ``NEIGHBORS``, 6 to 12
8        highlight   0 in the base revision, 1 in the final revision
         recovery
15:12    METAL_REV   metal revision: 0 in the base revision and in release 1.0
                     of the final revision, 1 in releases 1.1 and 2.0, 2 in
                     releases 2.1 and 3.0. Every later metal-only
                     change takes the next unused value.
=======  ==========  ==========================================================

Software decodes BUILD field by field and ignores bits that it does not know.
METAL_REV counts within the revision that bit 8 names, so the base revision and
the final revision keep their own counts. New base layers keep the count of the
release whose function they carry, as release 2.0 kept release 1.1's 1, so the
count never falls within a revision. The clip level of 1,008 is present where
bit 8 is 1 and METAL_REV is 1 or more, and a white at or above the clip level
is no evidence of motion where bit 8 is 1 and METAL_REV is 2 or more. With NEIGHBORS at 12, BUILD
reads 0x0000000C in the base revision, 0x0000010C in release 1.0, 0x0000110C in
releases 1.1 and 2.0 and 0x0000210C in releases 2.1 and 3.0.

BUILD names the function, not the layout or the clock. Release 3.0 is the
100 MHz grade of release 2.1's function and reads the same BUILD, as releases
1.1 and 2.0 share 0x0000110C. A metal-only change made later to either grade
takes the next unused METAL_REV, so each value from 3 on names one function
and is never used by both grades for different changes. The rule above that a
feature is present from some METAL_REV on holds for the values up to 2, which
both grades carry. A feature added at 3 or later is present at the values that
the change's own notes list, since the other grade may not carry it.

The reset values of the staging set are the defaults of the specification:
CTRL 0x3, gains 0x100, NOISE 0x00400010, BLEND 0x304, WTABLE0 0x89ABCDEF,
WTABLE1 0x11234567. FLAGS resets to 0.

Configuration
-------------

A commit copies the staging set and opens a handshake to the pixel domain. The
pixel domain takes the set at its next frame start that is not dropped, so a
frame is always processed with one set. A set with ``ENABLE`` at 0 is taken in
the same way, and its frame is then ignored. The pending bit is 1 from the commit until the
handshake has closed, which is a few cycles of each clock after that frame
start.

Crossing latencies
~~~~~~~~~~~~~~~~~~

The figures below hold over every phase of the two clocks, in both columns. A
transfer's setup edge is the rising edge of ``apb_clk`` that samples its setup
phase (``apb_psel`` high, ``apb_penable`` low). A frame start's sample is the
rising edge of ``pix_clk`` at which ``rdo_frame`` is first seen high, and a
readout event's sample is the edge at which the engine samples it. A change
shows in the first read whose setup edge comes at or after it.

============================  ==========================  ====================  ====================
from                          to                          at 100 MHz            at 82.5 MHz
============================  ==========================  ====================  ====================
commit, setup edge            STATUS pending set          the next transfer     the next transfer
                                                          (60 ns)               (60 ns)
commit, setup edge            frame start that takes the  its sample 30 to 40   its sample 32 to 45
                              set; earlier samples take   ns later or after     ns later or after
                              the set before it
frame start, sample           STATUS loaded set           30 to 50 ns           32 to 53 ns
frame start, sample           STATUS pending clear        130 to 150 ns         132 to 153 ns
readout event, sample         FLAGS bit set               70 to 90 ns           76 to 97 ns
readout event while a status  FLAGS bit set               at most 260 ns        at most 280 ns
transfer is open, sample
``apb_rst_n`` alone, domain   STATUS settled              3 APB cycles (60 ns)  3 APB cycles (60 ns)
leaves reset
============================  ==========================  ====================  ====================

The APB side leaves reset waiting to see the acknowledge low. A read whose
setup edge is the first after the domain leaves reset gives STATUS 0x1, and a
commit there is refused with ``apb_pslverr``. The loaded bit, which crosses
through its own synchronizer, shows from the second setup edge, and pending
clears from the third, three cycles after the domain leaves reset. The extra
crossing bench (tests/) measures the 100 MHz figures, all but the waiting
event's, with APB edges 0.5 to 9.5 ns after a pixel edge. The other figures
are counted from the synchronizer stages (p the pixel period, a the APB
period): a frame start that takes a commit a + p to a + 2p after its setup
edge, loaded p + a to p + 2a, pending clear p + 6a to p + 7a, FLAGS 3p + 2a to
3p + 3a, and an event that waits for the open transfer at most 8p + 9a.

Where requests meet
~~~~~~~~~~~~~~~~~~~

====================================  ==============================================
case                                  outcome
====================================  ==============================================
commit while pending                  PSLVERR, no effect; the open commit goes on
write to the staging set while        accepted; it takes effect at the next commit
pending
commit and frame start together       a commit whose request reaches the pixel
                                      domain after the frame start's s1 sample is
                                      taken at the following frame start; the
                                      order is free within two cycles of each
                                      clock, and either way one whole set is used
frame start inside the flush          the frame is dropped (FRAME_DROPPED)
read and write of one SRAM word       never issued; the write trails the read by
                                      at least four words
APB access, pixel domain in reset     completes normally; a commit stays pending
                                      until the pixel domain takes it
readout beat, pixel domain in reset   ignored
flag event during a W1C of FLAGS      the event is kept; the write clears only
                                      the flags that it names and that were set
                                      before it
====================================  ==============================================

Resets
~~~~~~

============================  =====================================================
reset                         outcome
============================  =====================================================
``pix_rst_n`` alone           all pixel state clears, ``bay_*`` fall to 0 at once,
                              the loaded flag clears and the defaults apply. After
                              the reset the engine waits for ``rdo_frame`` at 0
                              before it accepts a frame start, so a frame in
                              progress is ignored. Once any commit has been
                              made, the APB side grants a reload and the pixel
                              domain takes the last committed set at its next
                              frame start that is not dropped. The APB registers are
                              unchanged, and STATUS shows the commit pending
                              until the reload is taken.
``apb_rst_n`` alone           the staging set, FLAGS and the handshake reset. The
                              pixel domain goes on with its shadow set. A request
                              that was open falls, and a set already copied stays.
                              No commit is taken until the APB side has seen the
                              acknowledge low.
============================  =====================================================

FLAGS events cross in a four-phase transfer from the pixel domain. A pixel reset
ends the pixel side of a transfer: the events of a transfer whose request the
APB side sampled before the reset reach FLAGS, and those of a transfer that it
had not yet sampled are lost. Events that come after the pixel domain leaves
reset always reach FLAGS.

An APB reset alone clears FLAGS but does not end a transfer that the pixel
domain has open, because the pixel domain holds its request until it has
sampled the acknowledge. If the reset comes before that sample, the APB side
takes the transfer again when it leaves reset, and its events are set in
FLAGS after the reset, also where the first acknowledge had set them less than
a pixel clock cycle before. If the reset comes after that sample, the
transfer's events are cleared with FLAGS and not set again. Events that arrive
during the reset are kept and set after it. FLAGS can therefore show, after an
APB reset, events that the pixel domain detected before it, each set once.

Each domain leaves reset on the second rising edge of its clock after its reset
pin rises. A readout beat or an APB setup phase in the cycle after that is
taken. A frame start in the first cycle after the pixel domain leaves reset is
not accepted, because ``rdo_frame`` has not been sampled low yet.

Test mode
---------

``test_mode`` and ``scan_en`` are 0 in function. ``test_mode`` at 1 bypasses
both reset synchronizers, so each domain leaves reset as its pin rises, and
opens ``scan_out``. In shift (both 1), every clock gate is also open and
``scan_in[i]`` shifts to ``scan_out[i]`` through chain ``i``. Chain 7 holds the
``apb_clk`` flip-flops. During shift every port driven by a register, the
``bay_*`` outputs among them, follows the chains. Function after a scan test
starts with a reset of both domains, because the chains leave every register
with a shifted value.

Final revision
--------------

The final revision, with highlight recovery, keeps every port, protocol,
register, field and reset value of this document. It differs at the boundary in
the figures below and in pixel values. A frame with no white sample at or above
the clip level gives the base revision's pixels. A clipped bin changes the
pixels of every site whose window or running ratio it reaches, and a running
ratio that it disturbs can differ from the base revision's to the end of the
row. Release 1.1 is a metal-only change of release 1.0 and differs from it only
in the clip level and in METAL_REV. Release 2.0 has new base layers and is
the same as release 1.1 at the boundary. Release 2.1 is a metal-only change
of release 2.0 and differs from it only in METAL_REV and in the noise test of a
bin with a white at the clip level. Release 3.0 is release 2.1's function on a
100 MHz pixel clock, with new base layers, and is the same as release 2.1 at
the boundary cycle for cycle.

===============================  ==========  ==========  ==========  ==========  ==========  ==========
figure                           base        final 1.0   final 1.1   final 2.0   final 2.1   final 3.0
===============================  ==========  ==========  ==========  ==========  ==========  ==========
BUILD bit 8, highlight recovery  0           1           1           1           1           1
BUILD [15:12], METAL_REV         0           0           1           1           2           2
white clip level                 none        1,023       1,008       1,008       1,008       1,008
white pair tested at 1,008 up    yes         yes         yes         yes         no          no
Bayer latency                    28 cycles   34 cycles   34 cycles   34 cycles   34 cycles   34 cycles
===============================  ==========  ==========  ==========  ==========  ==========  ==========

A white sample at or above the clip level clips its bin (specification, Clipped
bins). From release 1.1 these are the whites with their six upper bits all ones.

From release 2.1 a bin with a white at or above the clip level is moving only
when its colour pair is moving (with ``MOTION_EN`` at 1). Release 2.0 tested
its white pair too, so a full white beside a white well below it made the bin
moving even with a still colour pair. Such a bin is still and clipped in
release 2.1, where release 2.0 took its odd samples doubled and left it
unclipped when only the even white was full. A frame that holds such a bin can
therefore differ in pixels from release 2.0 at every site whose window or
running ratio the bin reaches. With ``MOTION_EN`` at 0, or with no white at the
clip level, the two releases give the same pixels.

The Bayer latency is the time from the first beat of raw row ``2k + 5`` at the
pins to the first beat of binned row ``k``. Every Bayer beat and mark moves 6
cycles later, rows still start every 1,280 cycles in a frame with no gaps, and
the minimum vertical blanking stays 1,320 cycles. ID keeps 0x524D0001, and
BUILD's other fields keep their values.
