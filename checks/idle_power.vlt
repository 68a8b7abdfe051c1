`verilator_config
// trace the netlist's nets and leave out the cell and memory models
tracing_off -file "*/primitives.v"
tracing_off -file "*/sky130_fd_sc_hd.v"
tracing_off -file "*/sky130_sram_2kbyte_1rw1r_32x512_8.v"
tracing_off -file "*/remosaic_model_pkg.sv"
tracing_off -file "*/idle_power.sv"
