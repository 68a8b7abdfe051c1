r60: make signoff on a clean clone of releases 3.0 and 4.0
==========================================================

``make signoff THREADS=8`` ran on a fresh clone of commit 9831d18, without
tags, with an empty build folder and an empty HOME (``env -i``), with a CI
dry run and two scratch layouts sharing the machine for part of the time. It
took 6,807 s (113.4 minutes): 31 steps passed, one failed as a listed miss
(the low floorplan check, signoff_low_floorplan_check: utilization and die
height), and none failed otherwise. Every layout rebuilt with the checksums
of the runs before it:

==================  =========  ===============================================
file                checksum   as before
==================  =========  ===============================================
base revision DEF   88715d0d   r28 to r56
release 3.0 DEF     0062fa9f   r53, r54
release 4.0 DEF     1753dd91   r59
==================  =========  ===============================================

Checksums are the first eight digits of each file's MD5. The GDS files
differ from the working checkout's in their bytes, as in r54, and were not
compared further. The verdicts::

  SIGNOFF PASS remosaic_100mhz: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF OPEN remosaic_low (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Release 3.0's record check compared its 20 figures with runs/signoff.csv and
passed. Release 4.0's goals stand open on the rows
remosaic_low:goals:die_area_um2 and remosaic_low:goals:power_mw of
signoff/pending, and every other check passed. The lock check was not
applicable in the clone, which has no locked limits beside it. The own checks
of both releases passed, but the low floorplan check's listed items. Later
commits change only documents, run records and the wording of pending rows.
