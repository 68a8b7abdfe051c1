source [file join [file dirname [info script]] settings.tcl]

# A metal-only change on the routed start layout: the patch connects spare
# gates and existing nets, and only the nets whose pins change are routed
# again. No cell is added, removed, resized or moved, fill and taps included.
set start_db [env_or FLOW_ECO_START_DB ""]
set patch_file [env_or FLOW_ECO_PATCH ""]
set eco_dir [file normalize [env_or FLOW_ECO_DIR $build_dir/metal_eco]]
file mkdir $eco_dir

read_corner_views
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

extract_corners eco_start
puts "before the change"
report_timing_summary

# spare gates by kind, from the names that the spare stage gives
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    dict lappend free_spares $kind $inst
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {kind point} {
  global free_spares
  set best ""
  foreach inst [dict get $free_spares $kind] {
    lassign [inst_centre $inst] x y
    set span [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no spare $kind left"
  }
  set inst [lindex $best 1]
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $inst]
  return $inst
}

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco: net [$net getName] has no driver"
}

# A spare gate's pins join nets of the design: the net's dont_touch flags are
# lifted for the change and set again after it.
proc connect_spare {spare pins nets} {
  global block
  $spare setDoNotTouch 0
  foreach iterm $pins net $nets {
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
      touch $tie
    }
    $iterm connect $net
    touch $net
  }
  $spare setDoNotTouch 1
}

proc spare_pins {spare} {
  set inputs {}
  set output ""
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $inputs $output]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Spare buffers ahead of a sink that lies beyond the buffer distance of a
# gate or the buffer span of a buffer: the chain with the fewest buffers, the
# first within that distance of the driver and each next within the span of
# the last, and the shortest such chain among them.
proc buffered {net driver sink} {
  global block used free_spares eco_buffer_distance eco_buffer_span
  set from [inst_centre $driver]
  set reach [expr {$eco_buffer_span * 1000}]
  set first [expr {[regexp {_buf_\d+$} [$driver getName]] ? $reach : $eco_buffer_distance * 1000}]
  if {[distance $from $sink] <= $first} {
    return $net
  }
  set buffers [dict get $free_spares buf]
  # fewest hops, then least length, from the gate to each buffer
  set best [dict create]
  set queue {}
  foreach inst $buffers {
    set span [distance $from [inst_centre $inst]]
    if {$span <= $first} {
      dict set best $inst [list 1 $span ""]
      lappend queue $inst
    }
  }
  set finish ""
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      lassign [dict get $best $inst] hops length
      set centre [inst_centre $inst]
      set to_sink [distance $centre $sink]
      if {$to_sink <= $reach && ($finish eq "" || [lindex $finish 0] > $hops
          || ([lindex $finish 0] == $hops && [lindex $finish 1] > $length + $to_sink))} {
        set finish [list $hops [expr {$length + $to_sink}] $inst]
      }
      foreach other $buffers {
        set span [distance $centre [inst_centre $other]]
        if {$span > $reach || $other eq $inst} {
          continue
        }
        set candidate [list [expr {$hops + 1}] [expr {$length + $span}] $inst]
        if {![dict exists $best $other] || [lindex [dict get $best $other] 0] > $hops + 1
            || ([lindex [dict get $best $other] 0] == $hops + 1 && [lindex [dict get $best $other] 1] > $length + $span)} {
          dict set best $other $candidate
          lappend next $other
        }
      }
    }
    if {$finish ne ""} {
      break
    }
    set queue [lsort -unique $next]
  }
  if {$finish eq ""} {
    error "eco: no chain of spare buffers from [$driver getName]"
  }
  set chain {}
  for {set inst [lindex $finish 2]} {$inst ne ""} {set inst [lindex [dict get $best $inst] 2]} {
    set chain [linsert $chain 0 $inst]
  }
  foreach buffer $chain {
    dict set free_spares buf [lsearch -all -inline -not -exact [dict get $free_spares buf] $buffer]
    lassign [spare_pins $buffer] input_pins output_pin
    connect_spare $buffer $input_pins [list $net]
    set net [odb::dbNet_create $block "eco_[$buffer getName]"]
    connect_spare $buffer [list $output_pin] [list $net]
    lappend used [list [$buffer getName] buf [$driver getName]]
    puts "eco: [$buffer getName] (buf) after [$driver getName], [format %.0f [expr {[distance [inst_centre $buffer] $sink] / 1000.0}]] um to the sink"
    set driver $buffer
  }
  return $net
}

# A net too weak for a long branch reaches the gate through a spare buffer
# of the cluster nearest to its pins.
proc isolated {net sink} {
  global block used free_spares
  set best ""
  foreach inst [dict get $free_spares buf] {
    set centre [inst_centre $inst]
    set span [distance $centre [nearest_pin $net $centre]]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $inst]
    }
  }
  set buffer [lindex $best 1]
  dict set free_spares buf [lsearch -all -inline -not -exact [dict get $free_spares buf] $buffer]
  lassign [spare_pins $buffer] input_pins output_pin
  connect_spare $buffer $input_pins [list $net]
  set out [odb::dbNet_create $block "eco_[$buffer getName]"]
  connect_spare $buffer [list $output_pin] [list $out]
  lappend used [list [$buffer getName] buf [$net getName]]
  puts "eco: [$buffer getName] (buf) takes [$net getName], [format %.0f [expr {[distance [inst_centre $buffer] $sink] / 1000.0}]] um to its sink"
  return [buffered $out $buffer $sink]
}

