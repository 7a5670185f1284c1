# Clock tree preparation

# Take the SRAM clock pins off the clock net. The tree builder would otherwise put the macros on a tree of
# their own, clocked well before the registers that they feed; they go back on the register tree after it.
set ::edec_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::edec_sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Took [llength $::edec_sram_clock_pins] SRAM clock pins off the clock net"

# Build the H-tree trunk and the trees behind the clock gates
source $::env(FLOW_SCRIPTS)/htree.tcl
