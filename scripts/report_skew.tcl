# Core clock skew report

# Read the settings
foreach name {ODB REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set database $::env(ODB)
set report $::env(REPORT)
set platform $::env(PLATFORM_DIR)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "[file rootname $database].sdc"}]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

# Take a limit from the environment, which may tighten it but never relax it
proc limit {name value} {
  if {![info exists ::env($name)]} {
    return $value
  }
  set given $::env($name)
  if {![string is double -strict $given] || $given > $value} {
    error "$name = $given must be a number no larger than $value"
  }
  return $given
}
set register_limit [limit SKEW_LIMIT_PS 60]
set trunk_limit [limit TRUNK_SKEW_LIMIT_PS 25]

# Read both corners' Liberty for the threshold flavours that the flow uses
set channel [open $config_file]
set config [read $channel]
close $channel
if {![regexp -line {^\s*(?:export\s+)?ASAP7_USE_VT\s*[:?]?=\s*(.*?)\s*$} $config -> flavours] || ![llength $flavours]} {
  error "ASAP7_USE_VT is not set in $config_file"
}
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  puts "Reading the $corner corner's Liberty ($flavours)"
  foreach flavour $flavours {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date
    }
  }
  foreach macro {fakeram_256x64 fakeram7_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Read the design and its constraints, with the clocks propagated through the tree
puts "Reading $database and $sdc_file"
read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Estimate or extract the parasitics, as far as the database is routed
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
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {$guided} {
  set parasitics "estimated from the global routes"
  puts "Estimating parasitics from the global routes of $guided nets"
  estimate_parasitics -global_routing
} else {
  error "$database has neither routed wires nor global routes"
}

# Trace the clk tree from the port through buffers, inverters and clock gates
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no clk port in $database"
}
set tree_buffers 0
set gate_depths {}
set frontier [list [list [$port getNet] 0]]
while {[llength $frontier]} {
  set frontier [lassign $frontier item]
  lassign $item net depth
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gate_depths $depth
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      incr tree_buffers
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
}
if {$tree_buffers == 0} {
  error "clk has no buffer tree in $database"
}
set macro_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]

# Sort the clk sinks into registers, SRAM clock pins and clock gate clock inputs
set registers {}
set srams {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend srams $pin
  } else {
    lappend registers $pin
  }
}
set gates {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
  if {[get_property $pin is_clock] && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend gates $pin
  }
}
puts [format "Sinks of clk: %d registers, %d SRAM clock pins, %d clock gates" \
  [llength $registers] [llength $srams] [llength $gates]]

# The trunk ends at the outputs of its tap buffers
set taps {}
foreach cell [get_cells -quiet -regexp {clk_tap_[0-9]+}] {
  lappend taps [get_pins [get_full_name $cell]/Y]
}
if {![llength $taps]} {
  error "no trunk tap buffers (clk_tap_*) in $database"
}
puts "Trunk taps: [llength $taps]"

# Measure the spread of the latest rising arrival over a set of clock pins
proc spread {pins} {
  if {![llength $pins]} {
    error "empty set of clock pins"
  }
  set early Inf
  set late -Inf
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
      error "[get_full_name $pin] has no clock arrival"
    }
    if {$arrival < $early} {
      set early $arrival
      set early_pin [get_full_name $pin]
    }
    if {$arrival > $late} {
      set late $arrival
      set late_pin [get_full_name $pin]
    }
  }
  return [list [llength $pins] $early $late [expr {$late - $early}] $early_pin $late_pin]
}

# Measure the spreads against their limits
set checks 0
set failures 0
set rows {}
foreach {name pins bound} [list \
  "registers" $registers $register_limit \
  "registers and SRAM clock pins" [concat $registers $srams] $register_limit \
  "SRAM clock pins" $srams "" \
  "trunk taps" $taps $trunk_limit \
  "clock gates" $gates ""] {
  set row [spread $pins]
  lassign $row count early late width
  if {$bound eq ""} {
    set verdict info
  } elseif {$width <= $bound} {
    set verdict PASS
    incr checks
  } else {
    set verdict FAIL
    incr checks
    incr failures
  }
  lappend rows [concat [list $name $bound $verdict] $row]
  puts [format "%-4s  %-30s %6.1f ps over %d pins" $verdict $name $width $count]
}
incr checks
if {[llength $srams] != $macro_count} {
  puts [format "FAIL  %-30s %d of %d macros clocked by clk" "SRAM clock pins" [llength $srams] $macro_count]
  incr failures
}

# Take the worst pairwise skew on timed paths for reference
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -corner slow -clock clk -digits 1
  set text [sta::redirect_string_end]
  if {![regexp -line "^\\s*(-?\[0-9.\]+) $check skew" $text -> value]} {
    error "no $check skew in the clock skew report"
  }
  regexp -line {^\s*\S+ source latency (\S+)} $text -> launch
  regexp -line {^\s*\S+ target latency (\S+)} $text -> capture
  set pairwise($check) [list $value $launch $capture]
}

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Core clock skew at the slow corner"
puts $channel ""
puts $channel "Database      $database"
puts $channel "Constraints   $sdc_file"
puts $channel "Parasitics    $parasitics"
puts $channel [format "Clock tree    %d buffers and inverters, %d clock gates at %s to %s stages from the clk port, %d macros" \
  $tree_buffers [llength $gate_depths] [tcl::mathfunc::min {*}$gate_depths] [tcl::mathfunc::max {*}$gate_depths] $macro_count]
puts $channel ""
puts $channel "Arrival is the latest rising clock arrival at each pin, late derate included, in ps."
puts $channel ""
puts $channel [format "%-30s %6s %9s %9s %8s %7s  %s" "Clock pins" pins earliest latest spread limit result]
foreach row $rows {
  lassign $row name bound verdict count early late width
  puts $channel [format "%-30s %6d %9.1f %9.1f %8.1f %7s  %s" $name $count $early $late $width $bound $verdict]
}
puts $channel ""
foreach row $rows {
  lassign $row name bound verdict count early late width early_pin late_pin
  puts $channel "$name: earliest $early_pin, latest $late_pin"
}
puts $channel ""
puts $channel "Worst skew between launch and capture on timed paths (uncertainty and CRPR included, for reference)"
foreach check {setup hold} {
  lassign $pairwise($check) value launch capture
  puts $channel [format "  %-5s %7.1f ps from %s to %s" $check $value $launch $capture]
}
puts $channel ""
if {$failures} {
  puts $channel "SKEW CHECK FAIL: $failures of $checks checks failed"
} else {
  puts $channel "SKEW CHECK PASS"
}
close $channel
puts "Wrote $report"

if {$failures} {
  puts "SKEW CHECK FAIL: $failures of $checks checks failed"
  exit 1
}
puts "SKEW CHECK PASS"
exit 0
