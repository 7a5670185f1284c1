route-003: ECO stage and the scan inputs timed on clk in the flow
=================================================================

Two changes to the flow, with the RTL of commit 266b2aa:

- An ECO stage (``flow/eco.tcl``) runs after detailed routing and before the
  fill cells. It extracts the routed wires, reads them at both corners and
  reports setup, hold, slew and capacitance. With nothing failing it leaves
  the database as it is, which it checks by comparing the DEF written before
  and after. Otherwise it repairs, legalizes only the new and changed cells,
  reroutes the touched nets, and keeps the result only if fewer ends fail.
- On route-002 the stage found 17 hold misses under the flow's constraints,
  all from ``scan_in`` into the scan inputs of clk registers (-68.5 ps at
  FF), which no repair could mend: the flow timed the scan inputs against
  apb_pclk, and the bound on the crossing left them 8 to 38 ps of setup. The
  flow's constraints (``edec_flow.sdc``) now time the scan inputs against clk,
  as shift mode does, and leave their setup into the APB registers to the scan
  modes. The mode constraints are unchanged. Taking the hold check out of the
  flow instead, tried on a copy, made shift and capture miss hold by 35.2 ps
  at sign-off on the same 17 ends.

On scratch copies with violations made on purpose, the stage closed a clock
cut to 715 ps (setup -12.6 ps to +0.1 ps, 2 cells added, 139 nets rerouted),
a hold uncertainty raised to 30 ps (-7.5 ps to +1.8 ps at FF, with 2 setup
ends left at -2.6 ps) and a transition limit of 100 ps (29,061 to 14 pins),
each routed with no violation.

``make final`` took 2 minutes on 8 threads. On this design the ECO stage
reports no violation (setup +7.9 ps at SS, hold +15.6 ps at FF) and changes
nothing.

Results
-------

=================================== ================== ==================
Figure                              route-002          route-003
=================================== ================== ==================
Global route overflow               none               none
Router DRC violations               0                  0
ECO stage                           (none)             no violation
Setup WNS after placement (flow)    +10.3 ps           +1.1 ps
Setup WNS after routing (flow)      +5.1 ps            +7.9 ps
Placed instances, no fill           68,005             67,411
Standard cells (no taps or fill)    64,663             64,069
Hold buffers (margin 20 ps)         9,081              8,351
Clock buffers                       985                936
Register arrival spread             37.7 ps            35.2 ps
Spread at the 16 taps               7.7 ps             7.5 ps
Spread at the clock gates           128.7 ps           115.9 ps
Broadcast endpoints, worst setup    +189.7 ps          +193.1 ps
Hold-enable endpoints, worst setup  +117.3 ps          +107.4 ps
Array clock gates, worst setup      +244.8 ps          +210.7 ps
SLVT share of cells                 12.89%             11.64%
Starting utilization                62.01%             62.01%
=================================== ================== ==================

The register spread of 35.2 ps counts the SRAM clock pins (33.1 ps over the
registers alone). The hold register stays in the west end (x = 46.9 um). The
worst hold-enable endpoint is a bypass gate of the parameter buffer, and the
worst other end of the hold register an SRAM address pin (+97.6 ps).
