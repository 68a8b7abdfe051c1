Remosaic engine integration
===========================

``remosaic`` is the RGBW binning remosaic engine of the sensor's digital
periphery. One instance is placed on each die, between the column readout and
the CSI-2 packer. It takes the 2560x1440 RGBW readout at four 10-bit pixels a
beat, bins each 2x2 block into one site with a charge-sum motion test, estimates
the colour of each site from white-weighted neighbors in a 5x5 window and sends
a 1280x720 Bayer (GRBG) stream to the packer at two 12-bit pixels a beat. The
packer must take every beat, because the Bayer port has no ready signal. The
engine is configured over a 32-bit APB port. It is one flat sky130hd block with
ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and no hardened partitions. The
function is given in the specification, and the ports, protocols and registers
in the interface specification.

Outline and pins
----------------

The outline was fixed at RTL freeze and is the same in both revisions and in
every release up to 3.0; release 4.0 has a low outline of its own, which the
Outlines section gives. The die
is 2,890.06 by 1,416.24 um (4,093,020 um2) and the core 2,869.94 by 1,395.36 um
(4,004,599 um2), with the width along the north and south edges. The ten macros
of 683.1 by 416.54 um stand on a grid of three rows and four columns, and the
middle row leaves its two centre slots to the datapath. Signals route on met1 to
met4, and met5 carries only the supply straps.

=====  ====================================  =====  =============================
edge   pins                                  layer  place
=====  ====================================  =====  =============================
north  ``pix_clk``, ``pix_rst_n``,           met2   over the two raw-row macros
       ``rdo_*`` (45 pins)
south  ``bay_*`` (27 pins)                   met2   centre column channel
west   ``apb_*``, ``test_mode``,             met3   mouths of both row channels
       ``scan_en``, ``scan_in``,                    and both corners
       ``scan_out`` (101 pins)
=====  ====================================  =====  =============================

The east edge has no signal pins. ``apb_clk``, ``apb_rst_n`` and ``test_mode``
enter at the mouth of the north row channel, beside the two reset synchronizers
that they reach.

The order, places, layers and sizes of the pins were set by the base revision's
layout. The final revision's floorplan copies each signal pin from the base
interface (flow/base_interface.def), a file generated from the base revision's
routed DEF that holds its die area, macro places and signal pins. The sign-off
of the final revision holds the ports, pins, pin order and outline to those of
the base's rebuilt layout, with the macros at the base's places. The exact
pin positions are read from the LEF abstract of the hand-off views, or from the
routed DEF of the same layout in build/remosaic/final.

Supply
------

The block has one supply pair, ``VPWR`` and ``VGND``, to which the macros'
``vccd1`` and ``vssd1`` are joined. The grid has met1 rails along the cell rows,
met4 vertical straps (1.6 um at a 27.14 um pitch) over the standard-cell areas,
stopped at the macros, and met5 horizontal straps (1.6 um at a 27.2 um pitch)
over the whole core, out to the west and east die edges. Each macro's met4
supply pins are joined to the met5 straps that cross it. The supply enters at
both ends of the met5 straps. A 10 um supply pin is placed at each end of every
strap on the west and east die edges, and the chip grid must feed the pins on
both edges because the drop is judged with the supply entering there. Static
drop must be at most 3% of each rail, counting 5 mW for each macro.

The sign-off command measured a static drop of 0.46% (8.33 mV) on the final
revision and 0.44% (7.92 mV) on the base, with the supply entering at both
edges (runs r32 and r28). The macros' power is the 5 mW each of the locked
limits, so the drop is an estimate.

Clocks and resets
-----------------

===========  =====================  ================  ================
clock        function               shift             reset
===========  =====================  ================  ================
``pix_clk``  82.5 MHz (12.121 ns)   25 MHz (40 ns)    ``pix_rst_n``
             or 100 MHz (10.000
             ns)
``apb_clk``  50 MHz (20 ns)         25 MHz (40 ns)    ``apb_rst_n``
===========  =====================  ================  ================

``apb_clk`` is asynchronous to ``pix_clk``. Each crossing between them goes
through a two-stage synchronizer or is held data qualified by one. The insertion
delay of each clock (its mean arrival at the registers) is reported at each
corner by the clock skew check of the specification's Clock tree section.

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer in its own domain. The chip can therefore
release it at any time relative to the clock. A domain leaves reset on the
second rising edge of its clock after its reset pin rises, and its clock must
run for the release to take effect.

