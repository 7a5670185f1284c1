spare-001: spare islands, attempt 1
===================================

Attempt 1 of the spare plan (specification, section Spare cells) adds 33
islands of 17 cells, 561 cells and 51.5 um2 in all, in the floorplan stage
(``flow/spares.tcl``, commit 004f3fd). The RTL, the constraints and every
other setting are those of release 1.4. The flow ran to GDS at 667 ps with 8
threads in 170 s (routed DEF sha256
``a683e7db4c28a0ed91f2fec8dbc8c825ce69d95282d90a830a333ba73270d37e``).

The islands stand in every column's slice (two each), the west end (three)
and the middle of the strip (ten), clear of the halos, the output channel,
the edge band and the trunk band. ``runs/edec_spares.png`` shows them on
the routed layout, labelled by zone (c3.0 is column 3's first island, w the
west end, m the middle).

Results
-------

``make report-spares`` on the routed database passes: every island is
complete, fixed where the floorplan put it, with its inputs on its tie cell
and its outputs open, and every unit's registers lie within its reach of a
complete island (farthest: parameter buffer 31.1 of 43 um, output buffer
26.9 of 43, APB registers 23.9 of 26, columns 22.5 to 25.7 of 39). The
scan check reads 24 chains of 495 to 496 flops with the 33 spare flops
outside them. The routed netlist is equivalent to the RTL (``make equiv``),
and ``make early`` passes for both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4
     - Attempt 1
     - Change
   * - Starting utilization
     - 61.71%
     - 61.95%
     - +0.24 points
   * - Placed cells (no taps or fill)
     - 64,822
     - 65,665
     - +843 (561 spares)
   * - Cell area, routed (um2)
     - 9,085.1
     - 9,151.8
     - +66.7 (51.5 spares)
   * - SLVT share of cells, routed
     - 15.93%
     - 17.74%
     - +1.81 points
   * - Setup WNS at 667 ps, placement (flow)
     - +24.7 ps
     - +14.3 ps
     - -10.4 ps
   * - Setup WNS at 667 ps, routed (flow)
     - +2.9 ps
     - +0.6 ps
     - -2.3 ps
   * - Hold WNS at FF, routed (flow, 8 ps margin)
     - +8.0 ps
     - +8.3 ps
     - +0.3 ps
   * - Setup WNS at 667 ps, sign-off's timing
     - +9.9 ps
     - +6.0 ps
     - -3.9 ps
   * - Hold WNS, sign-off's timing, every mode and corner
     - +6.5 ps
     - +8.2 ps
     - +1.7 ps
   * - ``scan_en`` settling before the capture edge at SS
     - 1,657 ps
     - 1,837 ps
     - +180 ps (limit 2,000)

The release 1.4 figures are those of speed-001's placement C and of
signoff-008. The flow's figures at 667 ps come from its own extraction.
Sign-off's timing comes from its layout checks (``make layout-checks``:
``signoff run signoff/edec_1500.toml --only lock,sdc,constrained,exceptions,macros,grid,routing,slack``),
which passed on this database::

    figures: wire_length_um=3.1186e+05 period_ns=0.667 setup_slack_ns=0.00596 hold_slack_ns=0.008216
    SIGNOFF PARTIAL edec_1500 (not signed off): 8 passed

Setup at 741 ps, power and IR drop come from a whole sign-off run only,
which is not part of this record.

The islands cost 10.4 ps of setup margin at placement. The repairs made up
most of it by sizing, at 1.8 points more SLVT cells, and sign-off reads
+6.0 ps at 667 ps after routing, 3.9 ps less than release 1.4. The settling
time of ``scan_en`` grew by 180 ps to 1,837 ps, 163 ps inside the 2 ns that
the tester gives.

Open after attempt 1
--------------------

The review of the plan (R63 to R73 in ``doc/design_review.rst``) found that
the reach rests on a driver four to six times stronger than the median
driver of a register's data net, that a NOR2xp33 in the mix reaches less
than the NAND2 on which the reach rests, that the hold kind does not serve
an SRAM bus, that a used spare flop is left out of scan, and that nine
column islands sit in the busy band under the north macros. Attempt 2 is
to take these up. The release record, the sign-off of both grades on the
final database and the hand-off section on the spares are not made yet.
