# usage: CHECK_DB=placed.odb with the layout's environment, in the layout tool. A
# session that already holds a design is checked as it stands.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

if {[ord::get_db_block] eq "NULL"} {
  read_libraries
  read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc verdict {item ok detail} {
  if {$ok} {
    puts [format "PASS  %-12s %s" $item $detail]
  } else {
    puts [format "FAIL  %-12s %s" $item $detail]
    lappend ::failures $item
  }
}

proc summary {problems passed} {
  if {[llength $problems] == 0} {
    return $passed
  }
  set shown [join [lrange $problems 0 5] {, }]
  if {[llength $problems] > 6} {
    append shown " and [expr {[llength $problems] - 6}] more"
  }
  return $shown
}

proc overlaps {a b} {
  return [expr {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]}]
}

# constraints
# Every message below counts as a constraint that matches nothing: an instance,
# clock, library cell, net, pin or port not found (STA-0349, STA-0351, STA-0354,
# STA-0361, STA-0363, STA-0366), a command left with an empty list (STA-0473),
# and one that names nothing (STA-9730). Any other warning or error while the
# file is read fails as well.
set nothing_codes {STA-0349 STA-0351 STA-0354 STA-0361 STA-0363 STA-0366 STA-0473 STA-9730}
utl::teeStringBegin
set sdc_failed [catch {read_sdc $sdc_file} sdc_error]
set sdc_log [utl::teeStringEnd]
set problems {}
set unmatched 0
foreach line [split $sdc_log \n] {
  if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\] (.*)$} $line -> level code text]} {
    if {[lsearch -exact $nothing_codes $code] >= 0} {
      incr unmatched
    }
    lappend problems "$code $text"
  }
}
if {$sdc_failed} {
  lappend problems "read_sdc stopped: $sdc_error"
}
verdict constraints [expr {[llength $problems] == 0}] \
  [summary $problems "[file tail $sdc_file] read with no warning"]
if {$unmatched} {
  puts "      $unmatched of these match nothing in the design"
}

# endpoints and clocks
# The asynchronous resets have no input delay. They carry set_max_delay to
# every register they reach instead.
set async_inputs {pix_rst_n apb_rst_n}
utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
set problems {}
set category ""
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*?)\.?$} $line -> category]} {
    continue
  }
  if {$category ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
    if {[string match "input port*set_input_delay" $category] && [lsearch -exact $async_inputs $name] >= 0} {
      continue
    }
    lappend problems "$name ($category)"
  }
}

# The unconstrained group is listed only for endpoints named with -to. Cell
# outputs that drive nothing (open macro and adder pins) are left out.
set endpoints {}
foreach pin [sta::endpoints] {
  if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
    lappend endpoints $pin
  }
}
utl::redirectStringBegin
report_checks -unconstrained -path_delay max -format end -group_path_count 1000000 -to $endpoints
set paths_log [utl::redirectStringEnd]
set group ""
foreach line [split $paths_log \n] {
  if {[regexp {^\S+ group (.+)$} $line -> group]} {
    continue
  }
  if {$group eq "unconstrained" && [regexp {^(\S+) \(} $line -> endpoint]} {
    lappend problems "$endpoint (no required time)"
  }
}
verdict endpoints [expr {[llength $problems] == 0}] \
  [summary [lsort -unique $problems] "[llength $endpoints] endpoints timed, every register clocked"]

# macros: inside the core, on the grid, clear of other macros, rows and cells
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      lappend problems "$name off the [expr {double($grid) / $dbu}] um grid"
      break
    }
  }
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps $box [$row getBBox]]} {
      incr rows
    }
  }
  if {$rows} {
    lappend problems "$name over $rows rows"
  }
}
set macro_boxes {}
set covered [dict create]
foreach macro $macros {
  set box [$macro getBBox]
  lappend macro_boxes [list [$macro getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]
  foreach macro_box $macro_boxes {
    lassign $macro_box name mlx mly mux muy
    if {$ux > $mlx && $mux > $lx && $uy > $mly && $muy > $ly} {
      dict incr covered $name
    }
  }
}
dict for {name count} $covered {
  lappend problems "$count cells under $name"
}
verdict macros [expr {[llength $problems] == 0}] \
  [summary $problems "[llength $macros] inside the core, on the grid, clear of rows, cells and each other"]

# supplies: every supply pin on its net, both grids whole
set problems {}
set supply_pins 0
foreach {net_name sig_type} {VPWR POWER VGND GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend problems "no net $net_name"
  } elseif {![$net isSpecial] || [$net getSigType] ne $sig_type} {
    lappend problems "$net_name is not a special $sig_type net"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set sig_type [[$iterm getMTerm] getSigType]
    if {$sig_type ne "POWER" && $sig_type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set expected [expr {$sig_type eq "POWER" ? "VPWR" : "VGND"}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] open"
    } elseif {[$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
foreach net_name {VPWR VGND} {
  if {[$block findNet $net_name] eq "NULL"} {
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend problems "$net_name grid broken ($message)"
  }
}
verdict supplies [expr {[llength $problems] == 0}] \
  [summary $problems "$supply_pins supply pins on VPWR and VGND, both grids connected"]

if {[llength $failures]} {
  puts "flow check: FAIL ([join $failures {, }])"
} else {
  puts "flow check: PASS"
}
if {![info exists ::flow_check_keep_session]} {
  exit [expr {[llength $failures] > 0}]
}
