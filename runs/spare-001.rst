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

A whole ``signoff run signoff/edec_1500.toml -j 8`` followed (not
``--record``, out to ``build/signoff/spare-001-edec_1500``, 29 min). Every
check passed but the record, which compares the figures with the last
recorded run (signoff-008) and found the wire 2.5% shorter, outside its 2%
band; a ``--record`` run would take the new figure::

    PASS  lvs          7 of 7 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  drc          3 of 3 items passed, 991 s
    PASS  power        4 of 4 items passed, 1050 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 482 s
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 3.1186e+05, recorded as 3.1986e+05 (within 6.4e+03)
    SIGNOFF FAIL edec_1500 (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off at 667 ps
     - signoff-008
     - Attempt 1
     - Change
   * - Setup WNS (func, SS)
     - +9.9 ps
     - +6.0 ps
     - -3.9 ps
   * - Hold WNS (every mode, FF)
     - +6.5 ps
     - +8.2 ps
     - +1.7 ps
   * - Workload power at TT
     - 66.4 mW
     - 66.6 mW
     - +0.2 mW (leakage 1.17 mW)
   * - Static IR drop, worst rail
     - 6.3 mV (0.90%)
     - 7.8 mV (1.12%)
     - +0.22 points
   * - Clock skew (sign-off)
     - 35.1 ps
     - 35.7 ps
     - +0.6 ps
   * - Wire length
     - 319,860 um
     - 311,863 um
     - -2.5%

The 741 ps configuration was not run on this database.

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
to take these up. The recorded sign-off of both grades on the final database, the release
record and the hand-off section on the spares are not made yet.
