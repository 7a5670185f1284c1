# Kunzum-EDEC synthesis

set results $::env(SYNTH_RESULTS)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow libraries, SRAM views last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar cells the layout cannot use
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n apb_presetn}

# Keep each column whole, so that its cells carry the column's name into the layout, where the
# placement finds them for the column slices. Its data ports are registered on both sides, so the
# kept border costs no timing.
set_keep_hierarchy edec_column

# Read the design and its functional constraints
set options {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend options -include $dir
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock tree: the port budgets count from the tree's mean arrival, and the layout pads every tap of the
# H-tree to one latency, gated branches included, so the estimate counts no tree. With the default tree of
# 175 ps at the ports, the output paths from the reset synchronizer seemed out of reach at 667 ps, and
# synthesis then aimed the whole clock at 716 ps (FLOW-042).
set_layout_estimate -figures {latency 0}

# Build the netlist, with the stage files that guide the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/synth_stages

# Write reports and the netlist
report_results
report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
write_register_record $results/synth_registers.txt
write_netlist -flat -paths $results/1_2_yosys.v
