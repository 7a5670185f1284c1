spare-002: spare islands, attempt 2
===================================

Attempt 2 of the spare plan (specification, section Spare cells) takes up
the review's findings on attempt 1 (R63, R64, R67 to R71 in
``doc/design_review.rst``). The flow, commit 2b65317, places 74 islands in
the floorplan stage (``flow/spares.tcl``): 32 full islands of 17 cells, 38
gate islands of 4 cells and 4 delay islands of 9 cells, 732 cells and
62.7 um2 in all. The RTL, the constraints and every other setting are
those of release 1.4. The flow ran to GDS at 667 ps with 8 threads (routed
DEF sha256
``bd0f2df52bb21a967e8673f8e0a1dee2f970d7d91ee249da77258b5487b516eb``).
This database is release 1.5's.

What changed from attempt 1
---------------------------

- The NOR2 of the mix is the x1 size (R68).
- Each column takes three places along its slice: two full islands, at the
  lower and upper place, and a gate island between them. The west end and
  the middle keep one full island for each half column of open area.
- Gate islands (TIELOx1, NAND2xp5, NOR2x1, INVx1) are added wherever a
  point outside the macros and keep-outs lies farther than 20 um from an
  island in the columns and the west end, 18 um in the middle, and 13 um
  in the box of the APB registers (R63, R64).
- A delay island (TIELOx1 and eight HB1xp67) stands at each pair of facing
  SRAM address buses (R67).
- The band of 2.7 um under the north macros' halos is kept out (R71).
- ``make report-spare-reach`` gives each of the 12,721 timing endpoints its
  reach from its own driver and slack (R63, R70); ``make report-spares``
  counts the delay cells at each address bus; the scan check and the scan
  shift simulation take a used spare flop onto the chains (R69).

Trials judged before this one
-----------------------------

Two layouts of attempt 2 were run to the end and read before this one; they
were not kept.

- With the gate island at the lowest of a column's three places (the full
  islands at the middle and the top), the registers at the foot of five
  columns lay 39.1 to 39.9 um from a full island, over the columns' 39 um,
  and ``make report-spares`` failed. The clock-tree stage's repair, facing a
  miss of 1.1 ps, resized 25,353 cells, 13,729 of them to another threshold,
  and the routed design had 27.21% SLVT cells, over the 25% limit (R74).
- With the gate island in the middle of each column and no delay islands,
  the spare report passed and SLVT was 16.19%, but a rule that every
  endpoint lie within its unit's lower-quartile reach of an island failed
  in the APB registers, whose lower-quartile slack came out at 43 ps (reach
  7 um), and in the output buffer by 2.4 um. The reach rule was then set as
  a share of each unit's endpoints within their own reach (at least 75% at
  667 ps and 99% at 741 ps), which the specification gives, and the delay
  islands were added.

Results
-------

Every spare check passes on the routed database:

- ``make report-spares``: every island complete, fixed where the floorplan
  put it, inputs on its tie cell and outputs open; every column has its two
  full islands and a gate island; every unit's registers lie within its
  reach of a full island (farthest: parameter buffer 30.4 of 43 um,
  bitstream buffer 32.2 of 43, columns 25.5 to 28.6 of 39, APB registers
  24.2 of 26); 8 delay cells within 20 um of every north macro's address
  pins and 12 of the output macros'.
- ``make report-spare-reach``: 11,999 of 12,721 endpoints (94.3%) have an
  island with gates within their own reach at 667 ps, 675 fall short and 47
  take no gate; at 741 ps 12,720 (99.99%). The lowest unit shares at
  667 ps are column 7 (90.5%) and column 4 (90.9%).
- ``make report-utilization``: starting utilization 62.00% (62.005%).
- ``make report-vt``: 11,007 SLVT cells of 65,434, 16.82%.
- ``make check-floorplan``: 24 chains of 495 to 496 flops, 11,902 flops,
  no used spare, 32 unused spare flops outside them; ``make scan-shift``
  passes.
- ``make equiv`` and ``make early`` (both grades) pass.
- ``make report-scan-enable``: ``scan_en`` settles 1,442 ps before the
  capture edge at SS (limit 2,000), ``test_mode`` 951 ps.

Global routing left one gcell edge one track over its adjusted capacity,
with free tracks and no area of the die over 100%; detailed routing ended
with no violation after 8 iterations.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4
     - Attempt 1
     - Attempt 2
   * - Spares
     - none
     - 33 islands, 561 cells, 51.5 um2
     - 74 islands, 732 cells, 62.7 um2
   * - Starting utilization
     - 61.71%
     - 61.95%
     - 62.00%
   * - Placed cells (no taps or fill)
     - 64,822
     - 65,665
     - 65,434
   * - Cell area, routed (um2)
     - 9,085.1
     - 9,151.8
     - 9,115.9
   * - SLVT share of cells, routed
     - 15.93%
     - 17.74%
     - 16.82%
   * - Setup WNS at 667 ps, placement (flow)
     - +24.7 ps
     - +14.3 ps
     - +12.0 ps
   * - Setup WNS at 667 ps, global route (flow)
     - not recorded
     - -9.7 ps
     - +8.0 ps
   * - Setup WNS at 667 ps, routed (flow)
     - +2.9 ps
     - +0.6 ps
     - +5.8 ps
   * - Hold WNS at FF, routed (flow, 8 ps margin)
     - +8.0 ps
     - +8.3 ps
     - +10.0 ps
   * - ``scan_en`` settling before the capture edge at SS
     - 1,657 ps
     - 1,837 ps
     - 1,442 ps

Sign-off
--------

Both configurations then ran whole with ``--record`` on this database
(``runs/signoff-009.rst``), each with ``SIGNOFF PASS``, faults 12 of 12 and
every goal met:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off
     - Release 1.4 (signoff-008)
     - Attempt 1 (not recorded)
     - Attempt 2 (signoff-009)
   * - Setup WNS at 741 ps (func, SS)
     - +83.9 ps
     - not run
     - +86.5 ps
   * - Setup WNS at 667 ps (func, SS)
     - +9.9 ps
     - +6.0 ps
     - +12.5 ps
   * - Hold WNS (every mode, FF)
     - +6.5 ps
     - +8.2 ps
     - +7.5 ps
   * - Workload power at TT, 741 ps
     - 61.3 mW
     - not run
     - 61.0 mW
   * - Workload power at TT, 667 ps
     - 66.4 mW
     - 66.6 mW
     - 66.1 mW
   * - Static IR drop, worst rail, 667 ps
     - 0.90%
     - 1.12%
     - 0.93%
   * - Clock skew (sign-off)
     - 35.1 ps
     - 35.7 ps
     - 35.7 ps
   * - Wire length
     - 319,860 um
     - 311,863 um
     - 314,148 um

The islands cost setup at placement (+12.0 ps against release 1.4's
+24.7 ps), which the repairs made up: after routing, sign-off reads 2.6 ps
more at 667 ps than release 1.4, and the share of SLVT cells rose by 0.9
points. The spares draw leakage only.


The picture ``runs/edec_spares.png`` (``make picture-spares``) shows the
islands on the routed layout: full islands in green, labelled by zone (c3.0
is column 3's first, w the west end, m the middle), gate islands in yellow,
unlabelled, and delay islands in a third colour, labelled with a d.
