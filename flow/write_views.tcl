# Hand-off views of the routed block

# Read one corner's libraries only. With both corners loaded, the fast model would get the slow
# clock-to-output delays and hide hold misses at the chip level.
foreach name {VIEW_CORNER VIEW_LIBS ODB SDC VIEW_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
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
file mkdir $::env(VIEW_DIR)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/edec.spef
read_spef $::env(VIEW_DIR)/edec.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Write the timing model with the tree's latency inside it and no source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -group_path_count 1
write_timing_model -library_name edec_$corner -cell_name edec $::env(VIEW_DIR)/edec_$corner.lib
puts "Wrote $::env(VIEW_DIR)/edec_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/edec.lef
  puts "Wrote $::env(VIEW_DIR)/edec.lef"
}
