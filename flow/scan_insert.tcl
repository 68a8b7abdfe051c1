source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# scan equivalents: the same cell with an s in front, at the same drive
set swaps {}
set missing {}
set gates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__sdlclkp_[0-9]+$} $master_name]} {
    lappend gates $inst
    continue
  }
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+|dlclkp_[0-9]+)$} $master_name -> prefix cell]} {
    continue
  }
  set scan_master [$db findMaster ${prefix}s$cell]
  if {$scan_master eq "NULL"} {
    lappend missing "[$inst getName] ($master_name)"
  } else {
    lappend swaps $inst $scan_master
  }
}
if {[llength $missing]} {
  puts "no scan equivalent for [llength $missing] cells:"
  foreach line $missing {
    puts "  $line"
  }
  error "scan_insert: cells without a scan equivalent"
}

# Masters with other pin sets cannot be swapped in place, so each flop is
# rebuilt under its own name with its connections.
set tally [dict create]
foreach {inst scan_master} $swaps {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}.unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_insert: [$scan_master getName] has no pin $pin of $old_master"
    }
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  if {[string match *dlclkp* [$scan_master getName]]} {
    lappend gates $scan_inst
  } else {
    [$scan_inst findITerm SCE] connect $scan_enable
  }
  dict incr tally "$old_master -> [$scan_master getName]"
}
dict for {pair count} $tally {
  puts [format "%6d  %s" $count $pair]
}

# clock gates open in shift; what drove their test enable before goes if unloaded
set rewired 0
foreach gate $gates {
  set test_enable [$gate findITerm SCE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr rewired
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unloaded [$iterm getInst]
      }
    }
  }
}
puts "clock gates: [llength $gates], test enable rewired on $rewired"

# the shift data inputs stay open until the chains are stitched
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "scan flip-flops: $flops"

global_connect
write_db $build_dir/3_scan.odb
