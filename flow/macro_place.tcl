# SRAM macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

# Find the macros by master and instance name
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [regexp {u_sram_([pbo]\d)\.u_macro$} [$inst getName] -> key]} {
    dict set macros [string toupper $key] $inst
  }
}
foreach key {P0 P1 P2 P3 B0 B1 O0 O1} {
  if {![dict exists $macros $key]} {
    utl::error FLW 901 "Macro $key (u_sram_[string tolower $key].u_macro) not found"
  }
}
proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Place one macro with its halo. The pins lie on the west edge of the LEF view, so MY turns them east.
proc place_with_halo {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  if {[$inst getHalo] eq "NULL"} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
  puts [format "Macro %-36s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Channel widths between facing macros, halos included
set param_channel 12.0
set bitstream_channel 12.0
# The output channel holds the 67 latent pins (12.7 um at the pin pitch) between O0 and O1, so that
# their wires need not pass under the macros along the die's edge.
set output_channel 14.0

# West end: B0 and B1 face each other across a channel in the north-west corner
set b0 [dict get $macros B0]
set b1 [dict get $macros B1]
set top_y [expr {$core_top - [macro_height $b0]}]
place_with_halo $b0 $core_left $top_y MY
set b1_x [expr {$core_left + [macro_width $b0] + $bitstream_channel}]
place_with_halo $b1 $b1_x $top_y R0
set west_end [expr {$b1_x + [macro_width $b1] + $halo}]

# Spine at the middle of the column array
set spine [expr {($west_end + $core_right) / 2.0}]
puts [format "West end ends at x = %.3f, spine at x = %.3f" $west_end $spine]

# Output buffer: O0 and O1 face each other across the spine on the south edge
set o0 [dict get $macros O0]
set o1 [dict get $macros O1]
place_with_halo $o0 [expr {$spine - $output_channel / 2.0 - [macro_width $o0]}] $core_bottom MY
place_with_halo $o1 [expr {$spine + $output_channel / 2.0}] $core_bottom R0

# Parameter buffer: the low-word pair (P0, P2) west of the spine and the high-word pair (P1, P3) east,
# each facing its own channel, with the front end, compare stage and output buffer between the pairs
set gap [expr {[macro_width $o0] + [macro_width $o1] + $output_channel + 4 * $halo}]
set p0 [dict get $macros P0]
set p1 [dict get $macros P1]
set p2 [dict get $macros P2]
set p3 [dict get $macros P3]
set p2_x [expr {$spine - $gap / 2.0 - [macro_width $p2]}]
set p0_x [expr {$p2_x - $param_channel - [macro_width $p0]}]
set p1_x [expr {$spine + $gap / 2.0}]
set p3_x [expr {$p1_x + [macro_width $p1] + $param_channel}]
place_with_halo $p0 $p0_x [expr {$core_top - [macro_height $p0]}] MY
place_with_halo $p2 $p2_x [expr {$core_top - [macro_height $p2]}] R0
place_with_halo $p1 $p1_x [expr {$core_top - [macro_height $p1]}] MY
place_with_halo $p3 $p3_x [expr {$core_top - [macro_height $p3]}] R0
