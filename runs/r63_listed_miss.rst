r63: listed misses judged by item and figure
============================================

Commit 91b757d changed ``step()`` in scripts/ci.sh and scripts/signoff.sh. A
failed step was taken for a listed miss whenever signoff/pending held a row
``ci_NAME`` or ``signoff_NAME``, whatever the step printed. Release 4.0's low
floorplan check fails on utilization and die height in every real run, so a
failure of any of its other items, or a crash, was reported as the listed miss
and both sequences passed. Now each step's output is kept
(scripts/run_logged.sh) and scripts/listed_miss.py decides: the row names the
items that it covers with their figures (``covers utilization >= 42.22 and die
height <= 1144.24:``), the log must have one closing ``...: FAIL (items)``
line, and every failed item must be covered with a figure no worse than the
row's. Anything else fails the step as unlisted.

runs/r63_listed_miss_cases.sh ran on commit 91b757d in the working checkout,
with release 4.0 rebuilt from it (DEF 1753dd91, as in r59 to r62). It calls
the ``step()`` function of each script on four hand-made failures and on the
low floorplan check of the placed layout (build/low/layout/6_dplace.odb, for
the landing checks) and of the routed layout (for make signoff), and of the
damaged copies that ``make low_floorplan_check_bad`` writes from each (one
macro moved 5 um, one pin moved 5 um, a VPWR pin added). Its output, with the
layout tool's banner left out:

=====================================  ==============  ==========================================
command                                step of         outcome
=====================================  ==============  ==========================================
the issue's case: FAIL of ``scan``,    both            unlisted: no closing line
no closing line
``scan`` with the closing line         both            unlisted: 'scan' not covered
utilization 33.00 %, die height        both            unlisted: utilization worse than the
1,144.24 um                                            row's 33.50 (landing) or 42.22 (sign-off)
utilization FAIL line, then a crash    both            unlisted: no closing line
release 4.0's placed layout            landing checks  listed miss (utilization 33.50 %, die
                                                       height 1,144.24 um)
damaged copy of the placed layout      landing checks  unlisted: 'macros' and 'pins' not covered
release 4.0's routed layout            make signoff    listed miss (utilization 42.22 %, die
                                                       height 1,144.24 um)
damaged copy of the routed layout      make signoff    unlisted: 'macros' and 'pins' not covered
=====================================  ==============  ==========================================

Excerpt for the routed layout and its damaged copy, from make signoff's
``step()``::

  === low_floorplan_check: make low_floorplan_check LAYOUT_THREADS=8
  FAIL  utilization  42.22 % of the free core, window 43.50 to 47.00 %
  FAIL  die height   1144.24 um high, bound 1110.00 um
  floorplan check: FAIL (utilization, die height)
  === low_floorplan_check FAILED, a listed miss:
  signoff_low_floorplan_check  covers utilization >= 42.22 and die height <= 1144.24: ...
  === low_floorplan_check: make low_floorplan_check FLOORPLAN_LOW_DB=build/low_checks/damaged_routed.odb LAYOUT_THREADS=8
  FAIL  utilization  42.22 % of the free core, window 43.50 to 47.00 %
  FAIL  die height   1144.24 um high, bound 1110.00 um
  FAIL  macros       u_lb.u_lb_mem1_0.u_macro 13.40 um from the west core edge, ...
  FAIL  pins         VPWR pin at 1796.93 1143.44 on met5, on the north edge, ...
  floorplan check: FAIL (utilization, die height, macros, pins)
  === low_floorplan_check FAILED
  not a listed miss: failed item 'macros' is not covered by row signoff_low_floorplan_check
  not a listed miss: failed item 'pins' is not covered by row signoff_low_floorplan_check

Before 91b757d the issue's case printed ``FAILED in 0 s, a listed miss`` and
left no unlisted failure.

The step ``low_floorplan_check_bad`` passed in both sequences on both
layouts. The lines ``PASS`` of the other six items were printed in each real
run and are left out above. More inputs were given to
scripts/listed_miss.py alone, with scratch pending files. A row without
``covers``, a closing line that names die height with no FAIL line for it, a
key with no row, two rows of one key and a die height over a row's 1,100.00
each exited 1 with its reason. A row giving die height as 1,144.24 at first
failed as unread, because the items were split at every comma. The split now
takes a comma followed by a space only; with that fix the row is read, and
runs/r63_listed_miss_cases.sh gives the same outcomes as above.
