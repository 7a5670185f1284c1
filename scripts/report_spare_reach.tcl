# Reach of the spare gates from every timing endpoint
#
# A metal-only change that puts a spare gate into the path to an endpoint (a register's D, a clock gate's ENA, an
# SRAM macro's input) adds the gate's delay and a detour to the island and back. The detour loads the path's own
# driver and the spare gate with the wire, and adds the wire's own RC. For each endpoint the reach is the
# distance d (x plus y) at which that cost meets the endpoint's setup slack at SS:
#
#   GATE_DELAY + (driver slope + gate slope) * WIRE_CAP * d + WIRE_RC * d^2 = slack
#
# with the driver's and the gate's delay per unit of load from the Liberty (scripts/liberty_slopes.py), the
# gate being the weakest of the spare gates. The report counts per unit the endpoints whose reach covers the
# nearest island that offers gates, those whose reach falls short, and those whose slack takes no gate, at the
# flow's period and at the slower grade's (slack plus the difference of the periods). It fails when fewer than
# three in four of a unit's endpoints have an island with gates within their own reach at the flow's period,
# or fewer than 99 in 100 at the slower grade's, or when a figure cannot be found. Each unit's reach, the lower
# quartile of its endpoints' reaches, and its endpoint farthest from such an island are given for information.

foreach name {ODB SPEF SDC PLATFORM_DIR SLOPES REPORT SLOW_PERIOD_PS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set report $::env(REPORT)
set platform $::env(PLATFORM_DIR)
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

# Model of the detour, from the specification's section Spare cells
set gate_delay 20.0
set wire_cap 0.173
set wire_rc 5.6e-3
set spare_gates {NAND2xp5_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21xp5_ASAP7_75t_L OAI21xp5_ASAP7_75t_L INVx1_ASAP7_75t_L}
set gate_island_kinds {nand nor inv}

# Shares of each unit's endpoints that must have an island with gates within their own reach, at the flow's
# period and at the specification's
set least_share 75.0
set least_slow_share 99.0

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

# Read the list of used spares, one line each (NAME MASTER PIN=NET ...), which no longer count as free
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
    if {[llength $fields] < 3 || [llength [lsearch -all -inline -not -regexp [lrange $fields 2 end] {^[^=]+=.+$}]]} {
      fail "unparsed line in $used_file: $line"
      continue
    }
    dict set listed [lindex $fields 0] 0
  }
  close $channel
  puts "Listed [dict size $listed] used spares"
}

# Slopes of the drivers
set slopes [dict create]
set channel [open $::env(SLOPES)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3 || ![string is double [lindex $line 2]]} {
    close $channel
    error "unparsed line in $::env(SLOPES): $line"
  }
  dict set slopes [lindex $line 0]/[lindex $line 1] [lindex $line 2]
}
close $channel
set gate_slope 0.0
foreach cell $spare_gates {
  set key $cell/Y
  if {![dict exists $slopes $key]} {
    error "no slope for the spare gate $cell"
  }
  set gate_slope [expr {max($gate_slope, [dict get $slopes $key])}]
}

