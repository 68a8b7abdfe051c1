r30: the final revision in the base revision's outline
======================================================

The final revision (highlight recovery, commit 9adcdfe) was laid out with the
base revision's scripts, outline, macro places, power grid and clock
structure. ``make base_layout`` rebuilt the base from the ``base`` tag in
build/base at eight threads, and gave the base's DEF again (88715d0d). The
final's floorplan copies every signal pin from that DEF.

Synthesis gave 24,878 cells against the base's 23,799 (23,828 in the
sign-off size check), and 265,339 um2 of standard cells against 244,210 um2,
8.7% more. Most of the added area is registers that the rule needs: 546 in
the two rebuild dividers, 120 for the colour sums beside the ratio divider and
52 for the spare bit in the line buffer and window.

Four layouts were judged:

=====  ==========================================  ==========================================
step   change                                      result
=====  ==========================================  ==========================================
a      base scripts, pins by place_pin             -0.71 ns at routing on the rebuild
                                                   divider, nets at 3.1 ns slew; pin shapes
                                                   0.003 um off the base's
b      soft blockages over the outer rows' column  signed +0.737 ns, hold +0.082 ns; the
       channels                                    frozen check failed on 72 pins
c      pin shapes copied into the database as      signed +0.335 ns, hold +0.076 ns, frozen
       they stand                                  ports, pins, pin order and outline pass
d      the RTL's pipeline arrays packed (r31)      signed +1.018 ns, hold +0.100 ns (r32)
=====  ==========================================  ==========================================

Detours (a). The placer put rebuild and window logic into the 30 um column
channel between ``u_lb_mem2_0`` and ``u_lb_mem3_0``. Its nets could not route
there and went round the macros: a net whose five pins lie within 130 um was
routed 2,495 um long (``rebuffer13344`` to ``load_slew13024``, 3.1 ns of slew),
and the worst path, ``u_rebuild.divisor[5][9]`` to ``rest[6][11]``, spent
3.4 ns on two such nets. Its logic alone takes about 6 ns at ss. Soft
blockages over the four outer-row column channels keep the datapath out, as
the row-channel mouths already were, and leave them to the buffers of the
macros' side pins.

Pins (b). ``place_pin`` lengthened the 0.485 um met2 pins of the north and
south edges to 0.49 um and moved them by 2 nm, which the sign-off command's
frozen ``pins`` item counts as a change. The floorplan now writes each pin's
shape into the database exactly as the base's DEF gives it.

====================================  ==============  ==============
figure (sign-off command)             base (r28)      final (d, r32)
====================================  ==============  ==============
setup slack, ss                       +0.988 ns       +1.018 ns
hold slack                            +0.076 ns       +0.100 ns
utilization, placed / routed          28.84 / 32.71%  31.24 / 34.98%
centre band density, placed           39.24%          42.61%
standard-cell area (synthesis)        244,210 um2     265,339 um2
scan flip-flops, chains               4,528, 8        5,269, 8
memory input transition, ss           0.118 ns        0.112 ns
register skew, pixel clock, ss        0.257 ns        0.298 ns
worst sink from register mean, ss     0.160 ns        0.215 ns
====================================  ==============  ==============

The worst path of c was the base's read address of ``u_lb_mem0_0`` from
``u_frame.delay_first[8]`` (+0.335 ns), and the rebuild, the running-ratio loop
and the output unit closed with more. Layout d is the same flow on the RTL of
a77d34a, final DEF fc29f556. The floorplan check, with the macros compared
with the base's DEF, the scan shift and four-state reset of the routed
netlist, and the clock skew check with the memory inputs at all three
corners pass on c and on d.
