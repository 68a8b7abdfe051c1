r41: release 2.0, attempt 2 at the power goal: each memory word read once
========================================================================

Step 1 of the release (run r39) named a further saving: read each raw row
buffer word and each line buffer word once, 400 and 480 reads a row in place
of 640, with a small alignment register, so that the read ports are selected
less often. The trial RTL is runs/r41_read_once.patch (``git format-patch`` of the
trial commit f6e0f55, which was not merged), and applies to commit 90ffecb,
whose RTL is r40's; the locked bench passed on it. It was laid out by the same
flow at eight threads (DEF 565d15f7) and judged by ``signoff run --only
power,slack,electrical``::

  PASS  slack        45 of 45 items passed      (setup +0.915 ns, hold +0.084 ns)
  PASS  power        4 of 4 items passed        (power_mw 99.461)
  FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew9865/A 0.8062 ns (at most 0.75)

From ``make power_breakdown`` on its layout, parasitics and activity::

                                r40      r41
  macros, Liberty power      16.234   16.214
  standard cells             33.471   33.246
  total with macros          99.706   99.460

  port                        selected       edges per cycle
                              r40    r41     r40    r41
  raw read, each of 2         0.500  0.312   0.501  0.500
  line buffer read, each of 8 0.500  0.375   0.501  0.500

The selects fell as planned, but the clock edges at the read ports did not:
the fewer reads are spread over the same read phase with gaps of single
cycles, and each port gate also passes the edge after an access (review
finding G-1), so the gate is open on every cycle of the read phase as
before. The macros' Liberty power, which
charges each edge, fell by 0.02 mW, and the whole by 0.25 mW, within the
noise of a new layout. The trial was not taken into the release: it changes
the read pipelines of both buffers for no saving, and its two slew misses
would need an ECO round. A saving would need the reads of a row packed into
bursts, so that fewer trailing edges fall between them; that was not tried.
