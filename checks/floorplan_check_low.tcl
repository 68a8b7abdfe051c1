# usage: CHECK_DB=placed.odb [CHECK_INTERFACE_DEF=flow/low_interface.def]
# [CHECK_REGIONS=flow/low_regions.tcl] [CHECK_UTILIZATION_MIN=43.5]
# [CHECK_UTILIZATION=47.0] [CHECK_DIE_HEIGHT=1110] [CHECK_BAND_DENSITY=65.0]
# in the layout tool, for the low outline. A session that already holds a
# design is checked as it stands.

set check_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $check_dir]
source [file join $check_dir floorplan_common.tcl]

proc check_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set utilization_min [check_setting CHECK_UTILIZATION_MIN 43.5]
set utilization_max [check_setting CHECK_UTILIZATION 47.0]
set die_height_bound [check_setting CHECK_DIE_HEIGHT 1110]
set band_bound [check_setting CHECK_BAND_DENSITY 65.0]
set interface_def [check_setting CHECK_INTERFACE_DEF [file join $repo_dir flow low_interface.def]]
set regions_file [check_setting CHECK_REGIONS [file join $repo_dir flow low_regions.tcl]]

# spacing of the macro grid, in um
set raw_channel 40.0
set column_channel 27.0
set end_strip 18.0
set outer_strip 18.0

# Problems of each item by name, for the test on a damaged copy. The detail
# of a passing item is its summary.
set item_problems [dict create]
proc report_item {item problems summary} {
  dict set ::item_problems $item $problems
  verdict $item [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] {, }] : $summary}]
}

set utilization [utilization]
set detail [format "%.2f %% of the free core, window %.2f to %.2f %%" $utilization $utilization_min $utilization_max]
report_item utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max ? {} : [list $detail]}] $detail

set die_height [expr {[$die dy] / double($dbu)}]
set detail [format "%.2f um high, bound %.2f um" $die_height $die_height_bound]
report_item "die height" [expr {$die_height <= $die_height_bound ? {} : [list $detail]}] $detail

# committed interface: macro places and signal pins
set interface_problems {}
set interface_macros [dict create]
set interface_pins [dict create]
if {[catch {open $interface_def} channel]} {
  lappend interface_problems "interface $interface_def unreadable"
} else {
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] || $def_units != $dbu} {
    lappend interface_problems "interface $interface_def not in this database's units"
  }
  foreach {match name x y orient} [regexp -all -inline \
      {\n\s*-\s+(\S+)\s+sky130_sram_2kbyte_1rw1r_32x512_8\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text] {
    dict set interface_macros [string map {\\ {}} $name] [list $x $y $orient]
  }
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start >= 0 && $end > $start} {
    foreach entry [split [string range $text $start+1 $end] ";"] {
      set entry [string trim $entry]
      if {![string match -* $entry]} {
        continue
      }
      if {![regexp {^-\s+(\S+)\s.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} \
            $entry -> name layer x1 y1 x2 y2 x y]} {
        lappend interface_problems "unread pin in $interface_def: [string range $entry 0 40]"
        continue
      }
      dict set interface_pins [string map {\\ {}} $name] \
        [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  if {[dict size $interface_macros] != 10} {
    lappend interface_problems "[dict size $interface_macros] macros in $interface_def"
  }
  if {[dict size $interface_pins] == 0} {
    lappend interface_problems "no signal pins in $interface_def"
  }
}

# macros: two rows of five, read edges facing the band, the raw pair in the
# north row's middle slot and one beside it
set problems $interface_problems
if {[llength $macros] != 10} {
  lappend problems "[llength $macros] macros"
}
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set rows [dict create south {} north {}]
foreach inst $macros {
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 < $core_centre_y ? "south" : "north"}]
  dict lappend rows $row $inst
}
dict for {row members} $rows {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  dict set rows $row $members
  if {[llength $members] != 5} {
    lappend problems "[llength $members] macros in the $row row"
  }
}
set orient_names {R0 N R90 W R180 S R270 E MX FS MY FN MXR90 FE MYR90 FW}
set grid [expr {round([$tech getManufacturingGrid])}]
set interface_compared 0
dict for {row members} $rows {
  set facing [expr {$row eq "south" ? "north" : "south"}]
  foreach inst $members {
    set name [$inst getName]
    set box [$inst getBBox]
    set read_edge [read_edge $inst]
    if {$read_edge ne $facing} {
      lappend problems "$name [$inst getOrient] reads $read_edge"
    }
    if {$row eq "south" && [$box yMin] - [$core yMin] < $outer_strip * $dbu} {
      lappend problems "$name [um [expr {[$box yMin] - [$core yMin]}]] um from the south core edge"
    }
    if {$row eq "north" && [$core yMax] - [$box yMax] < $outer_strip * $dbu} {
      lappend problems "$name [um [expr {[$core yMax] - [$box yMax]}]] um from the north core edge"
    }
    lassign [$inst getLocation] here_x here_y
    if {$here_x % $grid || $here_y % $grid} {
      lappend problems "$name off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[dict size $interface_macros]} {
      if {![dict exists $interface_macros $name]} {
        lappend problems "$name not in the interface"
      } else {
        lassign [dict get $interface_macros $name] x y orient
        set here_orient [dict get $orient_names [$inst getOrient]]
        if {$here_x != $x || $here_y != $y || $here_orient ne $orient} {
          lappend problems "$name at [um $here_x] [um $here_y] $here_orient, interface [um $x] [um $y] $orient"
        } else {
          incr interface_compared
        }
      }
    }
  }

  # row spacing: end strips and the channels between neighbours
  if {[llength $members] == 0} {
    continue
  }
  set first [lindex $members 0]
  set last [lindex $members end]
  if {[[$first getBBox] xMin] - [$core xMin] < $end_strip * $dbu} {
    lappend problems "[$first getName] [um [expr {[[$first getBBox] xMin] - [$core xMin]}]] um from the west core edge"
  }
  if {[$core xMax] - [[$last getBBox] xMax] < $end_strip * $dbu} {
    lappend problems "[$last getName] [um [expr {[$core xMax] - [[$last getBBox] xMax]}]] um from the east core edge"
  }
  foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    set raw [expr {[string match u_raw.* [$left getName]] && [string match u_raw.* [$right getName]]}]
    set need [expr {$raw ? $raw_channel : $column_channel}]
    if {$gap < $need * $dbu} {
      lappend problems "[um $gap] um between [$left getName] and [$right getName], [format %.2f $need] needed"
    }
  }
}
set north [dict get $rows north]
set raw_slots {}
foreach inst $macros {
  if {[string match u_raw.* [$inst getName]]} {
    lappend raw_slots [lsearch -exact $north $inst]
  }
}
set raw_slots [lsort -integer $raw_slots]
if {[llength $north] != 5 || [llength $raw_slots] != 2 || [lsearch $raw_slots -1] >= 0
    || [lindex $raw_slots 1] - [lindex $raw_slots 0] != 1 || [lsearch $raw_slots 2] < 0} {
  lappend problems "raw pair not in the north row's middle slot and one beside it"
}
lappend problems {*}[macro_overlaps $macros]
report_item macros [lsort -unique $problems] \
  "10 in two rows of five, read edges facing the band, raw pair in the north middle, $interface_compared at the interface's places"

