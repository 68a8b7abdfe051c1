r46: release 2.1, the edit on release 2.0's layout
===================================================

Release 2.1 masks the white pair's noise test next to a white at or above the
clip level (the specification's Clipped bins section) and sets METAL_REV to 2,
in metal alone on release 2.0's routed layout (DEF cf316ee8, rebuilt
identically by ``make finish LAYOUT_THREADS=8`` at the start of this run).
Trials ran in scratch folders with the scripts as they stood; the figures below
marked "make" come from commit f6782dc's rules, and the sign-off figures from
``signoff run signoff/remosaic_full_white.toml --only
logic,timing,layout,decks,goals`` on that layout.

Changed endpoints and the edit points
-------------------------------------

``make eco_endpoints`` found 48 of 7,433 endpoints changed against release
2.0's synthesized netlist: the 11 white and 11 colour select bits and the
clipped bit of each bin, and BUILD bits 12 and 13 (``u_regs.prdata[12]`` and
``[13]``). The patch finder rebuilds each endpoint on its own and finds none for
the bin unit (E-1), so the bins' edit was written by hand after tracing
release 2.0's routed netlist back from the 22 select registers of each bin to
their common driver (``make eco_select_tree``, scripts/select_tree.py, written
after the run to repeat the trace that it made):

* Bin 0: the select tree's root is ``_19359_``, driven by ``remap11709 =
  nand2_4(net11522, MOTION_EN)`` with ``net11522 = nand2_4(_19357_,
  _19354_)``. ``_19357_`` is the inverted white compare (an inv_1 fed by
  ``net16046``) and ``_19354_`` the inverted colour compare. The clipped bit
  hangs on the same root.
* Bin 1: the selects' root ``_19811_`` and the clipped bit's ``_19816_`` come
  from two copies of the same gates, and both take the inverted white compare
  ``net7771`` (an inv_2 fed by ``net7770``) beside the inverted colour compare
  ``net9284``.

Both flags are inverted (``nand(nand(~white, ~colour), MOTION_EN)``). Setup
slack through the white compare was +1.55 ns in bin 0 and +1.39 ns in bin 1 at
ss on release 2.0's sign-off parasitics (``make eco_paths``, which also reads
the same paths on release 2.1's layout). The BUILD bits' gates are those that the patch finder
gave with ``--endpoints 'u_regs\.prdata'``: bit 12 is ``and2(net4819,
net3726)`` and bit 13 ``or2(_02305_, nor2(_02251_, net3732))``, driven to its
register, 325 um away, through a spare buffer.

Cluster choice
--------------

The nearest clusters to bin 0's compare are 103 um (spare_047) and 140 um
(spare_059) away, and bin 1's spare_059 is 29 um from its gates. Five trials
of the ECO stage, each about 30 s, read the paths in the layout tool's own
extraction:

=====================================================  =========  =========  ====================
bin 0's edit                                           bin 0      bin 1      slew of touched pins
=====================================================  =========  =========  ====================
``nand2(net16046, nor2(full))`` in spare_047            -0.08 ns   +0.81 ns   0.85 ns (xnor2_1)
MOTION_EN input masked, ``_19354_`` to spare_047        +0.28 ns   +0.64 ns   0.71 ns (xor2_2)
``or2(_19357_, full)`` in spare_047                     +0.29 ns   +0.79 ns   pass
the same with a spare buffer after it                   +0.19 ns   +0.79 ns   pass
``inv(nor2(_19357_, full))`` in spare_047 (kept)        +0.51 ns   +0.77 ns   pass
=====================================================  =========  =========  ====================

The compare outputs are weak cells 100 um and more from any cluster, so each
form pays for one long wire from them; the inverter ``_19357_`` drives it best,
and a NOR2 and an inverter beat an OR2 on the way back. Bin 1 keeps
``nand2(net7770, nor2(even_full, odd_full))`` in spare_059, whose output
replaces ``net7771`` at both of its gates. The 0.675 ns bound is the stage's
90% of the slew limit. On the sign-off's parasitics the kept edit leaves
+0.76 ns on bin 0's path and +0.99 ns on bin 1's at ss, and the design's
worst setup slack stays +0.575 ns (release 2.0: +0.576 ns).

Proof before the release layout
-------------------------------

``make eco_equiv`` applies eco/full_white/edit.tcl to release 2.0's routed
netlist and proves it against the copy's synthesized netlist::

  Verdict: EQUIVALENT (exit 0): ... mode strict, register by register,
  assuming inputs held at constants: scan_en=0; ... boxes, compared at their
  pins alone: 10; cells of the candidate that only load a net let off: 46
  unedited: Verdict: NOT-EQUIVALENT (exit 1)

It took 2 s and left no point undecided, so the copy's synthesis keeps no
compare output as a named net (E-5). Note that the cluster trials above ran
before this proof, in scratch folders, since the proof needs the edit that
they chose; in ``make signoff`` the proof runs before the layout stage.

Holding the other nets
----------------------

A first trial held every other net with dont_touch alone. The route of the 25
touched nets ended with no violation, but five untouched nets had short pieces
moved, four of them beside ``u_regs.prdata[12]``'s D pin and one beside
spare_045 (``net10665``, ``net10737``, ``net11702``, ``net838``,
``net9270``). The stage now turns the wiring of every other net, 40,242 of
them, into special wiring for the route, and scripts/eco_splice.py takes the
25 routed nets into release 2.0's DEF. The route reported no violation and no
antenna fault.

=======================================  ===================================
figure                                   release 2.1 (make, commit f6782dc)
=======================================  ===================================
spare cells used                         9 of 1,300, in spare_023, spare_045,
                                         spare_047 and spare_059
nets changed (``make eco_nets``)         25, all allowed: 9 new, 4 tie nets,
                                         12 with pins changed; no clock net
other nets                               40,559 with pins and wires exactly
                                         as in release 2.0
final DEF                                5bad4ee9
=======================================  ===================================

``make eco_nets_bad`` moves the first routed wire of the layout (``_00033_``)
and fails: ``NETS FAIL: 1 changed nets are not on the allowed list or are
clock nets``.

Sign-off, physical groups
-------------------------

::

  PASS  frozen       5 of 5 items passed   (base layers, ports, pins, pin order, outline)
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed   (208 points on random cycles)
  PASS  slack        45 of 45 items passed (setup +0.575 ns, hold +0.087 ns)
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed   (0.32%)
  FAIL  goals        5 of 7 items passed   (power_mw 98.989; bench_row_pair_cycles not measured under --only)
  figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25

The rtl check's 208 random-run points are the bin unit's white, colour and
clipped registers (46), the chroma unit's sums, ratios and blend offsets, and
the output products and levels, as in release 2.0. The equiv check and
``make eco_equiv`` prove all of them.
