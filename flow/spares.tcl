source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/5_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard-cell regions: row pieces of equal extent, stacked without a gap
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set regions {}
foreach piece [lsort -integer -index 2 [lsort -integer -index 0 $pieces]] {
  lassign $piece x0 x1 y0 y1
  set joined 0
  for {set index 0} {$index < [llength $regions]} {incr index} {
    lassign [lindex $regions $index] rx0 rx1 ry0 ry1
    if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y0} {
      lset regions $index [list $rx0 $rx1 $ry0 $y1]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend regions $piece
  }
}

# Each region is cut into the fewest equal tiles whose half width and half
# height add up to at most the reach, and a cluster sits at each tile's
# centre, so every row site is within the reach of a cluster, measured along
# x and y as a fix wire runs.
set reach [expr {round($spare_reach * $dbu)}]
set tilings {}
foreach region $regions {
  lassign $region x0 x1 y0 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set rows_of_tiles 1} {$rows_of_tiles <= 64} {incr rows_of_tiles} {
    set tile_height [expr {double($height) / $rows_of_tiles}]
    if {$tile_height >= 2 * $reach} {
      continue
    }
    set columns [expr {int(ceil($width / (2.0 * $reach - $tile_height)))}]
    set count [expr {$columns * $rows_of_tiles}]
    if {$best eq "" || $count < [lindex $best 0]} {
      set best [list $count $columns $rows_of_tiles]
    }
  }
  lappend tilings [list $region [lindex $best 1] [lindex $best 2]]
}

# Where the specification fixes the number of clusters and the reach needs
# fewer, the region whose tiles are largest takes another column of tiles
# until the number is reached.
set cluster_target [env_or FLOW_SPARE_CLUSTERS 0]
proc cluster_count {tilings} {
  set count 0
  foreach tiling $tilings {
    incr count [expr {[lindex $tiling 1] * [lindex $tiling 2]}]
  }
  return $count
}
while {[cluster_count $tilings] < $cluster_target} {
  set largest 0
  set chosen 0
  for {set index 0} {$index < [llength $tilings]} {incr index} {
    lassign [lindex $tilings $index] region columns rows_of_tiles
    lassign $region x0 x1 y0 y1
    set tile_area [expr {double($x1 - $x0) * ($y1 - $y0) / $columns / $rows_of_tiles}]
    if {$tile_area > $largest} {
      set largest $tile_area
      set chosen $index
    }
  }
  lset tilings $chosen 1 [expr {[lindex $tilings $chosen 1] + 1}]
}

set sites {}
foreach tiling $tilings {
  lassign $tiling region columns rows_of_tiles
  lassign $region x0 x1 y0 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  for {set row_index 0} {$row_index < $rows_of_tiles} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend sites [list [expr {$x0 + round(($column + 0.5) * $width / $columns)}] \
        [expr {$y0 + round(($row_index + 0.5) * $height / $rows_of_tiles)}]]
    }
  }
}
puts "spares: [llength $regions] standard-cell regions, [llength $sites] clusters within [format %.0f $spare_reach] um"

# clusters: gates with their inputs on the cluster's tie-low output, and
# their outputs open, kept from repair and resizing
set spare_count 0
set number 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
  lassign $site x y
  set prefix [format "spare_%03d" $number]
  incr number

  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${prefix}_tie]
  set tie_low [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm LO] connect $tie_low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  incr spare_count

  set offset [[$tie getMaster] getWidth]
  set used {}
  foreach {kind master} $spare_cells {
    dict incr used $kind
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${kind}_[expr {[dict get $used $kind] - 1}]]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_low
      }
    }
    $gate setLocation [expr {$x + $offset}] $y
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1
    set offset [expr {$offset + [[$gate getMaster] getWidth]}]
    incr spare_count
  }
  $tie_low setDoNotTouch 1
}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [[$inst getMaster] getArea]}]
  }
}
puts [format "spares: %d cells in %d clusters, %.0f um2" $spare_count $number [expr {$spare_area / $dbu / $dbu}]]

write_db $build_dir/5_spares.odb
