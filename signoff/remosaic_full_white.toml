include = ["signoff/remosaic.limits.toml", "signoff/remosaic.common.toml"]
design = "eco/full_white/design.json"

# Release 2.1 is a metal-only change of release 2.0's routed layout, built
# from the patched copy of the sources (eco/full_white) into its own folder
[vars]
build = "build/eco/full_white"

[files]
synth = "$build/synth/remosaic.v"
def = "$build/final/remosaic.def"
gds = "$build/final/remosaic.gds"

[frozen]
start = "build/remosaic/final/remosaic.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[extra_bench]]
top = "remosaic_gating_tb"
files = ["$build/copy/model/remosaic_model_pkg.sv", "$build/copy/tb/remosaic_tb.sv", "$build/copy/tests/remosaic_gating_tb.sv"]
plusargs = ["+test=gate_frame_start", "+test=gate_enable_commit", "+test=gate_rows", "+test=gate_resets"]

[[extra_bench]]
top = "remosaic_handshake_tb"
files = ["$build/copy/model/remosaic_model_pkg.sv", "$build/copy/tb/remosaic_tb.sv", "$build/copy/tests/remosaic_handshake_tb.sv"]
plusargs = ["+test=flags_opening", "+test=flags_pix_reset", "+test=flags_apb_reset"]

# a metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the touched nets and the tie nets of the clusters used (make eco_nets)
[[goal]]
figure = "nets_rerouted"
max = 25
