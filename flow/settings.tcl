set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set design remosaic

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# build folder and inputs
set build_dir [file normalize [env_or FLOW_BUILD_DIR $repo_dir/build/$design/layout]]
set netlist [env_or FLOW_NETLIST $repo_dir/build/$design/synth/$design.v]
set sdc_file [env_or FLOW_SDC $repo_dir/constraints/$design.sdc]
set threads [env_or FLOW_THREADS 4]
file mkdir $build_dir
set_thread_count $threads

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $cell_kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set fill_pattern {sky130_fd_sc_hd__fill_* sky130_ef_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_* sky130_fd_sc_hd__lpflow_decapkapwr_*}

# memory views, run-time copies made by kit_views.sh
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set view_dir [env_or FLOW_VIEW_DIR $repo_dir/build/kit]
set sram_lef $view_dir/$sram_master.lef
set sram_lib $view_dir/${sram_master}_TT_1p8V_25C.lib

# outline, and the trial outlines of the utilization runs
set core_width [env_or FLOW_CORE_WIDTH 2870.0]
set core_height [env_or FLOW_CORE_HEIGHT 1395.36]
set die_margin 10.0

# macro grid
set centre_channel 40.0
set edge_channel 18.4
set row_channel [env_or FLOW_ROW_CHANNEL 52.0]
set macro_halo 4.0
# A row piece beside a macro's halo keeps its taps down to 10 um, so an edge
# strip of 14 um or more holds tapped rows.
set edge_min_row 10.0
set sram_top_pitch 6.9
set sram_top_offset 0.8
set mouth_depth 120.0

# layers
set signal_layers met1-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2
set rail_layer met1
set strap_layer_vertical met4
set strap_layer_horizontal met5

# power grid
set rail_width 0.48
set vertical_strap_width 1.6
set vertical_strap_pitch 27.14
set horizontal_strap_width 1.6
set horizontal_strap_pitch 27.2
set supply_pin_length 10.0

# taps and placement
set tap_distance 14
set place_density [env_or FLOW_PLACE_DENSITY 0.55]

# Spare gates for metal-only changes sit in clusters, each row site within
# the reach of one (Floorplan in the specification).
set spare_reach 150.0
set spare_tie sky130_fd_sc_hd__conb_1
set spare_cells {
  nand2 sky130_fd_sc_hd__nand2_1
  nand2 sky130_fd_sc_hd__nand2_1
  nor2 sky130_fd_sc_hd__nor2_1
  nor2 sky130_fd_sc_hd__nor2_1
  and2 sky130_fd_sc_hd__and2_1
  or2 sky130_fd_sc_hd__or2_1
  inv sky130_fd_sc_hd__inv_1
  inv sky130_fd_sc_hd__inv_1
  xor2 sky130_fd_sc_hd__xor2_1
  mux2 sky130_fd_sc_hd__mux2_1
  buf sky130_fd_sc_hd__buf_2
  buf sky130_fd_sc_hd__buf_2
}

# corners: setup and hold at the slow one, hold at the fast one
set fast_lib $cell_kit_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# Parasitics follow the kit's calibre extraction rules, max RC at the slow
# corner and min RC at the fast one. Values are in kohm and pF a micron, or
# kohm a cut. Resistance is the rules' own. Capacitance of met1 to met4 and the
# cut resistances are fitted to extractions of the routed design (net by net,
# within 4% in total), and li1 and met5 are scaled from the platform's values.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules($slow_corner) $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set rc_rules($fast_corner) $rc_rules_dir/rules.openrcx.sky130A.min.calibre
set layer_rc($slow_corner) {
  li1  9.09828e-02 1.77e-04
  met1 1.66468e-03 1.92e-04
  met2 1.66468e-03 1.87e-04
  met3 2.32242e-04 2.01e-04
  met4 2.32242e-04 1.93e-04
  met5 2.41625e-05 1.82e-04
}
set layer_rc($fast_corner) {
  li1  5.11443e-02 1.44e-04
  met1 9.36710e-04 1.59e-04
  met2 9.36710e-04 1.45e-04
  met3 1.26988e-04 1.64e-04
  met4 1.26988e-04 1.62e-04
  met5 1.43583e-05 1.48e-04
}
set via_resistance {mcon 9.2e-03 via 4.3e-03 via2 3.3e-03 via3 0.36e-03 via4 0.38e-03}
set signal_wire_layers {met1 met2}
set clock_wire_layers {met3 met4}

# clock tree
set clock_gates {u_gate_raw.u_cell u_gate_front.u_cell u_gate_back.u_cell}
set port_gate_pattern {*.u_gate_write.u_cell *.u_gate_read.u_cell}
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16

# Setup repair keeps 0.4 ns in hand. With 0.05 ns the worst functional path
# had 0.14 ns of slack after routing, too little for a sign-off that
# extracts the wires again.
set setup_margin [env_or FLOW_SETUP_MARGIN 0.4]
set hold_margin 0.1
set port_buffer sky130_fd_sc_hd__buf_2

# routing
set clock_layers met3-met4
# The strip above the north macros holds the input logic and the wires from
# the north pins. Any cut in its capacity overflows global routing there, and
# the rest of the die is lightly used, so no layer is adjusted.
set layer_adjustments {}
# The low outline's global route may end with a few edges over, which the
# detailed router clears; the design rule check judges the result.
set route_congestion [expr {[env_or FLOW_ALLOW_CONGESTION 0] ? "-allow_congestion" : ""}]
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 3

