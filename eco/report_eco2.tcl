# ECO 2 timing report

foreach name {ODB SDC REPORT PLATFORM_DIR CORNER NETS EDEC_CLK_PERIOD_PS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set process [dict get {slow SS fast FF} $::env(CORNER)]

# Read one corner's Liberty for every threshold flavour, SRAM views last
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the routed design with its constraints and extract its wires
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Report the worst setup and hold slack through each changed net's driver, and the design's worst
set channel [open $::env(REPORT) w]
puts $channel "ECO 2 timing at the $::env(CORNER) corner, clk at $::env(EDEC_CLK_PERIOD_PS) ps"
puts $channel [format "%-34s %-30s %10s %10s" net driver "setup ps" "hold ps"]
set worst_setup 1e9
set worst_hold 1e9
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$source eq ""} {
    puts $channel [format "%-34s %-30s %10s %10s" $name "(port)" - -]
    continue
  }
  set pin [get_pins $source]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $channel [format "%-34s %-30s %10.1f %10.1f" $name $source [expr {$setup * 1.0}] [expr {$hold * 1.0}]]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
puts $channel [format "worst through the changed nets: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
set setup_path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set hold_path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
puts $channel [format "design: worst setup %.1f ps at %s, worst hold %.1f ps at %s" [get_property $setup_path slack] \
  [get_full_name [get_property $setup_path endpoint]] [get_property $hold_path slack] \
  [get_full_name [get_property $hold_path endpoint]]]
close $channel
puts "ECO 2 timing written to $::env(REPORT)"
