source [file join [file dirname [info script]] settings.tcl]

read_corner_views

read_db $build_dir/6_dplace.odb
read_sdc $sdc_file
set_corner_rc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "cts: no macro matches $pattern"
}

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
set band_lx [[macro_box *lb_mem1_0*] xMax]
set band_ux [[macro_box *lb_mem1_1*] xMin]
set band_ly [[macro_box *lb_mem3_0*] yMax]
set band_uy [[macro_box *raw_mem0*] yMin]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_base [[$row getBBox] yMin]
set centre_x [expr {($band_lx + $band_ux) / 2}]
set centre_y [expr {$row_base + (($band_ly + $band_uy) / 2 - $row_base) / $row_height * $row_height}]

set pairs {}
set span 0
foreach name $clock_gates {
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

# Sign-off wants a buffer or a register at each port that switches. An output
# that logic drives, such as a scan output behind its test_mode gate, gets a
# buffer beside its pin, kept from later repair.
set core [$block getCoreArea]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set master [[[driver_of $net] getInst] getMaster]
  if {[regexp {__(s?e?df|buf|clkbuf|inv|clkinv)[a-z]*_[0-9]+$} [$master getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_$index -net_name port_buffer_$index]
  set_dont_touch $buffer
  puts "[$bterm getName]: buffer after [$master getName]"
  incr index
}
if {$index} {
  detailed_placement
}

# The memories' clock pins on the outer edges of the corner macros would set
# the latency of the whole tree (4.2 ns at the slow corner, against 3.0 ns for
# the registers alone). They are left off the register tree and get trees of
# their own from their gates, which clock them up to about 1 ns after the
# registers. Their read data leave after the falling edge, so the cost is
# some hold margin at their inputs.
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

# register tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[env_or FLOW_CTS_ARGS {}]

# memory trees
set buffer_master [$db findMaster $clock_root_buffer]
set macro_nets {}
set index 0
dict for {driver iterms} $macro_groups {
  set source [$driver getNet]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_root_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x [expr {$y - $row_height}]
  $buffer setPlacementStatus PLACED
  lappend macro_nets [$net getName]
  puts "[$net getName]: [llength $iterms] memory clock pins behind [[$driver getInst] getName]"
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $macro_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[env_or FLOW_MACRO_CTS_ARGS {}]
set_propagated_clock [all_clocks]
detailed_placement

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
