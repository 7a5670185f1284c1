# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 24
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the clock tree sink above a flop: its outermost clock gate, or the flop itself when it is ungated
proc clock_sink {inst} {
  set sink $inst
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
      return $sink
    }
    set sink $driver
    set net [[$driver findITerm CLK] getNet]
  }
  return $sink
}

# Collect the scan flops with their clock port, place and branch of the clock tree. A clk sink hangs on
# the H-tree tap of its slice of the strip, so a gated flop takes the tap of its clock gate.
set core [$block getCoreArea]
set tap_count 16
set pitch [expr {([$core xMax] - [$core xMin]) / double($tap_count)}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lassign [$inst getLocation] x y
    set root [clock_root [$inst findITerm CLK]]
    set sink [clock_sink $inst]
    set box [[$sink findITerm CLK] getBBox]
    set tap [expr {min($tap_count - 1, max(0, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $pitch)))}]
    if {$root eq "apb_pclk"} {
      set tap -1
    }
    set group [expr {$sink eq $inst ? "ungated" : [$sink getName]}]
    lappend flops [list $inst $root $x $y $tap $group]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 911 "Only $flop_count scan flops found"
}

# Order the flops of one clock gate, or the ungated flops of one tap, in strips along the longer side of
# their area, so that each hop is short
proc order_group {members} {
  if {[llength $members] < 3} {
    return [lsort -integer -index 2 $members]
  }
  set xs [lmap member $members {lindex $member 2}]
  set ys [lmap member $members {lindex $member 3}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 500}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 500}]
  set strip [expr {max(540.0, 1.5 * sqrt(double($width) * $height / [llength $members]))}]
  if {$width >= $height} {
    set across 2
    set along 3
    set origin $left
  } else {
    set across 3
    set along 2
    set origin $bottom
  }
  set strips [dict create]
  foreach member $members {
    dict lappend strips [expr {int(([lindex $member $across] - $origin) / $strip)}] $member
  }
  set order {}
  set reverse 0
  foreach key [lsort -integer [dict keys $strips]] {
    if {$reverse} {
      lappend order {*}[lsort -integer -decreasing -index $along [dict get $strips $key]]
    } else {
      lappend order {*}[lsort -integer -index $along [dict get $strips $key]]
    }
    set reverse [expr {!$reverse}]
  }
  return $order
}

# Order all flops by branch of the clock tree: the APB flops first, then the taps from west to east, and
# within a tap its clock gates by their flops' mean x. Hops between taps are timed with the derates on
# both whole branches below their common point, which cost hold padding at almost every such hop.
set groups [dict create]
foreach member $flops {
  dict lappend groups [list [lindex $member 4] [lindex $member 5]] $member
}
set ranked {}
dict for {key members} $groups {
  set xs [lmap member $members {lindex $member 2}]
  lappend ranked [list [lindex $key 0] [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $members]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {
  lappend order {*}[order_group [lindex $entry 2]]
}

# A synchronizer's first stage may feed nothing but its second stage, so the second stage follows it
proc keep_synchronizers {order} {
  set names {}
  foreach member $order {
    dict set names [[lindex $member 0] getName] $member
  }
  set followers {}
  dict for {name member} $names {
    if {[regexp {^(.*_sync\.)first_stage(.*)$} $name -> prefix bit] && [dict exists $names "${prefix}data_out$bit"]} {
      dict set followers $name [dict get $names "${prefix}data_out$bit"]
    }
  }
  set second_stages [lmap member [dict values $followers] {[lindex $member 0] getName}]
  set result {}
  foreach member $order {
    set name [[lindex $member 0] getName]
    if {$name in $second_stages} {
      continue
    }
    lappend result $member
    if {[dict exists $followers $name]} {
      lappend result [dict get $followers $name]
    }
  }
  return $result
}

# Cut the order into 24 chains of equal count, so the chains balance to one flop. A cut after a
# synchronizer's first stage takes the flop after its second stage into the earlier chain instead.
set order [keep_synchronizers $order]
set chains {}
set first 0
for {set k 0} {$k < $chain_count} {incr k} {
  set last [expr {($k + 1) * $flop_count / $chain_count - 1}]
  if {$k < $chain_count - 1 && [regexp {_sync\.first_stage} [[lindex $order $last 0] getName]]} {
    set moved [lindex $order [expr {$last + 2}]]
    set order [lreplace $order [expr {$last + 2}] [expr {$last + 2}]]
    set order [linsert $order $last $moved]
  }
  lappend chains [lrange $order $first $last]
  set first [expr {$last + 1}]
}

# The functional constraints time scan_in[0] against apb_pclk and the other scan inputs against clk, the clocks
# of their chains' first registers: stop if the order gave the chains other first registers
source [file join [file dirname [info script]] scan_chain_starts.tcl]
check_chain_starts $chains

# Reconnect one input pin
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Find the net that carries test_mode into the logic
set test_mode_net [[$block findBTerm test_mode] getNet]
set test_mode_pins [$test_mode_net getITerms]
if {[llength $test_mode_pins] == 1 && [string match BUF* [[[[lindex $test_mode_pins 0] getInst] getMaster] getName]]} {
  set test_mode_net [[[[lindex $test_mode_pins 0] getInst] findITerm Y] getNet]
}
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

# Stitch the chains, chain 0 from the west end
set lockups 0
set scan_out_gates {}
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set order [lindex $chains $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    [$block findBTerm "scan_in\[$k\]"] connect $previous
  }
  set previous_clock ""
  set previous_inst "NULL"
  foreach member $order {
    lassign $member inst clock x y
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # A lockup latch, open while the launching clock is low, holds the data for the other domain
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    reconnect [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_inst $inst
  }

  # Hold the chain's output low outside test mode. The last flop's state is never reset, so without the
  # gate scan_out would be unknown after reset and toggle with the datapath.
  set output [$block findBTerm "scan_out\[$k\]"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set previous [odb::dbNet_create $block "scan_out_gated_$k"]
  [$gate findITerm Y] connect $previous
  set box [$output getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  lappend scan_out_gates [$gate getName]

  # Drive the output port from the gate, through the port buffer where there is one
  set buffer "NULL"
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne "NULL"} {
    reconnect [$buffer findITerm A] $previous
  } else {
    $output disconnect
    $output connect $previous
  }
  lappend lengths [llength $order]
}

# Put a buffer between a port and its logic where it has none. The scan ports were unbuffered while the RTL
# left them unused, and the earlier repairs may have taken others' buffers out. The buffer starts at its
# port, is legalized with the other cells, and is kept by the later repairs.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      return 0
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "${name}_port_buffer"]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [$net getITerms] {
    reconnect $iterm $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [$buffer getName]
  return 1
}

# Remove the ties that held the scan outputs low, but not the spares' own
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

puts [format "Scan chains: %d, flops %d, lengths %d to %d, lockup latches %d" $chain_count $flop_count \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups]

# Buffer every port but the clocks, whose trees begin at the port
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni {clk apb_pclk} && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
    incr port_buffers [port_buffer $bterm]
  }
}
puts "Port buffers added: $port_buffers"

# Keep the scan output gates through the later repairs, which would otherwise merge them into other logic
foreach name $scan_out_gates {
  set_dont_touch $name
}
