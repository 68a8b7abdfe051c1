r64: make signoff on a clean clone with the step rule of r63
============================================================

Commit 91b757d changed how both sequences judge a failed step (run r63). To
show that ``make signoff`` still runs every step through the new ``step()``,
keeps the sign-off command's verdicts and reports the low floorplan check as
before, ``make signoff THREADS=8`` ran on a fresh clone of commit 678bd24,
without tags, with an empty build folder and an empty HOME (``env -i``). The
landing checks (``.ci/run``) had run on a shallow clone of 91b757d before it
and finished; no other layout or sign-off run shared the machine. It took
4,033 s (67.2 minutes): 31 steps passed, one failed as a listed miss (the low
floorplan check, covered by signoff_low_floorplan_check: utilization 42.22%,
die height 1,144.24 um), and none failed otherwise.

==================  =========  ===============================================
file                checksum   as before
==================  =========  ===============================================
base revision DEF   88715d0d   r28 to r62
release 3.0 DEF     0062fa9f   r53, r54, r60, r62
release 4.0 DEF     1753dd91   r59, r60, r62
==================  =========  ===============================================

Checksums are the first eight digits of each file's MD5. The end of the
run::

  === low_floorplan_check FAILED, a listed miss:
  signoff_low_floorplan_check  covers utilization >= 42.22 and die height <= 1144.24: ...
  ...
  failed, not listed:
  31 passed, 1 listed misses, 0 failed
  sign-off command's verdicts:
  remosaic_100mhz: SIGNOFF PASS
  remosaic_low: SIGNOFF OPEN
  not signed off where OPEN: the open items in signoff/pending failed

The sign-off command's own lines::

  SIGNOFF PASS remosaic_100mhz: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF OPEN remosaic_low (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Release 3.0's figures equal r53's (110.97 mW, setup +0.722 ns, hold +0.096
ns) and release 4.0's equal r59's (117.88 mW, setup +0.057 ns, hold +0.106
ns); both record checks passed on their 20 figures in runs/signoff.csv. Release
4.0's goals stand open on the die area and power rows of signoff/pending, as
in r59 to r62. The landing checks on 91b757d passed 16 steps, and the low
floorplan check failed as the listed miss ci_low_floorplan_check (utilization
33.50%, die height 1,144.24 um), in about 9 minutes.
