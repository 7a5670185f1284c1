route-005: the changes after the freeze, routed in the frozen outline
====================================================================

route-005 is the first routed design of the RTL after the freeze: the core
reset seen through a level synchronizer on the APB side (R16), the pending
latent count with ``CTRL.COUNT_EACH`` (R18, R20), and the parameter banks as
circular buffers of records (R13). Each change and its reason stand in the
specification (section Changes after the freeze). The outline is the frozen
one, die 331.02 x 69.93 um and core 327.56 x 65.61 um, set as fixed figures in
``flow/config.mk``; the floorplan check holds it exactly. The flow carries the
hold fix of hold-001 (hold margin 8 ps, scan chains stitched in clock-tree
order).

``make final`` ran from an empty build folder in 3 minutes 49 seconds on
8 threads. Its RTL, constraints and flow scripts are those of commit 97b8f71,
which no later commit up to the sign-off's 9d20d60 changes. An earlier build
of the same inputs in another folder gave the same slacks and cell count.
The ECO stage found no violation and changed nothing::

    corner  setup WNS    setup TNS   hold WNS     hold TNS    slew     cap
    slow        13.89         0.00      25.87         0.00       0       0
    fast       164.67         0.00       8.83         0.00       0       0

Results
-------

=================================== ================== ==================
Figure                              route-004          route-005
=================================== ================== ==================
Synthesized cells (sign-off count)  51,549             55,549
Starting utilization                62.01%             64.56%
Global route                        no overflow        12 gcell edges on
                                                       M6 over the
                                                       adjusted capacity
                                                       by 12 tracks, none
                                                       short of tracks
Router DRC violations               0                  0
Setup WNS after routing (flow)      +12.0 ps           +13.9 ps
Hold WNS after routing (flow, FF)   +12.8 ps           +8.8 ps
Placed instances, no fill           67,738             65,896
Standard cells (no taps or fill)    64,396             62,554
Taps                                3,334              3,334
Hold buffers                        8,553 inserted,    2,528 inserted,
                                    8,541 kept         2,504 kept
Their area                          677.8 um2          212.7 um2
Their power at TT (sign-off)        1.23 mW            0.25 mW
Clock buffers and inverters         936                1,145
Clock gates                         not recorded       193
Register arrival spread             38.3 ps            37.7 ps
Spread at the 16 taps               6.4 ps             11.2 ps
Spread at the clock gates           115.6 ps           88.5 ps
Broadcast endpoints, worst setup    +176.1 ps          +161.2 ps
Hold-enable endpoints, worst setup  +103.9 ps          +108.0 ps
Array clock gates, worst setup      +214.0 ps          +210.8 ps
SLVT share of cells                 12.61%             11.55%
Cell area                           9,686.2 um2        9,806.7 um2
Wire length                         300,708 um         331,763 um
Scan chains                         24 of 476 to 477   24 of 504 to 505
Lockup latches                      7                  1
=================================== ================== ==================

The synthesized cells rose by 4,000, mostly in the circular parameter banks,
whose group-end flags and 19-bit record locations replace one end address
per group number. The starting utilization that the changed netlist gives in
the frozen outline is therefore 64.56% against the 62% that sized it; it
stays listed in ``signoff/pending`` (``starting_utilization``), since the
outline is frozen. Placement and routing closed with it: timing met at the
flow's last repair, and detailed routing ended with no violation.

Hold buffers fell from 8,541 to 2,504 with the fix of hold-001. By the
structural sort of ``scripts/report_hold_buffers.tcl``: 68 on scan hops, 17
from the scan input ports, 3 on hops between clocks, 524 on crossings, 521 on
SRAM inputs, 811 from input ports and 560 functional ones. Their power is
sign-off's per-instance figure at TT on the workload (signoff-005,
``power/instances.tsv``). The wire grew by 31 mm, about 10 mm from the scan
chains in clock-tree order (hold-001) and the rest from the larger netlist.

The hold register ``u_rans.hold`` sits at (132.0, 7.6) um, and its enables
keep +108.0 ps of setup at SS. hold-001 moved it to the spine in trial hold-6
and found that it does not pay: the worst enable slack fell to +84.4 ps, and
only three hold buffers hang on the register, on its scan hop.

The figures come from the flow's logs and from ``make reports`` on this
database (skew, endpoints, Vt share, utilization and latency), run by
``make signoff``. Slack at sign-off is in signoff-005.
