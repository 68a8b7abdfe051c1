source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/9_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# utilization: standard cells but fill and decap, over the core less the macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area 0.0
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
  }
}
puts [format "utilization %.2f %% (%.0f um2 of cells over %.0f um2 of free core)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {$cell_area / $dbu / $dbu}] \
  [expr {($core_area - $macro_area) / $dbu / $dbu}]]
report_design_area

file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def

# GDS: the router's layout with the cells' and the memories' own
exec klayout -zz -rd def_file=$final_dir/$design.def -rd gds_file=$final_dir/$design.gds \
  -rd tech_file=$klayout_tech -rd top_cell=$design -rd lef_files=[list $tech_lef $cell_lef $sram_lef] \
  -rd cell_files=[list $cell_gds $sram_gds] -r [file join $flow_dir stream.py] >@ stdout 2>@ stderr
