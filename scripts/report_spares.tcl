# Spare cell report

foreach name {FLOORPLAN_ODB ODB REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set report $::env(REPORT)

# Planned mix of one island, the islands of each column, and each unit's reach at 667 ps (um, in x plus
# y), from its lower-quartile register slack and never more than the design's
set planned_mix {
  tie_lo TIELOx1_ASAP7_75t_L 1
  tie_hi TIEHIx1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
  gate ICGx1_ASAP7_75t_L 1
  buf BUFx6f_ASAP7_75t_L 1
  nand NAND2xp5_ASAP7_75t_L 2
  nor NOR2x1_ASAP7_75t_L 2
  aoi AOI21xp5_ASAP7_75t_L 1
  oai OAI21xp5_ASAP7_75t_L 1
  inv INVx1_ASAP7_75t_L 2
  delay HB1xp67_ASAP7_75t_R 4
}
set gate_mix {
  tie_lo TIELOx1_ASAP7_75t_L 1
  nand NAND2xp5_ASAP7_75t_L 1
  nor NOR2x1_ASAP7_75t_L 1
  inv INVx1_ASAP7_75t_L 1
}
set delay_mix {
  tie_lo TIELOx1_ASAP7_75t_L 1
  delay HB1xp67_ASAP7_75t_R 8
}
set unit_reach {
  column* 39
  apb_regs 26
  top 28
  core_reset_sync 28
  * 43
}
proc reach_of {unit} {
  foreach {pattern reach} $::unit_reach {
    if {[string match $pattern $unit]} {
      return $reach
    }
  }
}
set column_islands 2
set column_count 10
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

# Record the spares as the floorplan placed them
proc spare_parts {name} {
  if {[regexp {^spare_([a-z]+\d*_[gd]?\d+)_([a-z]+(?:_[a-z]+)?)_(\d+)$} $name -> island kind index]} {
    return [list $island $kind]
  }
  return {}
}
puts "Reading $::env(FLOORPLAN_ODB)"
read_db $::env(FLOORPLAN_ODB)
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
if {![dict size $placed]} {
  fail "no spare cells in $::env(FLOORPLAN_ODB)"
}
ord::clear

# Read the database to judge
puts "Reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Group the spares by island and check each one's pins, place and master
set islands [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set parts [spare_parts $name]
  if {![llength $parts]} {
    fail "$name is not named spare_ISLAND_KIND_INDEX"
    continue
  }
  lassign $parts island kind
  set master [[$inst getMaster] getName]
  dict lappend islands $island [list $kind $master $inst]
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]

  # Check against the floorplan
  if {![dict exists $placed $name]} {
    fail "$name was added after the floorplan"
  } else {
    lassign [dict get $placed $name] first_master location orient
    if {$master ne $first_master} {
      fail "$name was resized from $first_master to $master"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      fail "$name was moved from $location $orient to [$inst getLocation] [$inst getOrient]"
    }
    dict unset placed $name
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }

  # Check the pins: the tie cell drives the island's tie net, every input sits on it, every other
  # output is open, and no clock pin is on a clock net
  set tie_net "spare_${island}_tie_lo"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set pin "$name/[$mterm getName]"
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$kind eq "tie_lo"} {
        if {$net_name ne $tie_net} {
          fail "$pin drives [expr {$net_name eq "" ? "nothing" : $net_name}], not $tie_net"
        }
      } elseif {$net ne "NULL"} {
        fail "$pin has its output connected to $net_name"
      }
    } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      if {$net_name ne $tie_net || [$net getSigType] eq "CLOCK"} {
        fail "$pin is on the clock net [expr {$net_name eq "" ? "(none)" : $net_name}], not on $tie_net"
      }
    } elseif {$net_name ne $tie_net} {
      fail "$pin is on [expr {$net_name eq "" ? "no net" : $net_name}], off its tie cell"
    }
  }
}
dict for {name record} $placed {
  fail "$name of the floorplan is gone"
}

