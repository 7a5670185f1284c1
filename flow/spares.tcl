# Spare cell islands

source $::env(FLOW_SCRIPTS)/slice_plan.tcl
set db [ord::get_db]

# Island mix: kind, master, count. Inputs go to the island's tie-low cell, outputs stay open.
set island_mix {
  tie_lo TIELOx1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
  gate ICGx1_ASAP7_75t_L 1
  buf BUFx6f_ASAP7_75t_L 1
  tie_hi TIEHIx1_ASAP7_75t_L 1
  nand NAND2xp5_ASAP7_75t_L 2
  nor NOR2x1_ASAP7_75t_L 2
  aoi AOI21xp5_ASAP7_75t_L 1
  oai OAI21xp5_ASAP7_75t_L 1
  inv INVx1_ASAP7_75t_L 2
  delay HB1xp67_ASAP7_75t_R 4
}
# Gate island mix: the gates of a control fix, where the full islands lie too far from a path to take one
set gate_island_mix {
  tie_lo TIELOx1_ASAP7_75t_L 1
  nand NAND2xp5_ASAP7_75t_L 1
  nor NOR2x1_ASAP7_75t_L 1
  inv INVx1_ASAP7_75t_L 1
}
# Delay island mix: a delay cell for each address pin of an SRAM, for a hold fix on its bus
set delay_island_mix {
  tie_lo TIELOx1_ASAP7_75t_L 1
  delay HB1xp67_ASAP7_75t_R 8
}
proc spare_cells {mix} {
  upvar db db dbu dbu
  set cells {}
  set width 0.0
  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 951 "Spare master $master_name not found"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index $master]
      set width [expr {$width + [$master getWidth] / double($dbu)}]
    }
  }
  return [list $cells $width]
}
lassign [spare_cells $island_mix] island_cells island_width
lassign [spare_cells $gate_island_mix] gate_island_cells gate_island_width
lassign [spare_cells $delay_island_mix] delay_island_cells delay_island_width

# Keep out of the macros with their halos, the channel between the output macros, whose latent pins
# and wires crowd it most, a band along the core's edges for the pins' buffers, and the band of rows
# round the clock trunk
set edge_band 4.32
set trunk_band 2.7
set keepouts [dict values $macros]
lassign [dict get $macros O0] - o_bottom o0_right o_top
lassign [dict get $macros O1] o1_left
lappend keepouts [list $o0_right $o_bottom $o1_left $o_top]
set north_bottom $core_top
dict for {key box} $macros {
  if {[lindex $box 3] >= $core_top} {
    set north_bottom [expr {min($north_bottom, [lindex $box 1])}]
  }
}
set trunk_y [expr {($core_bottom + $north_bottom) / 2}]
lappend keepouts [list $core_left [expr {$trunk_y - $trunk_band}] $core_right [expr {$trunk_y + $trunk_band}]]

# and out of the band of rows under the north macros' halos, whose pins' wires run there
set north_band 2.7
lappend keepouts [list $core_left [expr {$north_bottom - $north_band}] $core_right $north_bottom]
proc spare_open {x y keepouts inner} {
  lassign $inner left bottom right top
  if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# Zones: each column's slice, and the spans of the strip that no slice holds (the west end and the middle)
set zones {}
for {set k 0} {$k < $column_count} {incr k} {
  lappend zones column$k {*}[lindex $slices $k]
}
set west_count [expr {($column_count + 1) / 2}]
lappend zones west $core_left [lindex $slices 0 0]
lappend zones middle [lindex $slices [expr {$west_count - 1}] 1] [lindex $slices $west_count 0]
if {[lindex $slices end 1] < $core_right - 1.0} {
  lappend zones east [lindex $slices end 1] $core_right
}

# Sample each zone on a grid of half a micron: all of it outside the macros, which its registers
# may take, and the part open to islands
set pitch 0.54
set inner [list [expr {$core_left + $edge_band}] [expr {$core_bottom + $edge_band}] \
  [expr {$core_right - $edge_band}] [expr {$core_top - $edge_band}]]
set whole [list $core_left $core_bottom $core_right $core_top]
set zone_points [dict create]
set zone_open [dict create]
foreach {zone left right} $zones {
  set points {}
  set open {}
  for {set x [expr {$left + $pitch / 2}]} {$x < $right} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$core_bottom + $pitch / 2}]} {$y < $core_top} {set y [expr {$y + $pitch}]} {
      if {[spare_open $x $y [dict values $macros] $whole]} {
        lappend points [list $x $y]
        if {[spare_open $x $y $keepouts $inner]} {
          lappend open [list $x $y]
        }
      }
    }
  }
  dict set zone_points $zone $points
  dict set zone_open $zone $open
}

