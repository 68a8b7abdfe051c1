r15: whole sign-off with the record
===================================

The sign-off command ran every check again on the r12 layout, with the
testbench and the RTL of r14, and wrote its main figures to runs/signoff.csv
(``--record``), in 21 minutes on 6 cores.

::

  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row remosaic:record: remove the row
  SIGNOFF FAIL remosaic (not signed off): 29 passed; failed: record

The one failure was the open-item row for the record itself, which this run
closed, and the row has been removed. Every check of the command passed on this
layout. The base revision is still not signed off, because the project's own
items stand open in signoff/pending: utilization against 43.5%, the equivalence
proof of the placed netlist, and the scripts for clock skew with the macros
counted and for idle power. DRC and LVS treat the macros as black boxes, and
DRC density was not checked.