The specifications set no order between the two resets at power-up. Each
domain's reset is independent, and a reset of either domain alone has a defined
outcome. ``pix_rst_n`` alone clears the pixel state, drops ``bay_*`` to 0 at
once and applies the register defaults. Once any commit has been made, the last
committed set is reloaded at the next frame start that is not dropped, and the
APB registers are kept. ``apb_rst_n`` alone resets the staging set, FLAGS and
the handshake, and the pixel domain goes on with the set that it holds.

While the APB domain is in reset, ``apb_pready`` stays low and no transfer is
accepted. An APB transfer while the pixel domain is in reset completes normally,
and a commit then stays pending until the pixel domain takes it. Readout beats
are ignored while the pixel domain is in reset. A readout beat or an APB setup
phase in the first cycle after its domain leaves reset is taken. A frame start
is accepted only after the engine has sampled ``rdo_frame`` at 0 once since its
reset ended, so a frame already in progress at the release is ignored.

Port timing
-----------

Every readout, Bayer and APB port is registered with no logic between the pin
and its flip-flop. The delays below lie outside the block and are counted from
the mean clock arrival at the block's registers. Inputs are assumed to be driven
by a ``sky130_fd_sc_hd__buf_2`` and outputs to drive 10 fF.

==============  ===================================  =======  =================
interface       ports                                clock    delay
==============  ===================================  =======  =================
readout         ``rdo_*``                            pix      input 4.8 ns
Bayer           ``bay_*``                            pix      output 6.1 ns
APB             ``apb_p*`` inputs                    apb      input 10 ns
APB             ``apb_p*`` outputs                   apb      output 10 ns
scan            ``scan_in[6:0]``, ``scan_out[6:0]``  pix      40% of the period
scan            ``scan_in[7]``, ``scan_out[7]``      apb      40% of the period
==============  ===================================  =======  =================

The delays keep these values at both speed grades, because the neighbours'
clock-to-output and setup do not shrink with the clock. At 100 MHz the Bayer
output register therefore has 3.9 ns after its edge and the readout input
register 5.2 ns before it, counted from the registers' mean clock arrival, not
from the ``pix_clk`` pin. The chip's clock tree must balance ``pix_clk`` to the
block's insertion delay at each corner (Speed grades).

The minimum delay of every port is 0, and the shift mode keeps the functional
delays of the readout, Bayer and APB ports. Each test pin meets a buffer beside
its pin, and each ``scan_out`` follows an AND gate with ``test_mode``.

The corners are ``ss_100C_1v60`` (slow, maximum RC), ``tt_025C_1v80`` (typical,
nominal RC) and ``ff_n40C_1v95`` (fast, minimum RC). Setup is signed at the slow
corner with 5% OCV (derates of 0.95 early and 1.05 late) and a setup uncertainty
of 0.36 ns on ``pix_clk`` and 0.6 ns on ``apb_clk``. Hold is signed at the slow
and fast corners with 0.05 ns of uncertainty. The macros have a typical view
only, so they carry a 10% derate and every figure on an SRAM path is an
estimate. Inside the block, paths between the two clocks are bounded at 10 ns
with no hold check, the reset pins at 10 ns to their synchronizers, and the
running ratio loop at the pixel period less 1 ns.

Modes and scan
--------------

``test_mode`` and ``scan_en`` are static pins, and the chip must hold both at 0
in function. The func constraints fix them there by case analysis, and no path
from either is timed in that mode. ``scan_out`` is 0 while ``test_mode`` is 0.
In the shift mode both pins are 1. The reset synchronizers are then bypassed, so
that each domain leaves reset as its pin rises, and the tester holds both resets
inactive. Every clock gate is open, and ``scan_in[i]`` shifts to ``scan_out[i]``
through chain ``i``. Only the func and shift modes are signed.

Every flip-flop is a scan flip-flop on one of eight chains, and no chain crosses
a clock domain. Chain 7 holds the ``apb_clk`` flip-flops. Chains 0 to 6 hold the
``pix_clk`` flip-flops and are within 5% of each other in length. Because the
chains are stitched by location after placement, their lengths belong to each
revision's netlist, and the specifications do not give them.

Hand-off views
--------------

``make views`` writes the views of release 3.0 into build/remosaic/views and
those of release 4.0, with its own outline and pins, into build/low/views.
``make base_views`` rebuilds the base revision from its commit (bfbfe06) and
writes the same views into build/base/build/remosaic/views. Each release in
the README's release table rebuilds from its commit in the same way.

