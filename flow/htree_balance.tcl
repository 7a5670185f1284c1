# Clock trunk balance

# Insert one buffer after the driver of a clock net, at the driver's place, and return it
proc edec_delay_buffer {net master name} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set touch [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell [$master getName] -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_clk]
  $driver setDoNotTouch $touch
  return $buffer
}

# Find the latest clock arrival at the register and macro clock pins below a clock net
proc edec_latest_sink {net} {
  set latest -Inf
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm $output] getNet]
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# Pad clock nets with buffers after their drivers until each net's latest sink comes within about half a
# buffer's delay (7.5 ps) of the latest over all of them
proc edec_balance {nets master prefix} {
  set count 0
  set starts [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        dict set starts $net [get_pins [$inst getName]/$input]
      }
    }
  }
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set delays [dict create]
    foreach net $nets {
      set start [get_property [dict get $starts $net] arrival_max_rise]
      dict set delays $net [expr {[edec_latest_sink $net] - $start}]
    }
    dict for {net delay} $delays {
      if {$delay == -Inf} {
        dict unset delays $net
      }
    }
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $delays]]
    }
    set padded 0
    dict for {net delay} $delays {
      set gap [expr {$target - $delay}]
      if {$gap > 7.5} {
        edec_delay_buffer $net $master ${prefix}_[incr count]
        incr padded
      }
    }
    puts [format "Balance round %d: delays %.1f to %.1f ps, aim %.1f ps, %d nets padded" $round \
      [tcl::mathfunc::min {*}[dict values $delays]] [tcl::mathfunc::max {*}[dict values $delays]] $target $padded]
    if {!$padded} {
      return
    }
  }
}

# Keep the clock gates at the size that the trees were balanced for
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Pad the taps whose trees end early, so that every tap's latest register meets the latest of all
set tap_nets [lmap inst [$block getInsts] {
  expr {[regexp {^clk_tap_[0-9]+$} [$inst getName]] ? [[$inst findITerm Y] getNet] : [continue]}
}]
edec_balance $tap_nets [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_tap_delay
detailed_placement
