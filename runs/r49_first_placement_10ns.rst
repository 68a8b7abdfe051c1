r49: release 2.1's RTL at 10.000 ns, path groups by unit
=========================================================

Commit 35d15e2 (release 2.1's function in the head's sources, the pixel clock
at 10.000 ns in ``func``) was synthesized and placed by ``make detail_place``
with every exception, scan flip-flop, clock gate, OCV and uncertainty of the
constraints in, the running-ratio loop still held to the period less 1 ns.
The placed layout was then routed to GDS (``make finish``) and judged by
``signoff run signoff/remosaic_100mhz.toml --only slack,electrical``.

``make path_groups GROUPS_SLACK=2.121`` lists the pixel clock's setup endpoints
by unit. The top group of the plan is every endpoint with less than 2.121 ns of
slack in release 2.1, which its own layout gives with the same script
(``flow/path_groups.tcl`` on release 2.1's routed layout, run r47's parasitics
at ss and the 12.121 ns constraints of commit b2a9a33). Slack in ns:

==================  ==================  ==========================  ======================
unit                release 2.1, r47    10.000 ns, placed           endpoints below 2.121
                    routed, 12.121 ns   (estimated wires)           (r47, placed)
==================  ==================  ==========================  ======================
chroma divider      +1.543              -0.162                      26, 38
bin                 +0.760              -0.040                      56, 96
output              +1.250              +0.027                      33, 60
chroma lanes        +0.820              +0.141                      155, 237
white rebuild       +1.361              +0.142                      90, 150
line buffer macros  +0.575              +0.143                      17, 35
ratio terms         +0.868              +0.178                      7, 17
chroma sums         +1.181              +0.191                      21, 37
frame control       +1.549              +0.282                      12, 15
running ratio       +1.361              +0.376 (9.0 ns limit)       24, 24
raw buffer macros   +0.610              +0.402                      23, 48
ratio divider       +1.265              +0.453                      66, 121
line buffer         +1.133              +1.072                      9, 6
==================  ==================  ==========================  ======================

At placement the design missed by 0.162 ns (TNS -0.476 ns), far less than the
plan's 1.55 ns: synthesis maps the arithmetic for the clock it is given, and
the running ratio, the dividers and the lanes came out faster than release
2.1's, at 32.57% utilization against release 2.0's 31.9%. The sign-off
command on the routed layout then failed setup at ss on two endpoints only::

  FAIL  slack        44 of 45 items passed
          fail setup/func/ss_100C_1v60: -0.095381 ns (at least 0),
          u_frame.delay_first[8]$_DFF_PP0_/Q to u_lb.u_lb_mem3_0.u_macro/addr1[7];
          2 of 11935 endpoints miss, by 0.1863 ns in all
  figures: period_ns=10 setup_slack_ns=-0.095381 hold_slack_ns=0.095888

The failing path is the line buffer's read address: the sequencer's register,
the read pair's select, the two address adders as a ripple of full adders
(4.6 ns at ss) and 3.5 ns of buffered wire to a corner macro, in one cycle. It
is release 2.1's worst class as well (+0.575 ns at 12.121 ns). Every other
class met after the flow's repair. Run r50 registers the memory addresses.

Not checked here: power, the idle bound and the function checks, which
waited for the address change.
