source [file join [file dirname [info script]] settings.tcl]

read_corner_views

read_db $build_dir/6_dplace.odb
read_sdc $sdc_file
set_corner_rc
stage_settings

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: net [$net getName] has no driver"
}

# Each unit clock gate reads its enable register through the buffers and
# inverters that placement repair left. An even chain is taken out, so that the
# register can stand beside its gate.
proc enable_register {gate} {
  set pin [$gate findITerm GATE]
  set net [$pin getNet]
  set inversions 0
  set chain {}
  while {1} {
    set driver [[driver_of $net] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {__s?e?df} $master]} {
      break
    }
    if {![regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} $master -> kind]} {
      error "cts: [$gate getName] is enabled through $master"
    }
    if {[string match *inv $kind]} {
      incr inversions
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] && $inversions % 2 == 0} {
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect $net
    remove_if_unloaded [[driver_of $old_net] getInst]
    puts "[$gate getName]: [llength $chain] cells taken out of its enable"
  }
  return $driver
}

# unit clock gates and their enable registers side by side at the band centre
source [file join $flow_dir units.tcl]
lassign [datapath_band] band_lx band_ly band_ux band_uy
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_base [[$row getBBox] yMin]
set centre_x [expr {($band_lx + $band_ux) / 2}]
set centre_y [expr {$row_base + (($band_ly + $band_uy) / 2 - $row_base) / $row_height * $row_height}]

# The port gates go to either side of the unit gates, each on the side of its
# macro, so that no chain starts on the far side of the line.
set port_gates {}
foreach inst [$block getInsts] {
  foreach pattern $port_gate_pattern {
    if {[string match $pattern [$inst getName]]} {
      set macro [$block findInst [regsub {\.u_gate_(write|read)\.u_cell$} [$inst getName] .u_macro]]
      set box [$macro getBBox]
      lappend port_gates [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}
if {[llength $port_gates] != 20} {
  error "cts: [llength $port_gates] memory port gates, not 20"
}
set west {}
set east {}
foreach entry [lsort -integer -index 1 $port_gates] {
  lassign $entry name macro_x
  if {$macro_x < $centre_x} {
    lappend west $name
  } else {
    lappend east $name
  }
}

set pairs {}
set span 0
foreach name [concat $west $clock_gates $east] {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "cts: no clock gate $name"
  }
  set register [enable_register $gate]
  set width [expr {max([[$gate getMaster] getWidth], [[$register getMaster] getWidth]) + 4 * $site_width}]
  lappend pairs $gate $register $width
  incr span $width
}
set x [expr {($centre_x - $span / 2) / $site_width * $site_width}]
set moved {}
foreach {gate register width} $pairs {
  $gate setOrient R0
  $gate setLocation $x $centre_y
  $register setOrient MX
  $register setLocation $x [expr {$centre_y + $row_height}]
  lappend moved $gate $register
  puts [format "%s at %.2f %.2f, enabled by %s" [$gate getName] [expr {double($x) / $dbu}] \
    [expr {double($centre_y) / $dbu}] [$register getName]]
  incr x $width
}
foreach inst $moved {
  $inst setPlacementStatus FIRM
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
set_dont_touch [get_cells $clock_gates]

# Sign-off wants a buffer or a register at each port that switches, and a
# register's asynchronous reset counts as logic there. A port that meets
# logic, such as a scan output behind its test_mode gate or a reset pin whose
# synchronizer placement put on the port net, gets a buffer beside its pin. Every buffer on a port net is then kept, because
# setup repair would otherwise take one out and join the port to logic
# (apb_rst_n to its bypass mux).
set core [$block getCoreArea]
set port_cell {__(s?e?df|buf|clkbuf|inv|clkinv)[a-z]*_[0-9]+$}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getIoType] ni {INPUT OUTPUT}} {
    continue
  }
  set logic {}
  set shared {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] == ([$bterm getIoType] eq "OUTPUT")
        && (![regexp $port_cell [$master getName]] || $pin in {RESET_B SET_B})} {
      lappend logic [$master getName]
    }
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]
        && ![regexp {__(buf|clkbuf)_[0-9]+$} [$master getName]]} {
      lappend shared [$master getName]
    }
  }
  if {![llength $logic] && ![llength $shared]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  if {[llength $logic]} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer_$index -net_name port_buffer_$index]
  } else {
    # An output register that also feeds the next scan flop gets a buffer of
    # the port's own, so that the port net holds no other load. The port
    # keeps its net, whose name is the port's, and the register and the scan
    # flop move to a new net, since a written netlist joins a port to the
    # net of its name.
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] port_buffer_$index]
    set register_net [odb::dbNet_create $block port_buffer_${index}_in]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $register_net
    }
    [$buffer findITerm A] connect $register_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set buffer [get_cells port_buffer_$index]
    set logic $shared
  }
  set_dont_touch $buffer
  puts "[$bterm getName]: buffer beside the pin, for [lsort -unique $logic]"
  incr index
}
if {$index} {
  detailed_placement
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# The memories' clock pins on the outer edges of the corner macros would set
# the latency of the whole tree (5.7 ns at the slow corner, against 3.0 ns for
# the registers alone), and a tree of their own from the tree builder clocks
# them 1.3 ns after the registers. They are left off the register tree and get
# one buffer chain each from a root buffer beside their gate, along the row
# channels. Every chain is then lengthened or shortened until its pin is
# clocked within a stage of the registers' mean at the slow corner.
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [$inst findITerm [get_name [$pin port]]]
  }
}
if {![llength $macro_pins]} {
  error "cts: no memory clock pins found"
}
set macro_groups {}
foreach iterm $macro_pins {
  set driver [driver_of [$iterm getNet]]
  dict lappend macro_groups $driver $iterm
  $iterm disconnect
}

