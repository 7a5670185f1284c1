# Failing setup endpoints of the core clock at the slow corner, grouped by unit, register and pipeline stage
#
# Times a routed database in func mode at the period that EDEC_CLK_PERIOD_PS gives (ps), with the constraints'
# derates and uncertainty, and lists every endpoint under a setup slack of SLACK_LIMIT_PS (default 0). For the
# worst path of each group it gives the logic depth (combinational cells between the launching register and
# the endpoint), the data path's cell and net delay, and the clock skew (the capturing pin's early clock
# arrival less the launching pin's late one; a positive skew lends the path time).

foreach name {ODB SDC REPORT PLATFORM_DIR EDEC_CLK_PERIOD_PS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set database $::env(ODB)
set report $::env(REPORT)
set platform $::env(PLATFORM_DIR)
set limit [expr {[info exists ::env(SLACK_LIMIT_PS)] ? $::env(SLACK_LIMIT_PS) : 0.0}]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

# Read the slow corner's Liberty of the flavours that the flow uses, and the macros'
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

# Read the design and the functional constraints at the given period, with the clocks propagated
puts "Reading $database and $::env(SDC) at $::env(EDEC_CLK_PERIOD_PS) ps"
read_db $database
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
# The port budgets count from the tree's mean arrival once the tree is built (routed here)
if {$wired || [info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# Parasitics: sign-off's SPEF of the slow corner where SPEF is given, else extracted from the routed wires
if {[info exists ::env(SPEF)]} {
  set parasitics "read from $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
}
if {[info exists ::env(SPEF)]} {
} elseif {!$wired} {
  # A placed database: wires estimated from the placement, or from the global routes where they stand
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  # Before the clock tree is routed its nets have no buffers, so the clocks stay ideal
  set parasitics_clocks "ideal clocks"
  if {$guided} {
    set parasitics "estimated from the global routes of $guided nets"
    estimate_parasitics -global_routing
  } else {
    set parasitics "estimated from the placement"
    estimate_parasitics -placement
  }
} else {
  set parasitics "extracted from $wired routed nets"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $report].spef
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
}
if {![info exists parasitics_clocks]} {
  set_propagated_clock [all_clocks]
  set parasitics_clocks "propagated clocks"
}
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(EDEC_CLK_PERIOD_PS)) > 0.01} {
  error "clk has a period of $period ps, not the $::env(EDEC_CLK_PERIOD_PS) ps asked for"
}

# The unit of an instance: every column as one unit, else the top-level unit
proc unit_of {name} {
  if {[regexp {^g_column\\?\[\d+\\?\]} $name]} {
    return columns
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

# The register (or macro pin) of an endpoint, without column, component and bit indices
proc register_of {pin} {
  set name [get_full_name $pin]
  set instance [get_full_name [get_property $pin instance]]
  if {$instance eq ""} {
    return "port $name"
  }
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match fakeram* $master]} {
    set base "$instance/[get_property $pin lib_pin_name]"
  } elseif {[string match ICG* $master]} {
    set base "$instance (clock gate enable)"
  } else {
    set base $instance
  }
  regsub {\$.*$} $base "" base
  regsub -all {\\} $base "" base
  regsub {^g_column\[\d+\]\.} $base "" base
  regsub -all {\[\d+\]} $base {[]} base
  return $base
}

# Pipeline cycle of a register, after the specification's table (cycle 0: the SRAM's address)
set stages {
  {u_column[./]component\[\]\.(offset|inv_scale|weight)\[\]$}  "7 column input"
  {cdf\.position\[\]$}                                        "8 step"
  {cdf\.(level|slope|fraction)\[\]$}                          "9 segment"
  {cdf\.probability\[\]$}                                     "10 interpolate"
  {evaluator\.(low|high)_partial\[\]$}                        "11 weight product"
  {evaluator\.contribution\[\]$}                              "12 weight product"
  {evaluator\.weight_line\[\]$}                               "8-10 weight line"
  {u_column[./]mixture\[\]$}                                     "13 sum"
  {u_column[./]scaled\[\]$}                                      "14 scale"
  {u_column[./]edge_value\[\]$}                                  "15 edge"
  {u_column[./]base_line\[\]$}                                   "7-14 base line"
  {gate|clock gate enable}                                    "clock gate enable"
  {^u_front_end\..*_2(\[\])*$}                                "2 heaviest"
  {^u_front_end\..*_3(\[\])*$}                                "3 distance"
  {^u_front_end\..*_4(\[\])*$}                                "4 offset"
  {^u_front_end\..*_5(\[\])*$}                                "5 offset"
  {^u_front_end\.bcast_}                                      "6 broadcast"
  {^u_compare\.(spine_|pass_|miss_)}                          "16 compare"
  {^u_rans\.product_}                                         "17-18 state product"
  {^u_rans\.g_state}                                          "19 state"
  {^u_output_buffer\.word_}                                   "20 output word"
  {u_macro/}                                                  "SRAM pins"
}
proc stage_of {register} {
  foreach {pattern stage} $::stages {
    if {[regexp $pattern $register]} {
      return $stage
    }
  }
  return "-"
}