# The SS Liberty of the flavours that the flow uses, and the macros'
set channel [open $config_file]
set config [read $channel]
close $channel
if {![regexp -line {^\s*(?:export\s+)?ASAP7_USE_VT\s*[:?]?=\s*(.*?)\s*$} $config -> flavours] || ![llength $flavours]} {
  error "ASAP7_USE_VT is not set in $config_file"
}
foreach flavour $flavours {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set period [expr {[get_property [get_clocks clk] period]}]
set slow_period $::env(SLOW_PERIOD_PS)
set period_gain [expr {$slow_period - $period}]
if {$period < 100 || $period_gain < 0} {
  error "period $period ps and slower grade $slow_period ps are not in ps or out of order"
}

# Islands that offer free gates, by their centres. A spare is free when no list names it and its output is open.
set island_kinds [dict create]
set free_kinds [dict create]
set island_boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z]+\d*_[gd]?\d+)_([a-z]+(?:_[a-z]+)?)_\d+$} $name -> island kind]} {
    continue
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && $kind ne "tie_lo"} {
      set connected 1
    }
  }
  if {[dict exists $listed $name]} {
    dict set listed $name 1
  } elseif {$connected && $used_file ne ""} {
    fail "$name is used but not on the list"
  }
  dict lappend island_kinds $island $kind
  if {![dict exists $listed $name] && !$connected} {
    dict lappend free_kinds $island $kind
  }
  set box [$inst getBBox]
  if {[dict exists $island_boxes $island]} {
    lassign [dict get $island_boxes $island] x1 y1 x2 y2
    dict set island_boxes $island [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set island_boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {name found} $listed {
  if {!$found} {
    fail "$name is on the list of used spares but is no spare of the database"
  }
}
proc offers_gates {kinds} {
  foreach kind $::gate_island_kinds {
    if {$kind ni $kinds} {
      return 0
    }
  }
  return 1
}
set gate_islands {}
set island_centres [dict create]
set placed_gate_islands 0
dict for {island kinds} $island_kinds {
  lassign [dict get $island_boxes $island] x1 y1 x2 y2
  dict set island_centres $island [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
  incr placed_gate_islands [offers_gates $kinds]
  if {[dict exists $free_kinds $island] && [offers_gates [dict get $free_kinds $island]]} {
    lappend gate_islands [list $island {*}[dict get $island_centres $island]]
  }
}
if {![llength $gate_islands]} {
  fail "no island offers the free gates $gate_island_kinds"
}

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

proc reach_of {slack driver_slope} {
  global gate_delay wire_cap wire_rc gate_slope
  if {$slack <= $gate_delay} {
    return -1.0
  }
  set b [expr {($driver_slope + $gate_slope) * $wire_cap}]
  return [expr {(-$b + sqrt($b * $b + 4.0 * $wire_rc * ($slack - $gate_delay))) / (2.0 * $wire_rc)}]
}

# The endpoints: data pins of the registers, enables of the clock gates, inputs of the macros but their clocks
set endpoints {}
set unknown_drivers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  set pins {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk" &&
          [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  } elseif {[regexp {^(SDF|DFF|ASYNC)} $master_name]} {
    lappend pins [$inst findITerm D]
  } elseif {[string match ICG* $master_name]} {
    lappend pins [$inst findITerm ENA]
  }
  foreach iterm $pins {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_name "$name/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $pin_name] slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
      continue
    }
    set driver_slope {}
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
        set key [[[$other getInst] getMaster] getName]/[[$other getMTerm] getName]
        if {[dict exists $slopes $key]} {
          set driver_slope [dict get $slopes $key]
        }
      }
    }
    if {$driver_slope eq ""} {
      incr unknown_drivers
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$master isBlock]} {
      set x [expr {[[$iterm getBBox] xMin] / $dbu}]
      set y [expr {[[$iterm getBBox] yMin] / $dbu}]
    }
    lappend endpoints [list [unit_of $name] $pin_name $slack $driver_slope $x $y]
  }
}
if {![llength $endpoints]} {
  fail "no endpoint with a setup slack"
}

# Drivers with no slope (the macros' outputs, whose models have no load term, and the ports) take the median
set known [lsort -real [lmap endpoint $endpoints {expr {[lindex $endpoint 3] eq "" ? [continue] : [lindex $endpoint 3]}}]]
set median_slope [lindex $known [expr {[llength $known] / 2}]]

