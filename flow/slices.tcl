# Column slices for global placement

# Cut the array into one slice a column
source $::env(FLOW_SCRIPTS)/slice_plan.tcl

# Make one region per column from the open boxes of its slice and put the column's cells in it. The
# placer closes a region to every other cell, so slices_release.tcl removes the regions before the
# repairs, and buffers, the clock tree and the legalizer may then use the slices as well.
proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
for {set k 0} {$k < $column_count} {incr k} {
  lassign [lindex $slices $k] left right
  set region [odb::dbRegion_create $block "column_slice_$k"]
  set area 0.0
  foreach strip $strips {
    lassign $strip x1 x2 height spans
    set x1 [expr {max($x1, $left)}]
    set x2 [expr {min($x2, $right)}]
    if {$x2 <= $x1} {
      continue
    }
    foreach span $spans {
      odb::dbBox_create $region [to_dbu $x1] [to_dbu [lindex $span 0]] [to_dbu $x2] [to_dbu [lindex $span 1]]
    }
    set area [expr {$area + ($x2 - $x1) * $height}]
  }
  set group [odb::dbGroup_create $region "column_$k"]
  set cell_area 0.0
  foreach inst [dict get $columns $k] {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "Slice %2d: x %7.2f to %7.2f um, open %7.1f um2, %5d cells of %6.1f um2 (%.0f%%)" \
    $k $left $right $area [llength [dict get $columns $k]] $cell_area [expr {100.0 * $cell_area / $area}]]
}
