kind = "block"
kit = "sky130hd"
cells = 52000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# functional clocks, pixel clock of the 100 MHz grade
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz
[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# readout, north edge
[[timing.port]]
name = "rdo_*"
modes = ["func"]
input_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"

# packer, south edge
[[timing.port]]
name = "bay_*"
modes = ["func"]
output_ns = [0.0, 6.1]
load_ff = 10

# apb bus, west edge
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# one raw row pair every 1,280 cycles
[[goal]]
figure = "bench_row_pair_cycles"
max = 1280

# the low outline: two macro rows of five at 43.5% to 47.0% routed utilization
[[goal]]
figure = "die_area_um2"
max = 4000000

# active power over the sustained workload's window at 100 MHz, macros included
[[goal]]
figure = "power_mw"
max = 115
