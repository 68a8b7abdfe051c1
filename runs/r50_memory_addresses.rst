r50, r51: memory addresses registered a cycle ahead
===================================================

Run r49 missed 10.000 ns only on the line buffer's read address, where the
address adders and the 1.4 mm of wire to a corner macro fell in one cycle. The
write port has been registered once more since the base revision for the same
reason (runs r19, r25), with a cycle of slack that its trailing write leaves.
The read port has no such cycle, so the address is formed a cycle ahead
instead: frame control gives the pair of the next cycle (``lb_rd_next``),
and the line buffer registers both addresses behind a gate of its own
(``u_lb.u_gate_address``). Its enable is the read valid of the next cycle, so
it passes exactly the edges that start a read cycle. The port gates and the
back gate do not pass the edge before a row's first read, so neither could
clock these registers.

r50 made that change alone. Its routed layout met the line buffer but missed
on the raw row buffer's write address, the same adders behind the input unit's
row and slot state::

  fail setup/func/ss_100C_1v60: -0.17416 ns (at least 0),
  u_input.rows[6]$_DFF_PP0_/Q to u_raw.u_raw_mem0.u_macro/addr0[4]; 1 of 11972 endpoints miss

r51 registers the raw row buffer's addresses in the same way, from the beat
that the input unit predicts for the next cycle (``raw_beat_ahead``), behind
``u_raw.u_gate_address``, whose enable is a predicted write or read. A row
either writes or reads, so one pair of registers feeds both ports. In both
buffers an assertion stops the simulation when a registered address differs
from the one of an access. A copy whose line-buffer gate takes the read's own
valid, and a copy whose raw gate takes the write prediction alone, each stop
in the locked bench's ``borders`` run.

Both changes add registers, so they are covered by the locked bench (every
run passes at 9.99 ns and the workload at 10.0 ns) and not by an equivalence
proof against release 2.1's units. The Bayer latency and every cycle at the
pins are unchanged.

``signoff run signoff/remosaic_100mhz.toml --only slack,electrical,power``:

=====================  ===========  ===========  ===========
figure                 r49          r50          r51
=====================  ===========  ===========  ===========
setup at ss            -0.095 ns    -0.174 ns    +0.827 ns
endpoints missing      2            1            0
hold, ss and ff        +0.096 ns    +0.086 ns    +0.083 ns
electrical             pass         pass         pass
active power           not run      not run      112.1 mW
=====================  ===========  ===========  ===========

r51's path groups on its routed layout (``make path_groups_final``, the run's
parasitics at ss, endpoints below 2.121 ns) give every unit at least +0.827 ns:
chroma lanes +0.827, chroma sums +0.885, binning +0.950, running ratio +0.957
against its limit of the period less 1 ns, output +0.960, raw buffer macros
+0.974, chroma divider +1.170 and ratio divider +1.255 ns. The running ratio,
the dividers and the window fan-out needed no change (review findings S-2,
R30-4, R30-13).

Power at 100 MHz (``make power_breakdown`` on r51's activity, mW):

==========================  ===============  ===============
part                        release 2.1      r51, 100 MHz
==========================  ===============  ===============
standard cells              32.75            42.46
macros, Liberty             16.24            19.63
macros, fixed figure        50.00            50.00
total                       98.99            112.10
==========================  ===============  ===============

Release 2.1's column is release 2.0's breakdown (run r44), which release 2.1
keeps. Scaled to 100 MHz, release 2.1's 49.0 mW of switching power gives
59.4 mW; r51 draws 62.1 mW, the rest being the upsizing and buffering that
10 ns needs.

r51 failed the idle bound (``make idle_power`` on its parasitics)::

  active rows (A)                  42.417
  idle (I)                          4.054
  60 fps average (F)               25.267
  I / F 16.04 %, at most 15.00 %
  IDLE POWER FAIL

Of I, the free pixel clock tree drew 2.347 mW and the 279 registers on it
1.275 mW. Run r52 takes up the idle power.