# The port gates clock nothing until the chains are built, so the tree
# builder would take them for registers and clock them at the registers'
# mean, a gate delay and a chain too late for their macros. They are left off
# the tree and fed after it from one buffer on the output of the tree's root,
# since even the unit gates' branch leaves the chains too little time.
set port_gate_clocks {}
foreach name [concat $west $east] {
  set pin [[$block findInst $name] findITerm CLK]
  lappend port_gate_clocks $pin
  $pin disconnect
}

# register tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[env_or FLOW_CTS_ARGS {}]

set tree_root [[lindex [[[$block findBTerm pix_clk] getNet] getITerms] 0] getInst]
if {[[$tree_root getMaster] getName] ne $clock_root_buffer} {
  error "cts: pix_clk does not start at a root buffer"
}
set unit_gate [$block findInst [lindex $clock_gates 1]]
set port_root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] port_clock_root]
set port_clock [odb::dbNet_create $block port_clock]
$port_clock setSigType CLOCK
[$port_root findITerm A] connect [[$tree_root findITerm X] getNet]
[$port_root findITerm X] connect $port_clock
lassign [$unit_gate getLocation] x y
$port_root setLocation $x [expr {$y - $row_height}]
$port_root setPlacementStatus PLACED
foreach pin $port_gate_clocks {
  $pin connect $port_clock
}
set_dont_touch [get_cells [concat $west $east port_clock_root]]

# Channels that the chains follow: the row channels where there are three
# macro rows, and the band's middle where there are two. With two rows the
# chain then turns into the column channel beside the pin for a last leg,
# because the write clock pins sit at the rows' outer corners.
set macro_rows [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
}]]
if {[llength $macro_rows] == 2} {
  set north_channel_y [expr {($band_ly + $band_uy) / 2}]
  set south_channel_y $north_channel_y
  set last_leg 1
} else {
  set north_channel_y [expr {([[macro_box *lb_mem1_0*] yMax] + [[macro_box *lb_mem0_0*] yMin]) / 2}]
  set south_channel_y [expr {([[macro_box *lb_mem1_0*] yMin] + [[macro_box *lb_mem2_0*] yMax]) / 2}]
  set last_leg 0
}
set middle_y [expr {($north_channel_y + $south_channel_y) / 2}]

