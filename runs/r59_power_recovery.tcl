# Run r59, attempt 1 at the power goal: the layout tool's power recovery on
# release 4.0's tree stage (build/low/layout/7_cts.odb), with the flow's
# settings and environment (FLOW_BUILD_DIR and the rest, as tools/flow.mk
# sets them). It printed the same area and power before and after.
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
read_corner_views
read_db [file dirname [file dirname [file normalize [info script]]]]/build/low/layout/7_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc
stage_settings
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_design_area
report_power -corner $slow_corner
repair_timing -recover_power 100 -setup_margin 0.8 -verbose
report_worst_slack -max -digits 3
report_design_area
report_power -corner $slow_corner
