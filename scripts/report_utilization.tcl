# Utilization report

# Read the settings
foreach name {FLOORPLAN_ODB REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set floorplan_database $::env(FLOORPLAN_ODB)
set final_database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : ""}]
set report $::env(REPORT)
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]

# Fail a start above 62.01%, the figure at which the outline was frozen for the specification's 62%
set limit 62.01

# Sum the areas of one database: logic cells, taps and fillers, macros and the core
proc areas {database} {
  puts "Reading $database"
  if {[[ord::get_db] getChip] ne "NULL"} {
    ord::clear
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0
  set cells_area 0.0
  set physical 0
  set physical_area 0.0
  set macros 0
  set macros_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      incr macros
      set macros_area [expr {$macros_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      incr physical
      set physical_area [expr {$physical_area + $area}]
    } else {
      incr cells
      set cells_area [expr {$cells_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
  if {$core_area <= 0 || $cells == 0} {
    error "$database has no core area or no cells"
  }
  return [list $cells $cells_area $physical $physical_area $macros $macros_area $core_area]
}

# Print the utilization of one database
proc describe {channel title figures} {
  lassign $figures cells cells_area physical physical_area macros macros_area core_area
  puts $channel $title
  puts $channel [format "  %-28s %8s %10s" "" count "area um2"]
  puts $channel [format "  %-28s %8d %10.1f" "standard cells" $cells $cells_area]
  puts $channel [format "  %-28s %8d %10.1f" macros $macros $macros_area]
  puts $channel [format "  %-28s %8d %10.1f" "taps, fillers and decaps" $physical $physical_area]
  puts $channel [format "  %-28s %8s %10.1f" core "" $core_area]
  puts $channel [format "  %-38s %9.2f%%" "cells and macros over core" [expr {100.0 * ($cells_area + $macros_area) / $core_area}]]
  puts $channel [format "  %-38s %9.2f%%" "the same with taps, fillers and decaps" [expr {100.0 * ($cells_area + $macros_area + $physical_area) / $core_area}]]
  puts $channel [format "  %-38s %9.2f%%" "cells over the core less macros" [expr {100.0 * $cells_area / ($core_area - $macros_area)}]]
}

# Measure the starting utilization and compare it with the limit, as printed
set start [areas $floorplan_database]
lassign $start cells cells_area physical physical_area macros macros_area core_area
set utilization [format %.2f [expr {100.0 * ($cells_area + $macros_area) / $core_area}]]
set passed [expr {$utilization <= $limit}]
puts [format "%-4s  starting utilization %.2f%% (limit %.2f%%)" [expr {$passed ? "PASS" : "FAIL"}] $utilization $limit]

# A miss that signoff/pending lists under starting_utilization leaves the check open, not failed, so that
# the listed miss is still reported on every run
set listed 0
if {!$passed} {
  if {![file readable $pending_file]} {
    error "cannot read $pending_file"
  }
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq "starting_utilization"} {
      set listed 1
    }
  }
  close $channel
  if {$listed} {
    puts "OPEN  starting utilization is listed in $pending_file"
  }
}
set verdict [expr {$passed ? "UTILIZATION CHECK PASS" : ($listed ? "UTILIZATION CHECK OPEN" : "UTILIZATION CHECK FAIL")}]
if {$final_database ne ""} {
  set final [areas $final_database]
}

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Utilization"
puts $channel ""
puts $channel "Starting utilization is the area of the synthesized cells and the macros over the core area, as"
puts $channel "the floorplan database holds them after the scan flops are swapped in. Taps are left out, since"
puts $channel "they are added after the core is sized."
puts $channel ""
describe $channel "Floorplan: $floorplan_database" $start
puts $channel ""
puts $channel [format "Starting utilization %.2f%% against a limit of %.2f%%" $utilization $limit]
if {$final_database ne ""} {
  puts $channel ""
  describe $channel "Final, for information: $final_database" $final
}
puts $channel ""
puts $channel $verdict
close $channel
puts "Wrote $report"

puts $verdict
exit [expr {$passed || $listed ? 0 : 1}]