proc chain_points {start pin stages} {
  global north_channel_y south_channel_y middle_y core last_leg
  lassign $start start_x start_y
  set box [$pin getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set channel_y [expr {$pin_y >= $middle_y ? $north_channel_y : $south_channel_y}]
  set first [expr {abs($channel_y - $start_y)}]
  set second [expr {$first + abs($pin_x - $start_x)}]
  set length [expr {$second + ($last_leg ? abs($pin_y - $channel_y) : 0)}]
  set points {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stages > 1 ? $length * $stage / ($stages - 1) : 0}]
    if {$along <= $first} {
      set y [expr {$start_y + ($channel_y > $start_y ? $along : -$along)}]
      lappend points [list $start_x $y]
    } elseif {$along <= $second} {
      set x [expr {$start_x + ($pin_x > $start_x ? 1 : -1) * ($along - $first)}]
      lappend points [list $x $channel_y]
    } else {
      set y [expr {$channel_y + ($pin_y > $channel_y ? 1 : -1) * ($along - $second)}]
      lappend points [list $pin_x $y]
    }
  }
  return $points
}

proc build_chain {name root_net pin stages start} {
  global block buffer_master
  set net $root_net
  set cells {}
  set stage 0
  foreach point [chain_points $start $pin $stages] {
    set buffer [odb::dbInst_create $block $buffer_master ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_net_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign $point x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    set net $output
    incr stage
  }
  $pin connect $net
  return $cells
}

proc remove_chain {pin cells} {
  $pin disconnect
  foreach buffer $cells {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# mean arrival at the pixel clock's registers, and at each memory pin
proc clock_arrivals {pins} {
  estimate_parasitics -placement
  set times {}
  foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master ne $::sram_master && ![string match *sdlclkp* $master]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set result [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  foreach pin $pins {
    lappend result [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
  }
  return $result
}

set buffer_master [$db findMaster $clock_root_buffer]
set macro_stage_delay 0.3
set macro_stages 6
set chains {}
set chain_count 0
set index 0
dict for {driver iterms} $macro_groups {
  set root [odb::dbInst_create $block $buffer_master macro_clock_root_$index]
  set root_net [odb::dbNet_create $block macro_clock_$index]
  $root_net setSigType CLOCK
  [$root findITerm A] connect [$driver getNet]
  [$root findITerm X] connect $root_net
  lassign [[$driver getInst] getLocation] x y
  $root setLocation $x [expr {$y - $row_height}]
  $root setPlacementStatus PLACED
  foreach iterm $iterms {
    set name macro_clock_[incr chain_count]
    set start [list $x [expr {$y - 2 * $row_height}]]
    dict set chains $name [list $iterm $root_net $start $macro_stages \
      [build_chain $name $root_net $iterm $macro_stages $start]]
  }
  puts "macro_clock_$index: [llength $iterms] memory clock pins behind [[$driver getInst] getName]"
  incr index
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# chain lengths against the register mean
for {set round 1} {$round <= 4} {incr round} {
  set pins [lmap name [dict keys $chains] {lindex [dict get $chains $name] 0}]
  set times [lassign [clock_arrivals $pins] register_mean]
  set changed 0
  foreach name [dict keys $chains] time $times {
    lassign [dict get $chains $name] iterm root_net start stages cells
    set offset [expr {$time - $register_mean}]
    set step [expr {int(round(-$offset / $macro_stage_delay))}]
    puts [format "round %d: %s %s/%s %d stages, %+.3f ns" $round $name [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $stages $offset]
    if {$step == 0 || $stages + $step < 2} continue
    remove_chain $iterm $cells
    incr stages $step
    dict set chains $name [list $iterm $root_net $start $stages \
      [build_chain $name $root_net $iterm $stages $start]]
    incr changed
  }
  if {!$changed} break
  global_connect
  detailed_placement
}
foreach name [dict keys $chains] {
  set_dont_touch [get_cells [lmap cell [lindex [dict get $chains $name] 4] {$cell getName}]]
}
set_dont_touch [get_cells macro_clock_root_*]

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# timing repair at both corners
estimate_parasitics -placement
puts "after the tree"
report_worst_slack -max
report_tns -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner [list $slow_corner $fast_corner] {
  report_checks -corner $corner -path_delay min_max -group_path_count 3 -format end
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
  report_clock_latency -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/7_cts.odb
