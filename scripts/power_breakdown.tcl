set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set start_time [clock seconds]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts $message
  puts "POWER BREAKDOWN FAIL"
  exit 1
}

# inputs
set def_file [env_or BREAKDOWN_DEF ""]
set spef_file [env_or BREAKDOWN_SPEF ""]
set view_dir [env_or BREAKDOWN_VIEW_DIR $repo_dir/build/kit]
set limits_file [env_or BREAKDOWN_LIMITS $repo_dir/signoff/remosaic_100mhz.limits.toml]
set activity_file [env_or BREAKDOWN_ACTIVITY ""]
set saif_parts [env_or BREAKDOWN_SAIF ""]
set origin_rows [env_or BREAKDOWN_ORIGINS 0]
set sdc_file $repo_dir/constraints/remosaic.sdc
set min_annotated_pct 95.0
if {$def_file eq "" || $spef_file eq ""} {
  fail "BREAKDOWN_DEF and BREAKDOWN_SPEF must name the routed layout and its parasitics"
}
if {($activity_file eq "") == ($saif_parts eq "")} {
  fail "give the activity as exactly one of BREAKDOWN_ACTIVITY and BREAKDOWN_SAIF"
}

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set kit_files [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
  $view_dir/$sram_master.lef $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $view_dir/${sram_master}_TT_1p8V_25C.lib]

# activity parts, each with its length as weight
set parts {}
if {$activity_file ne ""} {
  lappend parts [list $activity_file 1]
} else {
  foreach part $saif_parts {
    if {![regexp {^(.+\.saif):([0-9]+):([0-9]+)$} $part -> file start end] || $end <= $start} {
      fail "BREAKDOWN_SAIF part $part is not NAME.saif:START_NS:END_NS"
    }
    lappend parts [list $file [expr {$end - $start}]]
  }
}
foreach file [concat $kit_files [list $def_file $spef_file $sdc_file $limits_file] [lmap part $parts {lindex $part 0}]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# fixed figure that sign-off adds to each macro
set macro_mw ""
set section ""
set channel [open $limits_file]
foreach line [split [read $channel] \n] {
  regexp {^\s*\[([^]]*)\]} $line -> section
  if {$section eq "power"} {
    regexp "^\\s*macro_mw\\.$sram_master\\s*=\\s*(\\S+)" $line -> macro_mw
  }
}
close $channel
if {![string is double -strict $macro_mw] || $macro_mw <= 0} {
  fail "$limits_file gives no macro_mw.$sram_master under \[power\]"
}

# kit
foreach file $kit_files {
  if {[file extension $file] eq ".lib"} {
    read_liberty $file
  } else {
    read_lef $file
  }
}

# routed design
read_def $def_file
read_spef $spef_file
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# the sign-off activity file ends in a loop that calls two setters which the
# layout tool lacks, so they are given here on set_power_activity, whose
# density counts per time unit where the file counts per second
namespace eval ::so {}
if {![llength [info commands ::sta::set_power_pin_activity]]} {
  proc ::sta::set_power_pin_activity {pin rate duty} {
    set_power_activity -pins $pin -density [expr {$rate * [sta::time_ui_sta 1.0]}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port rate duty} {
    set_power_activity -input_ports $port -density [expr {$rate * [sta::time_ui_sta 1.0]}] -duty $duty
  }
}

# instances and the pins whose activity is reported
set block [ord::get_db_block]
source $repo_dir/checks/clock_trace.tcl

set instances {}
set macros {}
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set instances $name [sta::db_to_sta_inst $inst]
  if {$master eq $sram_master} {
    lappend macros $name
  } elseif {[regexp {__s?dlclkp_} $master]} {
    lappend gates $name
  }
}
set macros [lsort $macros]
set clock_roots [concat pix_clk apb_clk $gates]

proc find_pin {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    return ""
  }
  return [sta::db_to_sta_pin [$inst findITerm $pin]]
}

set watched {}
foreach name $macros {
  foreach pin {clk0 clk1 csb0 csb1} {
    dict set watched "$name $pin" [find_pin $name $pin]
  }
}
foreach signal {u_frame.front_enable u_frame.back_enable} {
  set found [lsort [lsearch -all -inline -glob [dict keys $instances] $signal*]]
  if {[llength $found]} {
    dict set watched "$signal Q" [find_pin [lindex $found 0] Q]
  }
}

