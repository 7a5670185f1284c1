# Kunzum-EDEC synthesized area by unit
#
# The settings of tools/synth.tcl, with every module kept as a group of cells after an optimization across
# the module borders (set_keep_hierarchy -all -across), so that each cell is counted in the module whose
# text it comes from. The column keeps its borders, as in the flow. The result is a report of the area by
# module, not a netlist for the layout; its total is some 1% above the flat synthesis of the flow.

set results $::env(UNITS_RESULTS)
file mkdir $results
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n apb_presetn}
set_keep_hierarchy edec_column
set_keep_hierarchy -all -across

set options {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend options -include $dir
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT)

report_results > $results/units_results.txt
report_cell_usage > $results/units_cells.txt
