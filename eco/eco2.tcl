# ECO 2: clear of STREAMS_DONE and the sticky flag OVERREAD

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco2_start.odb 5_2_eco2_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_start [clock seconds]
set report_file $::env(REPORTS_DIR)/5_2_eco2.rpt
set drc_report $::env(REPORTS_DIR)/5_2_eco2_drc.rpt
set used_file $::env(RESULTS_DIR)/eco2_used_spares.txt
set bottom_layer M2
set top_layer M7

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc fail {message} {
  error "ECO 2: $message"
}

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin {inst_name pin_name} {
  set iterm [[inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "no pin $pin_name on $inst_name"
  }
  return $iterm
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# Trace a net back through buffers and inverters to the cell that makes it, counting the inversions
proc root_of {net} {
  set inversions 0
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} {
      return [list NULL $inversions]
    }
    set inst [$source getInst]
    if {![is_repeater $inst]} {
      return [list [$inst getName] $inversions]
    }
    incr inversions [is_inverter $inst]
    set net [[$inst findITerm A] getNet]
  }
}

# The nets of a tree of buffers and inverters below a root cell, each with its polarity
proc tree_of {root_name} {
  set nets {}
  set queue {}
  foreach iterm [[inst $root_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    lappend nets [list $net $inversions]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_repeater $inst]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + [is_inverter $inst]}]]
      }
    }
  }
  return $nets
}

source $::env(ECO_CHAIN_SCRIPT)

# Note every cell's place and master, to show that none changed
set start_cells {}
foreach cell [$block getInsts] {
  dict set start_cells [$cell getName] [list [$cell getLocation] [$cell getOrient] [[$cell getMaster] getName]]
}
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [wire_print $net]
}

# Reconnect a pin, and note the nets on both sides as changed
set changed {}
set connections {}
set kept_nets {}
proc connect {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]

  # Lift dont_touch, which the spares and the port buffers carry, only for the change itself
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend ::kept_nets $other
    }
  }
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set ::changed [$net getName] 1
  set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
  lappend ::connections [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $from [$net getName]]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::changed $name 1
  return $net
}

# Spares: free cells of each kind, and the nearest one to a point
set spares {}
foreach cell [$block getInsts] {
  if {[regexp {^spare_(.+)_([a-z_]+)_(\d+)$} [$cell getName] -> island kind index]} {
    dict lappend spares $kind $cell
  }
}
set used {}
proc take_spare {kind point {islands {}}} {
  lassign $point x y
  set best ""
  foreach cell [dict get $::spares $kind] {
    set name [$cell getName]
    if {[dict exists $::used $name]} {
      continue
    }
    regexp {^spare_(.+)_[a-z_]+_\d+$} $name -> island
    if {[llength $islands] && $island ni $islands} {
      continue
    }
    set box [$cell getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cell]
    }
  }
  if {$best eq ""} {
    fail "no free spare $kind left"
  }
  set cell [lindex $best 1]
  dict set ::used [$cell getName] 1
  puts "ECO 2: takes [$cell getName] ([[$cell getMaster] getName]), [um [lindex $best 0]] um from its anchor"
  return $cell
}

# Take a spare's input off its island's tie net
proc spare_input {cell pin_name net} {
  set iterm [$cell findITerm $pin_name]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_*_tie_lo [$tie getName]]} {
    fail "[$cell getName]/$pin_name is not on its tie net"
  }
  connect $iterm $net
}

proc midpoint {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center $iterm] px py
    incr x $px
    incr y $py
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Find the reset terms of STREAMS_DONE: every input of the count's next-state cells, and of its clock gate's
# enable, that the core reset's tree drives
set keep_pins {}
set reset_pins {}
set reset_roots {}
set next_state_cells {}
for {set bit 0} {$bit < 16} {incr bit} {
  set cell [[driver [[pin "u_apb_regs.streams_done\[$bit\]\$_SDFF_PP0_" D] getNet]] getInst]
  if {[is_inverter $cell]} {
    set cell [[driver [[$cell findITerm A] getNet]] getInst]
  }
  lappend next_state_cells $cell
}
set enable_cell [[driver [[pin u_apb_regs.u_streams_gate.u_cell ENA] getNet]] getInst]

