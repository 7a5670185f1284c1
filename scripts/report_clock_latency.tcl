# Clock insertion delay report

# Read the settings
foreach name {ODB REPORT PLATFORM_DIR LATENCY_CORNER LATENCY_LIBS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set database $::env(ODB)
set report $::env(REPORT)
set platform $::env(PLATFORM_DIR)
set corner $::env(LATENCY_CORNER)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/edec_func.sdc"}]
set clocks {clk apb_pclk}
if {![dict exists {slow SS fast FF} $corner]} {
  error "LATENCY_CORNER = $corner must be slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
set conditions [dict get {slow "SS, 0.63 V, 100 C" fast "FF, 0.77 V, 0 C"} $corner]

# Read one corner's libraries only, as sign-off times each corner in a session of its own. The SRAM
# views are typical only and serve both corners.
puts "Reading the $corner corner's Liberty"
foreach library $::env(LATENCY_LIBS) {
  set name [file tail $library]
  if {[string match asap7sc7p5t_* $name] && ![string match *_${process}_* $name]} {
    error "$name is not a library of the $corner corner ($process)"
  }
  read_liberty $library
}

# Read the routed design
puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Print one check and count a failure
set failures 0
set checks 0
proc verdict {name passed detail} {
  global failures checks
  incr checks
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s  %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# Trace each clock's tree from its port through buffers, inverters and clock gates
proc tree_cells {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return {0 0}
  }
  set buffers 0
  set gates 0
  set seen {}
  set frontier [list [$port getNet]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        incr gates
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers
      } else {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return [list $buffers $gates]
}
foreach clock $clocks {
  lassign [tree_cells $block $clock] buffers gates
  set tree($clock) "$buffers buffers and inverters, $gates clock gates"
  verdict "$clock tree" [expr {$buffers > 0}] \
    [expr {$buffers ? $tree($clock) : "no buffer between the $clock port and its sinks"}]
}
if {$failures} {
  puts "CLOCK LATENCY CHECK FAIL: $failures of $checks checks failed before timing"
  exit 1
}

# Extract the parasitics, or estimate them from the global routes
source $platform/setRC.tcl
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$wired} {
  set parasitics "extracted from the routed wires"
  set spef [file rootname $report].spef
  file mkdir [file dirname $spef]
  puts "Extracting $wired routed nets into $spef"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} elseif {$guided} {
  set parasitics "estimated from the global routes"
  puts "Estimating parasitics from the global routes of $guided nets"
  estimate_parasitics -global_routing
} else {
  error "$database has neither routed wires nor global routes"
}

# Read the constraints on the built tree and propagate the clocks
puts "Reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Sort each clock's sinks into flip-flops, latches and SRAM clock pins
set macro_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    error "$sdc_file defines no clock $clock"
  }
  set sinks($clock,flops) {}
  set sinks($clock,srams) {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend sinks($clock,srams) $pin
    } else {
      lappend sinks($clock,flops) $pin
    }
  }
  set sinks($clock,latches) [all_registers -clock $clock -level_sensitive -clock_pins]
  set sinks($clock,all) [concat $sinks($clock,flops) $sinks($clock,latches) $sinks($clock,srams)]
  puts [format "Sinks of %s: %d flip-flops, %d latches, %d SRAM clock pins" $clock \
    [llength $sinks($clock,flops)] [llength $sinks($clock,latches)] [llength $sinks($clock,srams)]]
}

# Measure the earliest and latest rising arrival over a set of clock pins, and the mean of the
# midpoints between early and late at each pin
proc measure {pins} {
  set early Inf
  set late -Inf
  set total 0.0
  set missing {}
  set early_pin ""
  set late_pin ""
  foreach pin $pins {
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    if {![string is double -strict $minimum] || ![string is double -strict $maximum] \
        || $minimum < 0 || $maximum > 1e6 || $minimum > $maximum} {
      lappend missing [get_full_name $pin]
      continue
    }
    if {$minimum < $early} {
      set early $minimum
      set early_pin [get_full_name $pin]
    }
    if {$maximum > $late} {
      set late $maximum
      set late_pin [get_full_name $pin]
    }
    set total [expr {$total + ($minimum + $maximum) / 2.0}]
  }
  set timed [expr {[llength $pins] - [llength $missing]}]
  if {!$timed} {
    return [list 0 0 0 0 0 "" "" $missing]
  }
  return [list $timed $early $late [expr {$late - $early}] [expr {$total / $timed}] $early_pin $late_pin $missing]
}

