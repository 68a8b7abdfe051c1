set build $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set neighbors $::env(NEIGHBORS)

set_thread_count $::env(THREADS)

# views
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top remosaic -parameter NEIGHBORS=$neighbors {*}$::env(RTL_FILES)
link_design remosaic

set SIGNOFF_MODE flow
read_sdc -read_dir /opt/signoff constraints/remosaic.sdc

synthesize -effort medium -stages $build/stages

report_results
report_cell_usage
report_checks -path_count 5 -format end
report_wns
write_netlist -flat $build/remosaic.v