# Take in the gates that feed one next-state cell alone, such as bit 1's NAND2 of the keep term
set single_load {}
foreach cell $next_state_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set source [driver [$iterm getNet]]
    if {$source ne "NULL" && [llength [[$iterm getNet] getITerms]] == 2 && ![is_repeater [$source getInst]]
        && ![string match SDF* [[[$source getInst] getMaster] getName]]} {
      lappend single_load [$source getInst]
    }
  }
}
foreach cell [concat $next_state_cells $single_load [list $enable_cell]] {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    lassign [root_of [$iterm getNet]] root inversions
    if {$root eq "NULL" || ![string match {*OAI222*} [[[inst $root] getMaster] getName]]} {
      continue
    }
    dict set reset_roots $root 1
    if {$inversions % 2} {
      lappend reset_pins $iterm
    } else {
      lappend keep_pins $iterm
    }
  }
}
if {[dict size $reset_roots] != 1 || [llength $keep_pins] != 7 || [llength $reset_pins] != 10} {
  fail "expected one reset root with 7 keep and 10 reset pins, found [dict keys $reset_roots],\
    [llength $keep_pins] and [llength $reset_pins]"
}
set reset_root [lindex [dict keys $reset_roots] 0]
puts "ECO 2: STREAMS_DONE takes its reset from $reset_root: [llength $keep_pins] keep pins, [llength $reset_pins] reset pins"

# Find the counters' term of the core reset or CLEAR: the cell whose tree reaches the next state of every
# counter's bit 0, other than the core reset's own root
set clear_root ""
set candidates {}
for {set counter 0} {$counter < 8} {incr counter} {
  set found {}
  set queue [list [[driver [[pin "u_apb_regs.g_counter\[$counter\].count\[0\]\$_SDFFE_PP0P_" D] getNet]] getInst]]
  set depth 0
  while {[llength $queue] && $depth < 3} {
    set next {}
    foreach cell $queue {
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
          continue
        }
        lassign [root_of [$iterm getNet]] root inversions
        if {$root ne "NULL"} {
          dict set found $root 1
          set source [inst $root]
          if {![string match SDF* [[$source getMaster] getName]]} {
            lappend next $source
          }
        }
      }
    }
    set queue $next
    incr depth
  }
  if {$counter == 0} {
    set candidates [dict keys $found]
  } else {
    set candidates [lmap root $candidates {expr {[dict exists $found $root] ? $root : [continue]}}]
  }
}
foreach root $candidates {
  if {$root ne $reset_root && [string match {OA21*} [[[inst $root] getMaster] getName]]} {
    set clear_root $root
  }
}
if {$clear_root eq ""} {
  fail "no common OA21 root of the counters' clear among $candidates"
}
set keep_net ""
set clear_net ""
foreach item [tree_of $clear_root] {
  lassign $item net inversions
  set source [[driver $net] getInst]
  set master [[$source getMaster] getName]
  if {$inversions % 2 == 0 && [string match BUF* $master]} {
    set keep_net $net
  } elseif {$inversions % 2 == 1 && [regexp {^INVx(\d+)} $master -> size] && $size >= 4} {
    set clear_net $net
  }
}
if {$keep_net eq "" || $clear_net eq ""} {
  fail "the tree of $clear_root has no buffered keep net or no strong inverted net"
}
puts "ECO 2: the counters' clear comes from $clear_root: keep [$keep_net getName], reset or clear [$clear_net getName]"

# Follow every change in the global routes
global_route -start_incremental

# Change 1: move the keep pins onto the counters' keep net, and the reset pins onto a spare buffer of the
# counters' reset or clear net near them
set streams_point [midpoint $reset_pins]
set clear_buffer [take_spare buf $streams_point]
set clear_local [new_net eco2_streams_clear]
spare_input $clear_buffer A $clear_net
connect [$clear_buffer findITerm Y] $clear_local
foreach iterm $reset_pins {
  connect $iterm $clear_local
}
foreach iterm $keep_pins {
  connect $iterm $keep_net
}

