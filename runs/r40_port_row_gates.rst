r40: release 2.0, attempt 1 at the power goal: port gates and row-phase gates
=============================================================================

The RTL of commit 39fa743 (20 memory port gates, row-phase front and back
gates, each port gate also passing the edge after an access), laid out by the
full flow on the flow of commit 3c6166f in release 1.1's outline, with the
spare-gate fabric (DEF 79d5b451), at eight threads. A whole sign-off run
(``signoff run signoff/remosaic.toml -D build=build/v3``) ended in SIGNOFF
FAIL with 29 checks passed and two failed::

  PASS  frozen       4 of 4 items passed        (ports, pins, pin order, outline)
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed        (96.7% all, 95.0% control)
  PASS  slack        45 of 45 items passed      (setup +0.800 ns, hold +0.104 ns)
  PASS  drc          3 of 3 items passed
  FAIL  goals        2 of 3 items passed
          fail power_mw: 99.706 (at most 75)
  FAIL  record       18 of 20 items passed
          fail excepted_endpoints: 1980, recorded as 1898 (within 0.02)
          fail power_mw: 99.706, recorded as 145.38 (within 2.91)

The record fails because runs/signoff.csv still held release 1.1's figures.
The rtl check left 210 of 16,565 compare points to 20,000 random cycles.
Mutant survivors: 18, a port gate's test enable stuck at 1 (power only), and
94, ``!row_index[0]`` stuck at 1 in ``u_frame.raw_wr_valid``, which writes the
raw row buffer in odd rows too; no port shows it, since the odd row's words
are never read (power only).

Power, from ``make power_breakdown`` on this layout, the run's parasitics and
its activity (mW)::

                                      r39 (1.1)     r40
  macros, Liberty power                  45.821   16.234
  macros, fixed figure                   50.000   50.000
  standard cells                         49.207   33.471
    clock tree, free pix_clk              1.468    2.126   (98 cells)
    clock trees behind front and back     9.001    4.238
    registers behind front and back      18.932   10.830
    registers, free pix_clk               1.344    1.492
    memory clock chains (20)              3.0      1.107
    repair and port buffers               8.006    7.477
    other                                 7.073    5.346
  total with macros                     145.028   99.706
  total without the macros                49.207   33.471

Port edges per cycle: raw write 0.50 (selected 0.312), raw read 0.50
(0.500), line buffer read 0.50 (0.500), line buffer write 0.125 (0.094). The
edge after each access is what lifts the raw write and line buffer write
ports above their select duty. The front and back gates are open 50.9% and
51.8% of the window.

r39 predicted about 14.5 mW of macro Liberty power from the select duties
alone and 13 mW of saving in the front and back trees and registers; the
macros reached 16.2 (the trailing edges, review finding G-1) and the front and
back parts fell by 12.9 mW. The total, 99.7 mW, is 24.7 mW over the goal.

The idle power check (``make idle_power`` on this layout) failed::

  active rows (A)                  33.431
  idle (I)                          3.850
  60 fps average (F)               23.677
  I / F 16.26 %, at most 15.00 %
  IDLE POWER FAIL

Idle power is the free clock tree (2.068 mW, 97 cells) and the free registers
(1.358 mW, 363), which run between frames as during them, while active-row
power fell by 15.8 mW. The bound needs A at least 9.45 times I. Of the free
registers, the readout's two data stages are 80 (``u_input``), the sequencer
164 (``u_frame``).
