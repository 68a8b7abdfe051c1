source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/5_stitch.odb
set timed [file exists $sdc_file]
if {$timed} {
  read_sdc $sdc_file
}
source $platform_dir/setRC.tcl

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

# utilization: standard cells but fill and decap, over the core less the macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set fill 0
  foreach pattern $fill_pattern {
    if {[string match $pattern [$master getName]]} {
      set fill 1
    }
  }
  if {!$fill} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
puts [format "utilization %.2f %% (%.0f um2 of cells over %.0f um2 of free core)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {$cell_area / $dbu / $dbu}] \
  [expr {($core_area - $macro_area) / $dbu / $dbu}]]

# centre band: between the middle-row macros and between the outer rows
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "detail_place: no macro matches $pattern"
}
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
