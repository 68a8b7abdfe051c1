source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/3_scan.odb
set timed [file exists $sdc_file]
if {$timed} {
  read_sdc $sdc_file
} else {
  puts "no constraints at $sdc_file: placement by wire length alone"
}
source $platform_dir/setRC.tcl
stage_settings

# Where a region list is given, every cell is fenced into its unit's region
# for global placement. The fences are taken down again before repair, so
# that later buffers and legalization may use any row.
set regions_file [env_or FLOW_REGIONS ""]
set fences {}
if {$regions_file ne ""} {
  source [file join $flow_dir units.tcl]
  source $regions_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [region_boxes $place_regions]
  set groups [dict create]
  dict for {name region_boxes} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $region_boxes {
      odb::dbBox_create $region {*}$box
    }
    dict set groups $name [odb::dbGroup_create $region $name]
    lappend fences $region
  }
  set keys [assign_units]
  set regions [cell_regions $place_regions $keys]
  set members [dict create]
  dict for {name key} $keys {
    set inst [$block findInst $name]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![dict exists $regions $name]} {
      error "place: $name ($key) matches no region"
    }
    set region [dict get $regions $name]
    if {$region eq "@free"} {
      continue
    }
    [dict get $groups $region] addInst $inst
    dict incr members $region
  }
  dict for {name count} $members {
    puts [format "region %-8s %6d cells, %.0f um2" $name $count [expr {[boxes_area [dict get $boxes $name]] / $dbu / $dbu}]]
  }
}

set options [list -density $place_density]
if {$timed} {
  lappend options -timing_driven
}

# Buffers that timing-driven placement adds join no fence, so the fenced
# placement is by wire length alone, and timing refines it once the fences
# are down.
if {[llength $fences]} {
  global_placement -density $place_density
  foreach region $fences {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  lappend options -incremental
}
global_placement {*}$options

report_design_area
write_db $build_dir/4_gplace.odb