======================  =========================================================
view                    content
======================  =========================================================
GDS                     routed layout, macros included
LEF abstract            outline, pins and obstructions
netlist                 without supply connections, fill and tap cells left out
netlist with supplies   with the ``VPWR`` and ``VGND`` connections
SDC                     one file for each mode, func and shift
SPEF                    extracted parasitics, one file for each corner
Liberty                 timing model for each corner, under the func constraints
======================  =========================================================

The timing models leave out the constraints' driving cells and loads, and the
path exceptions that name ``-to`` or ``-through`` points (the clock crossings
and the running ratio loop), so they can be slightly tighter than the block.
Every path through a macro rests on its typical-only view and is an estimate in
each corner's model. DRC and LVS of the sign-off treat the macros as black
boxes.

Base and final revisions
------------------------

The final revision adds highlight recovery. It keeps the base revision's ports,
pins, pin order, outline, memories and register map, with every field and reset
value. As the interface specification's Final revision section gives, it
differs at the boundary in these figures only:

===================================  ==========  ==========  ==========  ==========  ==========  ==========
figure                               base        final 1.0   final 1.1   final 2.0   final 2.1   final 3.0
===================================  ==========  ==========  ==========  ==========  ==========  ==========
BUILD, with NEIGHBORS at 12          0x0000000C  0x0000010C  0x0000110C  0x0000110C  0x0000210C  0x0000210C
BUILD bit 8, highlight recovery      0           1           1           1           1           1
BUILD [15:12], METAL_REV             0           0           1           1           2           2
white clip level                     none        1,023       1,008       1,008       1,008       1,008
white pair tested at 1,008 up        yes         yes         yes         yes         no          no
Bayer latency                        28 cycles   34 cycles   34 cycles   34 cycles   34 cycles   34 cycles
===================================  ==========  ==========  ==========  ==========  ==========  ==========

In release 1.1 a white sample clips its bin from 1,008 up (its six upper bits
all ones) in place of exactly 1,023, and METAL_REV reads 1. Every later
metal-only change of a revision increments METAL_REV. The pins, pin order,
outline, macro places, power grid, clock structure and timing budgets are
those of release 1.0.

The latency runs from the first beat of raw row ``2k + 5`` at the pins to the
first beat of binned row ``k``. Every Bayer beat and mark moves 6 cycles later.
Rows still start every 1,280 cycles in a frame with no gaps, and the minimum
vertical blanking stays 1,320 cycles. Pixel values differ only in frames with a
white sample at or above the clip level.

Release 2.0
-----------

Release 2.0 changes clocking and power only, in new base layers. Its function,
Bayer latency, register map with every field and reset value, BUILD (with
METAL_REV at 1), pins, pin order, outline, macro places, power grid and port
timing budgets are those of release 1.1, so software cannot tell the two
apart, and the chip's integration is unchanged. The locked testbench and
model of release 1.1 pass on it unchanged.

What changes inside:

* Each of the 20 memory ports has its own clock gate, open for the edges of
  the port's accesses and the edge after each. The gates stand at the roots of
  the memory clock chains at the centre of the datapath band, so a closed gate
  stops its chain as well as the macro pin.
* The front and back units are clocked by row phase: each gate is open only
  while row slots, flush slots included, move through its units.
* Bank gates clock s2's data, the FLAGS event registers and ``bay_data`` only
  with their events.
* The base layers hold the same spare-gate fabric as release 1.1 (100
  clusters, 1,300 cells), so release 2.0 is the start of later metal-only
  changes.

The memories' clock pins are still clocked within the specification's skew
bounds of the registers' mean arrival at every corner, and the read capture
keeps its half cycle. In the ``shift`` mode every gate is open, as before.

Power over the workload window, with and without the macros, and idle power
stand in the README's Targets table. The macros' power in these figures is
their Liberty power plus the fixed 5.0 mW a macro of the specification's
limits. The macro's Liberty charges every clock edge at a port the same energy
whether the port is selected or not, so the macro part of the saving is the
model's figure, the edges that the port gates stop. A silicon macro likely
spends less on an edge without a select, so its saving in silicon is likely
smaller than the model's.

Speed grades
------------

The final revision's function comes in two grades, which are the same at the
pins cycle for cycle: every port, protocol, register, reset value, BUILD
(0x0000210C), the Bayer latency of 34 cycles and the row pair of 1,280 cycles.
Software cannot tell them apart, and a board can fit either in the same
footprint of the block.