# Check each island's mix (a gate island's name ends in g and its number) and find its centre
set expected [dict create]
foreach {kind master count} $planned_mix {
  dict incr expected $master $count
}
set gate_expected [dict create]
foreach {kind master count} $gate_mix {
  dict incr gate_expected $master $count
}
set delay_expected [dict create]
foreach {kind master count} $delay_mix {
  dict incr delay_expected $master $count
}
set complete [dict create]
set gate_complete [dict create]
set delay_complete [dict create]
dict for {island members} $islands {
  set mix [expr {[regexp {_g\d+$} $island] ? "gates" : [regexp {_d\d+$} $island] ? "delays" : "full"}]
  set want [dict get [dict create full $expected gates $gate_expected delays $delay_expected] $mix]
  set found [dict create]
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member kind master inst
    dict incr found $master
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set whole 1
  dict for {master count} $want {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $count} {
      fail "island $island has $have of $count $master"
      set whole 0
    }
  }
  dict for {master count} $found {
    if {![dict exists $want $master]} {
      fail "island $island holds $count $master, which the mix has not"
      set whole 0
    }
  }
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
  if {$whole} {
    dict set [dict get {full complete gates gate_complete delays delay_complete} $mix] $island $centre
  }
  dict set islands $island [list $centre [llength $members] $whole $mix]
}

# Check that each column owns its islands and that the west end and the middle have theirs
for {set k 0} {$k < $column_count} {incr k} {
  set own [llength [lmap island [dict keys $complete] {expr {[string match column${k}_* $island] ? 1 : [continue]}}]]
  if {$own != $column_islands} {
    fail "column $k has $own complete islands of its own, planned $column_islands"
  }
  set own [llength [lmap island [dict keys $gate_complete] {expr {[string match column${k}_* $island] ? 1 : [continue]}}]]
  if {$own < 1} {
    fail "column $k has no complete gate island of its own"
  }
}
foreach zone {west middle} {
  if {![llength [lmap island [dict keys $complete] {expr {[string match ${zone}_* $island] ? 1 : [continue]}}]]} {
    fail "the $zone zone has no complete island"
  }
}

