source [file join [file dirname [info script]] settings.tcl]

read_corner_views

read_db $build_dir/8_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc
stage_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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


repair_design {*}$eco_design_margins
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

# Where the band is crowded, the router can take a two-pin net far round
# (2.3 mm for a span of 0.5 mm in release 4.0), past what the strongest
# driver holds to the slew limit. Such a net gets a buffer halfway between
# its pins, and both halves are routed again, for up to two rounds.
proc detoured_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"
        || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      continue
    }
    set points {}
    set load ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    lassign $points x1 y1 x2 y2
    set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set length [[$net getWire] getLength]
    if {$load ne "" && $length >= $::eco_detour_length * $::dbu && $length >= 2 * $span} {
      lappend found [list $net $load [expr {($x1 + $x2) / 2.0 / $::dbu}] [expr {($y1 + $y2) / 2.0 / $::dbu}] \
        [expr {$length / double($::dbu)}] [expr {$span / double($::dbu)}]]
    }
  }
  return $found
}

for {set round 1} {$eco_split_detours && $round <= 2} {incr round} {
  set detours [detoured_nets]
  puts "eco: round $round, [llength $detours] detoured nets"
  if {![llength $detours]} {
    break
  }
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  foreach detour $detours {
    lassign $detour net load x y length span
    puts [format "eco: %s routed %.0f um for a span of %.0f um, split" [$net getName] $length $span]
    odb::dbWire_destroy [$net getWire]
    # a load kept beside a memory pin stays kept
    set load_cell [[$load getInst] getName]
    set kept [[$load getInst] isDoNotTouch]
    if {$kept} {
      unset_dont_touch [get_cells $load_cell]
    }
    insert_buffer -buffer_cell $eco_split_buffer -load_pins [get_pins $load_cell/[[$load getMTerm] getName]] \
      -location [list $x $y] -buffer_name eco_split -net_name eco_split
    if {$kept} {
      set_dont_touch [get_cells $load_cell]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/9_eco_split_congestion.rpt
  global_connect
  detailed_route {*}$route_options
  repair_antennas_and_route $route_options $build_dir/9_eco_antennas.rpt
}

write_db $build_dir/9_eco.odb

# timing on the new wires
extract_corners 9_eco
puts "after the change"
report_timing_summary
report_design_area
