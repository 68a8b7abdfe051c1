source [file join [file dirname [info script]] settings.tcl]

set def_file [env_or PICTURE_DEF $build_dir/6_dplace.def]
set png_file [env_or PICTURE_PNG [file rootname $def_file].png]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# cells and pins over the macros, with the supply grid hidden
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [expr {[[[ord::get_db_block] getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  save_image -resolution [expr {$height / 1200.0}] $::png_file
}
gui::show draw false
puts "picture: $png_file"