# the pin of a net nearest to a point
proc nearest_pin {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set centre [inst_centre [$iterm getInst]]
    if {$best eq "" || [distance $centre $point] < [distance $best $point]} {
      set best $centre
    }
  }
  return $best
}

# One endpoint. Its gates take spares from one cluster where they can: the
# patch's cluster, which has the least sum of distances from the nearest pin
# of each input net, weighted by the transition per load of the net's driver,
# and from the endpoint. A kind that the cluster lacks comes from the next best cluster,
# and a gate output whose sink lies beyond the buffer distance gets a spare
# buffer.
set used {}
proc eco_endpoint {inst_name pin_name final first_cluster gates} {
  global block used free_spares eco_buffer_slope
  set endpoint [$block findInst $inst_name]
  set endpoint_pin [$endpoint findITerm $pin_name]

  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_tie$} [$inst getName] -> cluster]} {
      lappend ties [list $cluster [inst_centre $inst]]
    }
  }
  set scored {}
  foreach tie $ties {
    lassign $tie cluster centre
    set sum [expr {$eco_buffer_slope * [distance $centre [inst_centre $endpoint]]}]
    foreach gate $gates {
      foreach input [lindex $gate 1] weight [lindex $gate 3] {
        set net [$block findNet $input]
        if {$net ne "NULL"} {
          set sum [expr {$sum + max($weight, 1.0) * [distance $centre [nearest_pin $net $centre]]}]
        }
      }
    }
    lappend scored [list $sum $cluster]
  }
  set order [lmap item [lsort -real -index 0 $scored] {lindex $item 1}]
  set order [concat [list $first_cluster] [lsearch -all -inline -not -exact $order $first_cluster]]

  set made [dict create]
  foreach gate $gates {
    lassign $gate kind inputs output weights isolated
    set spare ""
    foreach cluster $order {
      foreach inst [dict get $free_spares $kind] {
        if {[string match ${cluster}_* [$inst getName]]} {
          set spare $inst
          break
        }
      }
      if {$spare ne ""} {
        break
      }
    }
    if {$spare eq ""} {
      error "eco: no spare $kind left"
    }
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $spare]

    set nets {}
    foreach input $inputs {
      if {[dict exists $made $input]} {
        lassign [dict get $made $input] net driver
        lappend nets [buffered $net $driver [inst_centre $spare]]
      } else {
        set net [$block findNet $input]
        if {$net eq "NULL"} {
          error "eco: no net $input"
        }
        if {[lindex $isolated [lsearch -exact $inputs $input]]} {
          set net [isolated $net [inst_centre $spare]]
        }
        lappend nets $net
      }
    }
    lassign [spare_pins $spare] input_pins output_pin
    connect_spare $spare $input_pins $nets
    set net [odb::dbNet_create $block "eco_[$spare getName]"]
    connect_spare $spare [list $output_pin] [list $net]
    dict set made $output [list $net $spare]
    lappend used [list [$spare getName] $kind $inputs]
    puts "eco: $inst_name/$pin_name: [$spare getName] ($kind) at [format {%.1f %.1f} {*}[lmap v [inst_centre $spare] {expr {$v / 1000.0}}]] um, inputs $inputs"
  }

  set old_net [$endpoint_pin getNet]
  touch $old_net
  $endpoint_pin disconnect
  if {[dict exists $made $final]} {
    lassign [dict get $made $final] net driver
    set net [buffered $net $driver [inst_centre $endpoint]]
  } else {
    set net [$block findNet $final]
  }
  $endpoint_pin connect $net
  touch $net
}

global_route -start_incremental
source $patch_file

# The old cones stay in place. Their outputs that now drive nothing keep
# their wires, since a net with a driver alone is still a legal net.
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $used] spare gates used, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

global_connect
# The router may add no cell here, so its own cure of antenna violations
# takes options from the environment that keep it to metal (tools/flow.mk).
set route_options [concat [route_options $eco_dir/drc.rpt] [env_or FLOW_ECO_ROUTE_OPTIONS ""]]
detailed_route {*}$route_options
check_antennas -report_file $eco_dir/antennas.rpt

# nothing placed may differ from the start
set differing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    puts "eco: cell $name differs from the start"
    incr differing
  }
}
if {$differing || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco: $differing cells differ from the start, [llength [$block getInsts]] cells against [dict size $cells_before]"
}

set report [open $eco_dir/spares.rpt w]
foreach item $used {
  puts $report $item
}
foreach kind [lsort [dict keys $free_spares]] {
  puts $report "left $kind [llength [dict get $free_spares $kind]]"
}
close $report

extract_corners eco
puts "after the change"
report_timing_summary

# On a trial of this change the sign-off extraction read the slews of touched
# nets 3% above this one (0.761 against 0.74 ns, r37), so every pin of a
# touched net is held to a share of the limit.
set touched_pins [dict create]
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    dict set touched_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
}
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
