# Kunzum-EDEC constraints common to all modes

# Mode settings
# The core clock's functional period (ps) is the grade's: the flow sets EDEC_CLK_PERIOD_PS once (flow/period.mk),
# and each sign-off configuration sets it in its func mode, 741 ps (1.35 GHz) or 667 ps (1.5 GHz). The scan modes
# run at the tester's 100 MHz in either grade.
if {$edec_mode eq "func"} {
  if {![info exists ::env(EDEC_CLK_PERIOD_PS)] || ![string is double -strict $::env(EDEC_CLK_PERIOD_PS)]} {
    error "EDEC_CLK_PERIOD_PS (the core clock period in ps) is not set"
  }
  set clk_period $::env(EDEC_CLK_PERIOD_PS)
} else {
  set clk_period 10000
}
set apb_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# Mode pins
if {[info exists edec_flow] && $edec_flow} {
  # The place and route flow leaves both test controls free, so that the scan and test-mode paths
  # get their slew, setup and hold repaired beside the functional ones
} elseif {$edec_mode eq "func"} {
  # Functional mode holds both test controls low
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$edec_mode eq "shift"} {
  # Shift mode bypasses the reset synchronizers and SRAM outputs and shifts the chains
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Capture mode keeps the test bypasses and clocks the functional paths once
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays are derated by 10% each way.
foreach macro {fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Outside drivers and loads
# The timing models leave the driver out, since a model would count it into every arc
if {![info exists edec_model] || !$edec_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port groups
set param_in [get_ports {param_valid param_data[*] param_last}]
set param_out [get_ports param_ready]
set latent_in [get_ports latent_ready]
set latent_out [get_ports {latent_valid latent_data[*] latent_last}]
set bs_in [get_ports {bs_tvalid bs_tdata[*] bs_tlast}]
set bs_out [get_ports bs_tready]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_apb [at_mean_arrival apb_pclk]

if {$edec_mode eq "func"} {
  # clk: parameter link and latent output
  set_input_delay {*}$at_clk -max 296 [concat $param_in $latent_in]
  set_input_delay {*}$at_clk -min 0 [concat $param_in $latent_in]
  set_output_delay {*}$at_clk -max 296 [concat $param_out $latent_out]
  set_output_delay {*}$at_clk -min 0 [concat $param_out $latent_out]

  # clk: bitstream stream
  set_input_delay {*}$at_clk -max 408 $bs_in
  set_input_delay {*}$at_clk -min 0 $bs_in
  set_output_delay {*}$at_clk -max 408 $bs_out
  set_output_delay {*}$at_clk -min 0 $bs_out

  # Scan ports, idle in this mode, where scan_en is held at 0; the scan flops' SI pins still time their inputs.
  # Each scan input is timed against the clock of the first register of its chain: scan_in[0] against apb_pclk,
  # since chain 0 starts with the APB registers, and the others against clk (the scan stage, flow/scan_stitch.tcl,
  # stops if the chains start otherwise). Timed against the other clock, the crossing's bound would count the
  # input from that clock's tree latency and leave out the capturing register's.
  if {[info exists edec_flow] && $edec_flow} {
    # The flow times them against clk, as the scan modes do, so that their hold into the clk registers is
    # repaired against the clock that shift mode uses. Their setup into the APB registers is timed by the
    # scan modes at the tester's period, so the flow leaves it out. Their hold into the APB registers is
    # also timed against apb_pclk, as this mode does, and that view's hold into clk registers, which the
    # crossing's bound leaves unchecked here, is left out.
    set_input_delay {*}$at_clk -max 296 $scan_in
    set_input_delay {*}$at_clk -min 0 $scan_in
    set_input_delay {*}$at_apb -min 0 -add_delay $scan_in
    set_false_path -setup -from $scan_in -to [get_clocks apb_pclk]
    set_false_path -hold -from [get_clocks apb_pclk] -through $scan_in -to [get_clocks clk]
  } else {
    set scan_in_apb [get_ports {scan_in[0]}]
    set scan_in_clk [get_ports [lmap k {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23} {format {scan_in[%d]} $k}]]
    set_input_delay {*}$at_apb -max 296 $scan_in_apb
    set_input_delay {*}$at_apb -min 0 $scan_in_apb
    set_input_delay {*}$at_clk -max 296 $scan_in_clk
    set_input_delay {*}$at_clk -min 0 $scan_in_clk
  }
  set_output_delay {*}$at_clk -max 296 $scan_out
  set_output_delay {*}$at_clk -min 0 $scan_out

  # apb_pclk: APB
  set_input_delay {*}$at_apb -max 5000 $apb_in
  set_input_delay {*}$at_apb -min 0 $apb_in
  set_output_delay {*}$at_apb -max 5000 $apb_out
  set_output_delay {*}$at_apb -min 0 $apb_out

  # APB registers cross to clk and back by request and acknowledge handshakes through two-flop
  # synchronizers. The held data must settle within one clk cycle, so every path between the two clocks
  # is bounded to the clk period without clock latency, and hold is not checked across them.
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks apb_pclk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks apb_pclk]

  # The flow keeps hold on the crossings, since the test modes clock both domains in step
  if {![info exists edec_flow] || !$edec_flow} {
    set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
  }
} else {
  # clk: every functional and scan port, from the tester
  set clk_tester_in [concat $param_in $latent_in $bs_in $scan_in]
  set clk_tester_out [concat $param_out $latent_out $bs_out $scan_out]
  set_input_delay {*}$at_clk -max 2500 $clk_tester_in
  set_input_delay {*}$at_clk -min 0 $clk_tester_in
  set_output_delay {*}$at_clk -max 2500 $clk_tester_out
  set_output_delay {*}$at_clk -min 0 $clk_tester_out

  # apb_pclk: APB, from the tester
  set_input_delay {*}$at_apb -max 5000 $apb_in
  set_input_delay {*}$at_apb -min 0 $apb_in
  set_output_delay {*}$at_apb -max 5000 $apb_out
  set_output_delay {*}$at_apb -min 0 $apb_out
}

# Resets
# rst_n and apb_presetn are asserted asynchronously and released through synchronizers, which test mode
# bypasses. In every mode their paths (to the synchronizers' clear pins, on through the clear arc, and in
# test mode to the registers' reset logic) are bounded to one period of their own clock, and the tester
# holds them steady for at least that long around each clock edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# The handshake outputs are ANDed with their domain's reset synchronizer output, which falls at once
# when the reset is asserted. The port must see that fall within the cycle, inside its output budget.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [concat $param_out $bs_out [get_ports latent_valid]]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn] -to [get_ports apb_pready]