# keep-outs: halos, soft blockages over every column channel
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set problems {}
foreach inst $macros {
  if {[$inst getHalo] eq "NULL"} {
    lappend problems "[$inst getName] has no halo"
  }
}
set channels 0
dict for {row members} $rows {
  foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
    set x1 [[$left getBBox] xMax]
    set x2 [[$right getBBox] xMin]
    set y1 [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]
    set y2 [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax])}]
    set found 0
    foreach box $soft {
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box dx] > 0.5 * ($x2 - $x1)
          && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
        set found 1
      }
    }
    if {$found} {
      incr channels
    } else {
      lappend problems "no soft blockage between [$left getName] and [$right getName]"
    }
  }
}
report_item keep-outs $problems "$channels column channels softly blocked, halos on every macro"

# datapath band and placement regions, from the placement's own procs
source [file join $repo_dir flow units.tcl]
set band_problems {}
set band {}
set region_boxes {}
if {[catch {source $regions_file} message]} {
  lappend band_problems "regions file $regions_file: $message"
} elseif {[catch {set band [datapath_band]; set region_boxes [region_boxes $place_regions]} message]} {
  lappend band_problems "no datapath band: $message"
  set band {}
}

# pins: each at the interface's layer, shape and place, and each group on its edge
set problems $interface_problems
set counts [dict create north 0 south 0 west 0]
set raw [list [find_macro *raw_mem0*] [find_macro *raw_mem1*]]
if {[lsearch $raw ""] >= 0} {
  lappend problems "no single raw macro to place the north pins against"
  set raw {}
} else {
  set north_lx [expr {min([[[lindex $raw 0] getBBox] xMin], [[[lindex $raw 1] getBBox] xMin])}]
  set north_ux [expr {max([[[lindex $raw 0] getBBox] xMax], [[[lindex $raw 1] getBBox] xMax])}]
}
set south_lx ""
set south_ux ""
set supply_edges [dict create]
set compared 0
set corner_pins {}
# a pin this near the south or north edge stands in a corner (um)
set corner_reach [expr {round([check_setting CHECK_CORNER_REACH 1.0] * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set group [port_group $name]
  if {$group eq ""} {
    lappend problems "$name in no group"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  if {$group ne "supply"} {
    dict incr counts $group
    if {[llength $boxes] != 1} {
      lappend problems "$name has [llength $boxes] pin shapes"
    }
    if {[dict size $interface_pins]} {
      set box [lindex $boxes 0]
      set here [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![dict exists $interface_pins $name]} {
        lappend problems "$name not in the interface"
      } elseif {$here ne [dict get $interface_pins $name]} {
        lassign $here layer x1 y1 x2 y2
        lassign [dict get $interface_pins $name] old_layer old_x1 old_y1 old_x2 old_y2
        lappend problems "$name on $layer at [um $x1] [um $y1] [um $x2] [um $y2],\
          interface $old_layer at [um $old_x1] [um $old_y1] [um $old_x2] [um $old_y2]"
      } else {
        incr compared
      }
    }
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [box_edge $box $die inside]
    switch $group {
      north {
        if {$edge ne "north" || ($raw ne {} && (![inside [$box xMin] $north_lx $north_ux] || ![inside [$box xMax] $north_lx $north_ux]))} {
          lappend problems "$name at [um $x] [um $y] not on the north edge over the raw pair"
        }
      }
      south {
        if {$edge ne "south"} {
          lappend problems "$name at [um $x] [um $y] not on the south edge"
        }
        set south_lx [expr {$south_lx eq "" ? [$box xMin] : min($south_lx, [$box xMin])}]
        set south_ux [expr {$south_ux eq "" ? [$box xMax] : max($south_ux, [$box xMax])}]
      }
      west {
        if {$edge ne "west" || $layer ne "met3"} {
          lappend problems "$name at [um $x] [um $y] on $layer, not on met3 at the west edge"
        } elseif {[$box yMin] - [$die yMin] <= $corner_reach || [$die yMax] - [$box yMax] <= $corner_reach} {
          # a corner pin of release 3.0 keeps its corner, so that each edge
          # keeps its order from it; the interface holds its place
          lappend corner_pins $name
        } elseif {$band ne {} && ![inside $y [lindex $band 1] [lindex $band 3]]} {
          lappend problems "$name at [um $x] [um $y] outside the band"
        }
      }
      supply {
        if {$layer ne "met5" || $edge ni {west east}} {
          lappend problems "$name pin at [um $x] [um $y] on $layer, on the $edge edge"
        }
        dict lappend supply_edges $name $edge
      }
    }
  }
}
foreach name [dict keys $interface_pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend problems "interface pin $name is no port"
  }
}
foreach net_name {VPWR VGND} {
  set edges [expr {[dict exists $supply_edges $net_name] ? [lsort -unique [dict get $supply_edges $net_name]] : {}}]
  if {[lsearch $edges west] < 0 || [lsearch $edges east] < 0} {
    lappend problems "$net_name enters on [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
  }
}

# the Bayer pins within one column channel of the south row
set south_channel ""
if {$south_lx ne ""} {
  set best_overlap 0
  set members [dict get $rows south]
  foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
    set x1 [[$left getBBox] xMax]
    set x2 [[$right getBBox] xMin]
    set overlap [expr {min($x2, $south_ux) - max($x1, $south_lx)}]
    if {$south_channel eq "" || $overlap > $best_overlap} {
      set south_channel [list $x1 $x2]
      set best_overlap $overlap
    }
  }
  if {$south_channel eq ""} {
    lappend problems "no south column channel for the Bayer pins"
  } elseif {$south_lx < [lindex $south_channel 0] || $south_ux > [lindex $south_channel 1]} {
    lappend problems "Bayer pins from [um $south_lx] to [um $south_ux] um,\
      beyond the south channel from [um [lindex $south_channel 0]] to [um [lindex $south_channel 1]] um"
  }
}
report_item pins [lsort -unique $problems] \
  "north [dict get $counts north], south [dict get $counts south], west [dict get $counts west]\
    ([llength $corner_pins] in a corner[expr {[llength $corner_pins] ? ": [join $corner_pins {, }]" : ""}]),\
    $compared at the interface's places, supplies west and east"

dict set item_problems scan [check_scan]
dict set item_problems layers [check_layers]

# cell density in each placement region and in the whole band
set problems $band_problems
set densities {}
if {$band ne {}} {
  set areas [dict create]
  dict for {name boxes} [dict merge $region_boxes [dict create band [list $band]]] {
    set covered 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      foreach region_box $boxes {
        lassign $region_box x1 y1 x2 y2
        set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
        set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
        if {$dx > 0 && $dy > 0} {
          set covered [expr {$covered + double($dx) * $dy}]
        }
      }
    }
    set density [expr {100.0 * $covered / [boxes_area $boxes]}]
    lappend densities [format "%s %.2f %%" $name $density]
    if {$density > $band_bound} {
      lappend problems [format "%s at %.2f %%" $name $density]
    }
  }
}
report_item regions $problems "[join $densities {, }], bound [format %.2f $band_bound] %"

finish_check
