eco-001: ECO 1, scan outputs held at zero
=========================================

In functional mode the routed design of release 1.1 showed each chain's
last scan element at ``scan_out``. No reset clears those flops, so a
four-state simulation of the chip read all 24 outputs unknown after reset,
and they toggled with the datapath at up to the core clock on the wires
that leave the west edge. The RTL ties ``scan_out`` to zero, because the
chains are stitched after placement. ECO 1 makes the routed netlist agree
with it: an AND of the chain's last element and ``test_mode`` now drives
each port buffer of ``scan_out``.

The change
----------

``make eco`` runs on the routed database of release 1.1 (route-006,
rebuilt by ``make`` with its DEF byte for byte the same, sha256
``2cc2d235...94bf3d8f``) and writes its own flow variant, ``eco1``, beside
it. No synthesis and no placement run again.

#. ``eco/scan_out_gates.tcl`` copies the database, finds each scan output's
   port buffer and the net that feeds it, and looks for the nearest sites
   beside the buffer that hold only fill. It removes that fill, places an
   ``AND2x2_ASAP7_75t_L`` there in the row's orientation, and connects its
   A input to the chain's net, its B input to ``test_mode`` behind the
   port's input buffer, and its output to the port buffer. With every start
   cell locked it legalizes, refuses any cell that moved, takes the wires
   off the changed nets, routes them incrementally and refuses any router
   violation, open net or antenna.
#. The repair stage of the flow (``flow/eco.tcl``) then extracts the wires
   and reports setup, hold, slew and capacitance at both corners. It found
   no failure, so it added nothing and left the design as it was.
#. The flow's fill, final report and GDS steps fill the sites that the gates
   left free and write the database, DEF, SPEF, netlist and GDS of the
   variant. The frozen results are left untouched.

The gates stand beside their port buffers rather than at the pins, because
sign-off requires a buffer between each port and its logic, and because the
bitstream SRAM B0 fills the west edge beside the scan pins. The flow had
placed the port buffers south and east of B0, 2 to 28 um in from the edge.

============================== ============================================
Figure                         ECO 1
============================== ============================================
Cells added                    24 (``scan_out_0_gate`` to ``scan_out_23_gate``)
Cells moved, removed, resized  0, 0, 0 (sign-off's ``frozen`` figures)
Fill removed, fill added       16 and 11 (8 gates went into empty sites)
Gate to port buffer            0.35 to 8.02 um
Gate to pin                    16.0 to 30.0 um
Nets rerouted                  25 (24 chain ends and ``test_mode``), and
                               one more that the router moved (``net1108``)
New nets                       24 (``scan_out_*_gated``)
Router violations              0
Run time                       31 s on 4 threads
============================== ============================================

Sign-off's ``frozen`` check compares the ECO's DEF with release 1.1's and
counts 50 nets rerouted: the 25 whose pins changed, the 24 new ones and
``net1108``, a broadcast net whose wire the router moved while routing its
neighbours.

Results
-------

``signoff run signoff/edec_eco1.toml --record`` took its files from the
ECO's database and gave ``SIGNOFF PASS`` with both goals and its ``frozen``
check passing (ports, pins, pin order, outline, clock tree, placement and
logic kept, M8 and M9 unchanged, only the logic of ``scan_out*`` excepted).
Its ``equiv`` check no longer lists ``scan_out`` as inserted, so it proved
the scan outputs equal to the RTL's zero with ``test_mode`` and ``scan_en``
low.

==================================== ================ ================
Figure                               Release 1.1      ECO 1
                                     (signoff-006)    (eco-001)
==================================== ================ ================
Setup slack, SS (func)               +18.34 ps        +18.34 ps
Hold slack, FF (shift and capture)   +5.65 ps         +5.65 ps
Hold slack, FF (func)                +9.02 ps         +9.02 ps
Cell area                            8,899.7 um2      8,901.8 um2
Placed cells                         62,808           62,832
Power on the workload, TT            82.95 mW         82.93 mW
Static IR drop, VDD and VSS          1.42%, 1.12%     1.42%, 1.12%
Router and DRC violations            0 and 0          0 and 0
Wire length                          301,808 um       301,877 um
==================================== ================ ================

Lines of the report (``build/signoff/edec_eco1``)::

    PASS  frozen       10 of 10 items passed, 223 s
            note: logic: frozen.except allows 24 changes
    PASS  equiv        6 of 6 items passed, 273 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  slack        63 of 63 items passed, 186 s
    PASS  ir           2 of 2 items passed, 793 s
    PASS  faults       12 of 12 items passed, 365 s
    SIGNOFF PASS edec_eco1: 31 passed; not applicable: antenna, levels, record

Its ``report.json`` gives ``cells_added`` 24, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, and ``nets_rerouted`` 50. The
``record`` check wrote the 16 figures of ``edec_eco1`` into
``runs/signoff.csv``, so it had nothing to compare in this run.

The project's own runs on the ECO's netlist:

- ``make eco-reset-sim``: the reset simulation with ``eco/reset_sim_scan_out.patch``
  applied to a copy, which counts ``scan_out`` among the outputs that must
  be known and requires it to read 0 at every change and in every core
  cycle from the first. It passes on the RTL and on the ECO's netlist
  (``scan_out      0 while test_mode is 0      0  000000``), and
  ``make eco-reset-sim-fault`` shows it failing on release 1.1's netlist
  (``FAIL  0.741 ns: scan_out is xxxxxxxxxxxxxxxxxxxxxxxx``, 820 faults).
- ``make eco-scan-shift``: every one of the 24 chains shifts through its
  gate (``SCAN SHIFT PASS: 24 chains of 495 to 496 flops``).
- ``make eco-equiv``: the whole netlist, scan outputs included, proved equal
  to the RTL with ``test_mode`` and ``scan_en`` at 0 (``EQUIVALENT``, 12 s);
  ``make eco-equiv-fault`` finds release 1.1's netlist ``NOT-EQUIVALENT``.
- ``make eco-views`` and ``make eco-views-check``: the views of the ECO's
  database, committed in ``views/eco1/``, pass all their checks.
- ``make eco-reports``: skew 27.3 ps, broadcast endpoints +187.8 ps,
  hold-enable endpoints +163.4 ps, SLVT 12.63% of cells, starting
  utilization 61.18%, latency 20 cycles.
- Sign-off's fault ``eco_chain_ungated`` plants a copy of the ECO script
  that leaves chain 5 ungated, rebuilds the ECO, and requires
  ``make eco-reset-sim`` to fail.

Not checked
-----------

The scan outputs in the scan modes are checked by the shift simulation
alone, since the equivalence proofs compare the functional mode. The
patched reset simulation asserts both resets together, once, and checks
``scan_out`` in every core cycle before, during and after them; the runs
with one reset alone are not made with the patch, because the other outputs
of the other domain are unknown there by design. The first sample of
``scan_out`` is taken at the first falling clock edge (0.741 ns). The router
moved one net that the ECO did not touch (``net1108``); sign-off's timing
of the whole design covers it.
