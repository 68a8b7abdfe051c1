# A session that already holds a design is checked as it stands.

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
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

# Utilization in percent: standard cells but fill and decap, over the core
# less the macros. The counted cells are left in the global cells.
proc utilization {} {
  set cell_area 0.0
  set macro_area 0.0
  set ::cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set fill 0
    foreach pattern $::fill_patterns {
      if {[string match $pattern [$master getName]]} {
        set fill 1
      }
    }
    if {!$fill} {
      set cell_area [expr {$cell_area + $area}]
      lappend ::cells $inst
    }
  }
  set free_area [expr {double([$::core dx]) * [$::core dy] - $macro_area}]
  return [expr {100.0 * $cell_area / $free_area}]
}

# scan chain tracing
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

# scan: trace each chain from its input port
proc check_scan {} {
  set block $::block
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
  return $problems
}

# routing layers
proc check_layers {} {
  set low [[$::tech findRoutingLayer [$::block getMinRoutingLayer]] getName]
  set high [[$::tech findRoutingLayer [$::block getMaxRoutingLayer]] getName]
  verdict layers [expr {$low eq "met1" && $high eq "met4"}] "signals on $low to $high"
  return [expr {$low eq "met1" && $high eq "met4" ? {} : [list "signals on $low to $high"]}]
}

proc finish_check {} {
  if {[llength $::failures]} {
    puts "floorplan check: FAIL ([join $::failures {, }])"
  } else {
    puts "floorplan check: PASS"
  }
  if {![info exists ::floorplan_check_keep_session]} {
    exit [expr {[llength $::failures] > 0}]
  }
}

# the edge that each port group stands on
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

# the edge, south or north, of a macro that its read data pins (dout1) are
# nearer to
proc read_edge {inst} {
  set box [$inst getBBox]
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
  return [expr {abs($read_y - [$box yMin]) < abs($read_y - [$box yMax]) ? "south" : "north"}]
}

# the die edge that a pin's box touches, west and east first, or none
proc box_edge {box die none} {
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return $none
}

# a problem for each ordered pair of macros whose boxes overlap
proc macro_overlaps {macros} {
  set problems {}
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
  return $problems
}
