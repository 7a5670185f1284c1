# Clock tree preparation

# Build the H-tree trunk and the trees behind the clock gates. Each SRAM clock pin stands behind its
# wrapper's access gate, beside the gate's bypass registers.
source $::env(FLOW_SCRIPTS)/htree.tcl