# routed changes
set eco_setup_margin [env_or FLOW_ECO_SETUP_MARGIN 0.0]
set eco_hold_margin 0.03
# Slew and load repair on the routed layout may keep a share of each limit
# in hand (percent), where the sign-off extraction reads some long nets above
# the flow's own.
set eco_split_detours [env_or FLOW_ECO_SPLIT_DETOURS 0]
# memory clock pins clocked more than this (ns) before the registers' mean
# on the routed wires get a clock buffer ahead of them; 0 leaves them
set eco_macro_clock_early [env_or FLOW_ECO_MACRO_CLOCK_EARLY 0]
set eco_macro_clock_buffer sky130_fd_sc_hd__clkbuf_4
set eco_detour_length 800.0
set eco_split_buffer sky130_fd_sc_hd__buf_8
set eco_design_margins {}
foreach {option name} {-slew_margin FLOW_ECO_SLEW_MARGIN -cap_margin FLOW_ECO_CAP_MARGIN} {
  if {[env_or $name 0] > 0} {
    lappend eco_design_margins $option [env_or $name 0]
  }
}
# A spare gate drives at most this far, in um, before a spare buffer, and a
# spare buffer at most the span. The buffer's transition per load (ns/pF)
# weighs the endpoint's distance when a cluster is chosen. Touched nets are
# held to a share of the design's slew limit, which the constraints set.
set eco_buffer_distance 40.0
set eco_buffer_span 250.0
set eco_buffer_slope 7.4
set eco_slew_share 0.9
set max_slew 0.75
set memory_pin_slew 0.12

# fill and stream out
set filler_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set final_dir [file normalize [env_or FLOW_FINAL_DIR [file dirname $build_dir]/final]]
set klayout_tech $platform_dir/sky130hd.lyt
set cell_gds $platform_dir/gds/sky130_fd_sc_hd.gds
set sram_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds

proc read_libraries {} {
  read_liberty $::slow_lib
  read_liberty $::sram_lib
  set_dont_use $::dont_use_cells
}

# A driver left without loads is removed, with the cells that fed only it.
# Registers, latches and macros stay.
proc remove_if_unloaded {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__s?e?(df|dl)} [$master getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return
      }
    }
  }
  set feeders {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend feeders [$other getInst]
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach feeder [lsort -unique $feeders] {
    remove_if_unloaded $feeder
  }
}

# both timing corners, for the stages from the clock tree on
proc read_corner_views {} {
  define_corners $::slow_corner $::fast_corner
  read_liberty -corner $::slow_corner $::slow_lib
  read_liberty -corner $::slow_corner $::sram_lib
  read_liberty -corner $::fast_corner $::fast_lib
  read_liberty -corner $::fast_corner $::sram_lib
  set_dont_use $::dont_use_cells
}

proc set_corner_rc {} {
  foreach corner [list $::slow_corner $::fast_corner] {
    foreach {layer resistance capacitance} $::layer_rc($corner) {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $::via_resistance {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -layers $::signal_wire_layers
    set_wire_rc -corner $corner -clock -layers $::clock_wire_layers
  }
}

# timing summary of both corners
proc report_timing_summary {} {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach corner [list $::slow_corner $::fast_corner] {
    report_checks -corner $corner -path_delay min_max -group_path_count 3 -format end
    report_clock_skew -setup -corner $corner
    report_clock_skew -hold -corner $corner
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# utilization: standard cells but fill and decap, over the core less the macros
proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set macro_area 0.0
  set cell_area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set fill 0
    foreach pattern $::fill_pattern {
      if {[string match $pattern [$master getName]]} {
        set fill 1
      }
    }
    if {!$fill} {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
  puts [format "utilization %.2f %% (%.0f um2 of cells over %.0f um2 of free core)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {$cell_area / $dbu / $dbu}] \
    [expr {($core_area - $macro_area) / $dbu / $dbu}]]
  return $cells
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro matches $pattern"
}

proc route_options {drc_report} {
  return [list -output_drc $drc_report \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] -verbose 1]
}

# antenna repair and detailed routing until clean
proc repair_antennas_and_route {options antenna_report} {
  for {set round 0} {$round < $::antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $::diode_master -ratio_margin $::antenna_margin
    global_connect
    detailed_route {*}$options
  }
  check_antennas -report_file $antenna_report
}

# extraction at each corner, read back for timing
proc extract_corners {stage} {
  foreach corner [list $::slow_corner $::fast_corner] {
    extract_parasitics -ext_model_file $::rc_rules($corner)
    write_spef $::build_dir/$stage.$corner.spef
  }
  foreach corner [list $::slow_corner $::fast_corner] {
    read_spef -corner $corner $::build_dir/$stage.$corner.spef
  }
}

# The make include (tools/flow.mk) may name a file of the layout tool's own
# settings, which each timed stage sources once its design and constraints
# are read (tools/README.rst says which).
proc stage_settings {} {
  set file [env_or FLOW_STAGE_SETTINGS ""]
  if {$file ne ""} {
    puts "stage settings from $file"
    uplevel #0 [list source $file]
  }
}
