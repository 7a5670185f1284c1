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

# Write the timing at the slow corner
estimate_parasitics -placement
set channel [open $report w]
puts $channel [format "cells %d, flops %d, area %.1f um2, SLVT %.1f%%" $cells $flops $area [expr {100.0 * $slvt / $cells}]]
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $channel [format "hold WNS %.1f ps at the fast corner, ideal clocks" [worst_slack -min -corner fast]]
close $channel
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