# Change 2, the set term: a renormalization (sum_b[31:16] zero) of a valid pass while the current word holds
# no halfword. The current count's bits 0 and 1 come as their OR from the halfword logic.
set valid_flop [inst {u_rans.valid_b$_SDFF_PP0_}]
set count_flops [lmap bit {0 1 2} {inst "u_rans.current_count\[$bit\]\$_SDFFE_PP0P_"}]
set valid_net ""
foreach iterm [[[$valid_flop findITerm QN] getNet] getITerms] {
  if {![$iterm isOutputSignal] && [is_inverter [$iterm getInst]]} {
    set valid_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set low_count_net ""
foreach iterm [[[[lindex $count_flops 0] findITerm QN] getNet] getITerms] {
  set cell [$iterm getInst]
  if {![$iterm isOutputSignal] && [string match NAND2* [[$cell getMaster] getName]]} {
    set other [$cell findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    if {[$other getNet] eq [[[lindex $count_flops 1] findITerm QN] getNet]} {
      set low_count_net [[$cell findITerm Y] getNet]
    }
  }
}
set renormalize_net ""
foreach net [$block getNets] {
  set source [driver $net]
  if {$source eq "NULL" || ![string match NOR4* [[[$source getInst] getMaster] getName]]} {
    continue
  }
  set bits {}
  foreach iterm [[$source getInst] getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [driver [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach input [[[driver [$iterm getNet]] getInst] getITerms] {
      if {![$input isOutputSignal] && [$input getNet] ne "NULL" && [driver [$input getNet]] ne "NULL"} {
        if {[regexp {^u_rans\.sum_b\\?\[(\d+)\\?\]} [[[driver [$input getNet]] getInst] getName] -> sum_bit]} {
          lappend bits $sum_bit
        }
      }
    }
  }
  if {[lsort -integer $bits] eq {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}} {
    set renormalize_net $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set renormalize_net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    break
  }
}
if {$valid_net eq "" || $low_count_net eq "" || $renormalize_net eq ""} {
  fail "set term: valid [expr {$valid_net eq "" ? "missing" : [$valid_net getName]}],\
    count bits 0 and 1 [expr {$low_count_net eq "" ? "missing" : [$low_count_net getName]}],\
    renormalize [expr {$renormalize_net eq "" ? "missing" : [$renormalize_net getName]}]"
}
set count_high_net [[[lindex $count_flops 2] findITerm QN] getNet]
puts "ECO 2: set term from valid_b [$valid_net getName], renormalize [$renormalize_net getName],\
  count bits 0 and 1 [$low_count_net getName], count bit 2 inverted [$count_high_net getName]"

set decoder_point [midpoint [list [$valid_flop findITerm QN] [[lindex $count_flops 0] findITerm QN]]]
set consume_gate [take_spare nand $decoder_point]
set consume_net [new_net eco2_consume_n]
spare_input $consume_gate A $renormalize_net
spare_input $consume_gate B $valid_net
connect [$consume_gate findITerm Y] $consume_net
set low_gate [take_spare nor $decoder_point]
set low_net [new_net eco2_consume_low]
spare_input $low_gate A $consume_net
spare_input $low_gate B $low_count_net
connect [$low_gate findITerm Y] $low_net

# The flag's flop and clock gate, in the full island nearest STREAMS_DONE, on the chain of 495 flops nearest it
set flop [take_spare flop $streams_point]
regexp {^spare_(.+)_flop_\d+$} [$flop getName] -> flag_island
set clock_gate [take_spare gate $streams_point [list $flag_island]]
set enable_gate [take_spare aoi $streams_point [list $flag_island]]
set enable_inverter [take_spare inv $streams_point [list $flag_island]]
set enable_low [new_net eco2_overread_enable_n]
set enable_net [new_net eco2_overread_enable]
set flag_clock [new_net eco2_overread_clock]
set flag_net [new_net eco2_overread_n]
spare_input $enable_gate A1 $low_net
spare_input $enable_gate A2 $count_high_net
spare_input $enable_gate B $clear_local
connect [$enable_gate findITerm Y] $enable_low
spare_input $enable_inverter A $enable_low
connect [$enable_inverter findITerm Y] $enable_net

# Clock the gate from the leaf net of the register unit's clock gate nearest it, with that gate's test enable
set nearest ""
lassign [center [$clock_gate findITerm CLK]] gate_x gate_y
foreach cell [$block getInsts] {
  if {![string match u_apb_regs.* [$cell getName]] || ![string match ICG* [[$cell getMaster] getName]]} {
    continue
  }
  lassign [center [$cell findITerm CLK]] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {[clock_of $cell] eq "clk" && ($nearest eq "" || $distance < [lindex $nearest 0])} {
    set nearest [list $distance $cell]
  }
}
set neighbour_gate [lindex $nearest 1]
set leaf_net [[$neighbour_gate findITerm CLK] getNet]
set gate_scan_enable [[$neighbour_gate findITerm SE] getNet]
puts "ECO 2: the flag's clock gate hangs on [$leaf_net getName], the leaf of [$neighbour_gate getName]"
spare_input $clock_gate CLK $leaf_net
spare_input $clock_gate ENA $enable_net
spare_input $clock_gate SE $gate_scan_enable
connect [$clock_gate findITerm GCLK] $flag_clock
spare_input $flop CLK $flag_clock
spare_input $flop D $keep_net
connect [$flop findITerm QN] $flag_net

# Stitch the flop into the nearest chain of 495 flops, between two flops of that chain
lassign [center [$flop findITerm SI]] flop_x flop_y
set best ""
foreach chain {0 12} {
  set items [chain_flops $chain]
  if {[llength $items] != 495} {
    fail "chain $chain holds [llength $items] flops, not 495"
  }
  for {set k 0} {$k < [llength $items] - 1} {incr k} {
    set first [lindex $items $k]
    set second [lindex $items [expr {$k + 1}]]
    lassign [center [$first findITerm QN]] x1 y1
    lassign [center [$second findITerm SI]] x2 y2
    set distance [expr {abs($x1 - $flop_x) + abs($y1 - $flop_y) + abs($x2 - $flop_x) + abs($y2 - $flop_y)}]
    if {[[$first findITerm QN] getNet] eq [[$second findITerm SI] getNet] && [clock_of $first] eq "clk"
        && [clock_of $second] eq "clk" && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $chain $k $first $second]
    }
  }
}
if {$best eq ""} {
  fail "no pair of clk flops joined directly on chain 0 or 12"
}
lassign $best distance chain position first second
puts "ECO 2: the flop goes onto chain $chain after [$first getName] (position [expr {$position + 1}]) and before\
  [$second getName]"
spare_input $flop SI [[$first findITerm QN] getNet]
spare_input $flop SE [[$first findITerm SE] getNet]
connect [$second findITerm SI] $flag_net

# Read the flag as STATUS bit 5: find the select of STATUS in the read of COUNT_PENDING (bit 4)
set pending_net [[inst {u_apb_regs.count_pending$_SDFFE_PP0P_}] findITerm QN]
set select_net ""
foreach iterm [[$pending_net getNet] getITerms] {
  set cell [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match OAI22* [[$cell getMaster] getName]]} {
    continue
  }
  set name [[$iterm getMTerm] getName]
  set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $name]
  set select_net [[$cell findITerm $partner] getNet]
}
if {$select_net eq ""} {
  fail "no STATUS select found beside COUNT_PENDING"
}

# OR the flag into the input of bit 5's last gate with the most setup slack
set data_cell [[driver [[pin {u_apb_regs.core_read_data[5]$_DFF_P_} D] getNet]] getInst]
estimate_parasitics -placement
set best ""
foreach iterm [$data_cell getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
    continue
  }
  set slack [get_property [get_pins "[$data_cell getName]/[[$iterm getMTerm] getName]"] slack_max]
  if {$best eq "" || $slack > [lindex $best 0]} {
    set best [list $slack $iterm]
  }
}
lassign $best input_slack data_input
set data_net [$data_input getNet]
puts "ECO 2: STATUS select [$select_net getName]; the flag joins [$data_cell getName]/[[$data_input getMTerm] getName]\
  ([$data_net getName], [format %.1f $input_slack] ps of setup slack in the flow's estimate)"

set data_point [center $data_input]
set merge_gate [take_spare nor $data_point]
set merge_inverter [take_spare inv $data_point]
set read_gate [take_spare nor [midpoint [list $data_input [lindex [$select_net getITerms] 0]]]]
set read_net [new_net eco2_overread_read]
set merge_low [new_net eco2_status5_n]
set merge_net [new_net eco2_status5]
spare_input $read_gate A $select_net
spare_input $read_gate B $flag_net
connect [$read_gate findITerm Y] $read_net
spare_input $merge_gate A $data_net
spare_input $merge_gate B $read_net
connect [$merge_gate findITerm Y] $merge_low
spare_input $merge_inverter A $merge_low
connect [$merge_inverter findITerm Y] $merge_net
connect $data_input $merge_net

# Pad the flag's scan output with spare delay cells until the next flop's hold slack clears the flow's margin.
# The spare clock gate hangs on a leaf ahead of the gated branches, so the flag's flop is clocked about 30 ps
# before its chain neighbours.
set margin $::env(HOLD_SLACK_MARGIN)
set next_scan_in "[$second getName]/SI"
for {set pads 0} {$pads <= 4} {incr pads} {
  estimate_parasitics -placement
  set hold [get_property [get_pins $next_scan_in] slack_min]
  puts "ECO 2: hold slack at $next_scan_in [format %.1f $hold] ps after $pads delay cells"
  if {$hold >= $margin} {
    break
  }
  if {$pads == 4} {
    fail "hold at $next_scan_in stays under $margin ps with four delay cells"
  }
  set delay [take_spare delay [center [$second findITerm SI]] [list $flag_island]]
  set padded [new_net eco2_scan_pad_$pads]
  spare_input $delay A [[$second findITerm SI] getNet]
  connect [$delay findITerm Y] $padded
  connect [$second findITerm SI] $padded
}

# Put back dont_touch on the nets that had it
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# Refuse any change to a cell: every cell of the start stays with its master, place and orientation
set cells_changed {}
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {![dict exists $start_cells $name]} {
    lappend cells_changed "$name added"
  } elseif {[dict get $start_cells $name] ne [list [$cell getLocation] [$cell getOrient] [[$cell getMaster] getName]]} {
    lappend cells_changed "$name moved or resized"
  }
}
if {[llength $cells_changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
  fail "cells changed: [lrange $cells_changed 0 9]"
}

# Take the wires off every net whose pins changed, and route those nets alone on the signal layers that a
# metal-only change may use
set rerouted {}
set created {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[dict exists $start_nets $name]} {
    lappend rerouted $name
  } else {
    lappend created $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO 2: rerouting [llength $rerouted] nets of the routed design and routing [llength $created] new ones"
set_routing_layers -signal $bottom_layer-$top_layer
global_route -end_incremental
set route_args [list -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  append_env_var route_args $variable $option 1
}
lappend route_args -verbose 1
set start [clock seconds]
detailed_route {*}$route_args
puts "ECO 2: routed in [expr {[clock seconds] - $start}] s"

# Stop on any violation that the router leaves, an open net or an antenna
if {![file exists $drc_report]} {
  fail "the router wrote no report $drc_report"
}
set channel [open $drc_report]
set text [read $channel]
close $channel
set violations [detailed_route_num_drvs]
if {$violations > 0 || [string trim $text] ne ""} {
  fail "the router left $violations violations, see $drc_report"
}
if {![design_is_routed -verbose]} {
  fail "the design has unrouted nets"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco2_antennas.log]
if {$antennas > 0} {
  fail "$antennas antenna violations, see $::env(REPORTS_DIR)/5_2_eco2_antennas.log"
}

# Find the nets of the start whose wires the router moved while it cleared its own violations
set neighbours {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_nets $name] && $name ni $rerouted && ![$net isSpecial]
      && [dict get $start_nets $name] ne [wire_print $net]} {
    lappend neighbours $name
  }
}
puts "ECO 2: the router also moved the wires of [llength $neighbours] other nets: $neighbours"

