route-001: first routed design, with the H-tree trunk
=====================================================

``make final`` took the RTL of commit 266b2aa through synthesis, floorplan,
placement, clock tree, global and detailed routing and the GDS merge, with the
flow of commit 445bc9d, in 2 minutes 6 seconds on 8 threads. The flow is
deterministic: a second run in another build folder gave the same DEF.

Clock tree
----------

The first routed run used the tree builder's own tree from the clk port, with
the SRAM clock pins hung on the nearest ungated register leaf after the tree.
Three faults showed at sign-off (``signoff run --only timing,layout``):

- The SRAM pins and the 20 to 50 um of wire to them made their leaves late.
  The registers' arrivals spread over 67.1 ps, against 60 ps, and the leaf
  under O0 and O1 had a clock slew of 123 ps at TT, against the kit's 60 ps.
- The 193 clock gates sat 3 to 6 stages from the port, and their arrivals
  spread over 119 ps.
- A scan input in functional mode missed setup by 2.2 ps into an APB
  register. The bound on the crossing ignores the capture clock's latency,
  but the input's delay counted from the clk tree's mean arrival.

The H-tree of the specification replaced that tree. Its root and 30 branch
buffers (BUFx24 and BUFx16f) stand under the pin and on the row at
y = 12.69 um, every branch point but three within 0.1 um of its place (the
three beside O0 and O1 moved by 2.3 to 10.2 um), and every sink of clk moved to the tap of its part of the
strip. The trees behind the clock gates were built first, then the trees
below the taps, and the padding added BUFx12f buffers after the taps until
each tap's latest register came within 7.5 ps of the latest of all. The scan
inputs are now timed against apb_pclk in functional mode, since each chain
starts at APB registers.

Results
-------

The skew, endpoint, Vt and utilization figures come from ``make reports`` on
the routed database (extracted wires, slow corner). Slack comes from
sign-off (run signoff-001).

=================================== =====================================
Figure                              route-001
=================================== =====================================
Synthesized cells                   51,485
Placed instances, no fill           66,281 (63,018 cells, 3,255 taps,
                                    8 macros)
Fill cells                          58,607
Utilization after routing           67%
Setup WNS after placement (flow)    +24.5 ps
Clock buffers                       1,107
Hold buffers                        6,141 after the tree, 688 after global
                                    route (margin 20 ps)
Clock latency at the registers      312.1 to 346.6 ps
Register arrival spread             34.5 ps (34.7 ps with the SRAM pins)
Spread at the 16 taps               5.9 ps
Spread at the clock gates           81.1 ps, 7 to 11 stages from the port
Global route overflow               3 tracks on 3 gcell edges, each with
                                    free tracks, after repair
Router DRC violations               0
Broadcast endpoints, worst setup    +213.4 ps, arrivals over 326.2 ps
Hold-enable endpoints, worst setup  +138.1 ps, arrivals over 7.5 to
                                    163.6 ps by unit
SLVT share                          14.61% of cells (13.86% of area)
Starting utilization                62.01%
=================================== =====================================

The clock gates are not at one depth of the tree, as the specification
states: the trees behind them differ by up to 140 ps, so the tree builder
reaches them at different times to balance their registers. Padding every
gated tree to the slowest, tried on a copy, cost about 1,150 buffers and
100 ps of latency and still left 83 ps across the gates.
