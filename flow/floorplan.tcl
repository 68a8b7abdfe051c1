source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] floorplan_common.tcl]

# outline in whole sites and rows
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_lx [expr {ceil($die_margin / $site_width) * $site_width}]
set core_ly [expr {ceil($die_margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $die_margin}]
set die_uy [expr {$core_uy + $die_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

make_floorplan_tracks

# Macro slots by row, column and orientation. Every read port (dout1 on the top
# edge, addr1 and csb1 on the east edge) is turned toward the datapath band.
set macro_slots {
  *lb_mem0_0*  north  0  MX
  *raw_mem0*   north  1  MX
  *raw_mem1*   north  2  R180
  *lb_mem0_1*  north  3  R180
  *lb_mem1_0*  middle 0  R0
  *lb_mem1_1*  middle 3  MY
  *lb_mem2_0*  south  0  R0
  *lb_mem3_0*  south  1  R0
  *lb_mem3_1*  south  2  MY
  *lb_mem2_1*  south  3  MY
}

# Column origins. The strips at the west and east core edges hold a tapped row
# beside the halo, for the buffers that drive the outer macros' side pins, and
# the width left over goes to the two column channels.
set column_channel [expr {($core_width - 4 * $sram_width - $centre_channel - 2 * $edge_channel) / 2.0}]
set column_x(0) [expr {$core_lx + $edge_channel}]
set column_x(1) [expr {$column_x(0) + $sram_width + $column_channel}]
set column_x(2) [expr {$column_x(1) + $sram_width + $centre_channel}]
set column_x(3) [expr {$column_x(2) + $sram_width + $column_channel}]
foreach column {0 1 2 3} {
  set column_x($column) [snap $column_x($column) $site_width $core_lx]
}

# The top edge of every macro is kept just above a 6.9 um line, where the read
# pins of this memory were seen to route; nearby offsets left global routing
# overfull. The row pitch is therefore a whole number of 6.9 um steps, and the
# row channels come out slightly wider or narrower than asked.
set row_pitch [snap [expr {$sram_height + $row_channel}] $sram_top_pitch]
set row_channel [expr {$row_pitch - $sram_height}]
set edge_y [expr {($core_height - 3 * $sram_height - 2 * $row_channel) / 2.0}]
set top [expr {$core_ly + $edge_y + $row_pitch + $sram_height}]
set top [expr {[snap [expr {$top - $sram_top_offset}] $sram_top_pitch] + $sram_top_offset}]
set row_y(middle) [snap [expr {$top - $sram_height}] $grid]
set row_y(south) [snap [expr {$row_y(middle) - $row_pitch}] $grid]
set row_y(north) [snap [expr {$row_y(middle) + $row_pitch}] $grid]

place_macro_slots $macro_slots

# Keep-outs beside the macros' west and east sides where a strip to the core
# edge is narrower than a tapped row. The strips above and below the outer
# macro rows stay open, because they hold the buffers that drive the write
# pins on those edges.
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  set strips {}
  if {$lx > $core_lx && $lx - $core_lx < $edge_min_row + $macro_halo} {
    lappend strips [list $core_lx [expr {$ly - $macro_halo}] $lx [expr {$uy + $macro_halo}]]
  }
  if {$ux < $core_ux && $core_ux - $ux < $edge_min_row + $macro_halo} {
    lappend strips [list $ux [expr {$ly - $macro_halo}] $core_ux [expr {$uy + $macro_halo}]]
  }
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    create_blockage -region [list [expr {max($x1, $core_lx)}] [expr {max($y1, $core_ly)}] \
      [expr {min($x2, $core_ux)}] [expr {min($y2, $core_uy)}]]
  }
}

# Soft blockages at the west and east mouths of both row channels keep the
# datapath out of them, so the routes from the west pins and into the outer
# macros are not crowded out. Repair buffers may still go there.
set channel_spans [list \
  [list [expr {$row_y(south) + $sram_height + $macro_halo}] [expr {$row_y(middle) - $macro_halo}]] \
  [list [expr {$row_y(middle) + $sram_height + $macro_halo}] [expr {$row_y(north) - $macro_halo}]]]
foreach span $channel_spans {
  lassign $span y1 y2
  create_blockage -soft -region [list $core_lx $y1 [expr {$core_lx + $mouth_depth}] $y2]
  create_blockage -soft -region [list [expr {$core_ux - $mouth_depth}] $y1 $core_ux $y2]
}

# Soft blockages over the column channels of the north and south rows keep
# the datapath out of them too. Logic placed there had its routes detour round
# the macros, up to 2.5 mm for a net of 130 um (r30). The buffers of the
# macros' side pins may still go there.
foreach row {south north} {
  foreach column {0 2} {
    set x1 [expr {$column_x($column) + $sram_width + $macro_halo}]
    set x2 [expr {$column_x([expr {$column + 1}]) - $macro_halo}]
    create_blockage -soft -region [list $x1 $row_y($row) $x2 [expr {$row_y($row) + $sram_height}]]
  }
}

place_taps

# pins
set north_ports [ports_matching {pix_clk pix_rst_n rdo_*}]
set south_ports [ports_matching {bay_*}]
set west_ports [ports_matching {apb_* test_mode scan_en scan_in* scan_out*}]
set all_ports [ports_matching *]
if {[llength $north_ports] + [llength $south_ports] + [llength $west_ports] != [llength $all_ports]} {
  error "floorplan: ports outside the pin groups"
}

set pin_def [env_or FLOW_PIN_DEF ""]
if {$pin_def eq ""} {
  set raw_lx $column_x(1)
  set raw_ux [expr {$column_x(2) + $sram_width}]
  set_io_pin_constraint -pin_names $north_ports -region top:$raw_lx-$raw_ux
  set bay_lx [expr {$column_x(1) + $sram_width}]
  set bay_ux $column_x(2)
  set_io_pin_constraint -pin_names $south_ports -region bottom:$bay_lx-$bay_ux
  # The APB clock and reset and the test mode pin enter at the north row
  # channel's mouth, beside the two reset synchronizers that they reach.
  set channel_pins [ports_matching {apb_clk apb_rst_n test_mode}]
  lassign [lindex $channel_spans 1] mouth_ly mouth_uy
  set_io_pin_constraint -pin_names $channel_pins -region left:$mouth_ly-$mouth_uy
  set other_west_ports {}
  foreach name $west_ports {
    if {$name ni $channel_pins} {
      lappend other_west_ports $name
    }
  }
  set_io_pin_constraint -pin_names $other_west_ports -region left:*

  # the west pins stay off the stretches beside the macro rows
  set excluded {}
  foreach row {south middle north} {
    set y1 [expr {$row_y($row) - $macro_halo}]
    set y2 [expr {$row_y($row) + $sram_height + $macro_halo}]
    lappend excluded -exclude left:$y1-$y2
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 0 {*}$excluded
} else {
  # A later revision takes every signal pin's layer, place and size from the
  # base revision's routed DEF, so that pins and pin order stay the same.
  set copied 0
  foreach pin [dict get [interface_pins $pin_def] pins] {
    lassign $pin name layer x1 y1 x2 y2 x y
    place_pin_shape $name $layer $x1 $y1 $x2 $y2 $x $y
    incr copied
  }
  check_pins_placed $copied $pin_def
  puts "floorplan: $copied pins as in $pin_def"
}

report_design_area
write_db $build_dir/1_floorplan.odb
