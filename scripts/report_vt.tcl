# Threshold voltage mix report

# Read the settings
foreach name {ODB REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set database $::env(ODB)
set report $::env(REPORT)

# Take the SLVT limit from the environment, which may tighten it but never relax it
set limit 25.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  if {![string is double -strict $::env(SLVT_LIMIT_PCT)] || $::env(SLVT_LIMIT_PCT) > $limit} {
    error "SLVT_LIMIT_PCT = $::env(SLVT_LIMIT_PCT) must be a number no larger than $limit"
  }
  set limit $::env(SLVT_LIMIT_PCT)
}

# Read the design
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells and area by flavour. Taps, fillers and decaps carry no logic and are counted apart.
set flavours {SL SLVT L LVT R RVT}
foreach flavour {SLVT LVT RVT} {
  set count($flavour) 0
  set area($flavour) 0.0
}
set physical_count 0
set physical_area 0.0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set name [$master getName]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    incr physical_count
    set physical_area [expr {$physical_area + $cell_area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
    lappend unknown $name
    continue
  }
  set flavour [dict get $flavours $tag]
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + $cell_area}]
}
if {[llength $unknown]} {
  error "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT)}]
set cells_area [expr {$area(SLVT) + $area(LVT) + $area(RVT)}]
if {$cells == 0} {
  error "no standard cells in $database"
}

# Compare the SLVT share with the limit
set count_share [expr {100.0 * $count(SLVT) / $cells}]
set area_share [expr {100.0 * $area(SLVT) / $cells_area}]
set passed [expr {$count_share <= $limit}]
set verdict [expr {$passed ? "VT CHECK PASS" : "VT CHECK FAIL"}]
puts [format "%-4s  SLVT %.2f%% of %d cells (limit %.1f%%), %.2f%% of cell area" \
  [expr {$passed ? "PASS" : "FAIL"}] $count_share $cells $limit $area_share]

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Threshold voltage mix"
puts $channel ""
puts $channel "Database      $database"
puts $channel [format "Counted       %d standard cells; %d macros and %d taps, fillers and decaps (%.1f um2) left out" \
  $cells $macros $physical_count $physical_area]
puts $channel ""
puts $channel [format "%-8s %8s %8s %12s %8s" flavour cells share "area um2" share]
foreach flavour {SLVT LVT RVT} {
  puts $channel [format "%-8s %8d %7.2f%% %12.1f %7.2f%%" $flavour $count($flavour) \
    [expr {100.0 * $count($flavour) / $cells}] $area($flavour) [expr {100.0 * $area($flavour) / $cells_area}]]
}
puts $channel [format "%-8s %8d %7.2f%% %12.1f %7.2f%%" all $cells 100.0 $cells_area 100.0]
puts $channel ""
puts $channel [format "SLVT share of cells %.2f%% against a limit of %.1f%%" $count_share $limit]
puts $channel ""
puts $channel $verdict
close $channel
puts "Wrote $report"

puts $verdict
exit [expr {$passed ? 0 : 1}]
