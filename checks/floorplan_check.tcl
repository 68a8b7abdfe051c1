# usage: CHECK_DB=placed.odb CHECK_UTILIZATION=47.0 [CHECK_BAND_DENSITY=65.0] in the
# layout tool. A session that already holds a design is checked as it stands.

source [file join [file dirname [file normalize [info script]]] floorplan_common.tcl]

if {![info exists ::env(CHECK_UTILIZATION)]} {
  error "floorplan check: CHECK_UTILIZATION gives the utilization bound in percent"
}
set utilization_bound $::env(CHECK_UTILIZATION)
set band_bound 65.0
if {[info exists ::env(CHECK_BAND_DENSITY)]} {
  set band_bound $::env(CHECK_BAND_DENSITY)
}

# utilization: standard cells but fill and decap, over the core less the macros
set utilization [utilization]
verdict utilization [expr {$utilization <= $utilization_bound}] \
  [format "%.2f %% of the free core, bound %.2f %%" $utilization $utilization_bound]

# macros: slot on the 3 by 4 grid, read edge, manufacturing grid
set slots {
  *lb_mem0_0*  2 0 south
  *raw_mem0*   2 1 south
  *raw_mem1*   2 2 south
  *lb_mem0_1*  2 3 south
  *lb_mem1_0*  1 0 any
  *lb_mem1_1*  1 3 any
  *lb_mem2_0*  0 0 north
  *lb_mem3_0*  0 1 north
  *lb_mem3_1*  0 2 north
  *lb_mem2_1*  0 3 north
}
set grid [expr {round([$tech getManufacturingGrid])}]
set problems {}
if {[llength $macros] != 10} {
  lappend problems "[llength $macros] macros"
}
foreach {pattern row column facing} $slots {
  set inst [find_macro $pattern]
  if {$inst eq ""} {
    lappend problems "no single macro $pattern"
    continue
  }
  set box [$inst getBBox]
  set found_column [expr {int(4.0 * (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / [$core dx])}]
  set found_row [expr {int(3.0 * (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / [$core dy])}]
  if {$found_row != $row || $found_column != $column} {
    lappend problems "$pattern in row $found_row column $found_column"
  }
  if {![inside [$box xMin] [$core xMin] [$core xMax]] || ![inside [$box xMax] [$core xMin] [$core xMax]]
      || ![inside [$box yMin] [$core yMin] [$core yMax]] || ![inside [$box yMax] [$core yMin] [$core yMax]]} {
    lappend problems "$pattern outside the core"
  }
  set read_edge [read_edge $inst]
  if {$facing ne "any" && $read_edge ne $facing} {
    lappend problems "$pattern [$inst getOrient] reads $read_edge"
  }
  set location [$inst getLocation]
  if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
    lappend problems "$pattern off the manufacturing grid"
  }
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    lappend problems "$pattern is [$inst getPlacementStatus]"
  }
}
# A later revision keeps the base revision's macro places and orientations.
set base_def [expr {[info exists ::env(CHECK_BASE_DEF)] ? $::env(CHECK_BASE_DEF) : ""}]
set base_compared 0
if {$base_def ne ""} {
  set base_macros {}
  if {[file readable $base_def]} {
    set channel [open $base_def]
    set text [read $channel]
    close $channel
    foreach {match name x y orient} [regexp -all -inline \
        {\n\s*-\s+(\S+)\s+sky130_sram_2kbyte_1rw1r_32x512_8\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text] {
      dict set base_macros [string map {\\ {}} $name] [list $x $y $orient]
    }
  }
  if {[dict size $base_macros] != 10} {
    lappend problems "[dict size $base_macros] macros read from $base_def"
  }
  set orient_names {R0 N R90 W R180 S R270 E MX FS MY FN MXR90 FE MYR90 FW}
  foreach inst $macros {
    set name [$inst getName]
    if {![dict exists $base_macros $name]} {
      lappend problems "$name not in the base revision"
      continue
    }
    lassign [dict get $base_macros $name] x y orient
    lassign [$inst getLocation] here_x here_y
    if {$here_x != $x || $here_y != $y || [dict get $orient_names [$inst getOrient]] ne $orient} {
      lappend problems "$name at [um $here_x] [um $here_y] [$inst getOrient], base [um $x] [um $y] $orient"
    } else {
      incr base_compared
    }
  }
}
lappend problems {*}[macro_overlaps $macros]
verdict macros [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lsort -unique $problems] {, }] : "10 in their slots, read edges facing the band[expr {$base_compared ? ", as in the base revision" : ""}]"}]

