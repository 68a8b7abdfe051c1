# units of the datapath for placement by region

# A named cell's key is its first two levels of hierarchy (u_chroma.g_group[0],
# u_lb.u_lb_mem1_0), which the region patterns match.
proc unit_of_name {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {![string match u_* [lindex $parts 0]] || [llength $parts] < 2} {
    return ""
  }
  return [join [lrange $parts 0 1] .]
}

proc is_register {inst} {
  return [regexp {__s?e?df} [[$inst getMaster] getName]]
}

# Registers, macros and other named cells keep the unit of their name. A cell
# that synthesis named afresh joins the unit of the nearest named cell that it
# feeds, found breadth first, and one that feeds only ports the unit of the
# nearest named cell that feeds it. Supply, tap and fill cells join none.
proc assign_units {} {
  set block [ord::get_db_block]
  set unit [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {tapvpwrvgnd|__fill_|__decap_|^spare_} "$master $name"]} {
      continue
    }
    set named [unit_of_name $name]
    if {$named ne ""} {
      dict set unit $name $named
      lappend frontier $inst
    }
  }

  # backward from every named cell through unnamed logic
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set owner [dict get $unit [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} {
            continue
          }
          set driver [$other getInst]
          set name [$driver getName]
          if {[dict exists $unit $name] || [is_register $driver] || [[$driver getMaster] isBlock]} {
            continue
          }
          if {[regexp {tapvpwrvgnd|__fill_|__decap_|^spare_} "[[$driver getMaster] getName] $name"]} {
            continue
          }
          dict set unit $name $owner
          lappend next $driver
        }
      }
    }
    set frontier $next
  }

  # forward, for logic that feeds only ports
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $unit $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {tapvpwrvgnd|__fill_|__decap_|^spare_} "[[$inst getMaster] getName] $name"]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set driver_name [[$other getInst] getName]
          if {[$other isOutputSignal] && [dict exists $unit $driver_name]} {
            dict set unit $name [dict get $unit $driver_name]
            set changed 1
            break
          }
        }
        if {[dict exists $unit $name]} {
          break
        }
      }
    }
  }
  return $unit
}

# area in um2 of each unit's standard cells
proc unit_areas {unit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create]
  dict for {name owner} $unit {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $areas $owner]} {
      set area [expr {$area + [dict get $areas $owner]}]
    }
    dict set areas $owner $area
  }
  return $areas
}

# the datapath band: between the macro rows where there are two, and between
# the middle row's macros where there are three
proc datapath_band {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set core [$block getCoreArea]
  set levels [lsort -integer [dict keys $rows]]
  if {[llength $levels] == 2} {
    set south [[lindex [dict get $rows [lindex $levels 0]] 0] getBBox]
    set north [[lindex [dict get $rows [lindex $levels 1]] 0] getBBox]
    return [list [$core xMin] [$south yMax] [$core xMax] [$north yMin]]
  }
  return [list [[macro_box *lb_mem1_0*] xMax] [[macro_box *lb_mem3_0*] yMax] \
    [[macro_box *lb_mem1_1*] xMin] [[macro_box *raw_mem0*] yMin]]
}

# region boxes in database units, a list of boxes by region
proc region_boxes {regions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [datapath_band] band_lx band_ly band_ux band_uy
  set boxes [dict create]
  foreach {name xspan yspan keys} $regions {
    if {[string match @* $name]} {
      continue
    }
    lassign $xspan x1 x2
    set x1 [expr {$x1 eq "" ? [$core xMin] : round($x1 * $dbu)}]
    set x2 [expr {$x2 eq "" ? [$core xMax] : round($x2 * $dbu)}]
    lassign $yspan share1 share2
    set y1 [expr {$band_ly + round($share1 * ($band_uy - $band_ly))}]
    set y2 [expr {$band_ly + round($share2 * ($band_uy - $band_ly))}]
    dict lappend boxes $name [list $x1 $y1 $x2 $y2]
  }
  return $boxes
}

proc boxes_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
  }
  return $area
}

# x of the centre of a region's boxes, weighted by area
proc boxes_centre_x {boxes} {
  set sum 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set sum [expr {$sum + ($x1 + $x2) / 2.0 * double($x2 - $x1) * ($y2 - $y1)}]
  }
  return [expr {round($sum / [boxes_area $boxes])}]
}

proc region_of_key {regions key} {
  foreach {name xspan yspan keys} $regions {
    foreach pattern $keys {
      if {[string match $pattern $key]} {
        return $name
      }
    }
  }
  return ""
}

# Region of every cell that has a key. The cells of a memory wrapper go with
# their macro's region (MACRO where the region list names none), and a key
# whose region is @load joins the region that most of its loads are in.
proc cell_regions {regions keys} {
  set block [ord::get_db_block]
  set result [dict create]
  set later {}
  dict for {name key} $keys {
    set region [region_of_key $regions $key]
    if {$region eq "@load"} {
      lappend later $name
    } elseif {$region ne ""} {
      dict set result $name $region
    }
  }
  set later [lsort -dictionary $later]
  foreach name $later {
    set votes [dict create]
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set sink_name [[$sink getInst] getName]
        if {[$sink isInputSignal] && [dict exists $result $sink_name] && [dict get $result $sink_name] ne "@free"} {
          dict incr votes [dict get $result $sink_name]
        }
      }
    }
    set best ""
    dict for {region count} $votes {
      if {$best eq "" || $count > [dict get $votes $best]} {
        set best $region
      }
    }
    if {$best eq ""} {
      error "no region for $name, whose loads are in none"
    }
    dict set result $name $best
  }
  return $result
}
