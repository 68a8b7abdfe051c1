`verilator_config
// the power reader takes activity on cell pins, so the cell models are traced
tracing_off -file "*/sky130_sram_2kbyte_1rw1r_32x512_8.v"
tracing_off -file "*/remosaic_model_pkg.sv"
tracing_off -file "*/idle_power.sv"
