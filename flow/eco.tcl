source [file join [file dirname [info script]] settings.tcl]

read_corner_views

read_db $build_dir/8_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc
stage_settings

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

# Some nets detour round a macro where no row lies along their route, and
# repair, which reads its own estimate of the wires, does not see them. The
# drivers of pins whose slew on the extracted wires is over the limit take
# the strongest size of their kind. Memory inputs are taken from 80% of their
# limit, because the sign-off extraction read their slew about a sixth above
# the flow's (r25).
set strongest {
  buf sky130_fd_sc_hd__buf_16
  clkbuf sky130_fd_sc_hd__clkbuf_16
  inv sky130_fd_sc_hd__inv_16
  clkinv sky130_fd_sc_hd__clkinv_16
}
set slow_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
  if {![string match *clk* [get_name $pin]] && [get_property $pin slew_max] > $memory_pin_slew} {
    lappend slow_pins $pin
  }
}
report_check_types -max_slew -violators > $build_dir/9_eco_slew.rpt
set report [open $build_dir/9_eco_slew.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend slow_pins [get_pins $name]
  }
}
close $report
set upsized 0
foreach pin $slow_pins {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [[$inst getMaster] getName]
  if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master -> kind] || $master eq [dict get $strongest $kind]} {
    puts "eco: [get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns, driver [$inst getName] ($master) left"
    continue
  }
  # buffers kept beside a memory pin stay kept, only larger
  set kept [$inst isDoNotTouch]
  if {$kept} {
    unset_dont_touch [get_cells [$inst getName]]
  }
  replace_cell [$inst getName] [dict get $strongest $kind]
  if {$kept} {
    set_dont_touch [get_cells [$inst getName]]
  }
  incr upsized
}
puts "eco: [llength $slow_pins] slow pins, $upsized drivers upsized"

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
