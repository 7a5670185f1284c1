# Clock trunk

global edec_trunk_taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_width [expr {$core_right - $core_left}]
set tap_levels 4
set tap_count [expr {1 << $tap_levels}]

# Pick the trunk cells
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
if {$root_master eq "NULL" || $branch_master eq "NULL"} {
  utl::error FLW 941 "Trunk buffer cells not found in the libraries"
}

# Collect the macro keep-outs, halos included
set keepouts {}
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  if {[$box yMax] >= [$core yMax]} {
    set north_bottom [expr {min($north_bottom, [$box yMin] - $margin)}]
  }
}

# Run the trunk along the middle of the band under the north macros. The band is free over the whole strip
# except at the output buffer's macros, whose branch points move to the nearest free site.
set trunk_y [expr {($core_bottom + $north_bottom) / 2}]

# Collect the fixed cells as obstructions
set obstructions {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc edec_overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

# Find the free row site nearest to a point, by the sum of the moves in x and y
proc edec_free_site {x y master keepouts obstructions} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {40 * [$block getDbUnitsPerMicron]}]
  set near {}
  foreach box [concat $keepouts $obstructions] {
    lassign $box x1 y1 x2 y2
    if {$x2 > $x - $reach - $width && $x1 < $x + $reach + $width && $y2 > $y - $reach - $height && $y1 < $y + $reach + $height} {
      lappend near $box
    }
  }
  set best ""
  set best_cost Inf
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > $reach || $dy >= $best_cost} {
      continue
    }
    set site [[$row getSite] getWidth]
    set first [$row_box xMin]
    set last [expr {[$row_box xMax] - $width}]
    set start [expr {$first + round(($x - $width / 2 - $first) / double($site)) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      if {$dy + $step * $site >= $best_cost} {
        break
      }
      foreach sx [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$sx < $first || $sx > $last} {
          continue
        }
        set box [list $sx $row_y [expr {$sx + $width}] [expr {$row_y + $height}]]
        if {![edec_overlaps $box $near]} {
          set cost [expr {$dy + abs($sx + $width / 2 - $x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $sx $row_y [$row getOrient]]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No free site for a trunk buffer near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  }
  return $best
}

# Create one trunk buffer at the free site nearest to its branch point, fixed and kept as it is
proc edec_trunk_buffer {name master x y input_net keepouts obstructions_var} {
  upvar $obstructions_var obstructions
  set block [ord::get_db_block]
  lassign [edec_free_site $x $y $master $keepouts $obstructions] sx sy orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus FIRM
  lappend obstructions [list $sx $sy [expr {$sx + [$master getWidth]}] [expr {$sy + [$master getHeight]}]]
  set output_net [odb::dbNet_create $block "${name}_clk"]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setDoNotTouch 1
  puts [format "Trunk buffer %-16s %-20s at %8.3f %7.3f um, %5.2f um from its branch point" $name \
    [$master getName] [expr {$sx / 1000.0}] [expr {$sy / 1000.0}] \
    [expr {(abs($sx + [$master getWidth] / 2 - $x) + abs($sy + [$master getHeight] / 2 - $y)) / 1000.0}]]
  return $output_net
}

# Place the root buffer under the clk pin, on the core's top row
set port [$block findBTerm clk]
set clock_net [$port getNet]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_net [edec_trunk_buffer clk_trunk_root $root_master $pin_x [expr {[$core yMax] - 135}] $clock_net \
  $keepouts obstructions]

# Build the binary tree along x: level l has 2^l branch points at the middles of equal slices of the core, so
# every branch of one level has the same length
set level_nets [list $root_net]
set trunk_nets [list $root_net]
for {set level 0} {$level <= $tap_levels} {incr level} {
  set slice [expr {$core_width / double(1 << $level)}]
  set next_nets {}
  for {set i 0} {$i < (1 << $level)} {incr i} {
    set x [expr {round($core_left + ($i + 0.5) * $slice)}]
    set input_net [lindex $level_nets [expr {$i >> 1}]]
    set name [expr {$level == $tap_levels ? "clk_tap_$i" : "clk_trunk_${level}_$i"}]
    lappend next_nets [edec_trunk_buffer $name $branch_master $x $trunk_y $input_net $keepouts obstructions]
  }
  if {$level < $tap_levels} {
    lappend trunk_nets {*}$next_nets
  }
  set level_nets $next_nets
}
set edec_trunk_taps $level_nets

# Move every sink of clk to the tap of its slice
set pitch [expr {$core_width / double($tap_count)}]
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_trunk_root"} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set k [expr {min($tap_count - 1, max(0, int(($x - $core_left) / $pitch)))}]
  $iterm disconnect
  $iterm connect [lindex $edec_trunk_taps $k]
  incr moved
}
puts "Moved $moved sinks of clk to $tap_count taps"

# Route the trunk at double width and spacing, and keep its nets as they are
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}

# Legalize the cells that the trunk buffers displaced
detailed_placement

# Build the trees behind the clock gates first, so that the trees below the taps see their insertion delay.
# The gates are sized up beforehand, since a later repair that resizes them would undo the balance.
# Spare gates stay as placed.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    $inst swapMaster $gate_master
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "Clock tree behind [llength $gated_nets] clock gates"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

# Build the trees below the taps and the apb_pclk port
set tree_nets [lmap net $edec_trunk_taps {$net getName}]
lappend tree_nets [[[$block findBTerm apb_pclk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