==========================  ========================  ========================
figure                      release 2.1               release 3.0
==========================  ========================  ========================
``pix_clk``                 82.5 MHz (12.121 ns)      100 MHz (10.000 ns)
``apb_clk``, shift          50 MHz, 25 MHz            50 MHz, 25 MHz
base layers                 release 2.0's, with the   its own, in the base
                            metal change of 2.1       revision's outline, pins,
                                                      macro places and grid
port budgets                readout 4.8 ns, packer    the same absolute values
                            6.1 ns, APB 10 ns
``pix_clk`` insertion       3.38 / 1.87 / 1.23 ns     3.43 / 1.87 / 1.24 ns
delay, ss / tt / ff
active power, workload      98.99 mW (32.75 without   110.97 mW (41.33 without
                            the macros)               the macros)
idle power, 60 fps          13.78% of 22.97 mW        11.05% of 24.02 mW
60 fps frame                1,375,000 cycles          1,666,667 cycles
rebuilt from                commit b2a9a33            the head
==========================  ========================  ========================

The port budgets keep their absolute values at 100 MHz, so the Bayer output
register has 3.9 ns after its clock edge and the readout input register
5.2 ns before it. Both are counted from the mean clock arrival at the block's
registers, which the table gives as the insertion delay. The chip's clock tree
must deliver ``pix_clk`` to the block's pin that much ahead of its own
registers, at each corner, or the budgets shrink by the difference.

Release 3.0 is not a retimed copy of release 2.1's layout. It was synthesized
and laid out for 10.000 ns, its memory addresses are registered a cycle ahead,
and a clock gate stops the sequencer between frames (the specification's
Memories and Clock gating sections). Its power is higher because the same
switching happens in less time and the faster clock needs larger cells, and
its idle share is lower because of the new gate. Each grade rebuilds from its
own commit, as the README's Releases section gives.

Outlines
--------

Release 3.0 stands in the base outline and release 4.0 in a low outline, for
a die that places the block under the pixel array, where the block's height
adds to the die's across the whole array width. The two have the same RTL,
constraints, ports, pin edges and pin order, and the same function cycle for
cycle at the pins, so a chip can take either; only the footprint, the pin
positions along each edge and the supply entry points differ. The
specification's Floorplan and Low outline sections derive both.

==========================  ==========================  ==========================
figure                      release 3.0, base outline   release 4.0, low outline
==========================  ==========================  ==========================
die                         2,890.06 by 1,416.24 um     3,593.86 by 1,144.24 um
                            (4,093,020 um2)             (4,112,238 um2)
core                        2,869.94 by 1,395.36 um     3,573.74 by 1,123.36 um
macros                      three rows of four, the     two rows of five, the
                            middle row's two centre     north row mirrored, read
                            slots left to the datapath  edges facing one band
datapath                    centre band and middle      one band of 245.86 um
                            row                         between the rows
north pins, met2            ``pix_clk``,                the same 45, x 1,739.03 to
                            ``pix_rst_n``, ``rdo_*``    2,565.19 um, over the raw
                            (45), x 742.67 to 1,568.83  pair
                            um, over the raw pair
south pins, met2            ``bay_*`` (27), x 1,425.31  the same 27, x 713.23 to
                            to 1,462.11 um, centre      737.15 um, in the south
                            column channel              channel nearest the output
                                                        unit
west pins, met3             ``apb_*``, ``test_mode``,   the same 100 in release
                            ``scan_*`` (100), y 1.70    3.0's order, y 504.90 to
                            to 1,414.74 um, at both     639.54 um, at the band's
                            row channels' mouths and    mouth
                            both corners
corner pin                  ``scan_in[7]``, met3, at    the same, at the same
                            the south-west corner       corner
supply                      ``VPWR``, ``VGND`` at both  the same, at both ends of
                            ends of each met5 strap,    each met5 strap, west and
                            west and east edges         east edges
``pix_clk`` insertion       3.43 / 1.87 / 1.24 ns       4.82 / 2.65 / 1.72 ns
delay, ss / tt / ff         (run r53)                   (run r59)
active power, workload      110.97 mW (41.33 without    117.88 mW (48.27 without
                            the macros), run r53        the macros), run r59
static IR drop              0.39% (run r53)             0.66% (run r59)
rebuilt by                  ``make finish``             ``make low_finish``
==========================  ==========================  ==========================

