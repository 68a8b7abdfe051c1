# the parts of the sign-off configuration that every release of the final
# revision shares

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

# scan shift keeps the functional port budgets, and the scan chains take
# 40% of their clock each way
[[timing.port]]
name = "rdo_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "bay_*"
modes = ["shift"]
output_ns = [0.0, 6.1]
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the macros' typical-only view sets 0.04 ns on address and mask pins, which no sky130hd cell meets at any corner; the constraints hold these pins to the design-wide 0.75 ns, since set_max_transition takes no pins, and the flow holds every memory input to the specification's 0.15 ns, which the project's clock skew check measures at each corner (0.118 ns at ss in r25)"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack", "u_cfg.loaded", "u_cfg.state[0]", "u_status.ack", "u_status.request"]
reason = "four-phase request, acknowledge and loaded flag of the two handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.transfer_cfg"]
to = ["u_cfg.shadow_cfg"]
reason = "the transfer set is written at a commit and held until the acknowledge, and the shadow loads only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_status.held"]
to = ["u_regs.flags"]
reason = "the held flags are written before the request rises and read only while the synchronized request is high and the acknowledge low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, and the interface ignores the two byte-address bits"

[power]
workload = "test=workload,period_ns=10.0"
from_ns = "active_start_ns"
to_ns = "active_end_ns"
