# ECO 1: scan output gates

# Load the routed design of the frozen release
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco1_start.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_start [clock seconds]
set report_file $::env(REPORTS_DIR)/5_2_scan_out_gates.rpt
set drc_report $::env(REPORTS_DIR)/5_2_scan_out_gates_drc.rpt
set chain_count 24
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set search_width_um 40.0
set search_height_um 30.0
if {$gate_master eq "NULL"} {
  error "ECO: no AND2x2_ASAP7_75t_L in the libraries"
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Note every cell's place, to show later that none of them moved
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Find the test_mode net behind its port buffer
set test_mode_port [$block findBTerm test_mode]
set test_mode_net "NULL"
foreach iterm [[$test_mode_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set test_mode_net [[$inst findITerm Y] getNet]
    }
  }
}
if {$test_mode_net eq "NULL" || [llength [[$test_mode_port getNet] getITerms]] != 1} {
  error "ECO: test_mode has no single port buffer"
}
puts "ECO: test_mode reaches the logic as [$test_mode_net getName], [llength [$test_mode_net getITerms]] pins"

# Sort the rows near the west edge, and the cells in them, by row
set core [$block getCoreArea]
set window_x [expr {[$core xMin] + round($search_width_um * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $window_x} {
    lappend rows $row
  }
}
set row_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $window_x} {
    continue
  }
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend row_cells [$row getName] $inst
    }
  }
}

# Mark each site of a row as free, fill or taken, up to the search width
proc row_sites {row} {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set count [expr {min([$row getSiteCount], ($::window_x - [$box xMin]) / $site_width)}]
  set sites [lrepeat $count free]
  if {[dict exists $::row_cells [$row getName]]} {
    foreach inst [dict get $::row_cells [$row getName]] {
      set inst_box [$inst getBBox]
      set first [expr {max(0, ([$inst_box xMin] - [$box xMin]) / $site_width)}]
      set last [expr {min($count, ([$inst_box xMax] - [$box xMin] + $site_width - 1) / $site_width)}]
      set kind [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "fill" : "taken"}]
      for {set site $first} {$site < $last} {incr site} {
        if {[lindex $sites $site] ne "taken"} {
          lset sites $site $kind
        }
      }
    }
  }
  return $sites
}

# Find the free or filled span nearest a point, over the rows around it
proc nearest_span {pin_x pin_y width} {
  set best {}
  foreach row $::rows {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $pin_y) > $::search_height_um * $::dbu} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set needed [expr {($width + $site_width - 1) / $site_width}]
    set sites [row_sites $row]
    for {set first 0} {$first + $needed <= [llength $sites]} {incr first} {
      set span [lrange $sites $first [expr {$first + $needed - 1}]]
      if {"taken" in $span} {
        continue
      }
      set x [expr {[$box xMin] + $first * $site_width}]
      if {[dict exists $::reserved "[$row getName] $first"]} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($row_y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $first $needed $x]
      }
      break
    }
  }
  return $best
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Gate each chain's output at its pin
set reserved {}
set gates {}
set gate_places {}
set removed_fill {}
set report_lines [list [format "%-12s %-18s %-18s %10s %13s  %s" port gate "place (um)" "to buffer" "to pin (um)" \
  "removed fill"]]