# power and activity of each part, weighted by its length
set power {}
set activity {}
set total_weight 0.0
proc measure {weight} {
  global power activity instances watched
  set scene [sta::cmd_scene]
  dict for {name inst} $instances {
    set figures [sta::instance_power $inst $scene]
    if {![dict exists $power $name]} {
      dict set power $name {0.0 0.0 0.0 0.0}
    }
    dict set power $name [lmap sum [dict get $power $name] value $figures {expr {$sum + $weight * $value}}]
  }
  dict for {key pin} $watched {
    if {$pin eq ""} {
      continue
    }
    lassign [get_property $pin activity] rate duty
    if {![dict exists $activity $key]} {
      dict set activity $key {0.0 0.0}
    }
    lassign [dict get $activity $key] rate_sum duty_sum
    dict set activity $key [list [expr {$rate_sum + $weight * $rate}] [expr {$duty_sum + $weight * $duty}]]
  }
}

foreach part $parts {
  lassign $part file weight
  if {$activity_file ne ""} {
    source $file
  } else {
    read_saif -scope remosaic_tb/dut $file
  }
  sta::with_output_to_variable annotation { report_activity_annotation }
  set annotated 0
  set unannotated 0
  foreach {line origin count} [regexp -all -inline -line {^(user|saif|vcd)\s+(\d+)} $annotation] {
    incr annotated $count
  }
  regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  puts [format "annotated pins, %s: %d of %d (%.2f %%)" [file tail $file] $annotated \
    [expr {$annotated + $unannotated}] $share]
  if {$share < $min_annotated_pct} {
    fail "the activity of $file annotates fewer than $min_annotated_pct % of the pins"
  }
  measure $weight
  set total_weight [expr {$total_weight + $weight}]
}
dict for {name figures} $power {
  dict set power $name [lmap value $figures {expr {$value / $total_weight}}]
}
dict for {key figures} $activity {
  dict set activity $key [lmap value $figures {expr {$value / $total_weight}}]
}

# groups of standard cells
proc gate_name {name} {
  regsub {\.u_cell$} $name ""
}

proc clock_label {source} {
  if {$source in {pix_clk apb_clk}} {
    return "free $source"
  }
  if {$source in $::gates} {
    return "behind [gate_name $source]"
  }
  if {$source eq ""} {
    return "no clock"
  }
  return "from $source"
}

set chain_ends {}
foreach name $macros {
  foreach pin {clk0 clk1} {
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [regexp {^macro_clock_(\d+)_\d+$} [[$iterm getInst] getName] -> chain]} {
        dict set chain_ends $chain "$name $pin"
      }
    }
  }
}

set buffer_masters {__(clkbuf|clkinv|buf|inv|bufbuf|bufinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_}
set repair_names {^(rebuffer|split|place|hold|port_buffer|load_slew|max_cap|max_length|antbuf|antload|wire|clone)}

proc group_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {__s?dlclkp_} $master]} {
    return [list clock "clock gate [gate_name $name]"]
  }
  if {[regexp {^macro_clock_root_(\d+)$} $name -> index]} {
    return [list clock "memory clock root $index, [clock_label [clock_of $inst A]]"]
  }
  if {[regexp {^macro_clock_(\d+)_\d+$} $name -> chain]} {
    if {[dict exists $::chain_ends $chain]} {
      return [list clock "memory clock chain to [dict get $::chain_ends $chain]"]
    }
    return [list clock "memory clock chain $chain"]
  }
  # delay cells (dlygate, dlymetal) are not latches
  if {[regexp {__(s?e?df|dl[xr])} $master]} {
    set source ""
    foreach pin {CLK CLK_N GATE GATE_N} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set source [clock_of $inst $pin]
        break
      }
    }
    return [list registers "registers, [clock_label $source]"]
  }
  if {[regexp {^(clkbuf|clkload)_} $name]
      || ([regexp $::buffer_masters $master] && [clock_of $inst A] in $::clock_roots)} {
    return [list clock "clock tree, [clock_label [clock_of $inst A]]"]
  }
  if {[string first . $name] > 0} {
    return [list logic "logic, [lindex [split $name .] 0]"]
  }
  if {[regexp $::repair_names $name]} {
    return [list logic "repair and port buffers"]
  }
  foreach {pattern group} {^spare_ "spare cells" ^ANTENNA_ "antenna diodes" ^FILLER_ fill ^TAP_ taps} {
    if {[regexp $pattern $name]} {
      return [list logic $group]
    }
  }
  return [list logic other]
}

