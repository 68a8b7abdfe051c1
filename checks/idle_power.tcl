set repo_dir [file dirname [file dirname [file normalize [info script]]]]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts $message
  puts "IDLE POWER FAIL"
  exit 1
}

# inputs
set def_file [env_or CHECK_DEF $repo_dir/build/remosaic/final/remosaic.def]
set sdc_file [env_or CHECK_SDC $repo_dir/constraints/remosaic.sdc]
set view_dir [env_or CHECK_VIEW_DIR $repo_dir/build/kit]
# the extracted parasitics of the sign-off run are read as inputs only
set spef_file [env_or CHECK_SPEF $repo_dir/build/signoff/remosaic_100mhz/parasitics/tt_025C_1v80.spef]
set power_dir $::env(CHECK_POWER_DIR)
set limit_pct [env_or CHECK_LIMIT_PCT 15.0]
set min_annotated_pct 95.0
# a 60 fps frame on the 100 MHz pixel clock
set frame_cycles 1666667
set pixel_cycles 921600
set_thread_count [env_or CHECK_THREADS 4]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set kit_files [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
  $view_dir/$sram_master.lef $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $view_dir/${sram_master}_TT_1p8V_25C.lib]
foreach file [concat $kit_files [list $def_file $spef_file $sdc_file]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# windows as the testbench reported them
proc figures {log} {
  set found {}
  if {![file readable $log]} {
    return $found
  }
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^FIGURE (\S+) (\S+)} $line -> name value]} {
      dict set found $name $value
    }
    if {[regexp {^WINDOW (\S+) (\S+)} $line -> start end]} {
      dict set found window [list $start $end]
    }
    if {[string match "BENCH PASS*" $line]} {
      dict set found pass 1
    }
  }
  close $channel
  return $found
}

set bench [figures $power_dir/workload.log]
if {![dict exists $bench pass]} {
  fail "the gate-level workload run did not pass, see $power_dir/workload.log"
}

