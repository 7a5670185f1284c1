# Hold buffer report

# Read the settings
foreach name {ODB REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set database $::env(ODB)
set report $::env(REPORT)
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the register-like cells, where a trace ends
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}

proc is_hold_buffer {inst} {
  string match {hold[0-9]*} [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock pin up through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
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

proc register_clock {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm clk]
  }
  expr {$clock eq "NULL" ? "" : [clock_port $clock]}
}

# Collect the endpoints after a net, through combinational cells: register pins and output ports
proc endpoints_after {net} {
  set ends {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] && [dict size $seen] < 20000} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName] ""]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend ends [list [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}] \
          [[$iterm getMTerm] getName] [register_clock $inst]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $ends
}

# Collect the start points ahead of a net, through combinational cells: registers and input ports. The
# test controls and resets hold one value in each mode, so they start no path of their own here.
set control_ports {scan_en test_mode rst_n apb_presetn}
proc starts_before {net} {
  set starts {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] && [dict size $seen] < 20000} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ni $::control_ports} {
        lappend starts [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      lappend starts [list register [register_clock $inst]]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
  return $starts
}

# Sort each hold buffer by the path that it serves
set groups {scan_shift scan_input scan_crossing crossing sram_input input_port output_port functional}
foreach group $groups {
  dict set counts $group 0
  dict set areas $group 0.0
}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set ends [endpoints_after [[$inst findITerm Y] getNet]]
  set starts [starts_before [[$inst findITerm A] getNet]]
  set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  set pins [lsort -unique [lmap end $ends {lindex $end 1}]]
  set end_clocks [lsort -unique [lmap end $ends {expr {[lindex $end 0] eq "port" ? [continue] : [lindex $end 2]}}]]
  set start_clocks [lsort -unique [lmap start $starts {expr {[lindex $start 0] eq "port" ? [continue] : [lindex $start 1]}}]]
  set from_port [expr {"port" in [lmap start $starts {lindex $start 0}]}]
  set crossing [expr {[llength [lsort -unique [concat $end_clocks $start_clocks]]] > 1}]
  if {$kinds eq "register" && $pins eq "SI"} {
    set group [expr {$from_port ? "scan_input" : ($crossing ? "scan_crossing" : "scan_shift")}]
  } elseif {"macro" in $kinds} {
    set group sram_input
  } elseif {$kinds eq "port"} {
    set group output_port
  } elseif {$crossing} {
    set group crossing
  } elseif {$from_port} {
    set group input_port
  } else {
    set group functional
  }
  set master [$inst getMaster]
  dict incr counts $group
  dict set areas $group [expr {[dict get $areas $group] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {$total % 1000 == 0} {
    puts "Sorted $total hold buffers"
  }
}
puts "Sorted $total hold buffers"

# Write the report
set titles {scan_shift "Scan shift, flop to flop" scan_input "Scan input port to first flop"
  scan_crossing "Scan hop between clocks" crossing "Crossing between clocks" sram_input "SRAM input pins"
  input_port "Input port to register" output_port "Register to output port" functional "Functional, one clock"}
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Hold buffers of $database, sorted by the path that each serves"
puts $channel ""
puts $channel [format "%-32s %7s %10s" group count "area um2"]
set area_total 0.0
foreach group $groups {
  puts $channel [format "%-32s %7d %10.1f" [dict get $titles $group] [dict get $counts $group] [dict get $areas $group]]
  set area_total [expr {$area_total + [dict get $areas $group]}]
}
puts $channel [format "%-32s %7d %10.1f" all $total $area_total]
close $channel
puts [format "Hold buffers: %d, %.1f um2; scan shift %d, crossings %d, SRAM inputs %d, ports %d" $total $area_total \
  [dict get $counts scan_shift] [expr {[dict get $counts crossing] + [dict get $counts scan_crossing]}] \
  [dict get $counts sram_input] [expr {[dict get $counts input_port] + [dict get $counts output_port] + [dict get $counts scan_input]}]]
puts "Wrote $report"
