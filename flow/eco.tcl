# ECO on the routed design

# Load the routed design with the constraints of the routing stages
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_start [clock seconds]
set eco_report $::env(REPORTS_DIR)/5_2_eco.rpt
set eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
set drc_report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
set antenna_report $::env(REPORTS_DIR)/5_2_eco_antennas.log
set input_def $::env(RESULTS_DIR)/5_2_eco_input.def
set output_def $::env(RESULTS_DIR)/5_2_eco_output.def
close [open $eco_report w]

# Extract the routed wires and give the result to every corner. The platform's rules hold one process
# corner, so the slow and the fast corner read the same SPEF.
proc eco_extract {spef} {
  set start [clock seconds]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts "ECO: extracted and read the parasitics in [expr {[clock seconds] - $start}] s"
}

# Report setup, hold, slew and capacitance at each corner. Returns the kinds that fail, and the number of
# failing endpoints and pins.
proc eco_figures {label} {
  set lines [list "ECO figures, $label" \
    [format "%-6s %10s %12s %10s %12s %7s %7s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" slew cap]]
  set kinds {setup 0 hold 0 slew 0 capacitance 0}
  set slew_pins 0
  set cap_pins 0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    sta::with_output_to_variable slew_text [list report_check_types -max_slew -violators -scenes $corner]
    sta::with_output_to_variable cap_text [list report_check_types -max_capacitance -violators -scenes $corner]
    set slew [regexp -all {\(VIOLATED\)} $slew_text]
    set cap [regexp -all {\(VIOLATED\)} $cap_text]
    lappend lines [format "%-6s %10.2f %12.2f %10.2f %12.2f %7d %7d" \
      $corner $setup_wns $setup_tns $hold_wns $hold_tns $slew $cap]
    if {$setup_wns < 0} {
      dict set kinds setup 1
    }
    if {$hold_wns < 0} {
      dict set kinds hold 1
    }
    if {$slew > 0} {
      dict set kinds slew 1
    }
    if {$cap > 0} {
      dict set kinds capacitance 1
    }
    incr slew_pins $slew
    incr cap_pins $cap
  }

  # Refuse counts read from the reports that the timer's own counts contradict
  if {($slew_pins > 0) != ([sta::max_slew_violation_count] > 0) ||
      ($cap_pins > 0) != ([sta::max_capacitance_violation_count] > 0)} {
    error "ECO: the slew and capacitance reports disagree with the timer's violation counts"
  }

  set setup_endpoints [sta::endpoint_violation_count max]
  set hold_endpoints [sta::endpoint_violation_count min]
  lappend lines "slack in ps, slew and cap in failing pins; failing endpoints: $setup_endpoints setup, $hold_endpoints hold"
  set report [open $::eco_report a]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  return [list [dict keys [dict filter $kinds value 1]] [expr {$setup_endpoints + $hold_endpoints + $slew_pins + $cap_pins}]]
}

# Describe a cell by its master and place, and a net by its pins
proc eco_cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc eco_net_pins {net} {
  lsort [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
}

# Keep the routed design as read, to compare against it later
write_def $input_def
define_process_corner -ext_model_index 0 X
eco_extract $eco_spef
lassign [eco_figures "routed design"] failing failures
set routed_failures $failures

# Route with the flow's detailed routing options
set route_args [list -output_drc $drc_report]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
} else {
  foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
      VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
      REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    append_env_var route_args $variable $option 1
  }
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  lappend route_args -verbose 1
}

# Repair in two rounds at most, and stop after a round that leaves as many failures as it found
set input_cells [llength [$block getInsts]]
set input_nets {}
foreach net [$block getNets] {
  dict set input_nets [$net getName] 1
}
set rerouted {}
set created {}
set round 0
set gained 1
while {[llength $failing] > 0 && $round < 2 && $gained} {
  incr round
  puts "ECO: round $round repairs [join $failing {, }]"

  # Note every cell and the pins of every signal net before the repair
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [eco_cell_state $inst]
  }
  set connections {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [eco_net_pins $net]
    }
  }

  # Repair on the extracted wires
  global_route -start_incremental
  if {"slew" in $failing || "capacitance" in $failing} {
    repair_design_helper
  }
  if {"setup" in $failing} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  }
  if {"hold" in $failing} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }

  # Legalize the new and changed cells alone, with the others locked where they stand
  set changed {}
  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict set changed $name 1
      incr added
    } elseif {[dict get $cells $name] ne [eco_cell_state $inst]} {
      dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
  puts "ECO: round $round added $added cells, removed $removed, and resized or moved\
    [expr {[dict size $changed] - $added}]"

  # Destroy the wires of every net whose pins changed or moved. The repair has already taken the wires
  # off some of them.
  set touched_nets 0
  set new_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connections $name]} {
      set touched 1
      incr new_nets
    } else {
      set touched [expr {[dict get $connections $name] ne [eco_net_pins $net]}]
      foreach pin [$net getITerms] {
        if {[dict exists $changed [[$pin getInst] getName]]} {
          set touched 1
          break
        }
      }
      incr touched_nets $touched
    }
    if {$touched} {
      if {[dict exists $input_nets $name]} {
        dict set rerouted $name 1
      } else {
        dict set created $name 1
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "ECO: round $round reroutes $touched_nets nets and routes $new_nets new ones"

  # Route the touched nets
  global_route -end_incremental
  set start [clock seconds]
  detailed_route {*}$route_args
  puts "ECO: round $round routed in [expr {[clock seconds] - $start}] s"

  # Stop on any violation that the router leaves. Its report is empty when the route is clean.
  if {![file exists $drc_report]} {
    error "ECO: the router wrote no report $drc_report"
  }
  set report [open $drc_report]
  set text [read $report]
  close $report
  set violations [detailed_route_num_drvs]
  if {$violations > 0 || [string trim $text] ne ""} {
    error "ECO: the router left $violations violations in round $round, see $drc_report"
  }
  puts "ECO: round $round routed with no violation"

  eco_extract $eco_spef
  set found $failures
  lassign [eco_figures "after round $round"] failing failures
  set gained [expr {$failures < $found}]
}

if {$round == 0} {
  # Show that the checks changed nothing
  write_def $output_def
  if {[catch {exec cmp -s $input_def $output_def}]} {
    error "ECO: the design changed although nothing was repaired, compare $input_def with $output_def"
  }
  puts "ECO: no setup, hold, slew or capacitance violation at any corner; the routed design is left as it was"
} elseif {$failures >= $routed_failures} {
  # Keep the routed design when the repair gains nothing, rather than add cells and wires for no gain
  puts "ECO: the repair leaves $failures failing endpoints and pins, against $routed_failures before; the routed\
    design is left as it was"
} else {
  # Check the routes of the whole design
  if {![design_is_routed -verbose]} {
    error "ECO: the design has unrouted nets after the repair"
  }
  set antennas [check_antennas -report_file $antenna_report]
  if {$antennas > 0} {
    error "ECO: $antennas antenna violations after the repair, see $antenna_report"
  }
  if {[llength $failing] > 0} {
    puts "ECO: $failures endpoints and pins still fail after round $round ([join $failing {, }])"
  }

  # Keep the router's design beside the repaired one, which takes its name for the fill cells
  write_def $output_def
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  puts "ECO: [expr {$round == 1 ? "round 1" : "rounds 1 and 2"}] added\
    [expr {[llength [$block getInsts]] - $input_cells}] cells, rerouted [dict size $rerouted] nets of the\
    routed design and routed [dict size $created] new ones"
}
puts "ECO: done in [expr {[clock seconds] - $eco_start}] s"