# Give each column two islands, and every other zone one island for each half column of open area.
# The placer spreads cells at one density, so the islands follow the cells.
set column_points 0
for {set k 0} {$k < $column_count} {incr k} {
  incr column_points [llength [dict get $zone_open column$k]]
}
set island_share [expr {$column_points / (2.0 * $column_count)}]
set zone_islands [dict create]
foreach {zone left right} $zones {
  set count [llength [dict get $zone_open $zone]]
  if {[string match column* $zone]} {
    dict set zone_islands $zone 2
  } elseif {$count > 0} {
    dict set zone_islands $zone [expr {max(1, int(ceil($count / $island_share - 0.25)))}]
  }
}

# Spread the islands of a zone so that the farthest point of it lies as near to an island as it can.
# Each round gives each island the points nearest to it and moves it to their centre in x plus y
# distance, the middle of their extent along both diagonals. Each centre then moves to the nearest
# point open to islands.
proc spare_centres {points open count} {
  if {$count < 1} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$height > $width ? 1 : 0}] $points]
  set total [llength $sorted]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $sorted [expr {int(($i + 0.5) * $total / $count)}]]
  }
  for {set round 0} {$round < 40} {incr round} {
    set extents [lrepeat $count {Inf -Inf Inf -Inf}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $extents $best] u_low u_high v_low v_high
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      lset extents $best [list [expr {min($u_low, $u)}] [expr {max($u_high, $u)}] \
        [expr {min($v_low, $v)}] [expr {max($v_high, $v)}]]
    }
    set centres [lmap extent $extents centre $centres {
      lassign $extent u_low u_high v_low v_high
      if {$u_low == Inf} {
        set centre
      } else {
        set u [expr {($u_low + $u_high) / 2}]
        set v [expr {($v_low + $v_high) / 2}]
        list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]
      }
    }]
  }
  set snapped {}
  foreach centre $centres {
    lassign $centre cx cy
    set best [lindex $open 0]
    set best_distance Inf
    foreach point $open {
      set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend snapped $best
  }
  return $snapped
}

# Collect the fixed cells and macros as obstructions, in database units
set obstructions {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box [dict values $macros] {
  lappend obstructions [lmap value $box {expr {round($value * $dbu)}}]
}
proc spare_free {box obstructions} {
  lassign $box x1 y1 x2 y2
  foreach other $obstructions {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
      return 0
    }
  }
  return 1
}

