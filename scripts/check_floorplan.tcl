# Floorplan and scan check

set failures 0
set platform $::env(FLOW_HOME)/platforms/asap7
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

# Print one check and count a failure
proc verdict {name passed detail} {
  global failures
  puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# Run one check; one that cannot run fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "could not run: $message"
  }
}

# Read a setting of the flow's make file
proc setting {name} {
  global config_file
  set channel [open $config_file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^\\s*(?:override\\s+)?(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $text -> value]} {
    error "$name is not set in $config_file"
  }
  return $value
}

# Load the placed design
puts "Reading $::env(PLACED_DEF)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Starting utilization, from the floorplan's cells and the core. The outline was sized at 62% for the
# frozen netlist and is fixed since, so the figure of a later netlist is reported and not judged.
check utilization {
  set channel [open $::env(FLOORPLAN_DEF)]
  set text [read $channel]
  close $channel
  if {![regexp {COMPONENTS \d+ ;(.*?)END COMPONENTS} $text -> components]} {
    error "no COMPONENTS in $::env(FLOORPLAN_DEF)"
  }
  set area 0.0
  set count 0
  foreach {line master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
    if {[string match TAPCELL* $master]} {
      continue
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      error "unknown master $master"
    }
    set area [expr {$area + [$cell getWidth] * [$cell getHeight] / ($dbu * $dbu)}]
    incr count
  }
  set row_height [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set rows [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $text]
  if {![llength $rows]} {
    error "no ROW in $::env(FLOORPLAN_DEF)"
  }
  set left Inf
  set bottom Inf
  set right -Inf
  set top -Inf
  foreach {line x y columns lines step_x step_y} $rows {
    set left [expr {min($left, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set right [expr {max($right, $x + $columns * $step_x)}]
    set top [expr {max($top, $y + ($lines - 1) * $step_y + $row_height)}]
  }
  set core_area [expr {($right - $left) * ($top - $bottom) / ($dbu * $dbu)}]
  set utilization [expr {100.0 * $area / $core_area}]
  puts [format "INFO  %-22s %.2f%% of %.1f um2 by %d cells and macros (the frozen outline was sized at 62%%)" \
    utilization $utilization $core_area $count]
}

# Outline frozen with the RTL: die 331.02 x 69.93 um, core from (1.728, 2.16) to (329.292, 67.77) um
check outline {
  set frozen_die {0 0 331020 69930}
  set frozen_core {1728 2160 329292 67770}
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set width [expr {([$core xMax] - [$core xMin]) / $dbu}]
  set height [expr {([$core yMax] - [$core yMin]) / $dbu}]
  verdict outline [expr {$die_box eq $frozen_die && $core_box eq $frozen_core}] \
    [format "die %.2f x %.2f um, core %.3f x %.2f um, %.3f:1 (wanted the frozen die 331.02 x 69.93 um and core 327.564 x 65.61 um exactly)" \
      [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $width $height [expr {$width / $height}]]
}

# Macros: halos present and empty, orientation, pins toward the logic
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
check macro_count {
  verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros (wanted 8)"
}
check halos {
  set bad {}
  foreach macro $macros {
    set halo [$macro getHalo]
    if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
      lappend bad "[$macro getName] has no halo"
      continue
    }
    set box [$macro getBBox]
    set left [expr {[$box xMin] - [$halo xMin]}]
    set bottom [expr {[$box yMin] - [$halo yMin]}]
    set right [expr {[$box xMax] + [$halo xMax]}]
    set top [expr {[$box yMax] + [$halo yMax]}]
    foreach inst [$block getInsts] {
      if {$inst eq $macro || ![$inst isPlaced]} {
        continue
      }
      set other [$inst getBBox]
      if {[$other xMin] < $right && [$other xMax] > $left && [$other yMin] < $top && [$other yMax] > $bottom} {
        lappend bad "[$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
  verdict halos [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "all [llength $macros] macros have halos with nothing placed inside"}]
}
check orientation {
  set bad {}
  foreach macro $macros {
    set orient [$macro getOrient]
    set box [$macro getBBox]
    set sum 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
    set middle [expr {$sum / $pins}]
    set facing [expr {$middle < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    set room [expr {($facing eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]) / $dbu}]
    if {$orient ni {R0 MY}} {
      lappend bad "[$macro getName] is $orient"
    } elseif {$room < 5.0} {
      lappend bad [format "%s faces its pins %s into the core edge (%.1f um)" [$macro getName] $facing $room]
    }
  }
  verdict orientation [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "every macro R0 or MY with its pins toward the logic"}]
}

# Pin sides
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  set best [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
  return $best
}
check pin_sides {
  set bad {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -glob $name {
      param_* - clk - rst_n { set wanted north }
      latent_* { set wanted south }
      bs_* - apb_* - scan_* - test_mode { set wanted west }
      default { set wanted unknown }
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend bad "$name has no pin"
    } elseif {[pin_edge $bterm] ne $wanted} {
      lappend bad "$name on the [pin_edge $bterm] edge (wanted $wanted)"
    }
    incr count
  }
  verdict pin_sides [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$count signal pins on their edges"}]
}
check clock_pin {
  set box [[$block findBTerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  verdict clock_pin [expr {[pin_edge [$block findBTerm clk]] eq "north" && abs($x - $middle) <= 2.0}] \
    [format "clk at x = %.2f um on the %s edge, middle %.2f um (within 2 um)" $x [pin_edge [$block findBTerm clk]] $middle]
}

# Routing layers: signals on M2 to M7, M8 and M9 for supply alone
check routing_layers {
  set low [setting MIN_ROUTING_LAYER]
  set high [setting MAX_ROUTING_LAYER]
  set bad {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] ni {POWER GROUND} && $layer in {M1 M8 M9}} {
          lappend bad "signal pin [$bterm getName] on $layer"
        }
      }
    }
  }
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
          }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      foreach layer {M8 M9} {
        if {[string match "*$layer*" [[$net getWire] getRawWireData]]} {
          lappend bad "signal net [$net getName] on $layer"
        }
      }
    }
  }
  set pins_on_top [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
  if {!$pins_on_top} {
    lappend bad "supply pins on [dict keys $supply_layers], not on M8 and M9"
  }
  verdict routing_layers [expr {$low eq "M2" && $high eq "M7" && [llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "signals $low to $high, supply pins on [lsort [dict keys $supply_layers]]"}]
}

# Scan: every flop with a scan twin swapped, 24 chains from scan_in to scan_out, balanced to one flop
check scan_swap {
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QNx\d_} $master]} {
      lappend plain [$inst getName]
    } elseif {[string match SDF* $master]} {
      incr scan
    }
  }
  verdict scan_swap [expr {[llength $plain] == 0 && $scan > 0}] \
    [expr {[llength $plain] ? "[llength $plain] flops not swapped, such as [lindex $plain 0]" : "$scan scan flops, none left plain"}]
}

