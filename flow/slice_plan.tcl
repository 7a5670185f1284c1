# Column slice plan

# Read the core outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the column instances by name
set columns [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_column\\?\[(\d+)\\?\]\.u_column\.} [$inst getName] -> k]} {
    dict lappend columns $k $inst
  }
}
set column_count [dict size $columns]
if {$column_count < 2} {
  utl::error FLW 921 "Found $column_count column instances, expected g_column\[k\].u_column cells"
}
for {set k 0} {$k < $column_count} {incr k} {
  if {![dict exists $columns $k]} {
    utl::error FLW 922 "Column $k has no cells"
  }
}

# Collect the macro boxes with their halos
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_sram_([pbo]\d)\.u_macro$} [$inst getName] -> key]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0.0 : [$halo xMin] / double($dbu)}]
    dict set macros [string toupper $key] [list \
      [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
      [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
  }
}
foreach key {P0 P1 P2 P3 B0 B1 O0 O1} {
  if {![dict exists $macros $key]} {
    utl::error FLW 923 "Macro $key not found"
  }
}

# Bound the array by the west end (B0 and B1) and the east edge, and keep the spine zone (O0, O1 and the
# gap above them) for the front end, compare stage and decoder
set array_left [tcl::mathfunc::max [lindex [dict get $macros B0] 2] [lindex [dict get $macros B1] 2]]
set spine_left [lindex [dict get $macros O0] 0]
set spine_right [lindex [dict get $macros O1] 2]

# Close the macros, the spine zone and the channels between facing parameter macros to the columns,
# so that the parameter buffer's logic keeps its channels
set closed [list [list $spine_left $core_bottom $spine_right $core_top]]
foreach key {P0 P1 P2 P3 O0 O1} {
  lappend closed [dict get $macros $key]
}
foreach {west east} {P0 P2 P1 P3} {
  lassign [dict get $macros $west] west_left bottom west_right top
  lassign [dict get $macros $east] east_left
  lappend closed [list $west_right $bottom $east_left $top]
}

# List the open intervals of y over one x position
proc open_spans {x closed bottom top} {
  set spans [list [list $bottom $top]]
  foreach box $closed {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span low high
      if {$y1 > $low} {
        lappend next [list $low [expr {min($high, $y1)}]]
      }
      if {$y2 < $high} {
        lappend next [list [expr {max($low, $y2)}] $high]
      }
    }
    set spans [lmap span $next {expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]}}]
  }
  return $spans
}

# Split the array into strips at every closed zone's edge, each with its open intervals
set edges [list $array_left $spine_left $spine_right $core_right]
foreach box $closed {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -real -unique [lmap x $edges {expr {$x < $array_left || $x > $core_right ? [continue] : $x}}]]
set strips {}
foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
  set spans [open_spans [expr {($x1 + $x2) / 2.0}] $closed $core_bottom $core_top]
  set height 0.0
  foreach span $spans {
    set height [expr {$height + [lindex $span 1] - [lindex $span 0]}]
  }
  if {$height > 0} {
    lappend strips [list $x1 $x2 $height $spans]
  }
}

# Size the slices so that the columns get the same density as all other cells. The slices start at
# the ends of the array, so the area left over lies beside the spine.
set open_core [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
dict for {key box} $macros {
  lassign $box x1 y1 x2 y2
  set open_core [expr {$open_core - (min($x2, $core_right) - max($x1, $core_left)) * (min($y2, $core_top) - max($y1, $core_bottom))}]
}
set movable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$inst isFixed]} {
    set movable_area [expr {$movable_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set column_area 0.0
dict for {k insts} $columns {
  foreach inst $insts {
    set master [$inst getMaster]
    set column_area [expr {$column_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set zone_area 0.0
foreach strip $strips {
  lassign $strip x1 x2 height
  set zone_area [expr {$zone_area + ($x2 - $x1) * $height}]
}
set slice_area [expr {min($zone_area, $column_area * $open_core / $movable_area) / $column_count}]
puts [format "Slices: columns %.1f of %.1f um2 of cells, %.1f um2 open to them, %.1f um2 a slice" \
  $column_area $movable_area $zone_area $slice_area]

# Cut slices of equal open area from the outer end of one side towards the spine
proc cut_side {strips count share} {
  set slices {}
  set filled 0.0
  set start [lindex $strips 0 0]
  foreach strip $strips {
    lassign $strip outer inner height
    set width [expr {abs($inner - $outer)}]
    set direction [expr {$inner > $outer ? 1 : -1}]
    while {[llength $slices] < $count && $filled + $width * $height >= $share - 1e-6} {
      set cut [expr {$outer + $direction * ($share - $filled) / $height}]
      lappend slices [list [expr {min($start, $cut)}] [expr {max($start, $cut)}]]
      set width [expr {abs($inner - $cut)}]
      set outer $cut
      set start $cut
      set filled 0.0
    }
    set filled [expr {$filled + $width * $height}]
  }
  if {[llength $slices] < $count} {
    utl::error FLW 924 "Only [llength $slices] of $count slices fit on one side of the spine"
  }
  return $slices
}

# Put the lower half of the columns west of the spine, counted from the west end, and the rest east
set west_count [expr {($column_count + 1) / 2}]
set west [lmap strip $strips {expr {[lindex $strip 1] <= $spine_left ? $strip : [continue]}}]
set east {}
foreach strip [lreverse $strips] {
  lassign $strip x1 x2 height spans
  if {$x1 >= $spine_right} {
    lappend east [list $x2 $x1 $height $spans]
  }
}
set slices [concat [cut_side $west $west_count $slice_area] \
  [lreverse [cut_side $east [expr {$column_count - $west_count}] $slice_area]]]