# Row segments by their lower edge
set row_lines [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_lines [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_height [$box dy]
}
set row_ys [lsort -integer [dict keys $row_lines]]
proc spare_in_row {x1 x2 segments} {
  foreach segment $segments {
    if {$x1 >= [lindex $segment 0] && $x2 <= [lindex $segment 1]} {
      return 1
    }
  }
  return 0
}

# Find the free place nearest to a point for an island of two rows, on the site grid
proc spare_site {cx cy width} {
  upvar row_lines row_lines row_ys row_ys row_height row_height site_width site obstructions obstructions
  set origin [[[ord::get_db_block] getCoreArea] xMin]
  set best {}
  set best_distance Inf
  for {set index 0} {$index < [llength $row_ys] - 1} {incr index} {
    set y1 [lindex $row_ys $index]
    set y2 [lindex $row_ys [expr {$index + 1}]]
    if {$y2 != $y1 + $row_height} {
      continue
    }
    set dy [expr {abs($y2 - $cy)}]
    if {$dy >= $best_distance} {
      continue
    }
    set start [expr {$origin + round(($cx - $width / 2 - $origin) / double($site)) * $site}]
    for {set step 0} {$step < 800} {incr step} {
      set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set distance [expr {$dy + abs($x + $width / 2 - $cx)}]
      if {$distance >= $best_distance} {
        break
      }
      if {[spare_in_row $x [expr {$x + $width}] [dict get $row_lines $y1]] &&
          [spare_in_row $x [expr {$x + $width}] [dict get $row_lines $y2]] &&
          [spare_free [list $x $y1 [expr {$x + $width}] [expr {$y2 + $row_height}]] $obstructions]} {
        set best [list $x $y1 $y2]
        set best_distance $distance
        break
      }
    }
  }
  return $best
}

# Place one island at the free place nearest to a point and tie it: its cells fill the lower row from the left,
# then the upper row. Returns the island's centre in microns.
proc spare_island {island cells width_um cx cy} {
  upvar block block dbu dbu row_orients row_orients obstructions obstructions row_height row_height \
    spare_count spare_count spare_area spare_area
  set half_width [expr {round($width_um * $dbu / 2.0)}]
  set width [expr {$half_width + round(1.4 * $dbu)}]
  set site [uplevel [list spare_site [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}] $width]]
  if {![llength $site]} {
    utl::error FLW 952 "No free place for spare island $island near ($cx, $cy) um"
  }
  lassign $site x lower upper
  set tie_net [odb::dbNet_create $block spare_${island}_tie_lo]
  $tie_net setSigType SIGNAL
  set row_x $x
  set row_y $lower
  set right $x
  foreach cell $cells {
    lassign $cell kind master
    set cell_width [$master getWidth]
    if {$row_y == $lower && $row_x + $cell_width > $x + $half_width} {
      set row_y $upper
      set row_x $x
    }
    set orient [dict get $row_orients $row_y]
    set inst [odb::dbInst_create $block $master spare_${island}_$kind]
    $inst setOrient $orient
    $inst setLocation $row_x $row_y
    $inst setPlacementStatus PLACED
    set row_x [expr {$row_x + $cell_width}]
    set right [expr {max($right, $row_x)}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tie_lo_0" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {$kind ne "tie_lo_0" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    $inst setPlacementStatus FIRM
    if {![string match flop* $kind]} {
      $inst setDoNotTouch 1
    }
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  $tie_net setDoNotTouch 1
  lappend obstructions [list $x $lower $right [expr {$upper + $row_height}]]
  puts [format "Spare island %-12s at %7.2f %6.2f um" $island [expr {$x / double($dbu)}] [expr {$lower / double($dbu)}]]
  return [list [expr {($x + $right) / 2.0 / $dbu}] [expr {($lower + $upper + $row_height) / 2.0 / $dbu}]]
}

# Place the islands. A column takes three places spread along its slice: two full islands, at the lower and
# the upper place, and a gate island between them. The other zones take their full islands.
set spare_count 0
set spare_area 0.0
set centres {}
set full_count 0
set gate_count 0
dict for {zone count} $zone_islands {
  set number 0
  if {[string match column* $zone]} {
    set places [lsort -real -index 1 [spare_centres [dict get $zone_points $zone] [dict get $zone_open $zone] \
      [expr {$count + 1}]]]
    set middle [expr {[llength $places] / 2}]
    lappend centres [spare_island ${zone}_g0 $gate_island_cells $gate_island_width {*}[lindex $places $middle]]
    incr gate_count
    set places [lreplace $places $middle $middle]
  } else {
    set places [spare_centres [dict get $zone_points $zone] [dict get $zone_open $zone] $count]
  }
  foreach centre $places {
    lappend centres [spare_island ${zone}_$number $island_cells $island_width {*}$centre]
    incr number
    incr full_count
  }
}

# Then add gate islands where a point of a zone, outside the macros, lies farther from every island than the
# zone's gate distance, each at the open place nearest the point that lies farthest beyond it, until none is
# left. The APB registers, whose paths have the least slack, stand between the parameter macro P0 and the east
# side of the output macro O0, below the middle of the north macros, where the distance is the shorter.
set gate_distance {column* 20.0 west 20.0 east 20.0 middle 18.0}
set apb_distance 13.0
set apb_box [list [lindex [dict get $macros P0] 2] $core_bottom [lindex [dict get $macros O0] 2] \
  [expr {($north_bottom + $core_top) / 2}]]
set gate_limit 24
foreach {zone left right} $zones {
  foreach {pattern distance} $gate_distance {
    if {[string match $pattern $zone]} {
      break
    }
  }
  set points [dict get $zone_points $zone]
  set limits [lmap point $points {
    lassign $point x y
    lassign $apb_box x1 y1 x2 y2
    expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 ? $apb_distance : $distance}
  }]
  set excess [lmap point $points limit $limits {
    lassign $point x y
    if {![spare_open $x $y $keepouts $whole]} {
      # Inside a keep-out, which is served from its edge
      set value -Inf
    } else {
      set best Inf
      foreach centre $centres {
        set best [expr {min($best, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
      }
      set value [expr {$best - $limit}]
    }
    set value
  }]
  set number [expr {[string match column* $zone] ? 1 : 0}]
  set added 0
  set unreached 0
  while {[llength $points]} {
    set worst [tcl::mathfunc::max {*}$excess]
    if {$worst <= 0} {
      break
    }
    if {$added >= $gate_limit} {
      utl::error FLW 953 "Zone $zone needs more than $gate_limit gate islands to bring every point within its distance"
    }
    set index 0
    foreach value $excess {
      if {$value == $worst} {
        break
      }
      incr index
    }
    lassign [lindex $points $index] fx fy
    set best {}
    set best_distance Inf
    foreach point [dict get $zone_open $zone] {
      set d [expr {abs([lindex $point 0] - $fx) + abs([lindex $point 1] - $fy)}]
      if {$d < $best_distance} {
        set best $point
        set best_distance $d
      }
    }
    if {$best_distance > [lindex $limits $index]} {
      # No open place brings this point within its distance (it lies deep in a keep-out): leave it
      lset excess $index 0.0
      incr unreached
      continue
    }
    set centre [spare_island ${zone}_g$number $gate_island_cells $gate_island_width {*}$best]
    lappend centres $centre
    lassign $centre cx cy
    set excess [lmap point $points value $excess limit $limits {
      expr {min($value, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) - $limit)}
    }]
    incr number
    incr added
    incr gate_count
  }
  if {$unreached} {
    puts [format "Zone %s: %d points lie farther than their distance from any open place" $zone $unreached]
  }
}
# Add a delay island at the address pins of each SRAM, one for two macros whose pins face each other across a
# channel, at the open place nearest the middle of their pins
set buses {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[string match addr_in* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength $xs]} {
    utl::error FLW 954 "Macro [$inst getName] has no address pins"
  }
  lappend buses [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set buses [lsort -real -index 0 $buses]
set delay_count 0
while {[llength $buses]} {
  lassign [lindex $buses 0] bx by
  set buses [lrange $buses 1 end]
  set index 0
  foreach other $buses {
    if {abs([lindex $other 0] - $bx) < 15.0 && abs([lindex $other 1] - $by) < 1.0} {
      set bx [expr {($bx + [lindex $other 0]) / 2}]
      set buses [lreplace $buses $index $index]
      break
    }
    incr index
  }
  set best {}
  set best_distance Inf
  set best_zone {}
  foreach {zone left right} $zones {
    foreach point [dict get $zone_open $zone] {
      set d [expr {abs([lindex $point 0] - $bx) + abs([lindex $point 1] - $by)}]
      if {$d < $best_distance} {
        set best $point
        set best_distance $d
        set best_zone $zone
      }
    }
  }
  set number 0
  while {[$block findInst spare_${best_zone}_d${number}_tie_lo_0] ne "NULL"} {
    incr number
  }
  spare_island ${best_zone}_d$number $delay_island_cells $delay_island_width {*}$best
  incr delay_count
}
puts [format "Spares: %d islands, %d gate islands and %d delay islands, %d cells, %.1f um2" $full_count $gate_count \
  $delay_count $spare_count $spare_area]