# Reach of each endpoint at both periods, and its nearest island with gates
set units [dict create]
foreach endpoint $endpoints {
  lassign $endpoint unit pin slack driver_slope x y
  if {$driver_slope eq ""} {
    set driver_slope $median_slope
  }
  set nearest Inf
  set nearest_island ""
  foreach island $gate_islands {
    lassign $island island_name ix iy
    set distance [expr {abs($x - $ix) + abs($y - $iy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_island $island_name
    }
  }
  set reach [reach_of $slack $driver_slope]
  set slow_reach [reach_of [expr {$slack + $period_gain}] $driver_slope]
  dict lappend units $unit [list $pin $slack $driver_slope $reach $slow_reach $nearest $x $y]
}

# Per unit: the lower quartile of the reaches, the farthest endpoint from an island, and the counts
set rows {}
set unit_islands [dict create]
set totals [dict create endpoints 0 covered 0 short 0 none 0 slow_covered 0 slow_short 0 slow_none 0]
dict for {unit members} $units {
  set reaches [lsort -real [lmap member $members {lindex $member 3}]]
  set unit_reach [lindex $reaches [expr {[llength $reaches] / 4}]]
  set slacks [lsort -real [lmap member $members {lindex $member 1}]]
  set quartile_slack [lindex $slacks [expr {[llength $slacks] / 4}]]
  set driver_slopes [lsort -real [lmap member $members {lindex $member 2}]]
  set unit_slope [lindex $driver_slopes [expr {[llength $driver_slopes] / 2}]]
  set counts [dict create covered 0 short 0 none 0 slow_covered 0 slow_short 0 slow_none 0]
  set worst 0.0
  set worst_pin ""
  foreach member $members {
    lassign $member pin slack driver_slope reach slow_reach nearest
    if {$nearest > $worst} {
      set worst $nearest
      set worst_pin $pin
    }
    foreach {prefix value} [list "" $reach slow_ $slow_reach] {
      if {$value < 0} {
        dict incr counts ${prefix}none
      } elseif {$value >= $nearest} {
        dict incr counts ${prefix}covered
      } else {
        dict incr counts ${prefix}short
      }
    }
  }
  set share [expr {100.0 * [dict get $counts covered] / [llength $members]}]
  set slow_share [expr {100.0 * [dict get $counts slow_covered] / [llength $members]}]
  if {$share < $least_share} {
    fail [format "%s: %.1f%% of its endpoints have an island with gates within their own reach at %.0f ps, under %.0f%%" \
      $unit $share $period $least_share]
  }
  if {$slow_share < $least_slow_share} {
    fail [format "%s: %.1f%% of its endpoints have an island with gates within their own reach at %.0f ps, under %.0f%%" \
      $unit $slow_share $slow_period $least_slow_share]
  }
  dict incr totals endpoints [llength $members]
  dict for {key value} $counts {
    dict incr totals $key $value
  }
  lappend rows [list $unit [llength $members] $quartile_slack $unit_slope $unit_reach $worst $counts]

  # Note the islands within the unit's reach of any of its endpoints
  set near [dict create]
  foreach member $members {
    lassign $member pin slack driver_slope reach slow_reach nearest x y
    dict for {island centre} $island_centres {
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $unit_reach} {
        dict set near $island 1
      }
    }
  }
  dict set unit_islands $unit [dict keys $near]
}

# Count the free spares of each kind per zone and within reach of each unit
set spare_kinds {tie_hi flop gate buf nand nor aoi oai inv delay}
proc kind_count {kinds kind} {
  llength [lsearch -all -exact $kinds $kind]
}
proc count_line {label count islands} {
  set cells {}
  foreach kind $::spare_kinds {
    set free 0
    set placed 0
    foreach island $islands {
      incr placed [kind_count [dict get $::island_kinds $island] $kind]
      if {[dict exists $::free_kinds $island]} {
        incr free [kind_count [dict get $::free_kinds $island] $kind]
      }
    }
    lappend cells [format %8s $free/$placed]
  }
  format "%-18s %7s %s" $label $count [join $cells ""]
}
proc count_header {label} {
  format "%-18s %7s %s" $label islands [join [lmap kind $::spare_kinds {format %8s $kind}] ""]
}
set zones [dict create]
foreach island [dict keys $island_kinds] {
  dict lappend zones [regsub {_[gd]?\d+$} $island ""] $island
}
set zone_lines [list [count_header zone]]
foreach zone [lsort -dictionary [dict keys $zones]] {
  lappend zone_lines [count_line $zone [llength [dict get $zones $zone]] [dict get $zones $zone]]
}
lappend zone_lines [count_line total [dict size $island_kinds] [dict keys $island_kinds]]
set unit_lines [list [count_header unit]]
foreach unit [lsort -dictionary [dict keys $unit_islands]] {
  lappend unit_lines [count_line $unit [llength [dict get $unit_islands $unit]] [dict get $unit_islands $unit]]
}

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Reach of the spare gates"
puts $channel ""
puts $channel "Database      $::env(ODB)"
puts $channel "Constraints   $::env(SDC) (period [format %.0f $period] ps), slower grade $slow_period ps"
puts $channel [format "Model         %.0f ps + (driver + %.2f ps/fF) x %.3f fF/um x d + %.1e ps/um2 x d^2 = slack" \
  $gate_delay $gate_slope $wire_cap $wire_rc]
if {$used_file eq ""} {
  puts $channel "Used spares   none, no list given"
} else {
  puts $channel "Used spares   [dict size $listed] listed in $used_file"
}
puts $channel [format "Islands       %d offer free gates (%s), of %d placed with them" [llength $gate_islands] \
  [join $gate_island_kinds ", "] $placed_gate_islands]
puts $channel [format "Drivers       %d endpoints' drivers have no load term and take the median %.2f ps/fF" \
  $unknown_drivers $median_slope]
puts $channel ""
puts $channel "Per unit: endpoints, lower-quartile slack, median driver slope, the unit's reach (lower quartile of"
puts $channel "its endpoints' reaches), the farthest endpoint from an island with gates, and the endpoints whose"
puts $channel "own reach covers the nearest such island, falls short of it, or takes no gate, at both periods."
puts $channel [format "At least %.0f%% of a unit's endpoints must be covered at %.0f ps, and %.0f%% at %s ps." \
  $least_share $period $least_slow_share $slow_period]
if {$used_file ne ""} {
  puts $channel "The used spares are taken out: an island offers gates while a NAND2, a NOR2 and an INV of it are free."
}
puts $channel ""
puts $channel [format "%-18s %9s %9s %8s %8s %8s  %-20s  %-20s" unit endpoints "slack ps" "ps/fF" "reach um" "worst um" \
  "[format %.0f $period] ps cov/short/none" "$slow_period ps cov/short/none"]
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row unit count quartile_slack unit_slope unit_reach worst counts
  puts $channel [format "%-18s %9d %9.1f %8.2f %8.1f %8.1f  %-20s  %-20s" $unit $count $quartile_slack $unit_slope \
    $unit_reach $worst \
    "[dict get $counts covered]/[dict get $counts short]/[dict get $counts none]" \
    "[dict get $counts slow_covered]/[dict get $counts slow_short]/[dict get $counts slow_none]"]
}
puts $channel [format "%-18s %9d %37s  %-20s  %-20s" total [dict get $totals endpoints] "" \
  "[dict get $totals covered]/[dict get $totals short]/[dict get $totals none]" \
  "[dict get $totals slow_covered]/[dict get $totals slow_short]/[dict get $totals slow_none]"]
puts $channel ""
puts $channel "Free spares of each kind per zone, free of placed"
puts $channel ""
foreach line $zone_lines {
  puts $channel $line
}
puts $channel ""
puts $channel "Free spares of each kind per unit, free of placed, on the islands within the unit's reach of any of its"
puts $channel "endpoints. An island can serve several units."
puts $channel ""
foreach line $unit_lines {
  puts $channel $line
}
puts $channel ""
if {[llength $failures]} {
  puts $channel "Failures"
  foreach failure $failures {
    puts $channel "  $failure"
  }
  puts $channel ""
}
set verdict [expr {[llength $failures] ? "SPARE REACH FAIL" : "SPARE REACH PASS"}]
puts $channel $verdict
close $channel
puts "Wrote $report"

# Show the free spares when a list is given
if {$used_file ne ""} {
  puts "Free spares of each kind per unit, free of placed, on the islands within its reach"
  foreach line $unit_lines {
    puts "  $line"
  }
  puts "Free spares of each kind per zone, free of placed"
  foreach line $zone_lines {
    puts "  $line"
  }
}
puts $verdict
exit [expr {[llength $failures] ? 1 : 0}]
