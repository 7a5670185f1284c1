# Clock tree completion

# Balance the taps of the trunk
source $::env(FLOW_SCRIPTS)/htree_balance.tcl

# Find the leaf nets of a clock tree: nets driven by a clock buffer that reach register clock pins
proc edec_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set registers 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {[[$pin getMTerm] getName] eq "CLK" && [string match SDF* [[[$pin getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Find the root net of a clock net and whether a clock gate stands between, by walking up through the tree
proc edec_tree_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $gated]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
    }
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input [$pin getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      error "clock net [$net getName] has a driver without a clock input"
    }
    set net $input
  }
  error "clock net [$net getName] is deeper than 64 stages"
}

# Give each SRAM clock pin a leaf of its own beside it, a copy of the nearest ungated leaf driver of its
# clock on the same parent net, so that the SRAM is clocked with the registers around it. Hanging the pin
# on that leaf itself made the leaf late by the SRAM's pin and the wire to it.
set leaves [edec_leaf_nets]
puts "Register tree has [llength $leaves] leaf nets"
set count 0
foreach entry $::edec_sram_clock_pins {
  lassign $entry inst_name root_name
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net driver
    # Keep to ungated leaves of the SRAM's own clock: a gated one would stop it with unrelated registers
    lassign [edec_tree_root $net] root gated
    if {$root ne $root_name || $gated} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated register leaf for $inst_name"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_leaf_$count"]
  set leaf_net [odb::dbNet_create $block "sram_clock_leaf_${count}_net"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  [$inst findITerm clk] connect $leaf_net

  # Start the buffer just west of the pin, outside the macro, for the legalizer to settle
  $buffer setLocation [expr {[$box xMin] - 2000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "Gave %s clk a leaf %s on %s, copied from %s %.1f um away" $inst_name [$buffer getName] \
    [$parent getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr count
}
detailed_placement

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
