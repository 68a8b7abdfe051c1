r42: release 2.0, attempt 3 at the power goal: a layout priced for power
=======================================================================

r40's breakdown puts 7.5 mW in repair and port buffers (about 10,000 cells,
most of them added by the timing-driven placement) and 2.1 mW in the free
clock tree, while setup kept 0.8 ns of slack at sign-off. The layout tool can
price power against area in placement and repair, line registers up for their
clocks, and give slack beyond the repair target to area and power. The flow
gained a hook for the layout tool's own settings (flow/settings.tcl sources
the file that FLOW_STAGE_SETTINGS names in each timed stage), and
tools/power_settings.tcl holds them. The RTL and the synthesized netlist are
r40's; the layout is new (DEF c2d78da5), at eight threads. ``signoff run
--only power,slack,electrical``::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed      (setup +0.782 ns, hold +0.079 ns)
  PASS  power        4 of 4 items passed        (power_mw 98.800)

From ``make power_breakdown`` (mW)::

                                          r40      r42
  clock tree, free pix_clk              2.126    1.830   (98 and 72 cells)
  clock trees behind front and back     4.238    3.924
  memory clock chains (20)              1.107    1.013
  repair and port buffers               7.477    7.240
  registers and other logic            19.523   19.556
  standard cells                       33.471   32.563
  macros, Liberty power                16.234   16.236
  total with macros                    99.706   98.799

The layout saved 0.9 mW, all of it in standard cells, most in the clock
trees (0.7 mW); the repair buffers fell by only 0.24 mW, since the
placement's timing repair still added 12.6% of area (13.8% in r40). The
macros' power does not depend on the layout.

The idle power check on this layout (r42) still failed (A 32.523, I 3.542, 15.42%),
with the free clock tree at 1.770 mW (2.068 in r40). On the RTL of r43, which
gates s2's data, the same settings gave 99.103 mW against 99.039 mW without
them, and a longer free tree (1.662 against 1.550 mW in idle), so the saving
of r42 is within the spread between two layouts of one netlist. The settings
stay in tools/power_settings.tcl, and the release flow does not use them
(tools/README.rst).
