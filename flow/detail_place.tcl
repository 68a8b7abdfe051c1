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

# density of the datapath band, and of each placement region where a region
# list is given
source [file join $flow_dir units.tcl]
proc cell_area_in {cells box} {
  lassign $box lx ly ux uy
  set area 0.0
  foreach inst $cells {
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], $ux) - max([$cell xMin], $lx)}]
    set dy [expr {min([$cell yMax], $uy) - max([$cell yMin], $ly)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}
set band [datapath_band]
lassign $band band_lx band_ly band_ux band_uy
set band_area [expr {double($band_ux - $band_lx) * ($band_uy - $band_ly)}]
puts [format "centre band density %.2f %% (%.0f by %.0f um)" [expr {100.0 * [cell_area_in $cells $band] / $band_area}] \
  [expr {($band_ux - $band_lx) / double($dbu)}] [expr {($band_uy - $band_ly) / double($dbu)}]]
set regions_file [env_or FLOW_REGIONS ""]
if {$regions_file ne ""} {
  source $regions_file
  dict for {name boxes} [region_boxes $place_regions] {
    set area 0.0
    foreach box $boxes {
      set area [expr {$area + [cell_area_in $cells $box]}]
    }
    puts [format "region %-8s density %.2f %%" $name [expr {100.0 * $area / [boxes_area $boxes]}]]
  }
}

report_design_area
write_db $build_dir/6_dplace.odb
write_def $build_dir/6_dplace.def
