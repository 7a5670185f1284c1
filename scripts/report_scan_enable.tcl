# Settling time of scan_en and test_mode at the block's pins
#
# Every mode holds scan_en and test_mode by case analysis, so sign-off times them in none. This report takes the
# capture mode's constraints on the routed database at one corner, frees one control at a time, gives it an input
# delay of 0 from the clk tree's mean arrival (where the port budgets count from), and times its paths to every
# register, clock gate and macro pin inside the block against the tester's 10 ns clock. The settling time is the period less the
# setup slack: the control must be stable at the pin that long before the capture edge, counted at the mean
# arrival. The hold slack is the margin left when the control changes at that edge; were it negative, the control
# would have to stay that long after the edge.

foreach name {ODB REPORT PLATFORM_DIR CORNER SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set database $::env(ODB)
set report $::env(REPORT)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set process [dict get {slow SS fast FF} $corner]

# One corner's Liberty of the flavours that the flow uses, and the macros'
set channel [open $config_file]
set config [read $channel]
close $channel
if {![regexp -line {^\s*(?:export\s+)?ASAP7_USE_VT\s*[:?]?=\s*(.*?)\s*$} $config -> flavours] || ![llength $flavours]} {
  error "ASAP7_USE_VT is not set in $config_file"
}
foreach flavour $flavours {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The routed design with its extracted wires and the capture mode's constraints
read_db $database
set block [ord::get_db_block]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $report].spef
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# The paths that end inside the block; those to an output port (scan_out through its gate with test_mode) are
# timed against the tester's output budget instead
proc inside_paths {paths} {
  return [lmap path $paths {
    set instance [get_property [get_property $path endpoint] instance]
    expr {$instance eq "" || $instance eq "NULL" || [get_full_name $instance] eq "" ? [continue] : $path}
  }]
}

# Time each control alone
set rows {}
set failures 0
foreach control {scan_en test_mode} {
  set port [get_ports $control]
  unset_case_analysis $port
  set_input_delay {*}[at_mean_arrival clk] 0 $port
  set setup_paths [inside_paths [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
  set hold_paths [inside_paths [find_timing_paths -from $port -path_delay min -group_path_count 1000000 -endpoint_path_count 1]]
  if {![llength $setup_paths] || ![llength $hold_paths]} {
    puts "FAIL  $control reaches no timed endpoint"
    incr failures
    continue
  }
  set worst [lindex $setup_paths 0]
  set setup [get_property $worst slack]
  foreach path $setup_paths {
    if {[get_property $path slack] < $setup} {
      set worst $path
      set setup [get_property $path slack]
    }
  }
  set hold [tcl::mathfunc::min {*}[lmap path $hold_paths {get_property $path slack}]]
  set arrival [tcl::mathfunc::max {*}[lmap path $setup_paths {get_property $path arrival}]]
  lappend rows [list $control [llength $setup_paths] $arrival [expr {$period - $setup}] $hold \
    [get_full_name [get_property $worst endpoint]]]
  unset_input_delay $port
  set_case_analysis [expr {$control eq "scan_en" ? 0 : 1}] $port
}

# Hold each control to the tester, which sets it 2 ns before the capture edge and may change it from that edge on
set settle_limit 2000.0
set verdicts {}
foreach row $rows {
  lassign $row control count arrival settle hold endpoint
  set passed [expr {$settle <= $settle_limit && $hold >= 0.0}]
  lappend verdicts [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
}

# Write the report
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Settling time of the test controls at the $corner corner"
puts $channel ""
puts $channel "Database      $database"
puts $channel "Constraints   $::env(SDC), clk at $period ps, each control freed in turn"
puts $channel [format "Limits        settle at most %.0f ps, hold slack at least 0 ps" $settle_limit]
puts $channel ""
puts $channel "Times in ps, from the clk tree's mean arrival at the block's registers. Settle is the time before the"
puts $channel "capture edge by which the control must be stable at its pin (period less setup slack); hold is the"
puts $channel "hold slack when the control changes at that edge (negative: how long after it the control must stay)."
puts $channel ""
puts $channel [format "%-10s %8s %10s %8s %8s  %-7s %s" control ends "latest" settle hold verdict "worst endpoint"]
foreach row $rows verdict $verdicts {
  lassign $row control count arrival settle hold endpoint
  puts $channel [format "%-10s %8d %10.1f %8.1f %8.1f  %-7s %s" $control $count $arrival $settle $hold $verdict $endpoint]
}
close $channel
puts "Wrote $report"
foreach row $rows verdict $verdicts {
  lassign $row control count arrival settle hold endpoint
  puts [format "%-4s  %s: %d endpoints, latest arrival %.1f ps, settles %.1f ps before the edge (limit %.0f), hold slack %.1f ps" \
    $verdict $control $count $arrival $settle $settle_limit $hold]
}
if {$failures} {
  puts "SCAN ENABLE REPORT FAIL"
  exit 1
}
puts "SCAN ENABLE REPORT DONE"
exit 0
