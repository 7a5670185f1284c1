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

# Read the list of used spares, one line each: NAME MASTER PIN=NET ... with the power pins left out. An empty
# or unset USED_SPARES means that no spare is used.
set used_file [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : ""}]
set listed [dict create]
if {$used_file ne ""} {
  puts "Reading $used_file"
  set channel [open $used_file]
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string match #* [lindex $fields 0]]} {
      continue
    }
    set name [lindex $fields 0]
    set pins [dict create]
    set parsed [expr {[llength $fields] >= 3}]
    foreach field [lrange $fields 2 end] {
      if {[regexp {^([^=]+)=(.+)$} $field -> pin net]} {
        dict set pins $pin $net
      } else {
        set parsed 0
      }
    }
    if {!$parsed} {
      fail "unparsed line in $used_file: $line"
    } elseif {[dict exists $listed $name]} {
      fail "$name is listed twice in $used_file"
    } else {
      dict set listed $name [list [lindex $fields 1] $pins]
    }
  }
  close $channel
  puts "Listed [dict size $listed] used spares"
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
set used_rows {}
set found_listed [dict create]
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

  # Find whether the spare is still tied: every input on the island's tie net, every output open but the
  # tie cell's own, which drives that net
  set tie_net "spare_${island}_tie_lo"
  set connections [dict create]
  set tied 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net_name [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set idle [expr {[$mterm getIoType] eq "OUTPUT" && $kind ne "tie_lo" ? "" : $tie_net}]
    dict set connections [$mterm getName] [list $net_name $idle [$mterm getIoType]]
    if {$net_name ne $idle} {
      set tied 0
    }
  }
  set free [expr {$tied && ![dict exists $listed $name]}]
  dict lappend islands $island [list $kind $master $inst $free]

  # Check a listed spare against its line: each listed pin on its net, every other input on the tie net
  # and every other output open
  if {[dict exists $listed $name]} {
    dict set found_listed $name 1
    lassign [dict get $listed $name] listed_master listed_pins
    if {$listed_master ne $master} {
      fail "$name is $master, listed as $listed_master"
    }
    if {$tied} {
      fail "$name is listed as used but left tied"
    } else {
      foreach pin [dict keys $listed_pins] {
        if {![dict exists $connections $pin]} {
          fail "$name has no signal pin $pin, which the list names"
        }
      }
      dict for {pin connection} $connections {
        lassign $connection net_name idle direction
        set shown [expr {$net_name eq "" ? "no net" : $net_name}]
        if {[dict exists $listed_pins $pin]} {
          if {$net_name ne [dict get $listed_pins $pin]} {
            fail "$name/$pin is on $shown, listed on [dict get $listed_pins $pin]"
          }
        } elseif {$net_name ne $idle} {
          if {$direction eq "OUTPUT"} {
            fail "$name/$pin has its output connected to $shown, which the list does not name"
          } else {
            fail "$name/$pin is on $shown, off its tie cell, and the list does not name it"
          }
        }
      }
    }
    set pins {}
    dict for {pin connection} $connections {
      if {[lindex $connection 0] ne ""} {
        lappend pins "$pin=[lindex $connection 0]"
      }
    }
    lappend used_rows [list $name $island $master [join $pins " "]]
    continue
  }
  if {!$tied && $used_file ne ""} {
    fail "$name is used but not on the list"
  }

  # Check the pins: the tie cell drives the island's tie net, every input sits on it, every other
  # output is open, and no clock pin is on a clock net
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
foreach name [dict keys $listed] {
  if {![dict exists $found_listed $name]} {
    fail "$name is on the list of used spares but is no spare of the database"
  }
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
set placed_count [dict create]
set free_count [dict create]
dict for {island members} $islands {
  set mix [expr {[regexp {_g\d+$} $island] ? "gates" : [regexp {_d\d+$} $island] ? "delays" : "full"}]
  set want [dict get [dict create full $expected gates $gate_expected delays $delay_expected] $mix]
  set found [dict create]
  set xs {}
  set ys {}
  set used 0
  foreach member $members {
    lassign $member kind master inst free
    dict incr found $master
    dict incr placed_count [list $island $kind]
    dict incr free_count [list $island $kind] $free
    incr used [expr {!$free}]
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
  dict set islands $island [list $centre [llength $members] $whole $mix $used]
}
proc free_of {island kind} {
  set key [list $island $kind]
  expr {[dict exists $::free_count $key] ? [dict get $::free_count $key] : 0}
}
proc placed_of {island kind} {
  set key [list $island $kind]
  expr {[dict exists $::placed_count $key] ? [dict get $::placed_count $key] : 0}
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

# A used spare still counts as placed, so the reach check holds the islands as the floorplan placed them.
# Beside it, find the complete islands whose flop and clock gate are both still free for a register bit.
set bit_islands [dict create]
dict for {island centre} $complete {
  if {[free_of $island flop] && [free_of $island gate]} {
    dict set bit_islands $island $centre
  }
}
set rows {}
set notes {}
dict for {unit registers} $units {
  set reach [reach_of $unit]
  set worst 0.0
  set worst_place {}
  set worst_free 0.0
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
    set nearest Inf
    dict for {island centre} $bit_islands {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    set worst_free [expr {max($worst_free, $nearest)}]
  }
  set covered [expr {$worst <= $reach}]
  if {!$covered} {
    fail [format "%s: a register at (%.1f, %.1f) um lies %.1f um from the nearest complete island, reach %.1f" \
      $unit {*}$worst_place $worst $reach]
  }
  if {$worst_free > $reach} {
    lappend notes [format "%s: a register lies %.1f um from the nearest complete island with a free flop and clock gate, reach %.1f" \
      $unit $worst_free $reach]
  }
  lappend rows [list $unit [llength $registers] $worst [lsort [dict keys $near]] $reach $worst_free]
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
  set free_cells 0
  foreach {islands_of_mix per_island} [list $complete $delay_per_island $delay_complete $delay_per_delay_island] {
    dict for {island centre} $islands_of_mix {
      if {abs($bx - [lindex $centre 0]) + abs($by - [lindex $centre 1]) <= $bus_reach} {
        lappend near $island
        incr cells $per_island
        incr free_cells [free_of $island delay]
      }
    }
  }
  if {$cells < [llength $xs]} {
    fail [format "%s: %d delay cells within %.0f um of its %d address pins" [$inst getName] $cells $bus_reach [llength $xs]]
  }
  lappend buses [list [$inst getName] [llength $xs] $bx $by $cells $free_cells [lsort $near]]
}

# Count the free spares of each kind per zone
set spare_kinds {}
foreach {kind master count} $planned_mix {
  if {$kind ne "tie_lo"} {
    lappend spare_kinds $kind
  }
}
set zones [dict create]
foreach island [dict keys $islands] {
  dict lappend zones [regsub {_[gd]?\d+$} $island ""] $island
}
set zone_lines [list [format "%-10s %7s %s" zone islands [join [lmap kind $spare_kinds {format %8s $kind}] ""]]]
set totals [dict create]
foreach zone [lsort -dictionary [dict keys $zones]] {
  set cells {}
  foreach kind $spare_kinds {
    set free 0
    set count 0
    foreach island [dict get $zones $zone] {
      incr free [free_of $island $kind]
      incr count [placed_of $island $kind]
    }
    dict incr totals $kind,free $free
    dict incr totals $kind,placed $count
    lappend cells [format %8s $free/$count]
  }
  lappend zone_lines [format "%-10s %7d %s" $zone [llength [dict get $zones $zone]] [join $cells ""]]
}
lappend zone_lines [format "%-10s %7d %s" total [dict size $islands] \
  [join [lmap kind $spare_kinds {format %8s [dict get $totals $kind,free]/[dict get $totals $kind,placed]}] ""]]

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
if {$used_file eq ""} {
  puts $channel "Used spares   none, no list given"
} else {
  puts $channel "Used spares   [llength $used_rows] of [dict size $listed] listed in $used_file"
}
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
puts $channel [format "%-12s %-6s %9s %8s %6s %5s  %s" island mix "x um" "y um" cells used complete]
foreach island [lsort -dictionary [dict keys $islands]] {
  lassign [dict get $islands $island] centre count whole mix used
  puts $channel [format "%-12s %-6s %9.2f %8.2f %6d %5d  %s" $island $mix {*}$centre $count $used \
    [expr {$whole ? "yes" : "no"}]]
}
puts $channel ""
puts $channel "A used spare still counts as placed: an island with used spares stays complete, and the checks of the"
puts $channel "mix, of each column's islands and of the registers' reach hold the islands as the floorplan placed them."
puts $channel "The counts of spares below are of free spares only, those that no list names, with their inputs on the"
puts $channel "island's tie net and their outputs open."
puts $channel ""
if {$used_file ne ""} {
  puts $channel "Used spares, as connected in the database"
  puts $channel ""
  puts $channel [format "%-26s %-12s %-22s %s" spare island master pins]
  foreach row [lsort -index 0 -dictionary $used_rows] {
    puts $channel [format "%-26s %-12s %-22s %s" {*}$row]
  }
  puts $channel ""
}
puts $channel "Free spares of each kind per zone, free of placed"
puts $channel ""
foreach line $zone_lines {
  puts $channel $line
}
puts $channel ""
puts $channel "For each unit: its registers and clock gates, its reach, the distance from the farthest of them to its"
puts $channel "nearest complete island and to the nearest whose flop and clock gate are both free, and the islands"
puts $channel "within reach of any of them, with the free spares that those hold"
puts $channel ""
puts $channel [format "%-18s %9s %8s %9s %8s %7s  %s" unit registers "reach um" "worst um" "free um" islands \
  "free spares within reach"]
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row unit count worst near reach worst_free
  set kinds {}
  foreach {kind master per_island} $planned_mix {
    set free 0
    foreach island $near {
      incr free [free_of $island $kind]
    }
    lappend kinds "$kind $free"
  }
  puts $channel [format "%-18s %9d %8.0f %9.1f %8.1f %7d  %s" $unit $count $reach $worst $worst_free [llength $near] \
    [join $kinds ", "]]
}
puts $channel ""
foreach note $notes {
  puts $channel "Note: $note"
}
if {[llength $notes]} {
  puts $channel ""
}
puts $channel [format "SRAM address buses: delay cells of the complete islands within %.0f um of the middle of the pins" $bus_reach]
puts $channel ""
puts $channel [format "%-42s %5s %9s %8s %6s %5s  %s" macro pins "x um" "y um" delays free islands]
foreach bus [lsort -index 0 $buses] {
  lassign $bus name pins bx by cells free_cells near
  puts $channel [format "%-42s %5d %9.2f %8.2f %6d %5d  %s" $name $pins $bx $by $cells $free_cells [join $near ", "]]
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

# Show the used and the free spares when a list is given
foreach note $notes {
  puts "NOTE  $note"
}
if {$used_file ne ""} {
  puts "Used spares"
  foreach row [lsort -index 0 -dictionary $used_rows] {
    puts [format "  %-26s %-12s %-22s %s" {*}$row]
  }
  puts "Free spares of each kind per zone, free of placed"
  foreach line $zone_lines {
    puts "  $line"
  }
}
puts $verdict
exit [expr {[llength $failures] ? 1 : 0}]
