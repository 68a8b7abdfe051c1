# usage: CHECK_DB=placed.odb [CHECK_BAD_DB=damaged.odb] and the low check's own
# settings, in the layout tool. The check runs on the layout as it stands and
# again on a damaged copy. The copy must fail macros and pins, with a new
# problem for each damaged object, and no other item may change.

read_db $::env(CHECK_DB)
set floorplan_check_keep_session 1
set check_script [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  checks floorplan_check_low.tcl]

# the layout as it stands
source $check_script
set clean_failures $failures
set clean_problems $item_problems
puts "floorplan check on the layout as it stands: [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]"

# lb_mem1_0 moved 5 um west
set macro [find_macro *lb_mem1_0*]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - 5 * $dbu}] $y
$macro setPlacementStatus FIRM
puts "damaged: [$macro getName] moved 5 um west"

# apb_pready moved 5 um north along the west edge
set bterm [$block findBTerm apb_pready]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [$box xMin] [expr {[$box yMin] + 5 * $dbu}] [$box xMax] [expr {[$box yMax] + 5 * $dbu}]]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus PLACED
puts "damaged: apb_pready moved 5 um north"

# a VPWR pin added on the north edge
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set bpin [odb::dbBPin_create [$block findBTerm VPWR]]
odb::dbBox_create $bpin [$tech findLayer met5] [expr {$centre - 5 * $dbu}] [expr {[$die yMax] - 1600}] \
  [expr {$centre + 5 * $dbu}] [$die yMax]
$bpin setPlacementStatus FIRM
puts "damaged: VPWR pin added on the north edge"

if {[info exists ::env(CHECK_BAD_DB)]} {
  write_db $::env(CHECK_BAD_DB)
}

# the damaged copy
source $check_script

# Problems new to the damaged copy must lie in the damaged items and name a
# damaged object, and every damage must be found.
set damages {macros *lb_mem1_0* pins apb_pready* pins VPWR*}
set changed {}
set stray {}
set found {}
dict for {item problems} $item_problems {
  set before [expr {[dict exists $clean_problems $item] ? [dict get $clean_problems $item] : {}}]
  foreach problem $problems {
    if {[lsearch -exact $before $problem] >= 0} {
      continue
    }
    lappend changed $item
    set named 0
    foreach {damaged_item pattern} $damages {
      if {$item eq $damaged_item && [string match $pattern $problem]} {
        lappend found "$damaged_item $pattern"
        set named 1
      }
    }
    if {!$named} {
      lappend stray "$item: $problem"
    }
  }
  foreach problem $before {
    if {[lsearch -exact $problems $problem] < 0} {
      lappend changed $item
      lappend stray "$item: no longer $problem"
    }
  }
}
set missed {}
foreach {damaged_item pattern} $damages {
  if {[lsearch -exact $found "$damaged_item $pattern"] < 0} {
    lappend missed "$damaged_item $pattern"
  }
}
set expected_failures [lsort -unique [concat $clean_failures macros pins]]
if {[lsort -unique $changed] eq {macros pins} && [llength $stray] == 0 && [llength $missed] == 0
    && [lsort $failures] eq $expected_failures} {
  puts "floorplan check on a damaged layout: failed on macros and pins as expected"
  exit 0
}
puts "floorplan check on a damaged layout: expected new problems in macros and pins only"
puts "  items changed: [expr {[llength $changed] ? [join [lsort -unique $changed] {, }] : {none}}]"
foreach problem $stray {
  puts "  not from the damage: $problem"
}
foreach damage $missed {
  puts "  not found: $damage"
}
exit 1
