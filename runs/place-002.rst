place-002: placement with setup repair
======================================

This is the current placement of the full RTL: 45,437 synthesized cells
(10,029 flops, 12.5% SLVT), of which 10,023 flops are swapped for scan flops
and stitched into 24 chains of 417 or 418 flops, with five lockup latches.
The core is 314.3 x 62.9 um at 62.07% starting utilization.

Diagnosis
---------

The stock placement stage runs only ``repair_design`` and leaves setup to
the clock tree stage. After it, 121 endpoints failed setup at the slow
corner, all in the multipliers of the column evaluators and the front end::

    Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     | Viol
       0 |       0 |       0 |        0 | ... |  -92.328 |    -1749.6 |  121

Fix
---

``flow/place_repair.tcl`` runs ``repair_timing -setup`` after
``repair_design`` (hook ``POST_RESIZE_TCL``). It resized 8,801 cells, most
of them to another threshold flavour, rebuilt 122 cones and replaced 712
buffers by 352; the cell area fell by 0.1%.

Results
-------

=============================== ============== ==============
Figure                          Before repair  After repair
=============================== ============== ==============
Setup WNS, slow corner          -92.3 ps       +14.0 ps
Setup TNS                       -1,749.6 ps    0
Failing endpoints               121            0
Hold WNS, fast corner           not measured   -1.7 ps
Placed cells                    about 48,300   47,937
Cell area                       about 7,540    7,531 um2
SLVT share of placed cells      not measured   11.6%
=============================== ============== ==============

The worst remaining paths run into
``u_front_end.partial_high_4[2][24]`` (+14.0 ps) and into the evaluators'
``low_partial`` and ``high_partial`` registers of columns 0, 1, 4, 5 and 6
(+15 to +19 ps). The hold figure is with ideal clocks on a scan input and is
left to the repair after the clock tree. Slack rests on placement parasitics,
ideal clocks and typical-only SRAM views, so it is an estimate.
``make check-floorplan`` passes every check, and ``make early`` ends with
SIGNOFF PARTIAL (lock, placement, constrained, exceptions and sdc pass).
