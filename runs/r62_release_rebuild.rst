r62: make signoff on a clean clone after the flow's clean-up
============================================================

Commits 1b62550 and f12769c moved code that the ECO stage and the two
floorplans repeated into shared procedures, and a66e822 gave the power
breakdown an optional table. Each was checked by rebuilding both releases in
the working checkout with the same DEF checksums. To show the same from the
repository alone, ``make signoff THREADS=8`` ran on a fresh clone of commit
9c872e1, without tags, with an empty build folder and an empty HOME
(``env -i``). No other layout or sign-off run shared the machine. It took
4,851 s (80.9 minutes): 31 steps passed, one failed as a listed miss (the low
floorplan check, signoff_low_floorplan_check: utilization and die height),
and none failed otherwise.

==================  =========  ===============================================
file                checksum   as before
==================  =========  ===============================================
base revision DEF   88715d0d   r28 to r60
release 3.0 DEF     0062fa9f   r53, r54, r60
release 4.0 DEF     1753dd91   r59, r60
==================  =========  ===============================================

Checksums are the first eight digits of each file's MD5. The verdicts::

  SIGNOFF PASS remosaic_100mhz: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF OPEN remosaic_low (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Release 4.0's figures equal r59's (117.88 mW, setup +0.057047 ns, hold
+0.10569 ns), and its record check passed on its 20 figures in
runs/signoff.csv, as did release 3.0's. Release 4.0's goals stand open on the
rows remosaic_low:goals:die_area_um2 and remosaic_low:goals:power_mw of
signoff/pending. The lock check was not applicable in the clone, which has no
locked limits beside it. The own checks of both releases passed, but the low
floorplan check's listed items. Its damaged copy failed, as it should.

After this run, commits 713e8f8, 701a8a4 and 0730c2d moved the reading of
an interface's pins, the placing of pin shapes, and the floorplan checks' port
groups, read edges, pin edges and macro overlaps into shared procedures. Both releases were rebuilt from them in the working
checkout with the same DEF checksums (0062fa9f, 1753dd91), and the floorplan
checks of both outlines gave the same items as before, their damaged copies
failing on macros and pins.