# Write the report, the list of used spares and the routed design, which the final step completes
set channel [open $report_file w]
puts $channel "ECO 2: clear of STREAMS_DONE and the sticky flag OVERREAD"
puts $channel "cells added 0, removed 0, moved 0, resized 0 (checked against the start)"
puts $channel "nets rerouted [llength $rerouted], nets routed new [llength $created], router violations $violations"
puts $channel "other nets whose wires the router moved: [llength $neighbours] [join $neighbours { }]"
puts $channel ""
puts $channel [format "%-44s %-34s %s" pin from to]
foreach item $connections {
  puts $channel [format "%-44s %-34s %s" {*}$item]
}
puts $channel ""
puts $channel [format "%-34s %10s" net "wire (um)"]
set total 0
foreach name [concat $rerouted $neighbours $created] {
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set total [expr {$total + $length}]
  puts $channel [format "%-34s %10s" $name [um $length]]
}
puts $channel [format "%-34s %10s" total [um $total]]
close $channel

set channel [open $used_file w]
foreach name [lsort [dict keys $used]] {
  set cell [inst $name]
  set pins {}
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $channel "$name [[$cell getMaster] getName] [join $pins { }]"
}
close $channel
write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO 2: [dict size $used] spares used, [llength $rerouted] nets rerouted, [llength $created] new nets, done in\
  [expr {[clock seconds] - $eco_start}] s"
