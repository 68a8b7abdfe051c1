r35: the power step in the layout tool and in OpenROAD
======================================================

Since r25 the idle power check's power step runs in the layout tool, which
read the active rows 3.3% higher than OpenROAD on the same inputs, with the
cause unknown. This run finds it.

Both tools ran the power step of checks/idle_power.tcl on the final layout
(DEF fc29f556), the tt_025C_1v80 parasitics of the r32 sign-off and the r32
activity, with the breakdown printed for the first active part as well as for
idle. A second script read the first active part's activity and wrote every
cell's internal, switching and total power in each tool.

=========================  ===========  ========
figure                     layout tool  OpenROAD
=========================  ===========  ========
idle (I)                   3.047 mW     3.047 mW
active rows (A)            49.520 mW    48.189 mW
idle over the 60 fps       8.91%        9.15%
average
=========================  ===========  ========

Idle matches, and so does every group of the breakdown but "other logic and
buffers" (15.218 against 13.911 mW in the first active part). In that part 614
cells have only leakage in OpenROAD, though the activity file annotates their
nets. Each of them lies on a buffer chain from a memory's read-data output to
its register: 601 are timing-repair buffers, 12 capacitance-repair buffers and
one a slew-repair buffer. The largest is ``rebuffer350`` (inv_8), whose output
``net350`` toggles 21,996 times in the part and which the layout tool gives
5.54 uW. These cells make 1.307 of the 1.327 mW between the tools, and the other
350 cells that differ make 0.022 mW.

The nets toggle, so the layout tool's figure is the complete one, and it stays
the check's figure. Both figures pass the 15% limit. Why OpenROAD drops the
cells was not traced into its source. Annotated pins also differ (132,459 of
133,689 in the layout tool, 132,693 of 133,923 in OpenROAD), with the same
1,230 unannotated in both. The 234 extra pins were not identified.

The scripts were run from scratch copies outside the repository. The per-cell
script read the kit, the DEF, the parasitics and the constraints as
checks/idle_power.tcl does, then ``read_saif -scope remosaic_tb/dut`` on
active_0.saif, and wrote ``sta::instance_power`` for every standard cell.
