source [file join [file dirname [info script]] settings.tcl]

# Hand-off views of the final layout. Each corner's parasitics and timing
# model, and each mode's constraints, are written in a session of their own,
# because with several corners loaded a model takes the slow corner's delays,
# and a second mode's constraints would be laid over the first's.
set views_dir [file normalize [env_or FLOW_VIEWS_DIR [file dirname $build_dir]/views]]
set corner [env_or FLOW_VIEW_CORNER ""]
file mkdir $views_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# constraints of one mode, alone in their session
set mode [env_or FLOW_VIEW_MODE ""]
if {$mode ne ""} {
  read_libraries
  read_db $final_dir/$design.odb
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc_file
  write_sdc -map_hpins $views_dir/$design.$mode.sdc
  exit
}

# abstract, netlists and GDS
if {$corner eq ""} {
  read_libraries
  read_db $final_dir/$design.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells [concat $fill_pattern [list $tap_master]] $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/$design.pg.v
  file copy -force $final_dir/$design.gds $views_dir/$design.gds
  exit
}

# corner: extracted parasitics and a timing model
set view_rc_rules [dict create \
  ss_100C_1v60 $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $rc_rules_dir/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $rc_rules_dir/rules.openrcx.sky130A.min.calibre]
if {![dict exists $view_rc_rules $corner]} {
  error "views: no extraction rules for corner $corner"
}
read_liberty $cell_kit_dir/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $final_dir/$design.odb

# The model would count the constraints' driving cells and loads into every
# arc, so it is written from a copy of the constraints without them.
set channel [open $sdc_file]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_(driving_cell|load)\s}]
close $channel
set model_sdc $views_dir/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $lines \n]
close $channel
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file [dict get $view_rc_rules $corner]
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
