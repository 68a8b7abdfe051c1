r25: the base revision in the fixed outline
===========================================

The locked limits now fix the die at 4,100,000 um2 at most, so the base moves
from the plan's outline (r19) to the r20a class: core 2,869.94 by 1,395.36 um,
die 2,890.06 by 1,416.24 um (4,093,020 um2). The same runs hold every memory
input to a new 0.15 ns transition limit (Timing budget), where the constraints
had held them only to 0.75 ns. Eight layouts were judged at global and
detailed route, each from the one before, all at eight threads.

=====  ======================================  ============================================
step   change                                  result
=====  ======================================  ============================================
a      r20a outline, 60 um row channels,       tree step -8.69 ns; global route overflow
       pin limit in the run-time view          of 472 in the south column channels
b      flow constraints: no paths from         tree step -1.75 ns (scan_en into the APB
       ``test_mode``                           registers), same overflow
c      also from ``scan_en``; outer macros     routed, +0.57 ns; write pins on the outer
       flush with the core's west and east     edges at up to 0.96 ns, rows above and
       edges                                   below the outer rows cut away
d      row channels 52.66 um, 21.88 and        routed, +1.04 ns; side pins at 0.17 ns,
       18.54 um strips with tapped rows        a 1,863 um detour at 1.31 ns
e      18.4 um west and east strips,           side pins 0.22 ns: the tap step cut the
       centre channel 40 um                    14.3 um row pieces
f      row pieces kept from 10 um; routed      no memory input over its limit in the
       change step upsizes slow drivers        flow; a kept inverter at 0.79 ns
g      kept drivers upsized too; line buffer   signed: +0.660 ns, hold +0.082 ns,
       write stage and bank gates (r27)        memory inputs 0.118 ns at ss
h      scan_en and test_mode paths bounded     signed: +0.988 ns, hold +0.076 ns; a
       by 40 ns, not cut; reset pins get a     port buffer on ``pix_rst_n`` again
       port buffer
=====  ======================================  ============================================

Flow-only paths (a, b). The layout flow times ``test_mode`` and ``scan_en`` as
pixel-clock inputs, so that the scan paths they enable get hold repair. Their
own paths, through the reset bypass muxes into the APB registers' resets and
through the scan-out gates, were timed at the functional period: 4.85 ns of
input delay, then the 10 ns crossing bound into the APB domain. In the
narrower west channel sections the APB reset tree alone took 1.9 ns, and the
first run read -2.31 ns on ``u_regs.stage_cfg[90]``'s reset and -8.58 ns on
``scan_out[7]``, whose budget (10 ns less 4.85 and 8 ns of port delays) is
negative before any cell. This was the -2.09 ns class of r20a. Neither pin
starts a path in either sign-off mode, where both are held by case analysis, so
the flow constraints now bound their own paths by the 40 ns shift period. A
false path, tried first (b, c), left the scan enable pins with no constraint,
which the flow check failed on. The APB
clock, its reset and ``test_mode`` also enter at the north row channel's mouth
beside the reset synchronizers; in a the reset pin stood in the north-west
corner, 470 um from its synchronizer.

Memory inputs (c to g). The north row's write pins face the top edge and the
south row's the bottom edge, and the outer columns' side pins face the west
and east edges. In the r20a outline the strips there were 11 to 15 um and held
no rows, so a write pin's driver stood in the nearest channel, 140 to 470 um
away: 0.41 ns at ``u_lb_mem0_0/din0[28]`` in a. Rows of 52.66 um give strips
of 21.88 and 18.54 um at the bottom and top, and 18.4 um strips at the west
and east edges hold a 14.3 um tapped row piece beside the halo once the tap
step keeps pieces from 10 um (e). A tap stands in every other row of those
pieces, as in the full rows. The remaining misses were nets that detour round
a macro where no row lies on their route, which repair does not see in its own
estimate of the wires (``rebuffer1832/A``, 1.31 ns at sign-off in d): the
routed change step now reads the extracted wires first and gives the strongest
size to the driver of each memory input over 0.12 ns and of each pin over its
limit, kept buffers included.

Write stage. The worst path of r19, ``u_frame.delay_first[11]`` through the
write address adders to ``u_lb_mem0_1``'s address (+0.154 ns), spent 6.3 ns in
two ripple adders and 4 ns on wires to the far corner. The line buffer's write
port is now registered once more (Memories), and no write path is among the
worst. The worst path in g was the read address of ``u_lb_mem0_0`` from
``u_frame.delay_first[8]`` (+0.660 ns). All twelve bench runs pass with the
stage.

Port buffers (h). Placement had moved the reset synchronizer's flip-flops onto
``pix_rst_n``'s own net, and the sign-off command counts an asynchronous reset
as logic, so its ``port_buffers`` item failed. The clock tree step now counts
reset pins as logic and puts a buffer beside such a port.

============================================  ===============  ===============
figure (sign-off command, slack,electrical)   r19              r25
============================================  ===============  ===============
setup slack, ss                               +0.154 ns        +0.988 ns
hold slack                                    +0.111 ns        +0.076 ns
utilization, placed / routed                  25.93 / 27.88%   28.84 / 32.71%
centre band density, placed                   35.95%           39.24%
worst memory input transition, ss / tt / ff   0.548 / 0.383 /  0.118 / 0.070 /
                                              0.274 ns         0.051 ns
register skew, pixel clock, ss / tt / ff      0.280 / n/a /    0.257 / 0.145 /
                                              n/a ns           0.109 ns
worst sink from register mean, ss / tt / ff   0.211 / 0.101 /  0.160 / 0.120 /
                                              0.064 ns         0.069 ns
============================================  ===============  ===============

The r19 transitions are the clock skew check's new memory section run on the
r19 layout and its sign-off parasitics; that run is the check's failing input.
The r25 layout is h, final DEF 88715d0d. The electrical check passed 19 of 19
items, and noted that 220 listed macro pins are held to the constraints' limit
in place of their own::

  PASS  electrical   19 of 19 items passed, 88 s
  PASS  slack        45 of 45 items passed, 89 s
  figures: period_ns=12.121 setup_slack_ns=0.98775 hold_slack_ns=0.076065

  corner         inputs    worst  memory input
  ss_100C_1v60      570    0.118  u_raw.u_raw_mem0.u_macro/din0[20], at most 0.150 ns  pass
  tt_025C_1v80      570    0.070  u_raw.u_raw_mem0.u_macro/din0[20], at most 0.150 ns  pass
  ff_n40C_1v95      570    0.051  u_lb.u_lb_mem3_1.u_macro/din0[1], at most 0.150 ns  pass

Not done here: the whole sign-off of this layout is r28. Utilization stays
short of 43.5% (32.7% routed) and is a listed miss.
