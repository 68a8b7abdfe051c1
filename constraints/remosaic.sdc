# modes: func and shift for sign-off; the layout flow times func periods with
# test_mode and scan_en left free, so that shift paths get hold repair too
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

source /opt/signoff/sdc.tcl

# pixel clock
if {$mode eq "shift"} {
  set pix_period 40.0
} else {
  set pix_period 10.0
}
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
set_clock_uncertainty -setup 0.36 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# apb clock
if {$mode eq "shift"} {
  set apb_period 40.0
} else {
  set apb_period 20.0
}
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# test mode
if {$mode eq "func"} {
  # functional mode holds the test pins low
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode bypasses the reset synchronizers and opens every clock gate
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# drivers and loads
set data_inputs [get_ports {rdo_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 $data_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [get_ports {pix_clk apb_clk pix_rst_n apb_rst_n test_mode scan_en scan_in*}]
set_load 0.010 [get_ports {bay_* apb_p*}]
set_load 0.010 [get_ports scan_out*]

# the macros' 0.04 ns limit on address and mask pins is met by no cell, so
# those pins are held to this design-wide limit, with buffers placed close by
set_max_transition 0.75 [current_design]

# readout, north edge
set pix_ref [at_mean_arrival pix_clk]
set_input_delay {*}$pix_ref -max 4.8 [get_ports {rdo_valid rdo_frame rdo_line rdo_data*}]
set_input_delay {*}$pix_ref -min 0.0 [get_ports {rdo_valid rdo_frame rdo_line rdo_data*}]

# packer, south edge
set_output_delay {*}$pix_ref -max 6.1 [get_ports {bay_valid bay_frame bay_line bay_data*}]
set_output_delay {*}$pix_ref -min 0.0 [get_ports {bay_valid bay_frame bay_line bay_data*}]

# apb bus, west edge
set apb_ref [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_ref -max 10.0 $apb_inputs
set_input_delay {*}$apb_ref -min 0.0 $apb_inputs
set_output_delay {*}$apb_ref -max 10.0 $apb_outputs
set_output_delay {*}$apb_ref -min 0.0 $apb_outputs

# scan chains: chain 7 shifts on apb_clk, the others on pix_clk
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix_ref -max [expr {0.4 * $pix_period}] $pix_scan_in
set_input_delay {*}$pix_ref -min 0.0 $pix_scan_in
set_output_delay {*}$pix_ref -max [expr {0.4 * $pix_period}] $pix_scan_out
set_output_delay {*}$pix_ref -min 0.0 $pix_scan_out
set_input_delay {*}$apb_ref -max [expr {0.4 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_ref -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_ref -max [expr {0.4 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_ref -min 0.0 [get_ports {scan_out[7]}]

# scan enable reaches every scan flip-flop and clock gate, so it is timed
# to the pixel clock as a slow static signal
if {$mode eq "flow"} {
  set_input_delay {*}$pix_ref -max [expr {0.4 * $pix_period}] [get_ports {scan_en test_mode}]
  set_input_delay {*}$pix_ref -min 0.0 [get_ports {scan_en test_mode}]
  # Both pins are held by case analysis in both sign-off modes, so no path
  # starts at them there. Their own paths in the flow (through the reset
  # bypass muxes, scan-out gates and scan enables, into both clock domains)
  # are bounded by the 40 ns shift period instead of the functional period
  # and the crossing bound, which they would otherwise be repaired to for
  # nothing.
  set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
}

# asynchronous resets: only the reset synchronizers see them in function;
# the bound keeps the release within a cycle of either clock
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {pix_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n apb_rst_n}]

# clock domain crossings: every crossing goes through a two-stage synchronizer
# or is held data qualified by one, so it needs to settle within one cycle of
# the faster clock and has no hold relation
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks apb_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks pix_clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks pix_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks apb_clk]

# running ratio loop: held 1 ns inside the period, because the final revision
# adds a hold for clipped bins to the register's enable
set ratio_loop [get_cells {u_chroma.g_group?0?.ratio?* u_chroma.g_group?1?.ratio?*}]
set_max_delay [expr {$pix_period - 1.0}] -from $ratio_loop -to $ratio_loop
