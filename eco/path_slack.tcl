source [file join [file dirname [info script]] .. flow settings.tcl]

# setup and hold through named nets of a routed layout, on the sign-off's
# parasitics of each corner
set def_file [env_or FLOW_PATH_DEF ""]
set spef_dir [env_or FLOW_PATH_SPEF_DIR ""]
set nets [env_or FLOW_PATH_NETS ""]

read_corner_views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $slow_corner $spef_dir/$slow_corner.spef
read_spef -corner $fast_corner $spef_dir/$fast_corner.spef

foreach net $nets {
  puts "through $net"
  report_checks -corner $slow_corner -path_delay max -through [get_nets $net] -format end
  report_checks -corner $fast_corner -path_delay min -through [get_nets $net] -format end
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
