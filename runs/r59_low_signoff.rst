r59: release 4.0's routed layout and whole sign-off
===================================================

Release 4.0's layout was built with ``make low_finish`` at eight threads from
the band of 245.86 um and the regions of r58 (v2, north strip over the raw
pair softly blocked, 100 spare clusters), with release 3.0's corner pin
``scan_in[7]`` kept in its south-west corner. Each layout below was judged
with ``signoff run signoff/remosaic_low.toml --only slack,electrical,frozen``
on its own parasitics, and the last one with the whole sign-off and every own
check. Slacks are the sign-off command's at ss_100C_1v60 unless marked flow.

Layouts
-------

========  ============================================  =========  ==========================================
DEF       change                                        setup      result
========  ============================================  =========  ==========================================
f6279cda  routed repair with 20% of the slew and load   -0.104     3 pins over the slew limit (up to
          limits in hand, detour splitting                         0.774 ns); first corner-pin floorplan
c04e0ed5  routed repair keeps 0.15 ns of setup and 30%  +0.057     slack, electrical and frozen pass; the
          of the slew limit (commit 4c20762)                       clock skew check failed at ss: two
                                                                   raw-pair clock pins 0.513 ns before the
                                                                   registers' mean (bound 0.5 ns)
98a35a64  memory chains aimed 0.3 ns after the          -0.019     6 pins over the slew limit, one of them
          registers' mean at the tree (tried, not                  1.775 ns behind a three-pin net routed
          kept)                                                    3,518 um for a span of 605 um
(flow)    the same, detour splitting for nets of any    +0.019     flow figure; further repair rounds on the
          pin count, then up to five repair rounds      (flow)     rerouted wires read -0.157, -0.032 and
          (tried, not kept)                                        -0.464 ns before rounds 3 to 5
1753dd91  c04e0ed5's repair, then one clock buffer      +0.057     slack (hold +0.106 ns), electrical and
          ahead of each memory clock pin more than                 frozen pass; clock skew 0.321 ns at ss;
          0.25 ns early on the routed wires (commit                kept
          aa14e24)
========  ============================================  =========  ==========================================

The clock tree's routed latency is the cause of the skew miss: the tree
builder estimated the registers at 4.00 to 4.09 ns at ss, and the sign-off
parasitics put their mean at 4.815 ns, while the memory chains, which run
straight along the channels, came out 0.45 ns later than their estimate.
Aiming the chains later at the tree changed the whole layout after it and
cost setup; the clock buffers added after routing touched 13 clock nets and
left every other wire. The flow's own extraction puts the registers' mean at
4.624 ns and the memory pins about 0.14 ns later against it than the sign-off
does, so the threshold is 0.25 ns on the flow's figures: thirteen pins got a
``clkbuf_4`` (about 0.23 ns each at ss), and the latest of them is now 0.142
ns early on the flow's wires. Rerouting inside the crowded band moves setup
by tenths of a nanosecond, which is why later repair rounds on the routed
layout were not kept.

Whole sign-off
--------------

``signoff run signoff/remosaic_low.toml -j 8 --record`` on DEF 1753dd91 at
commit 3c8f699 (the same layout files as aa14e24) ran 36 minutes::

  PASS  slack        45 of 45 items passed
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed     (VPWR 0.665%, VGND 0.615%)
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  frozen       2 of 2 items passed
  PASS  mutants      2 of 2 items passed     (93.3% all, 95.0% control)
  FAIL  goals        1 of 3 items passed
          fail die_area_um2: 4.1122e+06 (at most 4e+06)
          fail power_mw: 117.88 (at most 115)
  SIGNOFF FAIL remosaic_low (not signed off): 29 passed; failed: goals

Every check passed but the two goals: setup +0.057 ns, hold +0.106 ns, the
bench with its 16 items, coverage, mutants, gate simulation, equivalence and
the rtl check, DRC, LVS, antennas, routing on met1 to met4, IR drop 0.66%
(the plan expected about 0.9%, L-5), and the frozen ports and pin order
against release 3.0's routed layout. runs/signoff.csv holds the 18 figures
(rows remosaic_low). The die area stands in signoff/pending since r58; the
power goal was added there after the three attempts below, under the
configuration's name (remosaic_low:goals:ITEM), which a rerun of the goals
and power checks alone showed matched (both items printed with their open
reason). The whole configuration then ends in ``SIGNOFF OPEN`` on these two
rows (run r60), and release 4.0 is not signed off.

Power
-----

``make low_power_breakdown`` split the 117.880 mW (mW):