# The active parts must tile the active window, and every run must have
# dumped exactly its own stretch.
if {![file readable $power_dir/windows.txt]} {
  fail "missing window list $power_dir/windows.txt"
}
set windows {}
set channel [open $power_dir/windows.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name start end
  dict set windows $name [list $start $end]
}
close $channel
set next [dict get $bench active_start_ns]
set parts {}
dict for {name window} $windows {
  if {[string match active_* $name]} {
    if {[lindex $window 0] != $next} {
      fail "the active parts leave a gap at $next ns"
    }
    set next [lindex $window 1]
    lappend parts $name
  }
}
if {![llength $parts] || $next != [dict get $bench active_end_ns]} {
  fail "the active parts do not end at [dict get $bench active_end_ns] ns"
}
if {![dict exists $windows idle] || [dict get $windows idle] ne \
    [list [dict get $bench idle_start_ns] [dict get $bench idle_end_ns]]} {
  fail "the idle window is not the workload's"
}
dict for {name window} $windows {
  set dumped [figures $power_dir/$name.log]
  if {![dict exists $dumped window] || [dict get $dumped window] ne $window} {
    fail "the $name activity was not dumped over $window ns"
  }
  if {![file readable $power_dir/$name.saif]} {
    fail "missing activity $power_dir/$name.saif"
  }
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

# standard cells only
set cells {}
set modelled {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![dict exists $modelled $master]} {
    dict set modelled $master [expr {$master ne $sram_master && [llength [get_lib_cells -quiet */$master]]}]
  }
  if {[dict get $modelled $master]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  fail "no standard cells in $def_file"
}

# Sum the instances rather than take the design total, which would hold the
# macros' power too.
proc cell_power {cells} {
  set total 0.0
  foreach inst $cells {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return $total
}

# Groups for the idle breakdown, by the clock that each cell's clock pin
# traces back to through buffers and inverters: a port, a unit gate of the
# pixel clock, or a register-bank gate.
set block [ord::get_db_block]

source $repo_dir/checks/clock_trace.tcl

proc idle_group {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [[$db_inst getMaster] getName]
  if {[regexp {__s?dlclkp_} $master]} {
    set source [clock_of $db_inst CLK]
    if {[string match u_gate_* $name]} {
      return "unit clock gates"
    }
    return "bank clock gates, $source"
  }
  if {[regexp {^(clkbuf|clkload|macro_clock)_} $name]} {
    set source [clock_of $db_inst A]
    if {$source in {pix_clk apb_clk}} {
      return "clock tree, $source"
    }
    return "clock tree behind gates"
  }
  if {[string match *sync* $name] || [regexp {^u_(pix|apb)_rst\.} $name]} {
    return "synchronizers"
  }
  if {[regexp {__(s?e?df|dl)} $master]} {
    set source [clock_of $db_inst CLK]
    if {$source in {pix_clk apb_clk}} {
      return "registers, free $source"
    }
    if {[string match u_gate_* $source]} {
      return "registers behind the unit gates"
    }
    return "registers behind bank gates"
  }
  return "other logic and buffers"
}
set groups {}
foreach inst $cells {
  dict lappend groups [idle_group $inst] $inst
}

proc report_breakdown {name cells_by_group} {
  set scene [sta::cmd_scene]
  puts [format "%-36s %6s %10s %10s" "$name breakdown" cells mW "leakage uW"]
  set leakage_total 0.0
  dict for {group insts} $cells_by_group {
    set total 0.0
    set leakage 0.0
    foreach inst $insts {
      set figures [sta::instance_power $inst $scene]
      set total [expr {$total + [lindex $figures 3]}]
      set leakage [expr {$leakage + [lindex $figures 2]}]
    }
    set leakage_total [expr {$leakage_total + $leakage}]
    puts [format "  %-34s %6d %10.3f %10.3f" $group [llength $insts] [expr {$total * 1e3}] [expr {$leakage * 1e6}]]
  }
  puts [format "  %-34s %6s %10s %10.3f" "leakage of all groups" "" "" [expr {$leakage_total * 1e6}]]
}

# activity, power and annotated share of each window
dict for {name window} $windows {
  read_saif -scope remosaic_tb/dut $power_dir/$name.saif
  sta::with_output_to_variable annotation { report_activity_annotation }
  set annotated 0
  set unannotated 0
  regexp -line {^saif\s+(\d+)} $annotation -> annotated
  regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  puts [format "annotated pins, %s: %d of %d (%.1f %%)" $name $annotated [expr {$annotated + $unannotated}] $share]
  if {$share < $min_annotated_pct} {
    fail "the $name activity annotates fewer than $min_annotated_pct % of the pins"
  }
  set power($name) [cell_power $cells]
  puts [format "%s power %.3f mW over %d ns" $name [expr {$power($name) * 1e3}] \
    [expr {[lindex $window 1] - [lindex $window 0]}]]
  report_power > $power_dir/$name.power.rpt
  if {$name eq "idle"} {
    report_breakdown $name $groups
  }
}

# power is linear in the activity, so the parts are weighted by their length
set energy 0.0
set length 0
foreach name $parts {
  lassign [dict get $windows $name] start end
  set energy [expr {$energy + $power($name) * ($end - $start)}]
  incr length [expr {$end - $start}]
}
set power(active) [expr {$energy / $length}]

# 60 fps average
set active $power(active)
set idle $power(idle)
if {$active <= 0.0 || $idle <= 0.0} {
  fail "no power computed"
}
set average [expr {($pixel_cycles * $active + ($frame_cycles - $pixel_cycles) * $idle) / double($frame_cycles)}]
set ratio [expr {100.0 * $idle / $average}]
puts [format "%-28s %10s" figure mW]
puts [format "%-28s %10.3f" "active rows (A)" [expr {$active * 1e3}]]
puts [format "%-28s %10.3f" "idle (I)" [expr {$idle * 1e3}]]
puts [format "%-28s %10.3f" "60 fps average (F)" [expr {$average * 1e3}]]
puts [format "I / F %.2f %%, at most %.2f %%" $ratio $limit_pct]
if {$ratio > $limit_pct} {
  puts "IDLE POWER FAIL"
  exit 1
}
puts "IDLE POWER PASS"
