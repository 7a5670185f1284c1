# Hold and broadcast endpoint report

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
# The tree is built, so the port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Name the unit of an instance, a column or a top-level unit
proc unit_of {name} {
  if {[regexp {^g_column\\?\[(\d+)\\?\]} $name -> k]} {
    return [format "column %2d" $k]
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return "top"
}

# Count the columns and their clock gates
set column_gates [dict create]
foreach inst [$block getInsts] {
  set unit [unit_of [$inst getName]]
  if {[string match column* $unit]} {
    dict incr column_gates $unit [string match ICG* [[$inst getMaster] getName]]
  }
}
set columns [lsort [dict keys $column_gates]]
if {![llength $columns]} {
  error "no column instances (g_column\[k\]) in $database"
}
puts "Found [llength $columns] columns"

# Gather the worst setup path to each endpoint of a start set at the slow corner
proc endpoint_paths {from} {
  return [find_timing_paths -from $from -path_delay max -corner slow \
    -group_path_count 1000000 -endpoint_path_count 1]
}

# Sum up slack and arrival of path ends by the unit of their endpoint
proc endpoint_table {paths} {
  set table [dict create]
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set unit [unit_of $name]
    set slack [get_property $path slack]
    set arrival [get_property $path arrival]
    if {![dict exists $table $unit]} {
      dict set table $unit [list 0 $slack $name $arrival $arrival]
    }
    lassign [dict get $table $unit] count worst worst_name early late
    if {$slack < $worst} {
      set worst $slack
      set worst_name $name
    }
    dict set table $unit [list [incr count] $worst $worst_name [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
  }
  return $table
}

# Merge the rows of some units into one
proc merge_rows {table units} {
  set total {0 Inf {} Inf -Inf}
  foreach unit $units {
    if {![dict exists $table $unit]} {
      continue
    }
    lassign [dict get $table $unit] count worst worst_name early late
    lassign $total total_count total_worst total_name total_early total_late
    if {$worst < $total_worst} {
      set total_worst $worst
      set total_name $worst_name
    }
    set total [list [expr {$total_count + $count}] $total_worst $total_name \
      [expr {min($total_early, $early)}] [expr {max($total_late, $late)}]]
  }
  return $total
}

# Time the broadcast from the front end's bcast_* registers
set broadcast_registers [get_cells {u_front_end.bcast_*}]
if {![llength $broadcast_registers]} {
  error "no broadcast registers (u_front_end.bcast_*) in $database"
}
puts "Timing the broadcast from [llength $broadcast_registers] registers"
set broadcast_table [endpoint_table [endpoint_paths $broadcast_registers]]
set xs [lsort -real [lmap cell $broadcast_registers {
  expr {[lindex [[$block findInst [get_full_name $cell]] getLocation] 0] / double($dbu)}
}]]
set broadcast_place [format "%d registers from x = %.1f to %.1f um" [llength $xs] [lindex $xs 0] [lindex $xs end]]

# Time the hold from the decoder's register
set hold_register [get_cells {u_rans.hold$*}]
if {[llength $hold_register] != 1} {
  error "hold register (u_rans.hold) not found in $database"
}
puts "Timing the hold from [get_full_name $hold_register]"
set enable_paths {}
set other_paths {}
foreach path [endpoint_paths $hold_register] {
  set pin [get_property $path endpoint]
  if {[string match */ENA [get_full_name $pin]] && [string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend enable_paths $path
  } else {
    lappend other_paths $path
  }
}
set hold_table [endpoint_table $enable_paths]
set hold_other [merge_rows [endpoint_table $other_paths] [dict keys [endpoint_table $other_paths]]]
set hold_inst [$block findInst [get_full_name $hold_register]]
set hold_place [format "register at x = %.1f um" [expr {[lindex [$hold_inst getLocation] 0] / double($dbu)}]]

# Judge one endpoint set: it must reach every column, and no slack may be negative
set failures 0
proc judge {name table units} {
  global columns failures
  set row [merge_rows $table $units]
  lassign $row count worst
  set missing [lmap column $columns {expr {[dict exists $table $column] ? [continue] : $column}}]
  if {$count == 0} {
    set verdict "FAIL  no endpoints"
  } elseif {[llength $missing]} {
    set verdict "FAIL  no endpoints in [join $missing {, }]"
  } elseif {$worst < 0} {
    set verdict "FAIL  negative slack"
  } else {
    set verdict PASS
  }
  if {$verdict ne "PASS"} {
    incr failures
  }
  puts [format "%-4s  %-24s %6d ends, worst slack %.1f ps" [lindex $verdict 0] $name $count $worst]
  return [concat [list $verdict] $row]
}
set broadcast_units [concat $columns u_compare]
set broadcast_row [judge "broadcast endpoints" $broadcast_table $broadcast_units]
set hold_units [dict keys $hold_table]
set hold_row [judge "hold enable endpoints" $hold_table $hold_units]

# Check that the hold reaches every clock gate of every column
set short {}
foreach column $columns {
  set reached [expr {[dict exists $hold_table $column] ? [lindex [dict get $hold_table $column] 0] : 0}]
  if {$reached != [dict get $column_gates $column]} {
    lappend short "$column: $reached of [dict get $column_gates $column]"
  }
}
if {[llength $short]} {
  puts "FAIL  hold reaches only some column clock gates ([join $short {; }])"
  incr failures
}

# Print one table, a row for each unit and the judged total
proc print_table {channel title table units row} {
  puts $channel ""
  puts $channel $title
  puts $channel [format "%-16s %6s %9s %9s %9s %9s  %s" unit ends slack earliest latest spread "worst endpoint"]
  foreach unit $units {
    if {[dict exists $table $unit]} {
      lassign [dict get $table $unit] count worst worst_name early late
      puts $channel [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f  %s" $unit $count $worst $early $late [expr {$late - $early}] $worst_name]
    }
  }
  lassign $row verdict count worst worst_name early late
  puts $channel [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f  %s" all $count $worst $early $late [expr {$late - $early}] $verdict]
}

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Hold and broadcast endpoints at the slow corner"
puts $channel ""
puts $channel "Database      $database"
puts $channel "Constraints   $sdc_file"
puts $channel "Parasitics    $parasitics"
puts $channel ""
puts $channel "Setup slack and data arrival are in ps, for the worst path to each endpoint."
puts $channel "Spread is the latest arrival less the earliest. Every set must reach each of the [llength $columns] columns."

print_table $channel "Broadcast endpoints, from u_front_end.bcast_* ($broadcast_place)" \
  $broadcast_table $broadcast_units $broadcast_row
set others [lmap unit [lsort [dict keys $broadcast_table]] {expr {$unit in $broadcast_units ? [continue] : $unit}}]
if {[llength $others]} {
  lassign [merge_rows $broadcast_table $others] count worst worst_name
  puts $channel [format "Not judged: %d ends in %s, worst slack %.1f ps at %s" $count [join $others ", "] $worst $worst_name]
}

print_table $channel "Hold enable endpoints, the clock gate ENA pins reached from u_rans.hold ($hold_place)" \
  $hold_table [lsort [dict keys $hold_table]] $hold_row
lassign [merge_rows $hold_table [concat $columns u_front_end u_compare]] count worst worst_name early late
puts $channel [format "Array clock gates (columns, front end, compare): %d ends, worst slack %.1f ps, spread %.1f ps" \
  $count $worst [expr {$late - $early}]]
if {[llength $short]} {
  puts $channel "FAIL  hold reaches only some column clock gates: [join $short {; }]"
} else {
  puts $channel "Hold reaches every clock gate of every column."
}
lassign $hold_other count worst worst_name
if {$count} {
  puts $channel [format "Not judged: %d other ends of the hold register, worst slack %.1f ps at %s" $count $worst $worst_name]
}

puts $channel ""
if {$failures} {
  puts $channel "ENDPOINT CHECK FAIL: $failures of 3 checks failed"
} else {
  puts $channel "ENDPOINT CHECK PASS"
}
close $channel
puts "Wrote $report"

puts [format "Broadcast: worst slack %.1f ps, spread %.1f ps; hold enables: worst slack %.1f ps, spread %.1f ps" \
  [lindex $broadcast_row 2] [expr {[lindex $broadcast_row 5] - [lindex $broadcast_row 4]}] \
  [lindex $hold_row 2] [expr {[lindex $hold_row 5] - [lindex $hold_row 4]}]]
if {$failures} {
  puts "ENDPOINT CHECK FAIL: $failures of 3 checks failed"
  exit 1
}
puts "ENDPOINT CHECK PASS"
exit 0