=============================================  ============  ============
part                                           release 3.0   release 4.0
=============================================  ============  ============
macros, fixed 5.0 mW each                      50.000        50.000
macros, Liberty power                          19.632        19.608
clock tree, free pixel clock                   1.657         1.776
clock tree behind gates, memory clock chains   7.493         8.415
clock gates                                    0.206         0.202
clock tree, APB clock                          0.219         0.133
registers, free pixel clock                    0.681         0.685
registers behind gates                         13.977        13.996
registers, APB side                            0.062         0.062
other logic                                    7.752         8.301
repair and port buffers                        9.294         14.709
standard cells                                 41.334        48.272
total with the macros                          110.965       117.880
=============================================  ============  ============

The 6.9 mW over release 3.0 are 5.4 mW of repair and port buffers (16,862
cells), which the band's 3.57 mm of length and the 0.8 ns repair margin that
its routes need (r58) bring, 0.9 mW of clock tree and memory chains over the
longer band, and 0.5 mW of logic. Three attempts at the goal:

1. The layout tool's power recovery (``repair_timing -recover_power 100``
   with the setup margin; runs/r59_power_recovery.tcl) after the tree and in the routed repair: it changed
   no cell in either place (run in a scratch session on r59's tree stage and
   in the routed repair of 98a35a64).
2. A register tree of clkbuf_4 and clkbuf_8 only, and memory chains of
   clkbuf_8 (a layout from the tree on, in a scratch folder, judged with
   ``--only slack,electrical,power``): 116.56 mW, but
   setup -0.075 ns at sign-off (+0.112 ns on the flow's wires) on the path
   from the frame unit's write count to a line-buffer write gate.
3. The same with a repair margin of 0.6 ns after the tree and 20% of the slew
   limit in the routed repair (a second scratch layout): 116.45 mW, setup
   -0.150 ns on the same path, hold +0.078 ns. The lower margins saved only
   0.11 mW more, since the band's long nets need their buffers at any margin.

Attempts 2 and 3 ran the flow of commit 3c8f699 with
runs/r59_power_trial.patch applied, which lets FLOW_CLOCK_BUFFERS and
FLOW_MACRO_CHAIN_BUFFER name the tree's and the chains' buffers, from r59's
detailed placement, with ``FLOW_CLOCK_BUFFERS="sky130_fd_sc_hd__clkbuf_4
sky130_fd_sc_hd__clkbuf_8" FLOW_MACRO_CHAIN_BUFFER=sky130_fd_sc_hd__clkbuf_8``
beside the low outline's settings, and for attempt 3 also
``FLOW_SETUP_MARGIN=0.6 FLOW_ECO_SLEW_MARGIN=20``. The goal stays open in
signoff/pending with these figures.

Own checks
----------

All on DEF 1753dd91 and the sign-off's parasitics:

* clock skew with the macro pins counted: 0.321 ns at ss, 0.149 ns at tt and
  0.073 ns at ff from the registers' mean (bound 0.5 ns); register skew 0.392
  ns at ss; memory inputs 0.105 ns at ss (bound 0.15 ns); pass. The registers'
  mean, the insertion delay, is 4.815, 2.645 and 1.723 ns at ss, tt and ff.
* idle power 2.687 mW, 9.68% of the 27.761 mW average of a 60 fps frame
  (bound 15%); pass, and its bad input fails.
* scan shift of every chain and four-state reset on the routed netlist; pass.
* the extra benches on the routed netlist, the FLAGS bench at 12.121 ns too;
  pass.
* the low floorplan check: utilization 42.22% routed (33.50% placed) against
  43.5% to 47.0% and die height 1,144.24 um against 1,110 um fail, as listed;
  macros, keep-outs, pins (scan_in[7] in its corner), scan (8 chains, 5,336
  flops), layers and regions (apb 14.34%, output 54.75%, front 52.75%, back
  58.37%, band 53.04%, bound 65%) pass; its damaged copy fails macros and
  pins.
* the interface and grid checks against flow/low_interface.def and
  flow/low_grid.txt (written from this DEF); pass, and their bad inputs fail.
* the views of release 4.0 (``make low_layout_views``).
* the crossing count on the placed layout: at most 755 nets, 209% of the
  met3 tracks, at x 1,790.5 um.

Path groups
-----------

``make low_path_groups_final`` on the sign-off's ss parasitics: 59 pixel
clock endpoints under 0.5 ns of slack, against release 3.0's placement with
the same scripts (r57: 101 under 0.5 ns, on estimated wires):

===================  ========  ========  =========
unit                 WNS (ns)  TNS (ns)  endpoints
===================  ========  ========  =========
line buffer          +0.058    0         7
chroma sums          +0.136    0         5
crossings            +0.178    0         1
chroma lanes         +0.226    0         43
other (scan_out)     +0.274    0         1
raw buffer macros    +0.373    0         1
output               +0.490    0         1
===================  ========  ========  =========

Two of these start at the configuration's held registers: the output unit's
worst, +0.490 ns from ``u_cfg.shadow_cfg[16]``, and the raw buffer's,
+0.373 ns from ``u_cfg.shadow_cfg[0]`` (review finding R40-1).