set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    dict lappend groups [group_of $inst] [$inst getName]
  }
}

# table
proc plain {name} {
  string map {\\ {}} $name
}

proc row {label cells milliwatts} {
  puts [format "  %-54s %7s %10.3f" $label $cells $milliwatts]
}

proc add {total figures} {
  lmap sum $total value $figures {expr {$sum + $value}}
}

set listed {}
set listed_sum 0.0
puts ""
puts [format "%-56s %7s %10s" group cells mW]

puts "memory macros"
set macro_sum {0.0 0.0 0.0 0.0}
foreach name $macros {
  set macro_sum [add $macro_sum [dict get $power $name]]
  set internal [lindex [dict get $power $name] 0]
  set rate0 [lindex [dict get $activity "$name clk0"] 0]
  set rate1 [lindex [dict get $activity "$name clk1"] 0]
  set share0 [expr {$rate0 + $rate1 > 0 ? $rate0 / ($rate0 + $rate1) : 0.5}]
  foreach pin {clk0 clk1} use {write read} share [list $share0 [expr {1.0 - $share0}]] {
    row "[plain $name] $pin, $use" "" [expr {$internal * $share * 1e3}]
    set listed_sum [expr {$listed_sum + $internal * $share}]
  }
  lappend listed $name
}
lassign $macro_sum macro_internal macro_switching macro_leakage macro_total
row "switching of the macros" "" [expr {$macro_switching * 1e3}]
row "leakage of the macros" "" [expr {$macro_leakage * 1e3}]
set listed_sum [expr {$listed_sum + $macro_switching + $macro_leakage}]
set fixed_total [expr {[llength $macros] * $macro_mw * 1e-3}]
row "fixed figure, $macro_mw mW per macro" "" [expr {$fixed_total * 1e3}]

set cell_total 0.0
set cell_count 0
foreach {section title} {clock "clock tree and gates" registers registers logic "other logic"} {
  puts $title
  foreach key [lsort -dictionary -index 1 [lsearch -all -inline -index 0 -exact [dict keys $groups] $section]] {
    set names [dict get $groups $key]
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [lindex [dict get $power $name] 3]}]
    }
    row [plain [lindex $key 1]] [llength $names] [expr {$sum * 1e3}]
    set cell_total [expr {$cell_total + $sum}]
    incr cell_count [llength $names]
    lappend listed {*}$names
  }
}
set listed_sum [expr {$listed_sum + $cell_total}]

puts ""
row "standard cells" $cell_count [expr {$cell_total * 1e3}]
row "macros, Liberty power" [llength $macros] [expr {$macro_total * 1e3}]
row "macros, fixed figure" [llength $macros] [expr {$fixed_total * 1e3}]
row "total with macros" [expr {$cell_count + [llength $macros]}] [expr {($listed_sum + $fixed_total) * 1e3}]

# memory ports
# clock edges count against the SDC clock, because the pins of the free tree
# keep its rate whatever the activity gives them
puts ""
set pix_period [get_property [get_clocks pix_clk] period]
set pix_rate [expr {2.0 / ($pix_period * [sta::time_ui_sta 1.0])}]
puts [format "%-56s %8s %10s" "memory port" selected "edges/pix_clk"]
foreach name $macros {
  foreach pin {clk0 clk1} select {csb0 csb1} use {write read} {
    set rate [lindex [dict get $activity "$name $pin"] 0]
    set duty [lindex [dict get $activity "$name $select"] 1]
    puts [format "  %-54s %8.3f %10.3f" "[plain $name] $pin, $use" [expr {1.0 - $duty}] [expr {$rate / $pix_rate}]]
  }
}
puts [format "pix_clk %.6g edges per second (period %.3f ns)" $pix_rate $pix_period]

