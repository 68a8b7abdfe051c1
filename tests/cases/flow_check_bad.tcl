# usage: CHECK_DB=placed.odb CHECK_BAD_DIR=folder with the layout's environment, in
# the layout tool. The check must fail the damaged copies on constraints, macros and
# supplies, and nowhere else.

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set bad_dir $::env(CHECK_BAD_DIR)
file mkdir $bad_dir

# a constraint on a port that does not exist
set source_sdc [open $sdc_file]
set text [read $source_sdc]
close $source_sdc
set good_line {set_load 0.010 [get_ports scan_out*]}
set bad_line {set_load 0.010 [get_ports scan_output*]}
if {[string first $good_line $text] < 0} {
  error "flow check test: no line '$good_line' in $sdc_file"
}
set bad_sdc [open $bad_dir/remosaic.sdc w]
puts -nonewline $bad_sdc [string map [list $good_line $bad_line] $text]
close $bad_sdc
set ::env(FLOW_SDC) $bad_dir/remosaic.sdc
puts "damaged: $bad_line"

# lb_mem2_0 moved one database unit off the manufacturing grid
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *lb_mem2_0* [$inst getName]]} {
    set macro $inst
  }
}
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[lindex $location 0] + 1}] [lindex $location 1]
$macro setPlacementStatus FIRM
puts "damaged: [$macro getName] moved by 0.001 um"

# its vccd1 left open, and one cell's well tie on ground
[$macro findITerm vccd1] disconnect
puts "damaged: [$macro getName]/vccd1 open"
foreach inst [$block getInsts] {
  set well [$inst findITerm VPB]
  if {$well ne "NULL"} {
    $well disconnect
    $well connect [$block findNet VGND]
    puts "damaged: [$inst getName]/VPB on VGND"
    break
  }
}

write_db $bad_dir/6_dplace.odb

set flow_check_keep_session 1
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] checks flow_check.tcl]

if {[lsort $failures] eq {constraints macros supplies}} {
  puts "flow check on damaged inputs: failed as expected"
  exit 0
}
puts "flow check on damaged inputs: expected failures on constraints, macros and supplies, got [expr {[llength $failures] ? [join $failures {, }] : {none}}]"
exit 1
