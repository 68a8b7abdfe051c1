r24: make signoff from a clean clone
====================================

``make signoff`` ran on a fresh clone of commit a06f9c0, with an empty build
folder and an empty HOME, at 8 threads, and ended with exit 0 after 2,335 s
(39 minutes). It synthesized the RTL, built the layout to GDS, ran the
sign-off command on it, and then the project's own checks::

  SIGNOFF PASS remosaic: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  floorplan check: PASS
  SCAN PASS
  RESET PASS
  CLOCK SKEW PASS
  I / F 14.93 %, at most 15.00 %
  IDLE POWER PASS
  7 passed, 0 failed

The final DEF has the md5 of r19 (1982dcf6), so the layout rebuilds exactly
from committed files, and the sign-off command's record check found the
figures of runs/signoff.csv again. Its lock check had nothing to compare in a
clone outside the project's own folder, and reads N/A there. The hand-off
views step was added after this commit. ``make views`` on the same clone,
brought up to commit 16d20ed, wrote all 21 files in 6 s without rebuilding
the layout. The base revision is not signed off, because utilization against
43.5% stays open in signoff/pending.
