# What the floorplans of both outlines share (flow/floorplan.tcl and
# flow/floorplan_low.tcl source it after the settings): the design and the
# kit read in, the sizes of a site and of the memory macro, the routing
# tracks, the macros placed by slot, the taps, the port groups, and the
# pins read from an interface and placed.

proc snap {value step {base 0.0}} {
  return [expr {$base + round(($value - $base) / $step) * $step}]
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {[[$db getTech] getManufacturingGrid] / double($dbu)}]

set site_master [[lindex [$db getLibs] 0] findSite $site]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  error "floorplan: [llength $macros] instances of $sram_master, 10 expected"
}

# routing tracks of every layer, once the floorplan exists
proc make_floorplan_tracks {} {
  make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
  make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
  make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
  make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
  make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
  make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
  set_routing_layers -signal $::signal_layers
}

# Each slot names a macro by pattern, its row and column (origins in the
# arrays row_y and column_x, in um) and its orientation, as the database
# names it (R0, R180, MX, MY) or as DEF does (N, S, FS, FN). Every macro
# takes exactly one slot, is fixed there and gets the macro halo.
proc place_macro_slots {slots} {
  set halo [expr {round($::macro_halo * $::dbu)}]
  set placed {}
  foreach {pattern row column orient} $slots {
    set found {}
    foreach inst $::macros {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "floorplan: [llength $found] macros match $pattern"
    }
    set inst [lindex $found 0]
    set orientation [expr {[dict exists {N R0 S R180 FN MY FS MX} $orient]
      ? [dict get {N R0 S R180 FN MY FS MX} $orient] : $orient}]
    place_macro -macro_name [$inst getName] -location [list $::column_x($column) $::row_y($row)] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo 0
    lappend placed $inst
    puts [format "macro %-32s %-6s %d %-4s at %9.3f %9.3f" [$inst getName] $row $column $orient \
      $::column_x($column) $::row_y($row)]
  }
  if {[llength [lsort -unique $placed]] != 10} {
    error "floorplan: two slots match one macro"
  }
}

proc place_taps {} {
  tapcell -tapcell_master $::tap_master -distance $::tap_distance \
    -halo_width_x $::macro_halo -halo_width_y $::macro_halo -row_min_width $::edge_min_row
}

# names of the ports that match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# A port's pin takes the shape (x1 y1 x2 y2, relative to its place) and the
# layer that an interface gives, at the place x y, all in database units. The
# shape is copied as it stands, because place_pin lengthens short pins.
proc place_pin_shape {name layer x1 y1 x2 y2 x y} {
  set bterm [$::block findBTerm $name]
  foreach old_pin [$bterm getBPins] {
    odb::dbBPin_destroy $old_pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
    [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $pin setPlacementStatus PLACED
}

# every port but the supplies must have had its pin placed
proc check_pins_placed {placed source} {
  set signal_ports 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$placed != $signal_ports} {
    error "floorplan: $placed pins placed from $source for $signal_ports signal ports"
  }
}

# The signal pins of an interface DEF, in its order: name, layer, shape (x1
# y1 x2 y2 relative to the place) and place (x y), in database units, which
# must be this database's; and its die's upper corner, if it gives one.
proc interface_pins {pin_def} {
  set channel [open $pin_def]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] || $def_units != $::dbu} {
    error "floorplan: $pin_def is not in this database's units"
  }
  set die {}
  if {[regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_ux die_uy]} {
    set die [list $die_ux $die_uy]
  }
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    error "floorplan: no PINS section in $pin_def"
  }
  set pins {}
  foreach entry [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)\s.*\+ USE (?:SIGNAL|CLOCK).*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
          [string trim $entry] -> name layer x1 y1 x2 y2 x y]} {
      continue
    }
    set name [string map {\\ {}} $name]
    if {[$::block findBTerm $name] eq "NULL"} {
      error "floorplan: $name of $pin_def is no port of this design"
    }
    lappend pins [list $name $layer $x1 $y1 $x2 $y2 $x $y]
  }
  return [dict create die $die pins $pins]
}
