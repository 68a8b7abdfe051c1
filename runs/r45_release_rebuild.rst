r45: make signoff on a clean clone of release 2.0
=================================================

A fresh clone of the repository without tags, checked out at the release
commit 12e9302, ran ``make signoff THREADS=8`` with an empty build folder and
an empty HOME, under ``env -i``. It rebuilt the base revision from its commit,
checked the committed base interface, ran the whole flow on the release's RTL,
wrote and checked both revisions' views, ran the sign-off command on the final
layout and then the project's own checks. Every step passed, in 2,784 s::

  14 passed, 0 failed
  sign-off command's verdict: SIGNOFF OPEN
  not signed off: the open items in signoff/pending failed
  rc=0 seconds=2784

==================  =========  ===============================================
file                checksum   as before
==================  =========  ===============================================
base revision DEF   88715d0d   the same as r28, r29, r34, r38 and r44
release 2.0 DEF     cf316ee8   the same as r43's v8 and r44
release 2.0 GDS     5f475286   differs from r44's (1eef0d20) in its bytes
LEF abstract        a107616f   the same as r44's
netlist             6de7443e   the same as r44's
==================  =========  ===============================================

Checksums are the first eight digits of each file's MD5. The GDS files were
not compared further; the DEFs that they are streamed from are equal, as in
r38.

The sign-off command gave r44's figures (setup +0.576 ns, hold +0.086 ns,
98.989 mW, every check passed but the listed power goal)::

  PASS  frozen       4 of 4 items passed, 326 s
  PASS  gatesim      24 of 24 items passed, 582 s
  PASS  mutants      2 of 2 items passed, 778 s
  PASS  drc          3 of 3 items passed, 1464 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF OPEN remosaic (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no locked
limits beside it; it passed in r44 in the working clone. The own checks gave
r44's figures: floorplan and scan (31.91% placed, band 42.85%), the power
grid check and its bad input, scan shift and four-state reset, clock skew
(every sink 0.234 ns from the register mean at ss) and memory input
transitions (0.123 ns at ss), the views check of both revisions, idle power
(A 32.714, I 3.164, F 22.970 mW, 13.77%) and the power breakdown.
