source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid: vertical straps stop at the macros, horizontal straps cross the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $vertical_strap_width \
  -pitch $vertical_strap_pitch -offset [expr {$vertical_strap_pitch / 2}]
add_pdn_stripe -grid core -layer $strap_layer_horizontal -width $horizontal_strap_width \
  -pitch $horizontal_strap_pitch -offset [expr {$horizontal_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer_vertical]
add_pdn_connect -grid core -layers [list $strap_layer_vertical $strap_layer_horizontal]

# memories: their supply pins on the vertical layer meet the horizontal straps
define_pdn_grid -name memories -macro -cells $sram_master -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid memories -layers [list $strap_layer_vertical $strap_layer_horizontal]

pdngen -dont_add_pins

# Supply pins sit only at the west and east ends of the horizontal straps, so
# that drop is judged from the edges where the supply enters.
set die [$block getDieArea]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set count 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer_horizontal} {
        continue
      }
      set y1 [$sbox yMin]
      set y2 [$sbox yMax]
      foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                            [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        if {[$sbox xMin] > $x1 || [$sbox xMax] < $x2} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$sbox getTechLayer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "supply pins $net_name: $count"
  if {$count == 0} {
    error "pdn: no $strap_layer_horizontal strap of $net_name reaches the die edge"
  }
}

check_power_grid -net VPWR
check_power_grid -net VGND
write_db $build_dir/2_pdn.odb
