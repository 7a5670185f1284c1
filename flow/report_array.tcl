# Broadcast and hold endpoints of the array

# Read the design as loaded and timed by the caller, which names the report file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the unit of an instance, a column or a top-level unit
proc unit_of {name} {
  if {[regexp {^g_column\\?\[(\d+)\\?\]} $name -> k]} {
    return [format "column %2d" $k]
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return "top"
}

# Collect the x position of every column cell
set places [dict create]
foreach inst [$block getInsts] {
  set unit [unit_of [$inst getName]]
  if {[string match column* $unit]} {
    dict lappend places $unit [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  }
}

# Sum up the worst slack and the arrival spread of path ends by the unit of their endpoint
proc endpoint_table {paths} {
  set table [dict create]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set unit [unit_of $name]
    set slack [get_property $path slack]
    set arrival [get_property $path arrival]
    if {![dict exists $table $unit]} {
      dict set table $unit [list 0 $slack $name $arrival $arrival]
    }
    lassign [dict get $table $unit] count worst worst_name early late
    if {$slack < $worst} {
      set worst $slack
      set worst_name $name
    }
    dict set table $unit [list [incr count] $worst $worst_name [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
  }
  return $table
}

# Print one table with the column's place beside it
proc print_table {channel title table places} {
  puts $channel "\n$title"
  puts $channel [format "%-20s %6s %9s %9s %9s %17s  %s" unit ends "slack ps" "earliest" "latest" "cells x um" "worst endpoint"]
  set overall Inf
  foreach unit [lsort [dict keys $table]] {
    lassign [dict get $table $unit] count worst worst_name early late
    set place ""
    if {[dict exists $places $unit]} {
      set xs [lsort -real [dict get $places $unit]]
      set n [llength $xs]
      set place [format "%7.1f to %7.1f" [lindex $xs [expr {$n / 20}]] [lindex $xs [expr {$n - 1 - $n / 20}]]]
    }
    puts $channel [format "%-20s %6d %9.1f %9.1f %9.1f %17s  %s" $unit $count $worst $early $late $place $worst_name]
    set overall [expr {min($overall, $worst)}]
  }
  puts $channel [format "worst %.1f ps" $overall]
  return $overall
}

set channel [open $array_report w]
puts $channel "Array endpoints at the slow corner (cells x: 5th to 95th percentile of the column's cells)"

# Time the broadcast from the front end's bcast_* registers to the column input registers
set broadcast_registers [get_cells {u_front_end.bcast_*}]
if {[llength $broadcast_registers] == 0} {
  utl::error FLW 931 "No broadcast registers (u_front_end.bcast_*) found"
}
set paths [find_timing_paths -from $broadcast_registers -to [get_cells {g_column*}] \
  -group_path_count 100000 -endpoint_path_count 1 -corner slow]
set broadcast_worst [print_table $channel "Broadcast endpoints" [endpoint_table $paths] $places]
set xs [lsort -real [lmap cell $broadcast_registers {
  expr {[lindex [[$block findInst [get_full_name $cell]] getLocation] 0] / double($dbu)}
}]]
puts $channel [format "Broadcast registers: %d from x = %.1f to %.1f um" [llength $xs] [lindex $xs 0] [lindex $xs end]]

# Time the hold from the decoder's register to every clock gate enable that it reaches
set hold_register [get_cells {u_rans.hold$*}]
if {[llength $hold_register] != 1} {
  utl::error FLW 932 "Hold register (u_rans.hold) not found"
}
set paths [find_timing_paths -from $hold_register -to [get_pins */ENA] \
  -group_path_count 100000 -endpoint_path_count 1 -corner slow]
set hold_table [endpoint_table $paths]
set hold_worst [print_table $channel "Hold enable endpoints (clock gate ENA pins)" $hold_table $places]

# Take the array apart from the local control logic that hold also reaches
set hold_array_worst Inf
dict for {unit entry} $hold_table {
  if {[string match column* $unit] || $unit in {u_front_end u_compare}} {
    set hold_array_worst [expr {min($hold_array_worst, [lindex $entry 1])}]
  }
}
puts $channel [format "Array clock gates (columns, front end, compare): worst %.1f ps" $hold_array_worst]

# Trace the hold net's buffer tree from the register to the first cell that is not a buffer or inverter
set tree_cells 0
set tree_depth 0
set tree_left Inf
set tree_right -Inf
set hold_inst [$block findInst [get_full_name $hold_register]]
set frontier {}
foreach iterm [$hold_inst getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend frontier [list [$iterm getNet] 0]
  }
}
while {[llength $frontier]} {
  set frontier [lassign $frontier item]
  lassign $item net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    incr tree_cells
    set tree_depth [expr {max($tree_depth, $depth + 1)}]
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set tree_left [expr {min($tree_left, $x)}]
    set tree_right [expr {max($tree_right, $x)}]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [list [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
}
puts $channel [format "\nHold register at x = %.1f um; its tree has %d buffers and inverters, %d deep, from x = %.1f to %.1f um" \
  [expr {[lindex [$hold_inst getLocation] 0] / double($dbu)}] $tree_cells $tree_depth $tree_left $tree_right]
close $channel

puts [format "Array endpoints: broadcast worst %.1f ps, hold enables worst %.1f ps (array %.1f ps), hold tree %d cells %d deep" \
  $broadcast_worst $hold_worst $hold_array_worst $tree_cells $tree_depth]
