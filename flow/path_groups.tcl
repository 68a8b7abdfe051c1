source [file join [file dirname [info script]] settings.tcl]

# setup paths of the pixel clock by unit: worst slack, total negative slack
# and endpoint count of every endpoint below a slack bound, on a placed layout
# (estimated wires) or a routed one (the sign-off's parasitics)
set db_file [env_or FLOW_GROUPS_DB $build_dir/6_dplace.odb]
set spef_file [env_or FLOW_GROUPS_SPEF ""]
set slack_bound [env_or FLOW_GROUPS_SLACK 0.0]
set path_count [env_or FLOW_GROUPS_PATHS 3]

read_libraries
read_db $db_file
if {$spef_file ne ""} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$spef_file ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef_file
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# unit classes, first match wins
set classes {
  {running_ratio {^u_chroma\.g_group\[[01]\]\.ratio\[}}
  {ratio_terms {^u_chroma\.g_group\[[01]\]\.(blend_offset|first|update|started)}}
  {chroma_divider {^u_chroma\.g_group\[[01]\]\.u_divider\.}}
  {chroma_sums {^u_chroma\.g_group\[[01]\]\.(sum_third|total_|weighted|centre_)}}
  {chroma_lanes {^u_chroma\.g_group\[[01]\]\.g_lane\[}}
  {white_rebuild {^u_chroma\.g_rebuild\[}}
  {chroma_other {^u_chroma\.}}
  {window {^u_window\.}}
  {ratio_divider {^u_div\.}}
  {bin {^u_bin\.}}
  {line_buffer_macros {^u_lb\.u_lb_mem[0-9_]+\.u_macro/}}
  {line_buffer {^u_lb\.}}
  {raw_buffer_macros {^u_raw\.u_raw_mem[01]\.u_macro/}}
  {raw_buffer {^u_raw\.}}
  {input {^u_input\.}}
  {frame {^u_frame\.}}
  {output {^u_out\.|^bay_}}
  {crossings {^u_cfg\.|^u_status\.|^u_regs\.}}
}

proc unit_of {name} {
  foreach class $::classes {
    if {[regexp [lindex $class 1] $name]} {
      return [lindex $class 0]
    }
  }
  return other
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_bound -sort_by_slack]
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set clock [get_property [get_property $end endpoint_clock] full_name]
  if {$clock ne "pix_clk"} {
    continue
  }
  set slack [get_property $end slack]
  set unit [unit_of $pin]
  set start [unit_of [get_full_name [get_property $end startpoint]]]
  if {![info exists count($unit)]} {
    set count($unit) 0
    set total($unit) 0.0
    set worst($unit) $slack
    set examples($unit) {}
  }
  incr count($unit)
  if {$slack < 0} {
    set total($unit) [expr {$total($unit) + $slack}]
  }
  if {[llength $examples($unit)] < $path_count} {
    lappend examples($unit) [format "%8.3f  %s <- %s" $slack $pin [get_full_name [get_property $end startpoint]]]
  }
  set pair "$start -> $unit"
  if {![info exists pairs($pair)]} {
    set pairs($pair) 0
  }
  incr pairs($pair)
}

puts [format "pix_clk setup endpoints below %.3f ns of slack: %d" $slack_bound [llength $ends]]
puts [format "%-20s %9s %10s %9s" unit "WNS (ns)" "TNS (ns)" endpoints]
foreach unit [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
  puts [format "%-20s %9.3f %10.3f %9d" $unit $worst($unit) $total($unit) $count($unit)]
}
puts "worst endpoints by unit"
foreach unit [array names examples] {
  foreach line $examples($unit) {
    puts "  $unit $line"
  }
}
puts "start unit -> end unit"
foreach pair [lsort [array names pairs]] {
  puts [format "  %-44s %6d" $pair $pairs($pair)]
}
report_worst_slack -max -digits 3
report_tns -digits 3

# the running ratio loop in full
set ratio_loop [get_cells {u_chroma.g_group?0?.ratio?* u_chroma.g_group?1?.ratio?*}]
report_checks -path_delay max -from $ratio_loop -to $ratio_loop -digits 3
