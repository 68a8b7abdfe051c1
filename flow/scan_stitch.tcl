source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/4_gplace.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pix_chains 7
set apb_chain 7

# clock roots: back through buffers, inverters and clock gates to a port
proc clock_root {net} {
  global root_of
  set walked {}
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists root_of($net)]} {
      set root $root_of($net)
      break
    }
    lappend walked $net
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set root $port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match *dlclkp* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  foreach net $walked {
    set root_of($net) $root
  }
  return $root
}

set chain_flops(pix_clk) {}
set chain_flops(apb_clk) {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set root [clock_root [$clock_pin getNet]]
  if {[info exists chain_flops($root)]} {
    lappend chain_flops($root) $inst
  } else {
    lappend unclocked "[$inst getName] ($root)"
  }
}
if {[llength $unclocked]} {
  puts "flip-flops on no known clock:"
  foreach line [lrange $unclocked 0 19] {
    puts "  $line"
  }
  error "scan_stitch: [llength $unclocked] flip-flops off pix_clk and apb_clk"
}

# Order by a serpentine over horizontal bands, about as tall as the spacing
# of the flip-flops, so that each chain covers a compact stretch of bands.
proc serpentine {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu)
                  * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
  set band [expr {max(10.0 * $dbu, sqrt(2.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach flop $flops x $xs y $ys {
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage, nor on a flop whose
# output already drives a port: the scan output joins the last flop's net.
proc unfit_end {flop} {
  if {[string match *stage1* [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc fix_end {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![unfit_end [lindex $flops $index]]} {
      set last [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $last]]
    }
  }
  error "scan_stitch: no flop can end the chain"
}

set ordered [serpentine $chain_flops(pix_clk)]
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $pix_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $pix_chains}]
  set chains($chain) [fix_end [lrange $ordered $start [expr {$end - 1}]]]
  set start $end
}
set chains($apb_chain) [fix_end [serpentine $chain_flops(apb_clk)]]

# stitch
set test_mode_net [[$block findBTerm test_mode] getNet]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  set flops $chains($chain)
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  set length 0
  set last ""
  foreach flop $flops {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $previous
    set box [$flop getBBox]
    if {$last ne ""} {
      set last_box [$last getBBox]
      incr length [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
    }
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName].scan_q"]
      $output connect $previous
    }
    set last $flop
  }

  set old_net [$scan_out getNet]
  set drivers {}
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    $scan_out disconnect
    if {[llength $drivers] == 0 && [llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    foreach driver $drivers {
      remove_if_unloaded $driver
    }
  }
  # the interface holds scan outputs at 0 in function, so each chain end
  # reaches its port through an and gate opened by test_mode
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gate_net [odb::dbNet_create $block "scan_out_gate_$chain.x"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gate_net
  $gate setLocation [lindex [$last getLocation] 0] [lindex [$last getLocation] 1]
  $gate setPlacementStatus PLACED
  $scan_out connect $gate_net

  puts [format "chain %d: %5d flops, %8.0f um between flops, ends on %s" $chain [llength $flops] \
    [expr {$length / double($dbu)}] [$last getName]]
}

# every flop on a chain
set open 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]
      && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "scan_stitch: $open flip-flops left off the chains"
}

write_db $build_dir/5_stitch.odb
