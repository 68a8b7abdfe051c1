source [file join [file dirname [info script]] settings.tcl]

read_corner_views

read_db $build_dir/8_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc

set block [ord::get_db_block]

# Parasitics of a sign-off run can be given as a folder of CORNER.spef files;
# otherwise the routed wires are extracted here with the same rules.
set spef_dir [env_or FLOW_ECO_PARASITICS ""]
foreach corner [list $slow_corner $fast_corner] {
  if {$spef_dir eq ""} {
    extract_parasitics -ext_model_file $rc_rules($corner)
    write_spef $build_dir/9_eco_before.$corner.spef
    set spef($corner) $build_dir/9_eco_before.$corner.spef
  } else {
    set spef($corner) $spef_dir/$corner.spef
  }
}
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $spef($corner)
}
puts "before the change"
report_timing_summary

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# Cells that stand are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/9_eco_congestion.rpt
check_placement -verbose
global_connect

# detailed route, with antenna repair until clean
set route_options [route_options $build_dir/9_eco_drc.rpt]
if {[dict size $touched]} {
  detailed_route {*}$route_options
}
repair_antennas_and_route $route_options $build_dir/9_eco_antennas.rpt

write_db $build_dir/9_eco.odb

# timing on the new wires
extract_corners 9_eco
puts "after the change"
report_timing_summary
report_design_area
