source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/3_scan.odb
set timed [file exists $sdc_file]
if {$timed} {
  read_sdc $sdc_file
} else {
  puts "no constraints at $sdc_file: placement by wire length alone"
}
source $platform_dir/setRC.tcl
stage_settings

set options [list -density $place_density]
if {$timed} {
  lappend options -timing_driven
}
global_placement {*}$options

report_design_area
write_db $build_dir/4_gplace.odb
