route-004: the scan inputs' hold timed in both views
====================================================

signoff-003 passed, but its worst hold path at FF ran from ``scan_in[18]``
into the scan input of an APB register with +1.9 ps. Functional mode times
the idle scan inputs against apb_pclk, while the flow of route-003 timed them
against clk alone, as shift mode does, so it never padded that path in
functional mode's terms. The flow's constraints now add the apb_pclk view of
the scan inputs for hold, and leave out that view's hold into clk registers,
which shift mode's clk view covers (commit ba0cfef). The mode constraints are
unchanged.

``make final`` took 2 minutes on 6 threads, and a second run in another
build folder gave the same DEF. The ECO stage found no violation (setup
+12.1 ps at SS, hold +12.8 ps at FF) and changed nothing.

Results
-------

=================================== ================== ==================
Figure                              route-003          route-004
=================================== ================== ==================
Global route overflow               none               none
Router DRC violations               0                  0
Setup WNS after routing (flow)      +7.9 ps            +12.0 ps
Placed instances, no fill           67,411             67,738
Standard cells (no taps or fill)    64,069             64,396
Hold buffers (margin 20 ps)         8,351              8,553
Clock buffers                       936                936
Register arrival spread             35.2 ps            38.3 ps
Spread at the 16 taps               7.5 ps             6.4 ps
Spread at the clock gates           115.9 ps           115.6 ps
Broadcast endpoints, worst setup    +193.1 ps          +176.1 ps
Hold-enable endpoints, worst setup  +107.4 ps          +103.9 ps
Array clock gates, worst setup      +210.7 ps          +214.0 ps
SLVT share of cells                 11.64%             12.61%
Starting utilization                62.01%             62.01%
=================================== ================== ==================

The register spread counts the SRAM clock pins (37.0 ps over the registers
alone). Slack at sign-off is in signoff-004.
