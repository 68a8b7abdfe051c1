r01: NEIGHBORS sizing
=====================

The chroma unit has ``NEIGHBORS + min(NEIGHBORS, 8)`` weight lanes, and
NEIGHBORS was to be set from the first synthesis to bring the logic cell count
nearest 38,000. Each value was synthesized at the 82.5 MHz constraints of the
flow mode, with registers kept by name.

==========  ============  ==========  ==================  ============================
NEIGHBORS   cells         registers   area (um2, cells)   logic_cells (sign-off size)
==========  ============  ==========  ==================  ============================
6           20,160        4,037       210,373             not run
8           22,141        4,303       228,949             not run
10          23,284        4,374       237,129             not run
12          23,985        4,438       243,958             23,965
==========  ============  ==========  ==================  ============================

The cell counts are the synthesis tool's totals, and the last column is the
sign-off command's ``size`` check on the NEIGHBORS = 12 netlist (buffers and
ties aside). Area excludes the ten macros (2,845,385 um2).

No value in the allowed range comes near 38,000. The largest, 12, gives 23,965
logic cells, 37% below the estimate, so NEIGHBORS is set to 12, the value
nearest the estimate. The chroma unit itself is about 8,800 cells at 12 (7,350
at 8), and the rest of the datapath, buffers and registers about 15,000. The
design was neither padded nor cut to reach the estimate.

The shortfall moves the floorplan targets. About 0.33 mm2 of placed cells
(r03) in the plan's outline gives 26% utilization, against the 43.5% that the
outline was to be fixed for. The macro grid with its channels sets a core of
at least about 2,790 by 1,350 um, whatever the cell count, so 43.5% cannot be
reached by a smaller outline of the same floorplan either. This stays open in
signoff/pending.