# Measure with the constraints' derates, then without any
set groups {flops "flip-flops" latches "lockup latches" srams "SRAM clock pins" all "all sinks"}
foreach derating {derated nominal} {
  if {$derating eq "nominal"} {
    unset_timing_derate
  }
  foreach clock $clocks {
    foreach {group label} $groups {
      if {[llength $sinks($clock,$group)]} {
        set result($clock,$group,$derating) [measure $sinks($clock,$group)]
      }
    }
  }
}

# Judge what the figures rest on
foreach clock $clocks {
  set count [llength $sinks($clock,all)]
  set missing [lindex $result($clock,all,derated) 7]
  verdict "$clock sinks timed" [expr {$count > 0 && ![llength $missing]}] \
    [expr {[llength $missing] ? "[llength $missing] of $count sinks have no arrival, such as [lindex $missing 0]" : \
      "$count sinks, each with an early and a late arrival"}]
}
verdict "SRAM clock pins on clk" [expr {[llength $sinks(clk,srams)] == $macro_count && $macro_count > 0}] \
  "[llength $sinks(clk,srams)] of $macro_count macros clocked by clk"

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Clock insertion delay at the $corner corner ($conditions)"
puts $channel ""
puts $channel [format "%-17s %s" Database $database]
puts $channel [format "%-17s %s" Constraints "$sdc_file, with the trees built and the clocks propagated"]
puts $channel [format "%-17s %s" Parasitics $parasitics]
foreach clock $clocks {
  puts $channel [format "%-17s %s" "Tree of $clock" $tree($clock)]
}
puts $channel ""
puts $channel "Arrival of the rising edge from the clock port, including the outside driver that the constraints"
puts $channel "assume, in ps. Earliest is the least early arrival and latest the largest late arrival over the pins."
puts $channel "Derated applies the constraints' early and late derates, and nominal removes them. Early and late"
puts $channel "still differ at nominal by the pin capacitance ranges of the libraries. Mean is the average of each"
puts $channel "pin's midpoint between early and late."
puts $channel ""
set header [format "%-9s %-16s %-8s %6s %9s %9s %8s %8s" Clock "Clock pins" Derates pins earliest latest spread mean]
puts $channel $header
set lines {}
foreach clock $clocks {
  foreach {group label} $groups {
    foreach derating {nominal derated} {
      if {![info exists result($clock,$group,$derating)]} {
        continue
      }
      lassign $result($clock,$group,$derating) count early late spread mean
      set line [format "%-9s %-16s %-8s %6d %9.1f %9.1f %8.1f %8.1f" $clock $label $derating $count $early $late $spread $mean]
      puts $channel $line
      if {$group eq "all"} {
        lappend lines $line
      }
    }
  }
}
puts $channel ""
foreach clock $clocks {
  foreach derating {nominal derated} {
    lassign $result($clock,all,$derating) count early late spread mean early_pin late_pin
    puts $channel "$clock, all sinks, $derating: earliest $early_pin, latest $late_pin"
  }
}
puts $channel ""
if {$failures} {
  puts $channel "CLOCK LATENCY CHECK FAIL: $failures of $checks checks failed"
} else {
  puts $channel "CLOCK LATENCY CHECK PASS"
}
close $channel

# Print the summary
puts ""
puts "Clock insertion delay at $process ($conditions), ps"
puts $header
foreach line $lines {
  puts $line
}
puts "Wrote $report"

if {$failures} {
  puts "CLOCK LATENCY CHECK FAIL: $failures of $checks checks failed"
  exit 1
}
puts "CLOCK LATENCY CHECK PASS"
exit 0
