r63 and r65: listed misses judged by item, figure and side
==========================================================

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
the ``step()`` function of each script on hand-made failures and on the
low floorplan check of the placed layout (build/low/layout/6_dplace.odb, for
the landing checks) and of the routed layout (for make signoff), and of the
damaged copies that ``make low_floorplan_check_bad`` writes from each (one
macro moved 5 um, one pin moved 5 um, a VPWR pin added). Its output, with the
layout tool's banner left out. The table gives the outcomes of run r65
(below), which are r63's for every row but the utilization of 48.10 %, which
r63 did not run:

=====================================  ==============  ==========================================
command                                step of         outcome
=====================================  ==============  ==========================================
the issue's case: FAIL of ``scan``,    both            unlisted: no closing line
no closing line
``scan`` with the closing line         both            unlisted: 'scan' not covered
utilization 33.00 %, die height        both            unlisted: utilization worse than the
1,144.24 um                                            row's 33.50 (landing) or 42.22 (sign-off)
utilization 48.10 %, die height        both            unlisted: utilization not below the
1,144.24 um                                            check's bounds 43.50 and 47.00, the side
                                                       that the row's ``>=`` names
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

r65: the side of the check's bounds
-----------------------------------

The rule of 91b757d compared a failed item's figure with the row's one
figure only. The low floorplan check holds utilization to a window, 43.50 to
47.00 %, and the rows give ``utilization >= 42.22`` (``>= 33.50`` placed), so
a utilization above the window's other end was within the row's figure. The
``step()`` functions of fd23233 took a log with utilization 48.10 % and die
height 1,144.24 um for the listed miss in both sequences (``FAILED in 0 s, a
listed miss:`` from scripts/ci.sh, ``FAILED, a listed miss:`` from
scripts/signoff.sh, and no unlisted failure), run with that case's function
alone in a worktree of fd23233.

Commit 00665de makes the row's comparison name the side as well: ``>=`` a
miss below the check's bounds, ``<=`` a miss above them. The item's FAIL line
must print the check's bounds after its figure, and the figure must lie on the
row's side of each of them. runs/r63_listed_miss_cases.sh, with the case of
utilization 48.10 % added, ran on commit 00665de in the working checkout on
release 4.0's layouts already in its build folder (DEF 1753dd91, as in r63)
in 8 s. Every case gave the outcome of the table above. The
new case, from scripts/signoff.sh's ``step()``::

  === low_floorplan_check: fake_high
  FAIL  utilization  48.10 % of the free core, window 43.50 to 47.00 %
  FAIL  die height   1144.24 um high, bound 1110.00 um
  floorplan check: FAIL (utilization, die height)
  === low_floorplan_check FAILED
  not a listed miss: failed item 'utilization' at 48.1 is not below the check's bound 43.5, ...
  not a listed miss: failed item 'utilization' at 48.1 is not below the check's bound 47, ...

Two more logs were given to scripts/listed_miss.py alone, with both keys: a
die height FAIL line without its bound (``1144.24 um high``), and a die
height of 1,100.00 um against the bound of 1,110.00 um. Each exited 1, with
"gives no bound of the check" and "is not above the check's bound 1110".
