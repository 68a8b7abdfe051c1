source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] floorplan_common.tcl]

# Five macro columns: the raw pair's 40 um channel, three column channels and
# an edge strip at the west and east core edges. The band between the rows
# is 245.86 um high. Bands of 204.46 and 218.26 um, the tallest under the
# die height cap, left global routing 3,477 to 12,889 gcell edges over in
# five placements, and 245.86 um left 14 (Low outline in the
# specification).
set low_column_channel 27.0
set low_edge_strip [env_or FLOW_LOW_EDGE_STRIP 20.0]
set band_height [env_or FLOW_BAND_HEIGHT 245.86]
set core_lx [expr {ceil($die_margin / $site_width) * $site_width}]
set core_ly [expr {ceil($die_margin / $row_height) * $row_height}]

set channels [list $low_column_channel $low_column_channel $centre_channel $low_column_channel]
set column_x(0) [snap [expr {$core_lx + $edge_channel}] $site_width $core_lx]
for {set column 1} {$column < 5} {incr column} {
  set previous [expr {$column - 1}]
  set column_x($column) [snap [expr {$column_x($previous) + $sram_width + [lindex $channels $previous]}] \
    $site_width $core_lx]
}
set core_width [expr {ceil(($column_x(4) + $sram_width + $edge_channel - $core_lx) / $site_width) * $site_width}]
set core_ux [expr {$core_lx + $core_width}]

