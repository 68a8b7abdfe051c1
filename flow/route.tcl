source [file join [file dirname [info script]] settings.tcl]

read_corner_views

read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc
stage_settings

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_report_file $build_dir/8_congestion.rpt -verbose {*}$route_congestion
estimate_parasitics -global_routing
puts "at global route"
report_timing_summary

# timing repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_congestion_repair.rpt
estimate_parasitics -global_routing
puts "after repair at global route"
report_timing_summary

# antennas on the global routes
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build_dir/8_antennas_global.rpt

# detailed route, with antenna repair until clean
global_connect
set route_options [route_options $build_dir/8_route_drc.rpt]
detailed_route {*}$route_options
repair_antennas_and_route $route_options $build_dir/8_antennas.rpt

write_db $build_dir/8_route.odb

# timing on extracted wires at each corner
extract_corners 8_route
puts "extracted"
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
