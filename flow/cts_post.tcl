# Clock tree completion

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

# Hang each SRAM clock pin on the nearest leaf of its own clock's register tree
set leaves [edec_leaf_nets]
puts "Register tree has [llength $leaves] leaf nets"
foreach entry $::edec_sram_clock_pins {
  lassign $entry inst_name root_name
  set inst [[ord::get_db_block] findInst $inst_name]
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
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated register leaf net for $inst_name"
  }
  [$inst findITerm clk] connect $best
  puts [format "Connected %s clk to %s, driver %.1f um away" $inst_name [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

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
