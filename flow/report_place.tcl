# Placed design report

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells, flops and threshold flavours
set cells 0
set flops 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isSequential]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# Time the design and report the array's broadcast and hold endpoints
estimate_parasitics -placement
set array_report $::env(REPORTS_DIR)/3_place_array.rpt
source $::env(FLOW_SCRIPTS)/report_array.tcl

# Write the timing at the slow corner
set channel [open $report w]
puts $channel [format "cells %d, flops %d, area %.1f um2, SLVT %.1f%%" $cells $flops $area [expr {100.0 * $slvt / $cells}]]
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $channel [format "hold WNS %.1f ps at the fast corner, ideal clocks" [worst_slack -min -corner fast]]
puts $channel [format "array: broadcast worst %.1f ps, hold enables worst %.1f ps (array clock gates %.1f ps), hold tree %d cells %d deep" \
  $broadcast_worst $hold_worst $hold_array_worst $tree_cells $tree_depth]
close $channel
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
