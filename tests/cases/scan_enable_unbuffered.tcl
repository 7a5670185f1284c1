# Routed design with scan_en unbuffered

# Read the settings
foreach name {ODB OUTPUT_ODB} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# Read the routed design
puts "Reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# Keep the port buffer, which the repairs never touch, and start from its output
set root_net $port_net
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1 && [[lindex $port_loads 0] getInst] ne "NULL"} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[$port_buffer isDoNotTouch] && [string match BUF* [[$port_buffer getMaster] getName]]} {
    set root_net [[$port_buffer findITerm Y] getNet]
    puts "Keeping [$port_buffer getName] at the port"
  }
}

# Walk the buffer tree of scan_en down to its loads, with the inversions on the way
set tree_cells {}
set loads {}
set inverted_loads 0
set nets [list [list $root_net 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master_name]} {
      lappend loads $iterm
      incr inverted_loads $inverted
      continue
    }
    lappend tree_cells $inst
    set output_inverted [expr {[string match INV* $master_name] ? !$inverted : $inverted}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] $output_inverted]
      }
    }
  }
}
puts "scan_en tree: [llength $tree_cells] buffers and inverters, [llength $loads] loads"

# Stop unless the tree keeps the polarity, since its loads must hang on the root net unchanged
if {![llength $tree_cells]} {
  error "scan_en has no buffer tree"
}
if {$inverted_loads} {
  error "$inverted_loads loads of scan_en take it inverted"
}

# Move every load onto the root net and remove the tree, as if the repair had never seen scan_en.
# The clock gates are dont_touch, so each load's flag is lifted for the move and set back.
global_route -start_incremental
if {[$root_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$root_net getWire]
}
foreach iterm $loads {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $root_net
  $inst setDoNotTouch $kept
}
foreach inst $tree_cells {
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {[$output isOutputSignal] && $net ne "NULL"} {
      $output disconnect
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}
puts "Moved [llength $loads] loads onto [$root_net getName]"

# Route the changed nets again, so that the extraction finds no open
file mkdir [file dirname $::env(OUTPUT_ODB)]
set drc_report [file rootname $::env(OUTPUT_ODB)]_drc.rpt
global_route -end_incremental
detailed_route -no_timing -output_drc $drc_report -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "the router left $violations violations, see $drc_report"
}
puts "Routed the changed nets with no violation"

# Write the copy
write_db $::env(OUTPUT_ODB)
puts "Wrote $::env(OUTPUT_ODB)"
