include = "signoff/remosaic.limits.toml"
design = "design.json"

[files]
synth = "build/remosaic/synth/remosaic.v"
def = "build/remosaic/final/remosaic.def"
gds = "build/remosaic/final/remosaic.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/remosaic.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/remosaic.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizers are bypassed and the tester holds both resets inactive"

[power]
workload = "test=workload"
from_ns = "active_start_ns"
to_ns = "active_end_ns"
