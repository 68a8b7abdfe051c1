include = ["signoff/remosaic.limits.toml", "signoff/remosaic.common.toml"]
design = "design.json"

# make signoff builds into build/remosaic; a trial layout elsewhere is judged
# with -D build=FOLDER
[vars]
build = "build/remosaic"

[files]
synth = "$build/synth/remosaic.v"
def = "$build/final/remosaic.def"
gds = "$build/final/remosaic.gds"

# Release 2.0 has new base layers in the outline, ports and pins of the base
# revision, which releases 1.0 and 1.1 kept. make signoff rebuilds the base
# revision from its commit.
[frozen]
start = "build/base/build/remosaic/final/remosaic.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the clock gating cases of release 2.0 (the specification's Clock gating
# section and the review table's P-2 to P-4 and G-1 to G-6), in a bench of
# their own beside the locked one
[[extra_bench]]
top = "remosaic_gating_tb"
files = ["model/remosaic_model_pkg.sv", "tb/remosaic_tb.sv", "tests/remosaic_gating_tb.sv"]
plusargs = ["+test=gate_frame_start", "+test=gate_enable_commit", "+test=gate_rows", "+test=gate_resets"]

# FLAGS transfers around a pixel reset, an APB reset and the opening cycle
# (the review table's B-1, B-2 and B-7)
[[extra_bench]]
top = "remosaic_handshake_tb"
files = ["model/remosaic_model_pkg.sv", "tb/remosaic_tb.sv", "tests/remosaic_handshake_tb.sv"]
plusargs = ["+test=flags_opening", "+test=flags_pix_reset", "+test=flags_apb_reset"]