# Gather the failing setup endpoints of the core clock
puts "Finding the endpoints of clk under $limit ps"
set paths [find_timing_paths -path_delay max -to [get_clocks clk] -slack_max $limit \
  -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
set groups [dict create]
set total 0.0
set worst Inf
foreach path $paths {
  set slack [get_property $path slack]
  set pin [get_property $path endpoint]
  set key [list [unit_of [get_full_name $pin]] [register_of $pin]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 $slack $path]
  }
  lassign [dict get $groups $key] count sum group_worst group_path
  if {$slack < $group_worst} {
    set group_worst $slack
    set group_path $path
  }
  dict set groups $key [list [incr count] [expr {$sum + min($slack, 0.0)}] $group_worst $group_path]
  set total [expr {$total + min($slack, 0.0)}]
  set worst [expr {min($worst, $slack)}]
}
set count [llength $paths]
set worst_paths [find_timing_paths -path_delay max -to [get_clocks clk] -group_path_count 1 -endpoint_path_count 1]
if {![llength $worst_paths]} {
  error "no setup path ends at a register of clk"
}
set worst_slack [tcl::mathfunc::min {*}[lmap path $worst_paths {get_property $path slack}]]
puts [format "%d endpoints under %.1f ps, worst %.1f ps, total %.1f ps" $count $limit $worst $total]

# The clock pin of a register or macro, or "" for a port
proc clock_pin_of {pin} {
  set instance [get_property $pin instance]
  if {$instance eq "" || $instance eq "NULL" || [get_full_name $instance] eq ""} {
    return ""
  }
  foreach name {CLK clk} {
    set clock [get_pins -quiet "[get_full_name $instance]/$name"]
    if {[llength $clock]} {
      return $clock
    }
  }
  error "no clock pin on [get_full_name $instance]"
}

# Break a path into launch and capture clock arrival, cell and net delay and depth. A path from a port has
# its input delay in place of a launch clock arrival.
proc path_parts {path} {
  set points [get_property $path points]
  set first [lindex $points 0]
  set first_pin [get_property $first pin]
  set clock [clock_pin_of $first_pin]
  set start_arrival [get_property $first arrival]
  if {$clock eq ""} {
    set launch ""
    set cell 0.0
  } else {
    set launch [get_property $clock arrival_max_rise]
    set cell [expr {$start_arrival - $launch}]
  }
  set net 0.0
  set depth 0
  set previous_instance [get_full_name [get_property $first_pin instance]]
  set previous_arrival $start_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set instance [get_full_name [get_property $pin instance]]
    set step [expr {$arrival - $previous_arrival}]
    if {$instance eq $previous_instance} {
      set cell [expr {$cell + $step}]
      incr depth
    } else {
      set net [expr {$net + $step}]
    }
    set previous_instance $instance
    set previous_arrival $arrival
  }
  set capture_clock [clock_pin_of [get_property $path endpoint]]
  set capture [expr {$capture_clock eq "" ? "" : [get_property $capture_clock arrival_min_rise]}]
  set start [get_full_name [get_property $path startpoint]]
  return [list $launch $cell $net $depth $capture $start]
}

# Write the report, groups by their worst slack
set rows {}
dict for {key value} $groups {
  lappend rows [concat $key $value]
}
set rows [lsort -real -index 4 $rows]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Failing setup endpoints of clk at the slow corner"
puts $channel ""
puts $channel "Database      $database"
puts $channel "Constraints   $::env(SDC), clk at $period ps"
puts $channel "Parasitics    $parasitics, $parasitics_clocks"
puts $channel [format "Endpoints     %d under %.1f ps; worst setup slack %.1f ps, TNS %.1f ps" $count $limit $worst_slack $total]
puts $channel ""
puts $channel "Times in ps. Depth counts the combinational cells of the worst path; cell and net are its data path's"
puts $channel "delays from the launching clock pin (clock to output included) or the input port on; skew is the"
puts $channel "capturing pin's early clock arrival less the launching pin's late one ('port' for a port)."
puts $channel ""
puts $channel [format "%-16s %-20s %-52s %5s %8s %9s %5s %6s %6s %6s  %s" unit stage register ends worst total \
  depth cell net skew "worst path's start"]
set stage_table [dict create]
foreach row $rows {
  lassign $row unit register group_count sum group_worst group_path
  lassign [path_parts $group_path] launch cell net depth capture start
  set skew [expr {$launch eq "" || $capture eq "" ? "port" : [format "%.1f" [expr {$capture - $launch}]]}]
  set stage [stage_of $register]
  puts $channel [format "%-16s %-20s %-52s %5d %8.1f %9.1f %5d %6.1f %6.1f %6s  %s" $unit $stage $register \
    $group_count $group_worst $sum $depth $cell $net $skew $start]
  set stage_key "$unit / $stage"
  if {![dict exists $stage_table $stage_key]} {
    dict set stage_table $stage_key [list 0 0.0 Inf]
  }
  lassign [dict get $stage_table $stage_key] stage_count stage_sum stage_worst
  dict set stage_table $stage_key [list [expr {$stage_count + $group_count}] [expr {$stage_sum + $sum}] \
    [expr {min($stage_worst, $group_worst)}]]
}
puts $channel ""
puts $channel "By unit and stage"
puts $channel [format "%-40s %6s %8s %9s" "unit / stage" ends worst total]
foreach stage_key [lsort [dict keys $stage_table]] {
  lassign [dict get $stage_table $stage_key] stage_count stage_sum stage_worst
  puts $channel [format "%-40s %6d %8.1f %9.1f" $stage_key $stage_count $stage_worst $stage_sum]
}
close $channel
puts "Wrote $report"
if {$count} {
  puts [format "FAILING PATHS: %d endpoints, WNS %.1f ps, TNS %.1f ps" $count $worst $total]
} else {
  puts [format "FAILING PATHS: none; worst setup slack %.1f ps" $worst_slack]
}
exit 0
