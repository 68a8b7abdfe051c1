r61: release 4.0's repair buffers by signal, and three more power attempts
==========================================================================

Release 4.0 (DEF 1753dd91, run r59) draws 117.88 mW against the goal of at
most 115 mW. r59's three attempts resized cells or took smaller clock
buffers. This run first splits the repair and port buffers, which hold 5.4 mW
of the 6.9 mW over release 3.0, by the signal that they carry, and then tries
the two changes that the split points to: the line buffer's slots by pair
member, and the layout tool's own pricing of power, and then the pricing with
r59's smaller clock buffers. None is kept.

Every layout below was built at eight threads in a scratch folder by
``make low_finish`` with the flow of commit 8bd100d (or the change named),
and judged with ``signoff run signoff/remosaic_low.toml --only
slack,electrical,power -j 8`` with its own ``--out``. Power is the sign-off
command's figure over the workload window, and the breakdowns come from ``make
power_breakdown BREAKDOWN_ORIGINS=12`` on each layout's sign-off parasitics
and activity (commit of this record). Release 4.0 was first rebuilt from the
committed files to DEF 1753dd91 on a new machine, and its power run gave
117.88 mW as in r59.

Repair buffers by signal
------------------------

The 16,862 repair and port buffers of DEF 1753dd91 draw 14.709 mW (release
3.0: 9.294 mW). Each buffer is traced back to the first driver that is not a
repair buffer:

===============================================  =======  ======
signal                                           buffers  mW
===============================================  =======  ======
cells without a unit's name (synthesis,          7,736    5.400
repair and change names)
line buffer write data, u_lb.stage_data          1,953    3.173
chroma lane weights                              673      1.057
line buffer read bins, u_lb.rd_bins              609      0.976
line buffer macros' read data                    435      0.716
window output, u_window.out_window               250      0.378
chroma divider quotients                         132      0.297
readout data port, rdo_data                      146      0.235
127 other signals                                4,928    2.477
===============================================  =======  ======

The write data are the largest single bus. Each of the 64 bits leaves one
register (the specification's Low outline section: write data, address and
read address reach the four macros of one pair member as one net a bit) and
reaches four macros from x 28 um to x 2,882 um, at both ends of the 3.57 mm
band. Bit 20 of the even member, with its register at x 2,660 um beside the
binning unit, runs through 43 nets with 1.185 pF of wire and 0.198 pF of
pins at tt. The wire, not the buffers' own load, takes most of the power, so
fewer or smaller buffers save little, and only shorter wires would. The
other rows are the same kind: signals that cross the band between units that
the regions place up to 2.8 mm apart.

Attempt 4: line buffer slots by pair member
--------------------------------------------

With the slots by member (runs/r61_slots_by_member.patch), the even members
take the two west columns of both rows and the odd members the south row's
three east slots and the north row's east slot, so that each write-data bus
serves one side of the band. Pairs stand at like distances from the centre:
lb3 south 1 and 2, lb2 north 1 and south 3, lb1 north 0 and south 4, lb0
south 0 and north 4. R40-2 had tried this at 218.26 um for routing only.

* Global route left 1 track over (2 with the slots by read depth), and the
  layout routed.
* Sign-off: setup +0.247 ns, hold +0.090 ns, 117.43 mW, but 18 pins over the
  slew limit at ss (worst ``antbuf60326/A`` at 1.134 ns, and the memory
  clock chain buffer ``macro_clock_5_1/A`` at 0.986 ns, against 0.75 ns).
* Breakdown against DEF 1753dd91: write data 2.899 mW (-0.27), the macros'
  read data 2.530 mW (+1.81), read bins 0.459 mW (-0.52), memory clock
  chains and gated tree 7.897 mW (-0.52), free pixel clock tree 1.584 mW
  (-0.19); standard cells 47.810 mW against 48.272.

The stage registers stayed beside the binning unit, which writes them (x
2,050 to 2,140 um), so the even bus still ran 2 mm west, and its bits kept
0.86 to 0.93 pF of wire against 0.77 to 1.19 pF before. A pair's two read
words now meet from two columns far apart, which cost more on the read side
than the write side gained. The change saved 0.45 mW, broke the slew limit
and was not kept.