Each release's exact pin positions are read from its LEF abstract (``make
views`` writes release 3.0's into build/remosaic/views and release 4.0's into
build/low/views) or from its routed DEF in build/remosaic/final and
build/low/final. Release 4.0's committed interface (flow/low_interface.def)
holds its die area, macro places and signal pins, as flow/base_interface.def
holds the base outline's, and its floorplan and grid checks hold the layout
to it. Along each edge the pins keep release 3.0's order from the corner and
its layers and shapes; only their spacing along the west edge (two met3
tracks a pin, 1.36 um) and along the south edge (two met2 tracks, 0.92 um)
differs, so a chip's routing to the block changes with the outline, but not
its netlist.

Release 4.0's ``pix_clk`` insertion delay is 1.4 ns longer at ss than
release 3.0's, since its tree spans a band of 3.57 mm; the port budgets count
from it, as the Speed grades section gives, so the chip's tree must deliver
``pix_clk`` to the block's pin that much earlier. Its power is 6.9 mW higher,
117.88 against 110.97 mW, over the goal of 115 mW, which stands open: 5.4 mW
of it are the repair and port buffers that the band's long nets need, and the
rest the longer clock tree and wiring (the README's Power at 100 MHz
section). The macros, registers and clock gates draw the same in both. The
static drop is 0.66% with the supplies at both ends of the met5 straps, which
are 3.57 mm long in the low outline. Idle power is 9.68% of the 60 fps
average.

Release 3.0's routed layout, from ``make doc_picture`` (run r53):

.. image:: images/layout_3_0.png
   :width: 600

Release 4.0's is the README's picture. Both releases build from the head:
``make finish`` builds release 3.0 in build/remosaic and ``make low_finish``
release 4.0 in build/low; release 3.0 also rebuilds from its commit, 5832734,
as the README's Releases section gives.

Metal-only changes
------------------

