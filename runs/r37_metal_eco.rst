r37: release 1.1, the metal-only change
=======================================

The change of release 1.1 (clip level 1,008, METAL_REV 1; commits 4f76139
and 3f21574) was made in metal on the start layout of r36, rebuilt from
commit d518fd7 (DEF 511ef01a). ``make finish`` on commit 65cc39d synthesized
the new RTL, wrote the start's routed netlist and driver slews, found the
patch and made the change. The final DEF is 9c08a5d1.

The patch step compared the start's and the new synthesized netlists at all
7,331 register, macro and output endpoints, with every combination of each
changed endpoint's support::

  changed u_bin.even_full[0]$_DFF_P_/D     (6 leaves)
  changed u_bin.even_full[1]$_DFF_P_/D     (6 leaves)
  changed u_bin.odd_full[0]$_DFF_P_/D      (6 leaves)
  changed u_bin.odd_full[1]$_DFF_P_/D      (6 leaves)
  changed u_regs.prdata[12]$_DFF_PP0_/D    (15 leaves)
  spare gates needed: 27
  ECO PATCH FOUND

Each white full-scale register takes an AND of its white's bits 9:4 from six
or seven spares of one cluster, built mostly from register outputs, because the old cones' own partial products come from NAND4 gates that
a branch to a cluster would take past 1 ns (``_22231_ left out: 1.24 ns``).
One register output, ``odd_pixels[2][38]``, was predicted at 0.71 ns and
was taken all the same, since no patch exists without it; the ECO stage's
check passed it. ``prdata[12]`` takes two NOR2 near the APB decode, 440 um
from the register, and three spare buffers carry the result to it.

==================  ====  =====  ====================================
spare kind          used  left   where
==================  ====  =====  ====================================
nand2               8     192    clusters 058 to 060, 071
nor2                9     191    the same, and 046 for prdata[12]
and2                4     96
or2                 1     99
inv                 5     195
buf                 7     193    one after each white patch, a chain
                                 of three for prdata[12]
==================  ====  =====  ====================================

The ECO stage rerouted the 72 nets whose pins changed and held every pin of
them within 0.675 ns::

  eco: 34 spare gates used, 72 nets to route again
  eco: every pin of the touched nets within 0.675 ns
  [INFO DPL-0001] Placed 0 filler instances.

The whole sign-off run on commit 65cc39d ended in ``SIGNOFF PASS``. Its
frozen check held the base layers, ports, pins, pin order and outline to the
start layout::

  PASS  frozen       5 of 5 items passed, 318 s
  PASS  equiv        6 of 6 items passed, 180 s
  PASS  electrical   19 of 19 items passed, 167 s
  PASS  rtl          7 of 7 items passed, 806 s
  SIGNOFF PASS remosaic: 31 passed; not applicable: rebuilt, levels, faults

The frozen check's figures are 0 cells added, removed, resized or moved, and
97 nets rerouted. A comparison of the two DEFs' routes finds 98 nets with
other wires than the start's: the 72 whose pins changed, and 26 with the same
pins that the router moved, two of them macro clock nets
(``macro_clock_1_net_1``, ``macro_clock_13_net_3``). The rerouted nets' wires
lie on all four signal layers: 4.2 mm on met1, 3.3 mm on met2, 4.7 mm on met3
and 1.3 mm on met4, which counts the whole of every rebuilt net, not only the
new branches. The clock skew figures did not move. The change was meant to
reroute only the nets that change; holding the other nets' wires (as special
nets in a scratch session, with the new routes spliced back) was not done, and
stays open.

==============================  ==================  ==================
figure                          start (r36)         release 1.1 (r37)
==============================  ==================  ==================
setup slack at ss               +1.087 ns           +1.088 ns
hold slack at ff                +0.085 ns           +0.085 ns
power, of it macros             145.0, 95.8 mW      145.0, 95.8 mW
IR drop                         0.46% (8.29 mV)     0.46% (8.29 mV)
DRC and router violations       0, 0                0, 0
cell area (sign-off)            393,581 um2         393,581 um2
wire length                     2,271,681 um        2,274,707 um
clock skew, worst sink at ss    0.187 ns            0.187 ns
memory input transition at ss   0.118 ns            0.118 ns
idle power, I / F               8.78%               8.78%
mutants, all and control        93.3%, 95.0%        93.3%, 95.0%
coverage, lines and branches    99.7%, 99.6%        99.7%, 99.6%
==============================  ==================  ==================

The patch paths have slack to spare, so the worst setup and hold paths are
those of the start. The rtl check proved every register but 208 compare
points, which rest on 20,000 random cycles; they include ``u_bin.clipped[0]``
and ``[1]``, which the change feeds. The equiv check against the new RTL's
synthesized netlist proved every point, and the project's own equivalence
proof (r18's claim, registers free, on the routed netlist of this layout with
``make equiv``) ended equivalent against the new RTL in 12 s, while its copy
with one gate changed was found different. The sign-off command's gate-level
simulation of this netlist ran every bench run, the one with ``clip_level``
included, from four start states, and each ended in ``BENCH PASS``.

The project's own checks pass on this layout: floorplan and scan on the
start's placement (31.83%, band 42.99%), scan shift through every chain and
four-state reset on the routed netlist, clock skew and memory input
transitions at all three corners, idle power (A 49.171, I 2.980, F 33.940 mW,
I / F 8.78%), and the patch step's bad input
(the start's netlist as the new one fails with ``ECO FAIL: no endpoint
changed``).

A first trial of this change, with the spares chosen by distance alone,
failed the sign-off command's slew check (``_23697_/B1 0.7608 ns``, on a
buffer net with a 240 um branch), where the layout tool had read 0.74 ns, and
its router had cured an antenna violation with three added cells. Both were
mended before this run (commit 306f725); that trial is not a result.

Not checked: DRC and LVS inside the macros, DRC density, glitch power, the
other draws of mutants, and the layers of the rerouted nets.
