# Check of the scan chains' first registers against the functional constraints
#
# The functional constraints time scan_in[0] against apb_pclk and the other scan inputs against clk, the clocks
# of their chains' first registers. Each chain is a list of members {instance root ...}, where root is the clock
# port that clocks the member. Stops with FLW 914 on a chain that starts otherwise.
proc check_chain_starts {chains} {
  set k 0
  foreach chain $chains {
    set root [lindex $chain 0 1]
    set expected [expr {$k == 0 ? "apb_pclk" : "clk"}]
    if {$root ne $expected} {
      utl::error FLW 914 "Chain $k starts with [[lindex $chain 0 0] getName], clocked by $root, where the constraints\
        time scan_in\[$k\] against $expected"
    }
    incr k
  }
  utl::info FLW 915 "Chain 0 starts with an apb_pclk register and chains 1 to [expr {$k - 1}] with clk registers"
}
