# Kunzum-EDEC outline

# Flops that scan_swap.tcl will swap count at their scan twin's area, so that the starting utilization
# is that of the scan netlist. Macros count at their full area.
proc scan_twin_name {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}x${drive}_${suffix}"
  }
  return ""
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the starting area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin_name [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Report the starting utilization in the frozen outline
set core [split $::env(CORE_AREA)]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
puts [format "Outline: cells %.1f um2 (scan flops counted), macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
