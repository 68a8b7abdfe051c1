# usage: CHECK_DB=placed.odb CHECK_UTILIZATION=47.0 [CHECK_BAND_DENSITY=65.0] in the
# layout tool. A session that already holds a design is checked as it stands.

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}
if {![info exists ::env(CHECK_UTILIZATION)]} {
  error "floorplan check: CHECK_UTILIZATION gives the utilization bound in percent"
}
set utilization_bound $::env(CHECK_UTILIZATION)
set band_bound 65.0
if {[info exists ::env(CHECK_BAND_DENSITY)]} {
  set band_bound $::env(CHECK_BAND_DENSITY)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set fill_patterns {*__fill_* *__decap_* *__lpflow_decapkapwr_*}
set failures {}

proc verdict {item ok detail} {
  if {$ok} {
    puts [format "PASS  %-12s %s" $item $detail]
  } else {
    puts [format "FAIL  %-12s %s" $item $detail]
    lappend ::failures $item
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc inside {value low high} {
  return [expr {$value >= $low && $value <= $high}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# macros by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
proc find_macro {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# utilization: standard cells but fill and decap, over the core less the macros
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set fill 0
  foreach pattern $fill_patterns {
    if {[string match $pattern [$master getName]]} {
      set fill 1
    }
  }
  if {!$fill} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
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
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match {dout1*} [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
  }
  set read_y [expr {$sum / max($count, 1)}]
  set read_edge [expr {abs($read_y - [$box yMin]) < abs($read_y - [$box yMax]) ? "south" : "north"}]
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
foreach a $macros {
  foreach b $macros {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {$a ne $b && [$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin]
        && [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin]} {
      lappend problems "[$a getName] overlaps [$b getName]"
    }
  }
}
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
proc port_group {name} {
  foreach {group patterns} {
    north {pix_clk pix_rst_n rdo_*}
    south {bay_*}
    west {apb_* test_mode scan_en scan_in* scan_out*}
    supply {VPWR VGND}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}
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
      set edge ""
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      }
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

# scan: trace each chain from its input port
proc is_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]
}
proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]
}
proc buffer_kind {master_name} {
  if {[regexp {__(clkinv(lp)?|inv|bufinv)_[0-9]+$} $master_name]} {
    return inverter
  }
  if {[regexp {__(clkbuf|buf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master_name]} {
    return buffer
  }
  return ""
}

# back from a net to the input port that drives it: through buffers and
# inverter pairs, and for clocks through any single-input cell and clock gates
proc source_port {net {clock 0}} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$clock || $inversions % 2 == 0 ? [$bterm getName] : "inverted [$bterm getName]"}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {$clock && [$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1 && ($clock || [buffer_kind $master_name] ne "")} {
      if {[buffer_kind $master_name] eq "inverter"} {
        incr inversions
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# forward from a net to the pins and ports that it reaches through buffers and inverters
proc loads_through_buffers {net} {
  set iterms {}
  set bterms [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_kind [[$inst getMaster] getName]] ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [loads_through_buffers [$output getNet]] more_iterms more_bterms
          lappend iterms {*}$more_iterms
          lappend bterms {*}$more_bterms
        }
      }
    } else {
      lappend iterms $iterm
    }
  }
  return [list $iterms $bterms]
}

proc flop_clock {inst} {
  global clock_of
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  set net [$pin getNet]
  if {![info exists clock_of($net)]} {
    set clock_of($net) [source_port $net 1]
  }
  return $clock_of($net)
}

set problems {}
set all_flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend problems "[$inst getName] is no scan flop"
  } elseif {[is_scan_flop $inst]} {
    incr all_flops
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      lappend problems "[$inst getName] shift enable not on scan_en"
    }
  } elseif {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      lappend problems "clock gate [$inst getName] test enable not on scan_en"
    }
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    lappend problems "clock gate [$inst getName] has no test enable"
  }
}
set on_chain [dict create]
set lengths {}
set ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend problems "no scan ports for chain $chain"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set expected [expr {$chain == 7 ? "apb_clk" : "pix_clk"}]
  while {$net ne "NULL"} {
    lassign [loads_through_buffers $net] iterms bterms
    if {[lsearch -exact $bterms $scan_out] >= 0} {
      break
    }

    # chain end gated by test_mode toward its port
    set gated 0
    foreach iterm $iterms {
      set gate [$iterm getInst]
      if {[$gate getName] eq "scan_out_gate_$chain" && [[$iterm getMTerm] getName] eq "A"} {
        set gate_out [[$gate findITerm X] getNet]
        set mode_net [[$gate findITerm B] getNet]
        if {$gate_out ne "NULL" && $mode_net ne "NULL"} {
          lassign [loads_through_buffers $gate_out] - gate_bterms
          if {[lsearch -exact $gate_bterms $scan_out] >= 0} {
            set gated 1
          }
        }
      }
    }
    if {$gated} {
      break
    }

    set next {}
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$iterm getInst]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      lappend problems "chain $chain has [llength $next] next flops after $length"
      set net NULL
      break
    }
    set last [lindex $next 0]
    if {[dict exists $on_chain $last]} {
      lappend problems "chain $chain meets [$last getName] again"
      set net NULL
      break
    }
    dict set on_chain $last $chain
    incr length
    if {[flop_clock $last] ne $expected} {
      lappend problems "chain $chain holds [$last getName] on [flop_clock $last]"
    }
    set net [[$last findITerm Q] getNet]
  }
  if {$net eq "NULL"} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend problems "chain $chain ends on [$last getName]"
  }
  lappend lengths $length
}
if {[dict size $on_chain] != $all_flops} {
  lappend problems "[expr {$all_flops - [dict size $on_chain]}] flops on no chain"
}
if {[llength $lengths] == 8} {
  set pix_lengths [lrange $lengths 0 6]
  set shortest [tcl::mathfunc::min {*}$pix_lengths]
  set longest [tcl::mathfunc::max {*}$pix_lengths]
  if {$longest > 1.05 * $shortest} {
    lappend problems "pixel chains from $shortest to $longest flops"
  }
}
verdict scan [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] {, }] \
    : "8 chains of [join $lengths /] flops, all $all_flops flops stitched"}]

# routing layers
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict layers [expr {$low eq "met1" && $high eq "met4"}] "signals on $low to $high"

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

if {[llength $failures]} {
  puts "floorplan check: FAIL ([join $failures {, }])"
} else {
  puts "floorplan check: PASS"
}
if {![info exists ::floorplan_check_keep_session]} {
  exit [expr {[llength $failures] > 0}]
}
