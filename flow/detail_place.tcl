source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/5_spares.odb
set timed [file exists $sdc_file]
if {$timed} {
  read_sdc $sdc_file
}
source $platform_dir/setRC.tcl
stage_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# repair and legalize
estimate_parasitics -placement
repair_design
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# timing at the slow corner
if {$timed} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 3 -format end
} else {
  puts "no constraints at $sdc_file: timing left out"
}

set cells [report_utilization]

# centre band: between the middle-row macros and between the outer rows
set band_lx [[macro_box *lb_mem1_0*] xMax]
set band_ux [[macro_box *lb_mem1_1*] xMin]
set band_ly [[macro_box *lb_mem3_0*] yMax]
set band_uy [[macro_box *raw_mem0*] yMin]
set band_cells 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set dx [expr {min([$box xMax], $band_ux) - max([$box xMin], $band_lx)}]
  set dy [expr {min([$box yMax], $band_uy) - max([$box yMin], $band_ly)}]
  if {$dx > 0 && $dy > 0} {
    set band_cells [expr {$band_cells + double($dx) * $dy}]
  }
}
set band_area [expr {double($band_ux - $band_lx) * ($band_uy - $band_ly)}]
puts [format "centre band density %.2f %% (%.0f by %.0f um)" [expr {100.0 * $band_cells / $band_area}] \
  [expr {($band_ux - $band_lx) / double($dbu)}] [expr {($band_uy - $band_ly) / double($dbu)}]]

report_design_area
write_db $build_dir/6_dplace.odb
write_def $build_dir/6_dplace.def
