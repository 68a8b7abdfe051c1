source [file join [file dirname [info script]] settings.tcl]

read_corner_views

read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_report_file $build_dir/8_congestion.rpt -verbose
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
set route_options [list -output_drc $build_dir/8_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $diode_master -ratio_margin $antenna_margin
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/8_antennas.rpt

write_db $build_dir/8_route.odb

# timing on extracted wires at each corner
foreach corner [list $slow_corner $fast_corner] {
  extract_parasitics -ext_model_file $rc_rules($corner)
  write_spef $build_dir/8_route.$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/8_route.$corner.spef
}
puts "extracted"
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
