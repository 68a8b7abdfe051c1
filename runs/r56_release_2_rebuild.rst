r56: releases 2.0 and 2.1 from their commit, in full
====================================================

``make release_2_signoff`` ran at commit 0b65d08 in an empty folder, with
the GIT_DIR fix of r55 in place. It extracted commit b2a9a33 into
build/release_2/source and ran that commit's ``make signoff THREADS=8``
there. All 24 steps passed in 94.3 minutes, on a machine shared with
layout runs of release 4.0.

=================  ==========================  =========
layout             rebuilt from                DEF md5
=================  ==========================  =========
base revision      commit bfbfe06 (by GIT_DIR)  88715d0d
release 2.0        commit b2a9a33              cf316ee8
release 2.1        release 2.0's layout, ECO   5bad4ee9
=================  ==========================  =========

The checksums are those of r45, r48 and r55. Both sign-offs ended as at
that commit, with only the power goal open, which is listed there::

  SIGNOFF OPEN remosaic (not signed off): 29 passed; open: goals
  SIGNOFF OPEN remosaic_full_white (not signed off): 29 passed; open: goals

Release 2.0's frozen check, which failed in r55 for want of history, passed.
Its own checks passed (clock skew at every corner, idle power 13.77%), and so
did release 2.1's (the endpoints, the edited netlist's proof and its bad
input, the net comparison, the extra benches on the routed netlist, clock
skew, idle power 13.78%). Releases 2.0 and 2.1 therefore still rebuild and
sign off from their commit as recorded in r44 and r47.
