source [file join [file dirname [info script]] .. flow settings.tcl]

# A metal-only change on a routed start layout: the change's own edit script
# connects spare gates to nets of the start, and only the nets whose pins
# change are routed again, with every other net held.
set start_db [env_or FLOW_ECO_START_DB ""]
set edit_file [env_or FLOW_ECO_EDIT ""]
set eco_dir [file normalize [env_or FLOW_ECO_DIR $build_dir/metal_eco]]
file mkdir $eco_dir

read_corner_views
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# edits
set touched [dict create]
set used {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_pin {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  return [$inst findITerm $pin_name]
}

# the start must be the layout that the edit was written for
proc expect_pins {net_name pins} {
  set found {}
  foreach iterm [[find_net $net_name] getITerms] {
    lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[lsort $found] ne [lsort $pins]} {
    error "eco: net $net_name has pins [lsort $found], not [lsort $pins]"
  }
}

proc move_pin {inst_name pin_name net_name} {
  set iterm [find_pin $inst_name $pin_name]
  set old [$iterm getNet]
  set net [find_net $net_name]
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
}

# A spare gate of a cluster takes its inputs off the tie net and drives a
# new net, whose name it returns. dont_touch is lifted for the edit alone.
proc spare_gate {cluster kind inputs} {
  set spare ""
  foreach index {0 1} {
    set inst [$::block findInst ${cluster}_${kind}_$index]
    if {$inst ne "NULL" && [lsearch -exact $::used [$inst getName]] < 0} {
      set spare $inst
      break
    }
  }
  if {$spare eq ""} {
    error "eco: no free $kind in $cluster"
  }
  lappend ::used [$spare getName]
  $spare setDoNotTouch 0
  set output ""
  set pins {}
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "eco: [$spare getName] has [llength $pins] inputs, not [llength $inputs]"
  }
  foreach iterm $pins name $inputs {
    set tie [$iterm getNet]
    if {$tie eq "NULL" || [$tie getName] ne "${cluster}_tie_low"} {
      error "eco: [$spare getName]/[[$iterm getMTerm] getName] is not on its tie net"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    touch $tie
    set net [find_net $name]
    $iterm connect $net
    touch $net
  }
  set net [odb::dbNet_create $::block eco_[$spare getName]]
  $output connect $net
  touch $net
  $spare setDoNotTouch 1
  puts "eco: [$spare getName] ($kind) drives [$net getName] from [join $inputs {, }]"
  return [$net getName]
}

extract_corners eco_start
puts "before the change"
report_timing_summary

global_route -start_incremental
source $edit_file

foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $used] spare gates used, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# Every other net is held as special wiring while the touched ones are
# routed, since the router moves ordinary wires to make way, dont_touch or
# not. The routed nets are spliced into the start's wiring afterwards.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held"

global_connect
detailed_route {*}[route_options $eco_dir/drc.rpt] {*}[env_or FLOW_ECO_ROUTE_OPTIONS ""]
check_antennas -report_file $eco_dir/antennas.rpt

# The held nets leave with no wiring, since the splice takes theirs from the
# start, and some of their patches can't be written as special wiring.
foreach net $held {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}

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

# the nets that may change, for the splice and the net-by-net comparison
set report [open $eco_dir/allowed.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report
set report [open $eco_dir/spares.rpt w]
foreach name $used {
  puts $report $name
}
close $report
set report [open $eco_dir/paths.txt w]
foreach name [expr {[info exists eco_paths] ? $eco_paths : {}}] {
  puts $report $name
}
close $report
write_def $eco_dir/routed.def
