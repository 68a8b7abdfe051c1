# usage: CHECK_DB=placed.odb CHECK_UTILIZATION=47.0 [CHECK_BAD_DB=damaged.odb] in the
# layout tool. The check must fail the damaged copy on macros and pins, and nowhere else.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# raw_mem0 turned so that its read edge faces north
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *raw_mem0* [$inst getName]]} {
    set macro $inst
  }
}
set box [$macro getBBox]
set corner [list [$box xMin] [$box yMin]]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation {*}$corner
$macro setPlacementStatus FIRM
puts "damaged: [$macro getName] now [$macro getOrient]"

# rdo_valid moved to the east edge
set bterm [$block findBTerm rdo_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer met3] [expr {[$die xMax] - 300}] $y [$die xMax] [expr {$y + 300}]
$bpin setPlacementStatus PLACED
puts "damaged: rdo_valid now at the east edge"

if {[info exists ::env(CHECK_BAD_DB)]} {
  write_db $::env(CHECK_BAD_DB)
}

set floorplan_check_keep_session 1
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] checks floorplan_check.tcl]

if {[lsort $failures] eq {macros pins}} {
  puts "floorplan check on a damaged layout: failed as expected"
  exit 0
}
puts "floorplan check on a damaged layout: expected failures on macros and pins, got [expr {[llength $failures] ? [join $failures {, }] : {none}}]"
exit 1
