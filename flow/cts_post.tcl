# Clock tree completion

# Balance the taps of the trunk
source $::env(FLOW_SCRIPTS)/htree_balance.tcl

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival.
# The constraints source their common part by a path from the project's root.
set ::clock_tree_built 1
set flow_folder [pwd]
cd $::env(PROJECT_DIR)
source $::env(EDEC_FLOW_SDC)
cd $flow_folder
set_propagated_clock [all_clocks]

# Repair setup and hold on the built tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew -setup