global_route -start_incremental
for {set k 0} {$k < $chain_count} {incr k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  set port_net [$port getNet]
  set driver [lindex [$port_net getITerms] 0]
  if {[llength [$port_net getITerms]] != 1 || ![$driver isOutputSignal] ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "ECO: scan_out\[$k\] is not driven by a port buffer alone"
  }
  set buffer [$driver getInst]
  set buffer_input [$buffer findITerm A]
  set chain_net [$buffer_input getNet]
  set buffer_box [$buffer getBBox]
  set buffer_x [expr {([$buffer_box xMin] + [$buffer_box xMax]) / 2}]
  set buffer_y [expr {([$buffer_box yMin] + [$buffer_box yMax]) / 2}]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Find room for the gate next to the port buffer, which must stay the port's only cell, and take the fill out
  # of it
  set span [nearest_span $buffer_x $buffer_y [$gate_master getWidth]]
  if {$span eq ""} {
    error "ECO: no room for the gate of scan_out\[$k\] within $search_height_um um of its port buffer"
  }
  lassign $span distance row first needed x
  for {set site $first} {$site < $first + $needed} {incr site} {
    dict set reserved "[$row getName] $site" 1
  }
  set row_box [$row getBBox]
  set fill_names {}
  foreach inst [dict get $row_cells [$row getName]] {
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] < $x + [$gate_master getWidth] && [$inst_box xMax] > $x} {
      lappend fill_names [$inst getName]
      lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] [um [$inst_box xMin]] [um [$inst_box yMin]]]
    }
  }
  foreach name $fill_names {
    set inst [$block findInst $name]
    dict set row_cells [$row getName] [lsearch -all -inline -not -exact [dict get $row_cells [$row getName]] $inst]
    odb::dbInst_destroy $inst
  }

  # Place the gate in the row's orientation
  set gate [odb::dbInst_create $block $gate_master "scan_out_${k}_gate"]
  $gate setOrient [$row getOrient]
  $gate setLocation $x [$row_box yMin]
  $gate setPlacementStatus PLACED
  dict lappend row_cells [$row getName] $gate
  lappend gates $gate
  dict set gate_places [$gate getName] [list $x [$row_box yMin]]

  # Insert the gate between the chain's last element and the port buffer. The buffer is kept from repair by
  # dont_touch, which is lifted only to move its input.
  set gated_net [odb::dbNet_create $block "scan_out_${k}_gated"]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  reconnect $buffer_input $gated_net
  $buffer setDoNotTouch $kept
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated_net
  set pin_distance [expr {abs($x - $pin_x) + abs([$row_box yMin] - $pin_y)}]
  lappend report_lines [format "%-12s %-18s %-18s %10s %13s  %s" "scan_out\[$k\]" [$gate getName] \
    "([um $x], [um [$row_box yMin]])" [um $distance] [um $pin_distance] [join $fill_names " "]]
  puts "ECO: scan_out\[$k\] gated by [$gate getName] at ([um $x], [um [$row_box yMin]]), [um $distance] um from its\
    port buffer and [um $pin_distance] um from its pin, in place of [llength $fill_names] fill cells"
}
global_connect

# Legalize the gates alone, with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Refuse a start cell that moved, and a gate that the legalizer moved off its span
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    puts "ECO: $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved cells of the routed design moved"
}
dict for {name place} $gate_places {
  if {[[$block findInst $name] getLocation] ne $place} {
    error "ECO: the legalizer moved $name from ([um [lindex $place 0]], [um [lindex $place 1]])"
  }
}

# Take the wires off every net whose pins changed
set rerouted {}
set created {}
foreach gate $gates {
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[dict exists $start_nets [$net getName]]} {
      dict set rerouted [$net getName] 1
    } else {
      dict set created [$net getName] 1
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: rerouting [dict size $rerouted] nets of the routed design and routing [dict size $created] new ones"

# Route the changed nets
global_route -end_incremental
set route_args [list -output_drc $drc_report]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  append_env_var route_args $variable $option 1
}
lappend route_args -verbose 1
set start [clock seconds]
detailed_route {*}$route_args
puts "ECO: routed in [expr {[clock seconds] - $start}] s"

# Stop on any violation that the router leaves, or any net left open
if {![file exists $drc_report]} {
  error "ECO: the router wrote no report $drc_report"
}
set channel [open $drc_report]
set text [read $channel]
close $channel
set violations [detailed_route_num_drvs]
if {$violations > 0 || [string trim $text] ne ""} {
  error "ECO: the router left $violations violations, see $drc_report"
}
if {![design_is_routed -verbose]} {
  error "ECO: the design has unrouted nets"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_scan_out_gates_antennas.log]
if {$antennas > 0} {
  error "ECO: $antennas antenna violations, see $::env(REPORTS_DIR)/5_2_scan_out_gates_antennas.log"
}

# Write the report and the routed design, which the fill step completes
set channel [open $report_file w]
puts $channel "ECO 1: scan output gates"
puts $channel "cells added [llength $gates], fill cells removed [llength $removed_fill], cells moved $moved"
puts $channel "nets rerouted [dict size $rerouted], nets routed new [dict size $created], router violations $violations"
puts $channel ""
foreach line $report_lines {
  puts $channel $line
}
puts $channel ""
puts $channel "rerouted: [lsort [dict keys $rerouted]]"
puts $channel "removed fill:"
foreach fill $removed_fill {
  puts $channel "  $fill"
}
close $channel
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "ECO: [llength $gates] gates added, [llength $removed_fill] fill cells removed, $moved cells moved, done in\
  [expr {[clock seconds] - $eco_start}] s"