# keep-outs: halos, hard blockages on edge strips too narrow for taps,
# soft blockages at the four row-channel mouths
set min_strip [expr {14 * $dbu}]
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
set problems {}
set strips {}
foreach inst $macros {
  if {[$inst getHalo] eq "NULL"} {
    lappend problems "[$inst getName] has no halo"
  }
  set box [$inst getBBox]
  set sides [list \
    [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]] \
    [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]] \
    [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] \
    [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]]
  foreach side $sides {
    lassign $side x1 y1 x2 y2
    if {$x2 - $x1 > 0 && $y2 - $y1 > 0 && min($x2 - $x1, $y2 - $y1) < $min_strip} {
      lappend strips $side
      set covered 0
      foreach blocked $hard {
        if {[$blocked xMin] <= $x1 && [$blocked yMin] <= $y1 && [$blocked xMax] >= $x2 && [$blocked yMax] >= $y2} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend problems "open strip beside [$inst getName]"
      }
    }
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend problems "[$inst getName] in an edge strip"
    }
  }
}
set west_column [list [find_macro *lb_mem2_0*] [find_macro *lb_mem1_0*] [find_macro *lb_mem0_0*]]
set east_column [list [find_macro *lb_mem2_1*] [find_macro *lb_mem1_1*] [find_macro *lb_mem0_1*]]
set mouths 0
if {[lsearch $west_column ""] < 0 && [lsearch $east_column ""] < 0} {
  foreach column [list $west_column $east_column] edge {west east} {
    foreach lower [lrange $column 0 1] upper [lrange $column 1 2] {
      set y1 [[$lower getBBox] yMax]
      set y2 [[$upper getBBox] yMin]
      set found 0
      foreach box $soft {
        set touches [expr {$edge eq "west" ? [$box xMin] <= [$core xMin] : [$box xMax] >= [$core xMax]}]
        if {$touches && [$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box dy] > 0.5 * ($y2 - $y1)} {
          set found 1
        }
      }
      if {$found} {
        incr mouths
      } else {
        lappend problems "no soft blockage at the $edge mouth above [$lower getName]"
      }
    }
  }
}
verdict keep-outs [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] {, }] \
    : "[llength $strips] edge strips blocked, $mouths mouths softly blocked, halos on every macro"}]

# pins: each group on its edge, west pins only at the row-channel mouths and corners
set problems {}
set counts [dict create north 0 south 0 west 0 supply 0]
foreach pattern {*raw_mem0* *raw_mem1* *lb_mem3_0* *lb_mem3_1*} {
  if {[find_macro $pattern] eq ""} {
    verdict pins 0 "no single macro $pattern to place the pins against"
    error "floorplan check: macros missing"
  }
}
set north_lx [expr {min([[[find_macro *raw_mem0*] getBBox] xMin], [[[find_macro *raw_mem1*] getBBox] xMin])}]
set north_ux [expr {max([[[find_macro *raw_mem0*] getBBox] xMax], [[[find_macro *raw_mem1*] getBBox] xMax])}]
set south_lx [[[find_macro *lb_mem3_0*] getBBox] xMax]
set south_ux [[[find_macro *lb_mem3_1*] getBBox] xMin]
set supply_edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set group [port_group $name]
  if {$group eq ""} {
    lappend problems "$name in no group"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [box_edge $box $die ""]
      switch $group {
        north {
          if {$edge ne "north" || ![inside $x $north_lx $north_ux]} {
            lappend problems "$name at [um $x] [um $y] not over the raw row buffer"
          }
        }
        south {
          if {$edge ne "south" || ![inside $x $south_lx $south_ux]} {
            lappend problems "$name at [um $x] [um $y] not between lb3_0 and lb3_1"
          }
        }
        west {
          if {$edge ne "west" || $layer ne "met3"} {
            lappend problems "$name at [um $x] [um $y] on $layer not on the west edge"
          }
          foreach inst $west_column {
            if {$inst ne "" && [inside $y [[$inst getBBox] yMin] [[$inst getBBox] yMax]]} {
              lappend problems "$name beside [$inst getName]"
            }
          }
        }
        supply {
          if {$layer ne "met5" || ($edge ne "west" && $edge ne "east")} {
            lappend problems "$name pin at [um $x] [um $y] on $layer"
          }
          dict lappend supply_edges $name $edge
        }
      }
    }
  }
  dict incr counts $group
}
foreach net_name {VPWR VGND} {
  set edges [expr {[dict exists $supply_edges $net_name] ? [lsort -unique [dict get $supply_edges $net_name]] : {}}]
  if {$edges ne {east west}} {
    lappend problems "$net_name enters on [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
  }
}
verdict pins [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] {, }] \
    : "north [dict get $counts north], south [dict get $counts south], west [dict get $counts west], supplies west and east"}]

check_scan
check_layers

# centre band: between the middle-row macros and between the outer rows
set band_ok 0
set detail "band macros missing"
if {[find_macro *lb_mem1_0*] ne "" && [find_macro *lb_mem1_1*] ne "" && [find_macro *lb_mem3_0*] ne "" && [find_macro *raw_mem0*] ne ""} {
  set band_lx [[[find_macro *lb_mem1_0*] getBBox] xMax]
  set band_ux [[[find_macro *lb_mem1_1*] getBBox] xMin]
  set band_ly [[[find_macro *lb_mem3_0*] getBBox] yMax]
  set band_uy [[[find_macro *raw_mem0*] getBBox] yMin]
  set band_cells 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $band_ux) - max([$box xMin], $band_lx)}]
    set dy [expr {min([$box yMax], $band_uy) - max([$box yMin], $band_ly)}]
    if {$dx > 0 && $dy > 0} {
      set band_cells [expr {$band_cells + double($dx) * $dy}]
    }
  }
  set band_density [expr {100.0 * $band_cells / (double($band_ux - $band_lx) * ($band_uy - $band_ly))}]
  set band_ok [expr {$band_density <= $band_bound}]
  set detail [format "%.2f %% of %s by %s um, bound %.2f %%" $band_density \
    [um [expr {$band_ux - $band_lx}]] [um [expr {$band_uy - $band_ly}]] $band_bound]
}
verdict band $band_ok $detail

finish_check
