source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir units.tcl]

# Nets that cross each section of the band, counted on the netlist with the
# macros and pins in their slots and every other cell at the centre of its
# placement region, or of its macro for the cells of a memory wrapper. On a
# placed layout (FLOW_CROSSINGS_PLACED) every cell counts where it stands.
set db_file [env_or FLOW_CROSSINGS_DB $build_dir/3_scan.odb]
set placed [env_or FLOW_CROSSINGS_PLACED 0]
set regions_file [env_or FLOW_REGIONS ""]
if {$regions_file eq ""} {
  error "crossings: FLOW_REGIONS names the placement regions"
}
source $regions_file
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [datapath_band] band_lx band_ly band_ux band_uy
set boxes [region_boxes $place_regions]
set keys [assign_units]

# x of every cell that is not a macro
set macro_x [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set macro_x [unit_of_name [$inst getName]] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set regions [expr {$placed ? {} : [cell_regions $place_regions $keys]}]
set cell_x [dict create]
set missing 0
dict for {name key} $keys {
  if {$placed} {
    set box [[$block findInst $name] getBBox]
    dict set cell_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    continue
  }
  if {[dict exists $macro_x $key]} {
    dict set cell_x $name [dict get $macro_x $key]
    continue
  }
  if {![dict exists $regions $name] || [dict get $regions $name] eq "@free"} {
    incr missing
    continue
  }
  dict set cell_x $name [boxes_centre_x [dict get $boxes [dict get $regions $name]]]
}
if {$missing} {
  error "crossings: $missing cells match no region"
}

# cut lines at the centre of every slot and every column channel
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < $band_ly} {
    lappend macro_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set cuts {}
set previous ""
foreach box $macro_boxes {
  lassign $box x1 x2
  if {$previous ne ""} {
    lappend cuts [list "channel" [expr {($previous + $x1) / 2}]]
  }
  lappend cuts [list "slot" [expr {($x1 + $x2) / 2}]]
  set previous $x2
}

# net classes
proc net_class {net} {
  set class other
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match dout* $pin]} {
        return read_data
      }
      set class shared_bus
    } elseif {[$iterm isOutputSignal] && [string match u_cfg.* [string map {\\ {}} [$inst getName]]]} {
      set class held_config
    }
  }
  if {$class eq "other"} {
    foreach iterm [$net getITerms] {
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      if {[$iterm isOutputSignal] && [regexp {^u_(lb|raw)\.u_(lb|raw)_mem[0-9_]+\.} $name]} {
        return read_data
      }
    }
  }
  return $class
}

set classes {read_data shared_bus held_config other}
set counts [dict create]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set clock 0
  set xs {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      set clock 1
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[dict exists $cell_x [$inst getName]]} {
      lappend xs [dict get $cell_x [$inst getName]]
    } elseif {$placed && ![$inst isFixed]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {$clock} {
    incr clock_nets
    continue
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set class [net_class $net]
  foreach cut $cuts {
    set x [lindex $cut 1]
    if {$low < $x && $high > $x} {
      dict incr counts "$x $class"
    }
  }
}

set tracks [expr {int(($band_uy - $band_ly) / (0.68 * $dbu))}]
puts [format "band %.2f um high, %d met3 tracks; %d clock nets left to the tree" \
  [expr {($band_uy - $band_ly) / double($dbu)}] $tracks $clock_nets]
puts [format "%-8s %9s %10s %11s %12s %6s %6s %7s" cut x_um read_data shared_bus held_config other total "tracks"]
set worst 0
foreach cut $cuts {
  lassign $cut kind x
  set total 0
  set row [format "%-8s %9.1f" $kind [expr {$x / double($dbu)}]]
  foreach class $classes {
    set count 0
    if {[dict exists $counts "$x $class"]} {
      set count [dict get $counts "$x $class"]
    }
    incr total $count
    append row [format " %10d" $count]
  }
  append row [format " %6d %6.0f%%" $total [expr {100.0 * $total / $tracks}]]
  puts $row
  set worst [expr {max($worst, $total)}]
}
puts [format "most crossing nets %d, %.0f%% of the met3 tracks" $worst [expr {100.0 * $worst / $tracks}]]

# datapath area by region, against the 65% bound
if {$placed} {
  exit
}
set areas [dict create]
dict for {name key} $keys {
  set region [dict get $regions $name]
  if {[dict exists $macro_x $key]} {
    set region "macro ends"
  }
  set master [[$block findInst $name] getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $areas $region]} {
    set area [expr {$area + [dict get $areas $region]}]
  }
  dict set areas $region $area
}
puts [format "%-12s %10s %10s %8s" region cells_um2 region_um2 density]
dict for {region area} $areas {
  if {[dict exists $boxes $region]} {
    set box_area [expr {[boxes_area [dict get $boxes $region]] / $dbu / $dbu}]
    puts [format "%-12s %10.0f %10.0f %7.1f%%" $region $area $box_area [expr {100.0 * $area / $box_area}]]
  } else {
    puts [format "%-12s %10.0f" $region $area]
  }
}
