source [file join [file dirname [info script]] .. flow settings.tcl]

# The spliced layout of a metal-only change: timing at both corners, the
# paths that the edit names, and the slews of every touched net.
set eco_dir [file normalize [env_or FLOW_ECO_DIR $build_dir/metal_eco]]

read_corner_views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $eco_dir/eco.def
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# dont_touch on the spares, as the start had it
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

extract_corners eco
puts "after the change"
report_timing_summary
set report [open $eco_dir/paths.txt]
set eco_paths [split [string trim [read $report]] "\n"]
close $report
foreach net $eco_paths {
  report_checks -corner $slow_corner -path_delay max -through [get_nets $net] -fields {slew cap fanout}
  report_checks -corner $fast_corner -path_delay min -through [get_nets $net] -format end
  report_checks -corner $slow_corner -path_delay min -through [get_nets $net] -format end
}

# Every pin of a touched net is held to a share of the slew limit, since
# sign-off's extraction read such slews 3% above this one in release 1.1.
set touched_pins [dict create]
set report [open $eco_dir/allowed.txt]
foreach name [split [string trim [read $report]] "\n"] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set touched_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
}
close $report
set limit [expr {$eco_slew_share * $max_slew}]
set_max_transition $limit [current_design]
report_check_types -max_slew -violators > $eco_dir/slew.rpt
set slow_pins 0
set report [open $eco_dir/slew.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew] && [dict exists $touched_pins $pin]} {
    puts "eco: $pin at $slew ns, over [format %.3f $limit] ns"
    incr slow_pins
  }
}
close $report
if {$slow_pins} {
  error "eco: $slow_pins pins of touched nets over [format %.3f $limit] ns"
}
puts "eco: every pin of the touched nets within [format %.3f $limit] ns"

write_db $eco_dir/eco.odb
