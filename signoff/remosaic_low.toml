include = ["signoff/remosaic_low.limits.toml", "signoff/remosaic.common.toml"]
design = "design.json"

# Release 4.0, release 3.0 in the low outline: two macro rows of five with
# the datapath in one band between them. make signoff builds it into
# build/low; a trial layout elsewhere is judged with -D build=FOLDER
[vars]
build = "build/low"

[files]
synth = "build/remosaic/synth/remosaic.v"
def = "$build/final/remosaic.def"
gds = "$build/final/remosaic.gds"

# Release 3.0's ports on the same edges in the same order, at new places;
# make signoff builds release 3.0 first
[frozen]
start = "build/remosaic/final/remosaic.def"
keep = ["ports", "pin_order"]

# Every run but the workload takes a pixel period of 9.99 ns, so that the
# bench's 20 ns APB clock sweeps every phase of the pixel cycle (the review
# table's S-1).

# the clock gating cases (the specification's Clock gating section and the
# review table's P-2 to P-4 and G-1 to G-6), in a bench of their own beside
# the locked one
[[extra_bench]]
top = "remosaic_gating_tb"
files = ["model/remosaic_model_pkg.sv", "tb/remosaic_tb.sv", "tests/remosaic_gating_tb.sv"]
plusargs = ["+test=gate_frame_start +period_ns=9.99", "+test=gate_enable_commit +period_ns=9.99",
  "+test=gate_rows +period_ns=9.99", "+test=gate_resets +period_ns=9.99"]

# FLAGS transfers around a pixel reset, an APB reset and the opening cycle
# (the review table's B-1, B-2 and B-7). They run again at 12.121 ns, where an
# acknowledge from before a pixel reset can meet a new transfer, so that the
# hold-off is exercised (R30-10).
[[extra_bench]]
top = "remosaic_handshake_tb"
files = ["model/remosaic_model_pkg.sv", "tb/remosaic_tb.sv", "tests/remosaic_handshake_tb.sv"]
plusargs = ["+test=flags_opening +period_ns=9.99", "+test=flags_pix_reset +period_ns=9.99",
  "+test=flags_apb_reset +period_ns=9.99", "+test=flags_opening +period_ns=12.121",
  "+test=flags_pix_reset +period_ns=12.121", "+test=flags_apb_reset +period_ns=12.121"]

# the clock crossings with the APB clock divided from the pixel clock at fixed
# offsets: a commit at a frame start, an access in the first cycle after each
# reset, a reset of each domain inside a handshake (the review table's S-1)
[[extra_bench]]
top = "remosaic_crossing_tb"
files = ["model/remosaic_model_pkg.sv", "tb/remosaic_tb.sv", "tests/remosaic_crossing_tb.sv"]
plusargs = ["+test=commit_start:latencies +period_ns=9.99", "+test=first_cycle:flags_resets +period_ns=9.99",
  "+test=config_pix_reset +period_ns=9.99", "+test=config_apb_reset +period_ns=9.99"]
