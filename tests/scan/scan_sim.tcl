# Scan shift and reset simulation runs

set usage "tclsh scan_sim.tcl shift|reset NETLIST|rtl FOLDER ?+PLUSARG ...?"
if {[llength $argv] < 3 || [lindex $argv 0] ni {shift reset}} {
  puts stderr $usage
  exit 2
}
lassign $argv run design folder
set plusargs [lrange $argv 3 end]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set limit_s [expr {[info exists ::env(SCAN_SIM_TIMEOUT)] ? $::env(SCAN_SIM_TIMEOUT) : 600}]

if {$run eq "shift"} {
  set verdict "SCAN SHIFT"
  set top edec_scan_tb
} else {
  set verdict "RESET SIM"
  set top edec_reset_tb
}

proc fail {text} {
  puts "$::verdict FAIL: $text"
  exit 1
}

foreach name {SCAN_SIM_COMMAND PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
file mkdir $folder
set folder [file normalize $folder]

# Cell models from the kit, one copy for each threshold flavour of the netlist
proc write_cells {folder} {
  set kit [file join $::env(PLATFORM_DIR) verilog stdcell]
  set sources [glob -nocomplain -directory $kit asap7sc7p5t_*_RVT_*.v]
  if {[llength $sources] == 0} {
    fail "no cell models in $kit"
  }
  file mkdir $folder
  set written {}
  foreach flavour {R L SL} {
    foreach source [lsort $sources] {
      set channel [open $source]
      set text [read $channel]
      close $channel
      regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavour" text

      # Give each flop and latch output 10 ps. Clock buffers and gates have no delay here, so without it a
      # flop on a deeper clock branch would take its neighbour's new value in the same cycle.
      regsub -all {\mbuf \((QN?), (int_fwire_IQN?)\);} $text {buf #0.01 (\1, \2);} text

      set target [file join $folder "[file rootname [file tail $source]]_$flavour.v"]
      set channel [open $target w]
      puts -nonewline $channel $text
      close $channel
      lappend written $target
    }
  }
  return $written
}

# Gather the sources
set files {}
if {$design eq "rtl"} {
  foreach name {RTL_FILES RTL_INCLUDES} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  foreach dir $::env(RTL_INCLUDES) {
    lappend files "+incdir+[file normalize $dir]"
  }
  lappend files [file join $root tb cells ICGx1_ASAP7_75t_L.sv]
  lappend files {*}[lsort [glob -directory [file join $root tb macros] *.sv]]
  foreach source $::env(RTL_FILES) {
    lappend files [file normalize $source]
  }
  puts "Design: RTL, [llength $::env(RTL_FILES)] files"
} else {
  if {![file isfile $design]} {
    fail "no netlist at $design"
  }
  set design [file normalize $design]
  lappend files {*}[write_cells [file join $folder cells]]
  lappend files {*}[lsort [glob -directory [file join $root tb macros] *.sv]]
  lappend files $design
  puts "Design: netlist $design"
}
lappend files [file join $root tests scan "$top.sv"]
foreach file $files {
  if {![string match +* $file] && ![file isfile $file]} {
    fail "missing source $file"
  }
}
set file_list [file join $folder files.f]
set channel [open $file_list w]
puts $channel [join $files \n]
close $channel

# Count the scan flops, which the chains must hold between them. Spare flops stand outside the chains.
if {$run eq "shift"} {
  if {$design eq "rtl"} {
    fail "the chains exist only in a netlist"
  }
  set channel [open $design]
  set scan_flops 0
  set spare_flops 0
  set used_spares 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SDF[HL]x\w+_ASAP7_75t_\w+\s+(\S+)} $line -> name]} {
      if {[string match spare_* $name]} {
        # A spare flop whose scan input a change took off its island's tie net stands on a chain
        set instance $line
        while {![string match *\;* $line] && [gets $channel line] >= 0} {
          append instance " " $line
        }
        if {[regexp {\.SI\(\s*spare_\S+_tie_lo\s*\)} $instance]} {
          incr spare_flops
        } else {
          incr used_spares
          incr scan_flops
        }
      } else {
        incr scan_flops
      }
    }
  }
  close $channel
  if {$scan_flops == 0} {
    fail "no scan flops in $design"
  }
  puts "Scan flops in the netlist: $scan_flops ($used_spares used spares), and $spare_flops unused spare flops outside the chains"
  lappend plusargs "+scan_flops=$scan_flops" "+depth_limit=[expr {$scan_flops + 16}]"
}

# Run the simulator, with its output on the console and in the log
set command [string map [list @FILES@ $file_list @TOP@ $top] $::env(SCAN_SIM_COMMAND)]
set log_file [file join $folder sim.log]
set log [open $log_file w]
puts "Simulating $top, log in $log_file"
set start [clock seconds]
set pipe [open |[list timeout $limit_s {*}$command {*}$plusargs 2>@1] r]
set passed 0
set failed 0
while {[gets $pipe line] >= 0} {
  puts $line
  puts $log $line
  if {[string match "$verdict PASS*" $line]} {
    set passed 1
  }
  if {[string match "*$verdict FAIL*" $line]} {
    set failed 1
  }
}
set status 0
set signal ""
if {[catch {close $pipe} message options]} {
  set code [dict get $options -errorcode]
  switch -- [lindex $code 0] {
    CHILDSTATUS {
      set status [lindex $code 2]
    }
    CHILDKILLED {
      set status -1
      set signal [lindex $code 2]
    }
    default {
      set status -1
      set signal $message
    }
  }
}
close $log
set elapsed [expr {[clock seconds] - $start}]
puts "Simulation ended with exit $status after $elapsed s"

# Pass only on the testbench's own verdict with a clean exit
if {$signal ne ""} {
  fail "the simulator was stopped by $signal"
}
if {$status == 124} {
  fail "the simulation timed out after $limit_s s"
}
if {$failed} {
  exit 1
}
if {$status != 0} {
  fail "the simulator ended with exit $status"
}
if {!$passed} {
  fail "the testbench gave no verdict"
}
exit 0
