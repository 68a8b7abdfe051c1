source [file join [file dirname [info script]] settings.tcl]

read_db [env_or FLOW_FINISH_DB $build_dir/9_eco.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

report_utilization
report_design_area

file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def

# GDS: the router's layout with the cells' and the memories' own
exec klayout -zz -rd def_file=$final_dir/$design.def -rd gds_file=$final_dir/$design.gds \
  -rd tech_file=$klayout_tech -rd top_cell=$design -rd lef_files=[list $tech_lef $cell_lef $sram_lef] \
  -rd cell_files=[list $cell_gds $sram_gds] -r [file join $flow_dir stream.py] >@ stdout 2>@ stderr