# The pins that a net drives, through buffers, inverters, lockup latches and the scan output gates
proc chain_next {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB|DLL)} $master]
                || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
check scan_chains {
  set lengths {}
  set bad {}
  set visited 0
  for {set k 0} {$k < 24} {incr k} {
    set input [$block findBTerm "scan_in\[$k\]"]
    set output [$block findBTerm "scan_out\[$k\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
      lappend bad "chain $k has no ports"
      continue
    }
    set net [$input getNet]
    set length 0
    while 1 {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        lappend bad "chain $k splits or stops after $length flops"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$k\]"} {
          lappend bad "chain $k ends at $item"
        }
        break
      }
      incr length
      set net [[$item findITerm QN] getNet]
      if {$length > 100000} {
        lappend bad "chain $k loops"
        break
      }
    }
    lappend lengths $length
    incr visited $length
  }
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
  } else {
    set shortest 0
    set longest 0
  }
  if {$longest - $shortest > 1} {
    lappend bad "lengths $shortest to $longest"
  }
  # Count the spare flops apart: an unused one keeps its scan input on the island's tie cell, outside every
  # chain; one that a change has used has its scan input off the tie cell and must then stand on a chain
  set scan 0
  set spares 0
  set used 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {[string match spare_* [$inst getName]] && $net ne "NULL" && [string match spare_*_tie_lo [$net getName]]} {
      incr spares
    } else {
      if {[string match spare_* [$inst getName]]} {
        incr used
      }
      incr scan
    }
  }
  if {$visited != $scan} {
    lappend bad "$visited of $scan scan flops on the chains ($used of them used spares)"
  }
  verdict scan_chains [expr {[llength $lengths] == 24 && [llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "24 chains of $shortest to $longest flops, $visited flops in all ($used used spares), $spares unused spare flops outside them"}]
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