From release 3.0 the metal-only rules start from release 3.0's routed layout,
and a change is named by ``make ECO_NAME=NAME``, with its patch and edit in
eco/NAME and its configuration in signoff/remosaic_NAME.toml. Release 2.1's
own patch, edit and configuration stand at commit b2a9a33, where ``make
eco_layout`` rebuilds it. A later change of either grade takes the next unused
METAL_REV (the interface specification's BUILD section). The form below is
described as release 2.1 made it, on release 2.0's layout.

Release 2.1 is a metal-only change of release 2.0's routed layout (DEF
cf316ee8), made in the form that the requirements' Verification and sign-off
section asks of an ECO. A white at or above the clip level is no longer taken
as evidence of motion (the specification's Clipped bins section), and METAL_REV
reads 2. Ports, pins, registers, latency, throughput, timing budgets and every
cell of the base layers are release 2.0's. Software tells the two apart by
METAL_REV alone.

The form, as release 2.1 made it:

1. The change to the RTL, the model and the benches is a patch,
   eco/NAME/change.patch. The release's rtl/, model/, tb/, tests/,
   constraints/ and flow/ stay as they are, and ``make`` still builds
   release 2.0.
2. make applies the patch to a copy in build/eco/NAME/copy and synthesizes the
   copy (``make eco_synth``). ``make eco_endpoints`` lists the endpoints whose
   function changed against release 2.0's netlist: 48 in release 2.1, the 22
   white and colour select bits and the clipped bit of each bin, and BUILD
   bits 12 and 13.
3. The change itself is a net edit written as its own script,
   eco/NAME/edit.tcl, in release 2.0's net names. Each edit first checks the
   pins that it expects, so the script stops on any other layout. In release
   2.1 each bin's moving flag is formed in release 2.0's netlist as
   ``nand(nand(~white, ~colour), MOTION_EN)`` (the inverted flag), which feeds
   the tree of the bin's 22 selects and, through a cloned gate in bin 1, its
   clipped bit. The edit replaces the inverted white compare at that gate by
   ``~white | full``, from spare gates: an OR2 of the full flags, then a NOR2
   and an inverter in bin 0, and a NOR2 of the full flags and a NAND2 in bin 1,
   whose output feeds both of its gates. BUILD bits 12 and 13 take four more
   spare gates, which the patch finder (scripts/eco_patch.py) found on the
   read-data registers' inputs.
4. Before the layout, ``make eco_equiv`` applies the same script to release
   2.0's routed netlist (scripts/eco_netlist.py) and proves the result against
   the copy's synthesized netlist, register by register. Release 2.0's
   unedited netlist is its bad input and must differ.
5. The ECO stage (eco/metal_stage.tcl) runs the script on release 2.0's routed
   database, turns the wiring of every other net into special wiring that the
   router cannot move, and routes the touched nets: those whose pins changed,
   the new nets and the tie nets of the clusters used. scripts/eco_splice.py
   takes the touched nets' wiring into release 2.0's DEF, and every other line
   of that DEF is kept. eco/metal_check.tcl times the result at both corners
   and stops if any pin of a touched net is slower than 90% of the slew limit.
   ``make eco_nets`` then compares the two layouts net by net and fails on any
   other net that changed, or on any clock net.
6. The change has its own sign-off configuration,
   signoff/remosaic_NAME.toml, with its own build folder, report and rows in
   runs/signoff.csv. It includes the locked limits file, takes its sources and
   benches from the copy, and its [frozen] start is release 2.0's routed DEF,
   keeping base layers, ports, pins, pin order and outline. Its own goals are
   no added, removed, resized or moved cell.

Release 2.1 used 9 of the 1,300 spare cells, in four clusters, and changed 25
nets (run r46). A change that needs a new register, or more gates near one
endpoint than the clusters around it hold, cannot be made in metal and needs
new base layers.

Release 1.1 was made before this form: it changed the RTL, the model and the
bench in place, and its router moved 26 neighbouring nets, two of them macro
clock nets (review finding R4-4, closed by the held route of release 2.1).

What the sign-off proves of a change (review finding R4-1): the equiv check
compares the final netlist with the synthesized netlist of the changed RTL,
register by register, and is a full proof, since an undecided point fails it.
The rtl check compares the final netlist with the RTL itself. It is a proof
except for the compare points that it lists as resting on 64 random runs of
20,000 cycles: 208 in release 1.1 (run r37), 210 in release 2.0 (run r40).
Those points are simulated, not proved. The project's own equivalence run
(``make ci``) proves a placed netlist of a full layout against the RTL, so it
covers new base layers, and ``make eco_equiv`` proves a metal change's edited
netlist. The frozen check proves that the base layers, ports, pins, pin order
and outline are unchanged. The benches simulate the function against the model
and prove nothing.

Open items
----------

The head's list of open items (signoff/pending) holds the base revision's
utilization and release 4.0's die area, power, utilization and die height.
The list at commit b2a9a33 also holds the power goal of releases 2.0 and 2.1,
which stays open for the 82.5 MHz grade. Release 3.0's goal of 115 mW is its
own and is met (110.97 mW, run r53).

* Release 4.0's die area of 4,112,238 um2 against at most 4,000,000, its
  height of 1,144.24 um against at most 1,110 um and its routed utilization
  of 42.22% against 43.5%: the band between the macro rows routes only at
  245.86 um, 34.5 um above the plan's 211 um (runs r57 and r58).
* Release 4.0's active power of 117.88 mW against 115 mW (run r59), after
  six attempts (runs r59 and r61). The band's long nets need 5.4 mW more of
  repair and port buffers than release 3.0, and most of it is the wire of
  the signals that cross the band, such as the line buffer's write data
  (3.17 mW), which no layout change tried here shortened.

* The base revision's utilization of 32.7% routed (run r25) against 43.5%.
  The design has about 0.36 mm2 of cells, not the 0.55 mm2 planned (run r01),
  and 43.5% at that size needs a 3.66 mm2 core, whose 2:1 shape is narrower
  than four macros side by side (run r20). The locked outline is the tightest
  that holds the macro grid with channels that route. The final revision is
  held to at most 47.0% in the same outline, and its measured figures stand
  in the README's Targets table.
* Releases 2.0 and 2.1, at their commit: active power over the workload
  window against the goal of 75 mW (run r44). Three attempts reached 98.8 to 99.7 mW (runs r40 to r42).
  50 mW of the figure is the fixed 5.0 mW a macro of the specification's
  limits, which no clock gate changes, and the idle target holds the
  standard cells' active-row power at least 9.45 times their idle power, so
  the 25 mW that the goal leaves for the macros' Liberty power and every
  standard cell together is out of reach of clock gating
  (review finding PW-1).
* Release 2.1's active power, the same 98.99 mW (run r47): a metal-only change
  keeps release 2.0's clocking and power, and the cause is the one above.