# Find each unit's registers and the nearest complete island of each
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^g_column\[(\d+)\]\.u_column\.} $name -> k]} {
    return column$k
  }
  if {[regexp {^u_([a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || ([$inst findITerm CLK] eq "NULL") || [$master isBlock]} {
    continue
  }
  if {![regexp {^(SDF|DFF|ICG|DLL|ASYNC)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend units [unit_of [$inst getName]] \
    [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {![dict size $complete]} {
  fail "no complete island"
}
set rows {}
dict for {unit registers} $units {
  set reach [reach_of $unit]
  set worst 0.0
  set worst_place {}
  set near [dict create]
  foreach register $registers {
    lassign $register x y
    set nearest Inf
    dict for {island centre} $complete {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      set nearest [expr {min($nearest, $distance)}]
      if {$distance <= $reach} {
        dict set near $island 1
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_place $register
    }
  }
  set covered [expr {$worst <= $reach}]
  if {!$covered} {
    fail [format "%s: a register at (%.1f, %.1f) um lies %.1f um from the nearest complete island, reach %.1f" \
      $unit {*}$worst_place $worst $reach]
  }
  lappend rows [list $unit [llength $registers] $worst [lsort [dict keys $near]] $reach]
}

# Delay cells for a hold fix on an SRAM address bus: the complete islands within the bus reach of the middle
# of each macro's address pins must hold a delay cell for each pin
set bus_reach 20.0
set delay_per_island 0
foreach {kind master count} $planned_mix {
  if {$kind eq "delay"} {
    incr delay_per_island $count
  }
}
set delay_per_delay_island 0
foreach {kind master count} $delay_mix {
  if {$kind eq "delay"} {
    incr delay_per_delay_island $count
  }
}
set buses {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[string match addr_in* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength $xs]} {
    fail "[$inst getName] has no address pins"
    continue
  }
  set bx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set by [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set near {}
  set cells 0
  foreach {islands_of_mix per_island} [list $complete $delay_per_island $delay_complete $delay_per_delay_island] {
    dict for {island centre} $islands_of_mix {
      if {abs($bx - [lindex $centre 0]) + abs($by - [lindex $centre 1]) <= $bus_reach} {
        lappend near $island
        incr cells $per_island
      }
    }
  }
  if {$cells < [llength $xs]} {
    fail [format "%s: %d delay cells within %.0f um of its %d address pins" [$inst getName] $cells $bus_reach [llength $xs]]
  }
  lappend buses [list [$inst getName] [llength $xs] $bx $by $cells [lsort $near]]
}

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Spare cells"
puts $channel ""
puts $channel "Database      $::env(ODB)"
puts $channel "Floorplan     $::env(FLOORPLAN_ODB)"
puts $channel [format "Spares        %d full islands, %d gate islands, %d delay islands, %d cells, %.1f um2" \
  [dict size $complete] [dict size $gate_complete] [dict size $delay_complete] [llength [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? 1 : [continue]}}]] \
  $spare_area]
puts $channel ""
puts $channel "Mix of a full island"
foreach {kind master count} $planned_mix {
  puts $channel [format "  %-8s %-24s %d" $kind $master $count]
}
puts $channel "Mix of a gate island"
foreach {kind master count} $gate_mix {
  puts $channel [format "  %-8s %-24s %d" $kind $master $count]
}
puts $channel "Mix of a delay island"
foreach {kind master count} $delay_mix {
  puts $channel [format "  %-8s %-24s %d" $kind $master $count]
}
puts $channel ""
puts $channel [format "%-12s %-6s %9s %8s %6s  %s" island mix "x um" "y um" cells complete]
foreach island [lsort -dictionary [dict keys $islands]] {
  lassign [dict get $islands $island] centre count whole mix
  puts $channel [format "%-12s %-6s %9.2f %8.2f %6d  %s" $island $mix {*}$centre $count [expr {$whole ? "yes" : "no"}]]
}
puts $channel ""
puts $channel "For each unit: its registers and clock gates, its reach, the distance from the farthest of them to its"
puts $channel "nearest complete island, and the islands within reach of any of them, with the spares that those hold"
puts $channel ""
puts $channel [format "%-18s %9s %8s %9s %7s  %s" unit registers "reach um" "worst um" islands "spares within reach"]
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row unit count worst near reach
  set kinds {}
  foreach {kind master per_island} $planned_mix {
    lappend kinds "$kind [expr {$per_island * [llength $near]}]"
  }
  puts $channel [format "%-18s %9d %8.0f %9.1f %7d  %s" $unit $count $reach $worst [llength $near] [join $kinds ", "]]
}
puts $channel ""
puts $channel [format "SRAM address buses: delay cells of the complete islands within %.0f um of the middle of the pins" $bus_reach]
puts $channel ""
puts $channel [format "%-42s %5s %9s %8s %6s  %s" macro pins "x um" "y um" delays islands]
foreach bus [lsort -index 0 $buses] {
  lassign $bus name pins bx by cells near
  puts $channel [format "%-42s %5d %9.2f %8.2f %6d  %s" $name $pins $bx $by $cells [join $near ", "]]
}
puts $channel ""
if {[llength $failures]} {
  puts $channel "Failures"
  foreach failure $failures {
    puts $channel "  $failure"
  }
  puts $channel ""
}
set verdict [expr {[llength $failures] ? "SPARES REPORT FAIL" : "SPARES REPORT PASS"}]
puts $channel $verdict
close $channel
puts "Wrote $report"
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row unit count worst near reach
  puts [format "%-4s  %-18s %5d registers, farthest %5.1f um from a complete island (reach %.0f), %d islands within reach" \
    [expr {$worst <= $reach ? "PASS" : "FAIL"}] $unit $count $worst $reach [llength $near]]
}
puts $verdict
exit [expr {[llength $failures] ? 1 : 0}]
