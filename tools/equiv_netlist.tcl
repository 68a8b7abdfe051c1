# usage: laypnr -exit tools/equiv_netlist.tcl with EQUIV_DB (placed .odb), EQUIV_NETLIST
# (the placed netlist), EQUIV_CANDIDATE (its copy without scan outputs) and, for the
# damaged copy, EQUIV_BAD_CANDIDATE.

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]
write_verilog $::env(EQUIV_NETLIST)

# The reference ties scan_out to 0 and the stitched chains drive it, so both
# sides lose the port and the proof holds with scan_en at 0.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_CANDIDATE)

if {![info exists ::env(EQUIV_BAD_CANDIDATE)]} {
  exit
}

# damaged copy: the first two-input AND, OR, NAND or NOR in the read data path of
# the register file turned into its dual
array set dual {and2 or2 or2 and2 nand2 nor2 nor2 nand2}
set db [ord::get_db]
set queue {}
foreach inst [$block getInsts] {
  if {[string match {u_regs.prdata*} [$inst getName]]} {
    lappend queue [[$inst findITerm D] getNet]
  }
}
set seen [dict create]
set victim ""
while {[llength $queue] && $victim eq ""} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(sky130_fd_sc_hd__)(n?and2|n?or2)(_[0-9]+)$} $master_name -> prefix function drive]} {
      set other [$db findMaster $prefix$dual($function)$drive]
      if {$other ne "NULL"} {
        set victim $inst
        break
      }
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
if {$victim eq ""} {
  error "equiv: no gate to damage in the read data path"
}
puts "damaged: [$victim getName] [[$victim getMaster] getName] -> [$other getName]"
$victim swapMaster $other
write_verilog $::env(EQUIV_BAD_CANDIDATE)
