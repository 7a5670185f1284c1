# The chain-start check must pass chains that start as the constraints time their scan inputs, and stop on a
# chain 1 that starts with an apb_pclk register (the APB registers spilling over from chain 0)
source flow/scan_chain_starts.tcl

proc apb_flop {method} {
  return "u_apb_regs.request_data\[3\]"
}
proc core_flop {method} {
  return "g_column\[0\].u_column.base_line\[7\]"
}

set good [list [list {apb_flop apb_pclk}] [list {core_flop clk}] [list {core_flop clk}]]
set bad [list [list {apb_flop apb_pclk}] [list {apb_flop apb_pclk}] [list {core_flop clk}]]

if {[catch {check_chain_starts $good} message]} {
  puts "CHAIN START CHECK FAIL: good chains refused: $message"
  exit 1
}
if {![catch {check_chain_starts $bad} message]} {
  puts "FAULT NOT CAUGHT: the chain-start check passed a chain 1 that starts with an apb_pclk register"
  exit 1
}
if {![string match "*FLW-0914*" $message]} {
  puts "FAULT NOT CAUGHT: the chain-start check failed for another cause: $message"
  exit 1
}
puts "Fault caught: chain 1 starting with an apb_pclk register ($message)"
exit 0
