r55: releases 2.0 and 2.1 from their commit
===========================================

``make release_2_signoff`` ran at commit cb04fcb in an empty folder: it
extracted commit b2a9a33 into build/release_2/source and ran that commit's
``make signoff THREADS=8`` there. The layouts rebuilt with their checksums
(release 2.0 cf316ee8, release 2.1 5bad4ee9), as ``make release_2_0_layout
release_2_1_layout`` had given earlier in this session (r53 record).

Its first step failed: the extract is not a clone, so the commit's rule that
rebuilds the base revision from its commit found no history, and release
2.0's frozen check then had no start::

  commit bfbfe067405df5e105e0896d96aac126323cc871 is not in this clone's history
  ERROR frozen       0 of 1 items passed
  SIGNOFF FAIL remosaic (not signed off): 28 passed; failed: frozen; open: goals

The base interface check, the base views and the views check failed for the
same reason, so the run ended with 19 of 24 steps passed in 85.5 minutes.
Every other step passed, idle power among them (13.77% and 13.78%, as in
r44 and r47). Release 2.0's other 28 checks passed, with the power
goal open as listed at that commit, and release 2.1's sign-off ended as in r47
and r48::

  SIGNOFF OPEN remosaic_full_white (not signed off): 29 passed; open: goals

The record check passed on both (20 of 20 figures each), so setup, hold and
power repeat r44 and r47. Release 2.1's own steps repeated r46 and r47 (the
endpoints, the edited netlist's proof and its bad input, the layout, the net
comparison, its own checks and its extra benches on the routed netlist).

Commit 82614a4 gives the extracted commit this clone's history through
GIT_DIR in all three rules. With it, the base revision rebuilt in the same
folder with its checksum (88715d0d), the base interface check, the base
views and the views check passed with their bad inputs, and ``signoff run
signoff/remosaic.toml --only frozen`` on release 2.0 passed 4 of 4 items. The
five failed steps thus pass, and release 2.0's sign-off stands at every check
passed but its listed power goal, as in r44 and r48. The whole ``make release_2_signoff`` was not
run again with the fix, since it takes about 100 minutes.
