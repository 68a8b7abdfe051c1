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
set spef_dir [env_or CHECK_SPEF_DIR $repo_dir/build/signoff/remosaic_100mhz/parasitics]
set corners [env_or CHECK_CORNERS {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}]
set bound_ps [env_or CHECK_BOUND_PS ""]
set pin_limit_ns [env_or CHECK_PIN_LIMIT_NS 0.15]
set macro_gap_ps 500.0
set_thread_count [env_or CHECK_THREADS 4]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $view_dir/$sram_master.lef

# corners
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $view_dir/${sram_master}_TT_1p8V_25C.lib
}

# routed design
read_def $def_file
foreach corner $corners {
  read_spef -corner $corner $spef_dir/$corner.spef
}
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# sinks
set macro_pins {}
foreach inst [get_cells -hierarchical *u_macro] {
  foreach name {clk0 clk1} {
    lappend macro_pins [get_pins -of_objects $inst -filter "name == $name"]
  }
}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_property [$pin instance] liberty_cell] name]
  if {$master eq $sram_master || [string match *sdlclkp* $master]} continue
  lappend register_pins $pin
}
if {[llength $macro_pins] != 20} {
  puts "expected 20 macro clock pins, found [llength $macro_pins]"
  exit 1
}

# The late arrival of each clock's rising edge at a pin, by corner. Path tags
# read "index corner min_max clock edge (clock prop)", which is the only place
# the search keeps the corner of a path.
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [lindex [[sta::find_clock $clock] waveform] 0]}]]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

proc summary {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# arrivals
report_checks -path_delay max -group_path_count 1 > /dev/null
set arrival {}
set macro_arrival {}
foreach group {register macro} pins [list $register_pins $macro_pins] {
  foreach pin $pins {
    dict for {clock by_corner} [rise_arrivals $pin] {
      dict for {corner time} $by_corner {
        dict lappend arrival [list $clock $corner $group] [list [get_full_name $pin] $time]
        if {$group eq "macro"} {
          dict set macro_arrival [list $clock [get_full_name $pin]] $corner $time
        }
      }
    }
  }
}

# report and rules
if {![dict size $arrival]} {
  puts "no clock arrival found at any sink"
  puts "CLOCK SKEW FAIL"
  exit 1
}
set failed 0
puts [format "%-8s %-14s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
foreach clock [lsort -unique [lmap key [dict keys $arrival] {lindex $key 0}]] {
  set period [get_property [get_clocks $clock] period]
  set register_bar [expr {0.02 * $period + 0.300}]
  set whole_bar [expr {$bound_ps ne "" ? $bound_ps / 1000.0 : max(0.03 * $period, $macro_gap_ps / 1000.0)}]
  foreach corner $corners {
    if {![dict exists $arrival [list $clock $corner register]]} {
      puts "$clock: no register arrival found at $corner"
      set failed 1
      continue
    }
    set groups {}
    foreach group {register macro} {
      if {[dict exists $arrival [list $clock $corner $group]]} {
        dict set groups $group [dict get $arrival [list $clock $corner $group]]
      }
    }
    set register_times [lmap entry [dict get $groups register] {lindex $entry 1}]
    set macro_times {}
    if {[dict exists $groups macro]} {
      set macro_times [lmap entry [dict get $groups macro] {lindex $entry 1}]
    }
    foreach sinks {registers macros all} times [list $register_times $macro_times [concat $register_times $macro_times]] {
      if {![llength $times]} continue
      lassign [summary $times] low mean high skew
      puts [format "%-8s %-14s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $sinks [llength $times] $low $mean $high $skew]
    }

    lassign [summary $register_times] low register_mean high register_skew
    set checks [list "register skew" $register_skew $register_bar]
    if {[llength $macro_times]} {
      set macro_gap [expr {max(abs([tcl::mathfunc::min {*}$macro_times] - $register_mean), abs([tcl::mathfunc::max {*}$macro_times] - $register_mean))}]
      lappend checks "macro pins from register mean" $macro_gap [expr {$macro_gap_ps / 1000.0}]
    }
    set worst 0.0
    set worst_pin ""
    foreach group {register macro} {
      if {![dict exists $groups $group]} continue
      foreach entry [dict get $groups $group] {
        lassign $entry name time
        if {abs($time - $register_mean) > $worst} {
          set worst [expr {abs($time - $register_mean)}]
          set worst_pin $name
        }
      }
    }
    lappend checks "every sink from register mean" $worst $whole_bar
    foreach {rule value bar} $checks {
      set verdict [expr {$value <= $bar ? "pass" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        set failed 1
      }
      puts [format "  %-31s %7.3f ns, at most %7.3f ns  %s" $rule $value $bar $verdict]
    }
    puts [format "  farthest sink %s" $worst_pin]
  }
}

# macro clock pins
puts ""
puts [format "%-8s %-36s %s" clock "macro clock pin" [join [lmap corner $corners {format %14s $corner}]]]
foreach key [lsort [dict keys $macro_arrival]] {
  lassign $key clock name
  set times [dict get $macro_arrival $key]
  set row ""
  foreach corner $corners {
    if {[dict exists $times $corner]} {
      append row [format " %14.3f" [dict get $times $corner]]
    } else {
      append row [format " %14s" -]
    }
  }
  puts [format "%-8s %-36s%s" $clock $name $row]
}

# memory inputs: the worst transition at each corner, against the pin limit
set memory_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
set memory_inputs [lsearch -all -inline -not [lmap pin $memory_inputs {get_full_name $pin}] *clk*]
set pins_failed 0
puts ""
puts [format "%-14s %6s %8s  %s" corner inputs worst "memory input"]
foreach corner $corners {
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  set worst_pin ""
  foreach name $memory_inputs {
    set vertex [lindex [[get_pins $name] vertices] 0]
    foreach edge {rise fall} {
      set slew [string trim [$vertex slew_scenes_string $edge $scene max 0 4]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  set verdict [expr {$worst <= $pin_limit_ns ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL" || $worst_pin eq ""} {
    set pins_failed 1
  }
  puts [format "%-14s %6d %8.3f  %s, at most %.3f ns  %s" $corner [llength $memory_inputs] $worst $worst_pin $pin_limit_ns $verdict]
}
puts "MEMORY PIN SLEW [expr {$pins_failed ? "FAIL" : "PASS"}]"

if {$failed} {
  puts "CLOCK SKEW FAIL"
  exit 1
}
puts "CLOCK SKEW PASS"
if {$pins_failed} {
  exit 1
}
