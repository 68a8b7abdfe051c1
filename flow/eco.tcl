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

# Cells added after routing: the names of the cells before them, and their
# placement, with every cell that stood before locked, so that only the new
# cells move; the nets of the new cells lose their wires for the router, and
# with keep the new cells are kept from later repair.
proc instance_names {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
proc place_new_cells {before keep} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      if {$keep} {
        set_dont_touch [get_cells [$inst getName]]
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
}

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
  set before [instance_names]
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
  place_new_cells $before 0
  global_route -end_incremental -congestion_report_file $build_dir/9_eco_split_congestion.rpt
  global_connect
  detailed_route {*}$route_options
  repair_antennas_and_route $route_options $build_dir/9_eco_antennas.rpt
}

# The routed register tree comes out later than the tree builder's
# estimate, and more so than the memory clock chains, which run straight
# along the channels: in release 4.0's band the registers' mean came 0.75 ns
# after the estimate and the memory pins 0.45 ns after theirs, so that two
# raw-pair pins were clocked 0.513 ns before the registers' mean at sign-off,
# against the specification's 0.5 ns. A memory clock pin clocked more than
# eco_macro_clock_early ns before the registers' mean at the slow corner, on
# the wires as routed, gets one clock buffer ahead of it, beside its chain's
# last buffer, and only the nets of the new buffers are routed again.
proc pix_clock_arrivals {} {
  set register_times {}
  set macro_pins {}
  foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master eq $::sram_master} {
      lappend macro_pins [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    } elseif {![string match *sdlclkp* $master]} {
      lappend register_times [get_property $pin arrival_max_rise]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}] $macro_pins]
}
if {$eco_macro_clock_early > 0} {
  extract_corners 9_eco_clock
  lassign [pix_clock_arrivals] register_mean macro_pins
  set early {}
  foreach entry $macro_pins {
    lassign $entry name time
    set offset [expr {$time - $register_mean}]
    puts [format "eco: %s at %+.3f ns from the registers' mean of %.3f ns" $name $offset $register_mean]
    if {$offset < -$eco_macro_clock_early} {
      lappend early $name
    }
  }
  puts "eco: [llength $early] memory clock pins more than $eco_macro_clock_early ns early"
  if {[llength $early]} {
    global_route -start_incremental
    set before [instance_names]
    set clock_master [[ord::get_db] findMaster $eco_macro_clock_buffer]
    set index 0
    foreach name $early {
      regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        error "eco: no driver on the clock net of $name"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set buffer [odb::dbInst_create $block $clock_master eco_clock_$index]
      set output [odb::dbNet_create $block eco_clock_net_$index]
      $output setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $iterm connect $output
      lassign [[$driver getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "eco: $name behind eco_clock_$index ($eco_macro_clock_buffer), beside [[$driver getInst] getName]"
      incr index
    }
    place_new_cells $before 1
    global_route -end_incremental -congestion_report_file $build_dir/9_eco_clock_congestion.rpt
    global_connect
    detailed_route {*}$route_options
    repair_antennas_and_route $route_options $build_dir/9_eco_antennas.rpt
    extract_corners 9_eco_clock
    lassign [pix_clock_arrivals] register_mean macro_pins
    foreach entry $macro_pins {
      lassign $entry name time
      if {$name in $early} {
        puts [format "eco: %s now at %+.3f ns from the registers' mean of %.3f ns" $name \
          [expr {$time - $register_mean}] $register_mean]
      }
    }
  }
}

write_db $build_dir/9_eco.odb

# timing on the new wires
extract_corners 9_eco
puts "after the change"
report_timing_summary
report_design_area