Attempt 5: the layout tool's pricing of power
---------------------------------------------

tools/power_settings.tcl (release 2.0's attempt 3, run r42) has placement
and repair price power against area and give the slack beyond their target
to area and power. It was given to the flow's timed stages with
FLOW_STAGE_SETTINGS.

a. From placement on: the placement met more (WNS -0.40 ns against -1.22 ns
   on estimated wires), but it packed the centre of the band, and the global
   route ended with 553 gcell edges over and 10.4% of the die above 100%
   (166% at x 1,614.6, y 483.0 um). The detailed route stopped at 13,373
   violations. Not routable.
b. From the tree on, on r59's placement: repair after the tree resized
   23,088 cells and added 4,582 buffers (26,059 and 4,829 without).
   Sign-off: setup +0.243 ns, hold +0.102 ns, 117.52 mW, and one memory
   output, ``u_lb.u_lb_mem2_1.u_macro/dout1[24]``, at 27.63 fF against its
   27.56 fF load limit at tt. Other logic drew 8.008 mW (-0.29) and the
   repair buffers 14.592 mW (-0.12). It saved 0.36 mW and was not kept.

Attempt 6: smaller clock buffers with the pricing from the tree on
------------------------------------------------------------------

r59's attempt 2 (a register tree of clkbuf_4 and clkbuf_8, memory chains of
clkbuf_8; runs/r59_power_trial.patch) missed setup by 0.075 ns, and attempt
5b gained setup (+0.243 ns against +0.057 ns). Both together, from r59's
placement with copies of its stages up to detailed placement:

* Sign-off: 117.16 mW, setup -0.032 ns on r59's worst path
  (``u_frame.write_count[0]`` to ``u_lb.wr_gate[7]``), hold +0.074 ns, and 4
  pins over the slew limit at ss (worst 0.849 ns).
* Breakdown against DEF 1753dd91: the gated tree and memory chains 7.365 mW
  (-1.05), the free pixel clock tree 1.933 mW (+0.16), other logic 8.675 mW
  (+0.37, cells sized up for the slower clock edges), repair buffers 14.495
  mW (-0.21). It saved 0.73 mW, missed setup and the slew limit, and was not
  kept.

The savings do not add up: the smaller clock buffers alone gave 116.56 mW in
r59 and 117.16 mW here with the pricing, since the repair sized logic up
where the clock edges came slower.

Result
------

Six attempts have now missed the goal, the best release layout drawing
117.88 mW (r59). Even if the savings of the best three changes added up, the
smaller clock buffers of r59 (-1.32 mW), the slots by member (-0.45) and the
pricing from the tree on (-0.36) would leave about 115.8 mW, and attempt 6
shows that they do not add up. Each of them costs setup or an electrical
limit. The cause is the band's length. The
units' data cross up to 3.57 mm of band between the regions, and the wire
there, with its buffers, draws the 5.4 mW of repair and port buffers above
release 3.0. A layout change cannot shorten that. The goal stays open in
signoff/pending. The RTL stays as it is, since the issue lets it change only
for a path that the floorplan cannot close.

Commands
--------

The trials ran in scratch folders outside the checkout, each with its own
build folder (``make low_finish BUILD=FOLDER LAYOUT_THREADS=8 THREADS=8``,
with ``FLOW_STAGE_SETTINGS=$PWD/tools/power_settings.tcl`` for attempts 5
and 6; attempts 5b and 6 started from copies of r59's stages up to detailed
placement). Attempt 4 ran from a worktree of 8bd100d with the patch applied,
and attempt 6 from a worktree of 75ae922 with runs/r59_power_trial.patch
applied and ``FLOW_CLOCK_BUFFERS="sky130_fd_sc_hd__clkbuf_4
sky130_fd_sc_hd__clkbuf_8" FLOW_MACRO_CHAIN_BUFFER=sky130_fd_sc_hd__clkbuf_8``. The
sign-off runs took ``-D build=FOLDER/low`` or the worktree's build link.
