route-006: end queues and the cells of reduced drive, routed in the frozen outline
==================================================================================

route-006 is the design of release 1.1: the parameter banks' end queues
(area-001) and the synthesis and flow cell set with the cells of reduced
drive (area-003), in the frozen outline (die 331.02 x 69.93 um, core
327.56 x 65.61 um). ``make final`` ran from the synthesis of commit 0de396f
at 8 threads in 3 minutes 18 seconds. Commit b14a9be changed only how the end
queue's slot count is written; its synthesis gave the same netlist, so no
later stage was redone, and every later commit up to the sign-off changes
no input of the flow. The ECO stage found no violation and changed nothing::

    corner  setup WNS    setup TNS   hold WNS     hold TNS    slew     cap
    slow        14.09         0.00      24.92         0.00       0       0
    fast       158.92         0.00       4.07         0.00       0       0

Results
-------

=================================== ================== ==================
Figure                              route-005          route-006
=================================== ================== ==================
Registers (synthesis)               12,114             11,906
Synthesized cells (sign-off count)  55,549             56,992
Cells at the floorplan              55,570             57,093
Starting utilization                64.56%             61.18%
Global route                        12 gcell edges on  no edge over the
                                    M6 over the        adjusted capacity
                                    adjusted capacity
Router DRC violations               0                  0
Setup WNS after routing (flow)      +13.9 ps           +14.1 ps
Hold WNS after routing (flow, FF)   +8.8 ps            +4.1 ps
Placed instances, no fill           65,896             66,150
Standard cells (no taps or fill)    62,554             62,808
Taps                                3,334              3,334
Hold buffers kept                   2,504              1,258
Their area                          212.7 um2          84.3 um2
Clock buffers and inverters         1,145              1,116
Clock gates                         193                225
Register arrival spread             37.7 ps            27.3 ps
Spread at the 16 taps               11.2 ps            4.8 ps
Spread at the clock gates           88.5 ps            88.1 ps
Broadcast endpoints, worst setup    +161.2 ps          +187.8 ps
Hold-enable endpoints, worst setup  +108.0 ps          +163.9 ps
Array clock gates, worst setup      +210.8 ps          +199.3 ps
SLVT share of cells                 11.55%             12.63%
Cell area                           9,806.7 um2        8,899.7 um2
Wire length (sign-off)              331,763 um         301,808 um
Scan chains                         24 of 504 to 505   24 of 495 to 496
Lockup latches                      1                  1
=================================== ================== ==================

The cell area after routing fell by 907.0 um2 (9.2%) and the wire by 30 mm.
The hold buffers halved. Repair may now use the delay cells (``HB*xp*``),
which the old list barred with the other cells of reduced drive, and which
give more delay a cell than the buffers that it had to use before; that is
the likely cause, not measured cell by cell. Their split by ``scripts/report_hold_buffers.tcl``: 44 on
scan hops, 14 from the scan input ports, 2 on hops between clocks, 172 on
crossings, 457 on SRAM inputs, 504 from input ports and 65 functional ones.

Hold at the flow's FF corner fell from +8.8 to +4.1 ps on the hold margin of
8 ps that the flow repairs to; sign-off reads +5.7 ps (signoff-006). The new
paths through the end queue's full flag into the parameter SRAMs' enables
and ``param_ready`` keep +145.5 ps and more at SS (review case R35).

The figures come from the flow's logs, from ``make reports`` on this
database (skew, endpoints, Vt share, utilization and latency) and from
``scripts/report_hold_buffers.tcl``, as run by ``make signoff``. Slack at
sign-off is in signoff-006.
