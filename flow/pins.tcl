# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Port names matching a pattern, bus bits in ascending order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Spread pins evenly over a stretch of one edge
proc place_row {names edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts [format "Pins: %3d on the %s edge, %s, from %.2f to %.2f" $count $edge $layer $from $to]
}

# Centre of the gap between two macros, and of the low and high parameter channels
proc macro_box {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 902 "No macro matches $pattern"
}
proc gap_centre {west_pattern east_pattern} {
  expr {([lindex [macro_box $west_pattern] 2] + [lindex [macro_box $east_pattern] 0]) / 2.0}
}
set low_channel [gap_centre *u_sram_p0.u_macro *u_sram_p2.u_macro]
set high_channel [gap_centre *u_sram_p1.u_macro *u_sram_p3.u_macro]
set spine [gap_centre *u_sram_o0.u_macro *u_sram_o1.u_macro]
set pitch 0.192

# North: parameter words above their channels, handshake over the spine, clock and reset at the middle
set low_word [lrange [ports_matching {param_data\[*\]}] 0 63]
set high_word [lrange [ports_matching {param_data\[*\]}] 64 127]
set half [expr {31.5 * $pitch}]
place_row $low_word north M5 [expr {$low_channel - $half}] [expr {$low_channel + $half}]
place_row $high_word north M5 [expr {$high_channel - $half}] [expr {$high_channel + $half}]
place_row {param_valid param_last param_ready} north M5 [expr {$spine - 2 * $pitch}] [expr {$spine + 2 * $pitch}]
place_row {clk} north M5 [expr {$die_width / 2.0}] [expr {$die_width / 2.0}]
place_row {rst_n} north M5 [expr {$die_width / 2.0 + 1.0}] [expr {$die_width / 2.0 + 1.0}]

# South: latent output under the spine
set latent [concat {latent_valid latent_ready} [ports_matching {latent_data\[*\]}] {latent_last}]
set half [expr {([llength $latent] - 1) / 2.0 * $pitch}]
place_row $latent south M5 [expr {$spine - $half}] [expr {$spine + $half}]

# West: scan behind B0, then the bitstream stream below the B0-B1 channel, then APB
set b0_bottom [lindex [macro_box *u_sram_b0.u_macro] 1]
set scan [concat {test_mode scan_en} [ports_matching {scan_in\[*\]}] [ports_matching {scan_out\[*\]}]]
place_row $scan west M4 [expr {$core_top - 1.0}] [expr {$b0_bottom + 1.0}]
set stream [concat {bs_tvalid bs_tready} [ports_matching {bs_tdata\[*\]}] {bs_tlast}]
set apb [concat {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr} \
  [ports_matching {apb_paddr\[*\]}] [ports_matching {apb_pwdata\[*\]}] [ports_matching {apb_prdata\[*\]}]]
set middle [expr {($b0_bottom + $core_bottom) / 2.0}]
place_row $stream west M4 [expr {$b0_bottom - 1.0}] [expr {$middle + 0.5}]
place_row $apb west M4 [expr {$middle - 0.5}] [expr {$core_bottom + 0.5}]

# Check that no port was left out
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 903 "Port [$bterm getName] has no pin"
  }
}