# Every macro's top edge sits just above a 6.9 um line, where this memory's
# pins were seen to route. The south row stands on the edge strip, and the
# north row a whole number of 6.9 um steps above it, so the band comes out
# at the nearest such height.
set south_top [expr {$core_ly + $low_edge_strip + $sram_height}]
set south_top [expr {[snap [expr {$south_top - $sram_top_offset}] $sram_top_pitch] + $sram_top_offset}]
set row_y(south) [snap [expr {$south_top - $sram_height}] $grid]
set row_pitch [snap [expr {$sram_height + $band_height}] $sram_top_pitch]
set row_y(north) [snap [expr {$row_y(south) + $row_pitch}] $grid]
set band_ly [expr {$row_y(south) + $sram_height}]
set band_uy $row_y(north)
set core_height [expr {$row_y(north) + $sram_height + ($row_y(south) - $core_ly) - $core_ly}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $die_margin}]
set die_uy [expr {$core_uy + $die_margin}]
puts [format "low outline: die %.2f by %.2f um, core %.2f by %.2f um, band %.2f um" \
  $die_ux $die_uy $core_width $core_height [expr {$band_uy - $band_ly}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

make_floorplan_tracks

# Macro slots by row and column. The north row is mirrored so that every read
# edge (port 1 data) faces the band, and the macros east of the raw pair's
# channel are flipped so that their port 1 address pins face the centre. The
# raw pair takes the north row's centre slots, and the binned-row pairs are
# placed by the depth of their read logic (Floorplan of the low outline in the
# specification).
set macro_slots {
  *lb_mem1_0*  north 0  FS
  *lb_mem1_1*  south 0  N
  *lb_mem2_0*  north 1  FS
  *lb_mem2_1*  south 1  N
  *raw_mem0*   north 2  FS
  *raw_mem1*   north 3  S
  *lb_mem3_0*  south 2  N
  *lb_mem3_1*  south 3  FN
  *lb_mem0_0*  north 4  S
  *lb_mem0_1*  south 4  FN
}

place_macro_slots $macro_slots

# Soft blockages over the column channels keep the datapath out of them, so
# that the macros' side pins and the routes to the outer edge strips are not
# crowded out. Repair buffers may still go there.
for {set column 0} {$column < 4} {incr column} {
  set x1 [expr {$column_x($column) + $sram_width + $macro_halo}]
  set x2 [expr {$column_x([expr {$column + 1}]) - $macro_halo}]
  foreach row {south north} {
    create_blockage -soft -region [list $x1 $row_y($row) $x2 [expr {$row_y($row) + $sram_height}]]
  }
}

# The north strip over the raw pair carries the readout pins' wires and the
# raw pair's write data, so a soft blockage keeps the datapath out of it.
# Without it the input unit's registers moved there, next to their pins, and
# wires round them broke the slew limit by up to 0.13 ns at sign-off.
set raw_lx [expr {$column_x(2) - $macro_halo}]
set raw_ux [expr {$column_x(3) + $sram_width + $macro_halo}]
create_blockage -soft -region [list $raw_lx [expr {$row_y(north) + $sram_height}] $raw_ux $core_uy]

place_taps

# pins
# Every signal pin keeps release 3.0's layer, shape, edge and order along the
# edge. The north pins keep their spacing over the raw pair, the Bayer pins
# theirs at the south column channel nearest the output unit, and the west
# pins close up to two met3 tracks a pin at the band's mouth.
set pin_def [env_or FLOW_PIN_DEF ""]
if {$pin_def eq ""} {
  error "floorplan: FLOW_PIN_DEF names the interface whose pins are kept"
}
set interface [interface_pins $pin_def]
if {![llength [dict get $interface die]]} {
  error "floorplan: no die area in $pin_def"
}
lassign [dict get $interface die] old_die_ux old_die_uy
set old_pins {}
foreach pin [dict get $interface pins] {
  lassign $pin name layer x1 y1 x2 y2 x y
  # A pin stands on the die edge nearest to it. One whose layer runs along
  # another edge sits in a corner (scan_in[7] in the south-west one) and keeps
  # its place there, so that each edge keeps its order from the corner.
  set distances [list west $x east [expr {$old_die_ux - $x}] south $y north [expr {$old_die_uy - $y}]]
  set edge west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  if {($layer eq $pin_layer_horizontal) != ($edge in {west east})} {
    set edge corner
  }
  lappend old_pins [list $name $layer $x1 $y1 $x2 $y2 $x $y $edge]
}

# shifts along the edges, in database units
set old_north_x {}
set old_south_x {}
set west_pins {}
foreach pin $old_pins {
  lassign $pin name layer x1 y1 x2 y2 x y edge
  switch $edge {
    north {lappend old_north_x $x}
    south {lappend old_south_x $x}
    west {lappend west_pins $pin}
    corner {}
    default {error "floorplan: $name on the $edge edge, which this outline does not use"}
  }
}
set site_dbu [expr {round($site_width * $dbu)}]
proc shift_to {old_values new_centre} {
  set old_centre [expr {([tcl::mathfunc::min {*}$old_values] + [tcl::mathfunc::max {*}$old_values]) / 2}]
  return [expr {round(($new_centre - $old_centre) / double($::site_dbu)) * $::site_dbu}]
}
set raw_centre [expr {round(($column_x(2) + $column_x(3) + $sram_width) / 2.0 * $dbu)}]
set north_shift [shift_to $old_north_x $raw_centre]

# The Bayer pins go to the south channel nearest the output unit's region.
source [file join $flow_dir units.tcl]
set regions_file [env_or FLOW_REGIONS ""]
if {$regions_file eq ""} {
  error "floorplan: FLOW_REGIONS names the placement regions"
}
source $regions_file
set output_centre [boxes_centre_x [dict get [region_boxes $place_regions] output]]
set best ""
for {set column 0} {$column < 4} {incr column} {
  set centre [expr {round(($column_x($column) + $sram_width + $column_x([expr {$column + 1}])) / 2.0 * $dbu)}]
  if {$best eq "" || abs($centre - $output_centre) < abs($best - $output_centre)} {
    set best $centre
  }
}
set south_shift [shift_to $old_south_x $best]

# Release 3.0's Bayer pins span more than a 27 um channel, so they close up
# to two met2 tracks a pin there, in the same order.
set south_pitch [expr {round(2 * 0.46 * $dbu)}]
set south_order [lsort -integer $old_south_x]
set south_span [expr {[lindex $south_order end] - [lindex $south_order 0]}]
set channel_width [expr {round($low_column_channel * $dbu)}]
set south_close [expr {$south_span > $channel_width - 2 * $site_dbu}]
set south_first [expr {$best - ([llength $south_order] - 1) * $south_pitch / 2}]
set south_first [expr {round(($south_first - round(0.23 * $dbu)) / double($site_dbu)) * $site_dbu + round(0.23 * $dbu)}]

set west_pitch [expr {round(2 * 0.68 * $dbu)}]
set west_count [llength $west_pins]
set band_centre [expr {round(($band_ly + $band_uy) / 2.0 * $dbu)}]
set west_first [expr {$band_centre - ($west_count - 1) * $west_pitch / 2}]
set met3_offset [expr {round(0.34 * $dbu)}]
set met3_pitch [expr {round(0.68 * $dbu)}]
set west_first [expr {$met3_offset + round(($west_first - $met3_offset) / double($met3_pitch)) * $met3_pitch}]
set west_order [lsort -integer -index 7 $west_pins]

set die_ux_dbu [expr {round($die_ux * $dbu)}]
set die_uy_dbu [expr {round($die_uy * $dbu)}]
set copied 0
set index 0
foreach pin [concat $west_order [lsearch -all -inline -not -index 8 $old_pins west]] {
  lassign $pin name layer x1 y1 x2 y2 x y edge
  switch $edge {
    north {
      set new_x [expr {$x + $north_shift}]
      set new_y [expr {$die_uy_dbu - ($old_die_uy - $y)}]
    }
    south {
      if {$south_close} {
        set new_x [expr {$south_first + [lsearch -exact $south_order $x] * $south_pitch}]
      } else {
        set new_x [expr {$x + $south_shift}]
      }
      set new_y $y
    }
    west {
      set new_x $x
      set new_y [expr {$west_first + $index * $west_pitch}]
      incr index
    }
    corner {
      set new_x [expr {2 * $x < $old_die_ux ? $x : $die_ux_dbu - ($old_die_ux - $x)}]
      set new_y [expr {2 * $y < $old_die_uy ? $y : $die_uy_dbu - ($old_die_uy - $y)}]
    }
  }
  place_pin_shape $name $layer $x1 $y1 $x2 $y2 $new_x $new_y
  incr copied
}
check_pins_placed $copied $pin_def
puts [format "floorplan: %d pins in release 3.0's order, west pins %.2f to %.2f um" $copied \
  [expr {$west_first / double($dbu)}] [expr {($west_first + ($west_count - 1) * $west_pitch) / double($dbu)}]]

report_design_area
write_db $build_dir/1_floorplan.odb