puts ""
puts [format "%-56s %8s" "registered signal" "high"]
foreach signal {u_frame.front_enable u_frame.back_enable} {
  if {[dict exists $activity "$signal Q"]} {
    puts [format "  %-54s %8.3f" $signal [lindex [dict get $activity "$signal Q"] 1]]
  } else {
    puts [format "  %-54s %8s" $signal "absent"]
  }
}

# Repair and port buffers by the signal that they carry (BREAKDOWN_ORIGINS
# rows, 0 leaves the table out): each buffer or inverter of the group is
# traced back through the group to the first driver outside it, a port, a
# register, a macro or a gate, whose name is read with its bit indices taken
# out. Cells without a unit's name (synthesis, repair and change names)
# share a row.
proc repair_origin {inst} {
  for {set step 0} {$step < 1000} {incr step} {
    if {![dict exists $::repair_members [$inst getName]]
        || ![regexp $::buffer_masters [[$inst getMaster] getName]]} {
      return [origin_label [$inst getName]]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return "no driver"
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [[$input getNet] getBTerms]
      if {[llength $ports]} {
        return "port [origin_label [[lindex $ports 0] getName]]"
      }
      return "no driver"
    }
    set inst [$driver getInst]
  }
  fail "a chain of repair buffers without an end behind [$inst getName]"
}

proc origin_label {name} {
  set name [plain $name]
  regsub {\$_.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub -all {mem[0-9]_[0-9]} $name {mem*} name
  if {[string first . $name] < 0 && ![string match {port *} $name] && ![regexp {\[\]$} $name]} {
    return "cells without a unit's name"
  }
  return $name
}

if {$origin_rows > 0} {
  set repair_key [list logic "repair and port buffers"]
  set repair_members [dict create]
  if {[dict exists $groups $repair_key]} {
    foreach name [dict get $groups $repair_key] {
      dict set repair_members $name 1
    }
  }
  set origins {}
  set origin_sum 0.0
  dict for {name one} $repair_members {
    set label [repair_origin [$block findInst $name]]
    set milliwatts [expr {[lindex [dict get $power $name] 3] * 1e3}]
    if {![dict exists $origins $label]} {
      dict set origins $label {0 0.0}
    }
    lassign [dict get $origins $label] count sum
    dict set origins $label [list [incr count] [expr {$sum + $milliwatts}]]
    set origin_sum [expr {$origin_sum + $milliwatts}]
  }
  set rows {}
  dict for {label figures} $origins {
    lappend rows [list $label {*}$figures]
  }
  set rows [lsort -real -decreasing -index 2 $rows]
  puts ""
  puts [format "%-56s %7s %10s" "repair and port buffers, by the signal they carry" cells mW]
  set rest_count 0
  set rest_sum 0.0
  foreach row $rows index [lsearch -all $rows *] {
    lassign $row label count milliwatts
    if {$index < $origin_rows} {
      row $label $count $milliwatts
    } else {
      incr rest_count $count
      set rest_sum [expr {$rest_sum + $milliwatts}]
    }
  }
  row "[expr {max(0, [llength $rows] - $origin_rows)}] other signals" $rest_count $rest_sum
  row "repair and port buffers" [dict size $repair_members] $origin_sum
}

# every instance once, and the groups add up to the instances' own sum
set direct 0.0
dict for {name figures} $power {
  set direct [expr {$direct + [lindex $figures 3]}]
}
puts ""
puts [format "instances %d, listed %d, sum of every instance %.6f mW, of the groups %.6f mW" \
  [dict size $instances] [llength $listed] [expr {$direct * 1e3}] [expr {$listed_sum * 1e3}]]
puts "run time [expr {[clock seconds] - $start_time}] s"
if {[llength $listed] != [dict size $instances] || [llength [lsort -unique $listed]] != [llength $listed]} {
  fail "the groups do not hold every instance exactly once"
}
if {abs($listed_sum - $direct) > 1e-9 * abs($direct)} {
  fail "the groups add up to [expr {$listed_sum * 1e3}] mW against [expr {$direct * 1e3}] mW"
}
puts "POWER BREAKDOWN PASS"
