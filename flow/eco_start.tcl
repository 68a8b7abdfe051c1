source [file join [file dirname [info script]] settings.tcl]

# the start layout's routed netlist and the slew of each driver, read by the
# patch step
set start_db [env_or FLOW_ECO_START_DB ""]
set eco_dir [file normalize [env_or FLOW_ECO_DIR $build_dir/metal_eco]]
file mkdir $eco_dir

read_corner_views
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_*} $eco_dir/start.v

extract_corners eco_start
set out [open $eco_dir/start_slew.txt w]
foreach pin [get_pins -hierarchical *] {
  if {[catch {
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        puts $out "[get_full_name $net] [format %.4f [get_property $pin slew_max]]"
      }
    }
  }]} {
    puts "no slew at [get_full_name $pin]"
  }
}
close $out
