set repo_dir [file dirname [file dirname [file normalize [info script]]]]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs
set def_file [env_or CHECK_DEF $repo_dir/build/remosaic/final/remosaic.def]
set sdc_file [env_or CHECK_SDC $repo_dir/constraints/remosaic.sdc]
set view_dir [env_or CHECK_VIEW_DIR $repo_dir/build/kit]
# the extracted parasitics of the sign-off run are read as inputs only
set spef_file [env_or CHECK_SPEF $repo_dir/build/signoff/full1/parasitics/tt_025C_1v80.spef]
set power_dir $::env(CHECK_POWER_DIR)
set limit_pct [env_or CHECK_LIMIT_PCT 15.0]
set frame_cycles 1375000
set pixel_cycles 921600
set_thread_count [env_or CHECK_THREADS 4]

# windows as the testbench reported them
proc figures {log} {
  set found {}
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
  puts "the gate-level workload run did not pass, see $power_dir/workload.log"
  puts "IDLE POWER FAIL"
  exit 1
}
foreach window {active idle} {
  set expected [list [dict get $bench ${window}_start_ns] [dict get $bench ${window}_end_ns]]
  set dumped [figures $power_dir/$window.log]
  if {![dict exists $dumped window] || [dict get $dumped window] ne $expected} {
    puts "the $window activity was not dumped over $expected ns"
    puts "IDLE POWER FAIL"
    exit 1
  }
}

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $view_dir/$sram_master.lef
read_liberty $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $view_dir/${sram_master}_TT_1p8V_25C.lib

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

# Sum the instances rather than take the design total, which would hold the
# macros' power too.
proc cell_power {cells} {
  set total 0.0
  foreach inst $cells {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return $total
}

foreach window {active idle} {
  read_saif -scope remosaic_tb/dut $power_dir/$window.saif
  set power($window) [cell_power $cells]
  report_power > $power_dir/$window.power.rpt
}

# 60 fps average
set active $power(active)
set idle $power(idle)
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
