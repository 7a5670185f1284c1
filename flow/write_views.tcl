# Hand-off views of the routed block

# A session either writes one corner's timing model (VIEW_CORNER) or one mode's hand-off constraints
# (VIEW_MODE), which need the parasitics that the slow corner's session writes.
set required [expr {[info exists ::env(VIEW_MODE)] ? {VIEW_MODE VIEW_SLOW_LIBS VIEW_FAST_LIBS} : {VIEW_CORNER VIEW_LIBS}}]
foreach name [concat $required {ODB SDC VIEW_DIR PLATFORM_DIR}] {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
file mkdir $::env(VIEW_DIR)

# Replace the writer's stamp, which names the tool and its build, with a header that says how the file was
# made. The driving cells of a hand-off SDC lose their library, which names one corner, so that the file
# reads at either corner.
proc finish_view {path header} {
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set kept {}
  foreach line $lines {
    if {[regexp {^(#|/\*) (generated-by|libraries): } $line]} {
      continue
    }
    if {[string match "set_driving_cell *" $line]} {
      set line [regsub { -library \S+} $line ""]
    }
    lappend kept $line
  }
  set file [open $path w]
  puts $file [join [concat $header $kept] "\n"]
  close $file
}

if {[info exists ::env(VIEW_MODE)]} {
  # Read both corners' libraries, so that each port budget counts from the register whose clock arrival
  # lies nearest the mean at both corners
  set mode $::env(VIEW_MODE)
  puts "Writing the $mode constraints"
  define_corners slow fast
  foreach library $::env(VIEW_SLOW_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(VIEW_FAST_LIBS) {
    read_liberty -corner fast $library
  }

  # Read the mode's constraints on the routed design with the built tree
  read_db $::env(ODB)
  read_spef $::env(VIEW_DIR)/edec.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

  # Write them with every variable and budget resolved
  set path $::env(VIEW_DIR)/edec_$mode.sdc
  write_sdc $path
  finish_view $path [list \
    "# Kunzum-EDEC hand-off constraints, $mode mode" \
    "# Written by make views (flow/write_views.tcl) from constraints/edec_$mode.sdc on the routed design," \
    "# with the clock trees propagated. Do not edit."]
  puts "Wrote $path"
} else {
  # Read one corner's libraries only. With both corners loaded, the fast model would get the slow
  # clock-to-output delays and hide hold misses at the chip level.
  set corner $::env(VIEW_CORNER)
  puts "Writing the $corner views"
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }

  # Read the routed design and the functional constraints without driving cells, which would be counted
  # into every arc of the model. The port budgets count from the built tree's mean arrival.
  read_db $::env(ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Extract the routed wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(VIEW_DIR)/edec.spef
  read_spef $::env(VIEW_DIR)/edec.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  # Write the timing model with the tree's latency inside it and no source latency
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  report_checks -path_delay min_max -group_path_count 1
  set path $::env(VIEW_DIR)/edec_$corner.lib
  write_timing_model -library_name edec_$corner -cell_name edec $path
  set conditions [dict get {slow "SS, 0.63 V, 100 C" fast "FF, 0.77 V, 0 C"} $corner]
  finish_view $path [list \
    "/* Kunzum-EDEC timing model at $conditions" \
    "   Written by make views (flow/write_views.tcl) from the routed design and constraints/edec_model.sdc." \
    "   Do not edit. */"]
  puts "Wrote $path"

  # Write the abstract once, with the slow corner
  if {$corner eq "slow"} {
    set path $::env(VIEW_DIR)/edec.lef
    write_abstract_lef -bloat_occupied_layers $path
    finish_view $path [list \
      "# Kunzum-EDEC abstract of the routed design" \
      "# Written by make views (flow/write_views.tcl) from the routed design. Do not edit."]
    puts "Wrote $path"
  }
}
