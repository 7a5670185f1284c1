# Hand-off view sessions

# Each session prints a line "=== STEP" ahead of each of its steps, so that the warnings of every step can
# be told apart, and "=== end" as its last line.
foreach name {VIEW_STEP VIEW_CORNER} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set step $::env(VIEW_STEP)
set corner $::env(VIEW_CORNER)
puts "Session $step at the $corner corner"

# Time every port against each clock at zero delay and without uncertainty, and print one figure line for
# each port, clock and check. The clocks must be propagated, since with ideal clocks the timer takes the
# model's insertion delay out of its arcs. Setup and hold keep the derates, which the model counts into its
# checks, and the clock-to-output delays are timed without them, as the model leaves them to the chip.
proc probe_ports {} {
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set clock_ports [get_ports $clocks]
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} {
      lappend inputs $port
    }
  }

  # Setup and hold at the inputs
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach {check delay} {setup max hold min} {
        set slack ""
        foreach path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay] {
          set time [get_property $path slack]
          if {$slack eq "" || $time < $slack} {
            set slack $time
          }
        }
        if {$slack ne ""} {
          set figure [expr {$check eq "setup" ? $period - $slack : -$slack}]
          puts [format "FIGURE %s %s %s %.3f" $check $clock $name $figure]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
  }

  # Clock to output
  unset_timing_derate
  foreach clock $clocks {
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach {check delay} {clock_to_output_max max clock_to_output_min min} {
        set arrival ""
        foreach path [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay] {
          set time [get_property [lindex [get_property $path points] end] arrival]
          if {$arrival eq "" || ($delay eq "max" && $time > $arrival) || ($delay eq "min" && $time < $arrival)} {
            set arrival $time
          }
        }
        if {$arrival ne ""} {
          puts [format "FIGURE %s %s %s %.3f" $check $clock $name $arrival]
        }
      }
    }
  }
}

# Print the worst setup and hold slack of the design and of every port, worst over the corners loaded
proc report_port_slacks {} {
  puts [format "WORST %.3f %.3f" [worst_slack -max] [worst_slack -min]]
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    set slacks {}
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend slacks [format %.3f $slack]
      } else {
        lappend slacks none
      }
    }
    puts "SLACK [get_full_name $port] [join $slacks]"
  }
}

if {$step eq "read"} {
  # Read the kit's cells and the SRAM views at this corner
  puts "=== libraries"
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }

  # Read the netlist, its parasitics and one mode's constraints. The router's timer also takes the kit's
  # LEF views, without which it links the netlist with a warning.
  puts "=== netlist"
  if {[info exists ::env(VIEW_LEFS)]} {
    foreach lef $::env(VIEW_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(VIEW_TOP)
  puts "=== parasitics"
  read_spef $::env(VIEW_SPEF)
  puts "=== constraints"
  read_sdc $::env(VIEW_SDC)

  # Look for ports and endpoints that the constraints leave out
  puts "=== check_setup"
  check_setup -verbose
  puts "=== slack"
  report_port_slacks
} elseif {$step eq "model"} {
  # Read the block's timing model and a chip level that holds one instance of it
  puts "=== model"
  read_liberty $::env(VIEW_MODEL)
  puts "=== chip"
  read_verilog $::env(VIEW_CHIP)
  link_design $::env(VIEW_CHIP_TOP)
  create_clock -name clk -period $::env(VIEW_CLK_PERIOD) [get_ports clk]
  create_clock -name apb_pclk -period $::env(VIEW_APB_PERIOD) [get_ports apb_pclk]
  set_load $::env(VIEW_LOAD) [all_outputs]
  puts "=== probe"
  probe_ports
} elseif {$step eq "database"} {
  # Read the routed database with the model's constraints, as the views were written
  puts "=== database"
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }
  read_db $::env(ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  puts "=== probe"
  probe_ports
} elseif {$step eq "constraints"} {
  # Read the routed database with one mode's own constraints at both corners, as its hand-off SDC was
  # written
  puts "=== database"
  define_corners slow fast
  foreach library $::env(VIEW_SLOW_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(VIEW_FAST_LIBS) {
    read_liberty -corner fast $library
  }
  read_db $::env(ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  puts "=== check_setup"
  check_setup -verbose
  puts "=== slack"
  report_port_slacks
} elseif {$step eq "abstract"} {
  # Read the abstract over the kit's technology, as a chip floorplan would
  puts "=== abstract"
  read_lef $::env(VIEW_TECH_LEF)
  read_lef $::env(VIEW_LEF)
  set master [[ord::get_db] findMaster $::env(VIEW_TOP)]
  if {$master eq "NULL"} {
    error "the abstract holds no macro $::env(VIEW_TOP)"
  }
  foreach term [$master getMTerms] {
    puts [format "TERM %s %s" [$term getName] [$term getIoType]]
  }
} else {
  error "unknown step $step"
}
puts "=== end"
