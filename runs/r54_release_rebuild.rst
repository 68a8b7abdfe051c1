r54: make signoff on a clean clone of release 3.0
=================================================

``make signoff THREADS=8`` ran on a fresh clone of commit 5832734, without
tags, with an empty build folder and an empty HOME (``env -i``). It passed all
18 steps in 3,247 s (54.1 minutes), with a CI dry run sharing the machine for
the first quarter of an hour, and rebuilt every layout with the checksums of
the runs before it:

==================  =========  ===============================================
file                checksum   as before
==================  =========  ===============================================
base revision DEF   88715d0d   r28, r29, r34, r38, r45, r48 and r53
release 3.0 DEF     0062fa9f   r52 and r53
release 3.0 GDS     aaafd8d8   differs from r53's (c2908db4) in 2,358 bytes at
                               the same length
README picture      3822429f   the same as r53's
==================  =========  ===============================================

Checksums are the first eight digits of each file's MD5. The GDS files were
not compared further; the DEFs that they are streamed from are equal.

The sign-off command ended in ``SIGNOFF PASS``::

  SIGNOFF PASS remosaic_100mhz: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check compared the 20 figures with runs/signoff.csv and passed, so
setup (+0.722 ns), hold (+0.096 ns) and power (110.97 mW) repeat r53. The lock
check was not applicable in the clone, which has no locked limits beside it;
it passed in r53. The own checks repeated r52 and r53: the base interface
and its bad input, the views of both revisions and their bad input, the path
groups, frame control equivalent to release 2.1's from the reset (and its bad
input different), floorplan and scan, the power grid, scan shift and reset on
the routed netlist, 11 extra-bench runs on it, the bank gate check with both
bad inputs, clock skew (0.177 ns at ss from the register mean, 0.258 ns
between registers) with its bad inputs, memory inputs 0.118 ns, and idle power
at 11.05% (I 2.653, A 41.289, F 24.017 mW) with its bad input. The power
breakdown gave 41.334 mW of standard cells and 110.965 mW in all.
