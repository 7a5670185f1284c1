eco-002: ECO 2, clear of STREAMS_DONE and the sticky flag OVERREAD
==================================================================

Release 1.6 makes two register changes in the metal and via layers of
release 1.5, from its spare cells: ``CTRL.CLEAR`` also clears
``STATUS.STREAMS_DONE``, and ``STATUS`` bit 5 becomes the sticky flag
``OVERREAD`` (``doc/interface.rst``, section Clear and the sticky flag;
the specification's section ECO 2). This is the first attempt, and it met
every target, so no second or third was made.

The change
----------

``make eco2`` checks that ``make`` rebuilt release 1.5's routed DEF byte for
byte (sha256 ``bd0f2df5...16eb``) and stops otherwise (``make
eco2-start-fault`` shows it stopping on a copy with one character changed).
It then runs ``eco/eco2.tcl`` on a copy of release 1.5's routed database in
the flow variant ``eco2``, and the flow's final report and GDS steps after
it. No synthesis, placement, clock tree or repair runs.

#. The script finds the terms by query from the registers' names: the keep
   and reset pins of the 16 ``STREAMS_DONE`` bits and of their clock gate's
   enable (all fed by OAI222 ``_29586_``, 7 keep and 10 reset pins), the
   counters' term of the core reset or ``CLEAR`` (OA21 ``_30059_``, through
   ``net6858`` and ``net7020``), the decoder's renormalize, ``valid_b`` and
   current-count nets, and the STATUS select beside ``COUNT_PENDING``. It
   stops if any of them does not have the structure that it expects.
#. It moves the keep pins onto ``net6858`` and the reset pins onto the spare
   BUFx6f of island ``middle_2``, driven from ``net7020``.
#. It takes the set term's NAND2 and NOR2 from gate island ``middle_g2``
   beside the decoder, and the AOI21, INV, ICGx1 and SDFHx1 of ``middle_2``
   for the enable and the flag. The clock gate hangs on the leaf of
   ``g_counter[4]``'s gate, with ``scan_en`` on SE.
#. It stitches the flop into chain 12 between ``u_param_buffer.next_data[25]``
   and ``next_data[27]``, the nearest pair of clk flops, and pads the scan
   path with one spare HB1xp67 of ``middle_2``: the flop is clocked about
   30 ps early, and the next flop's hold slack in the flow's estimate rose
   from 1.0 to 16.9 ps.
#. It ORs the flag into input C of bit 5's OR3 (``_29613_``, the input with
   the most setup slack) through the NOR2 of ``middle_g16`` and the NOR2 and
   INV of ``middle_g1``.
#. It refuses any cell that was added, moved or resized, takes the wires
   off the changed nets, routes them incrementally on M2 to M7 and refuses
   any router violation, open net or antenna.

============================== ============================================
Figure                         ECO 2
============================== ============================================
Spares used                    11 of 732 (``middle_2``: 6, ``middle_g1``: 2,
                               ``middle_g2``: 2, ``middle_g16``: 1)
Cells added, moved, removed,   0, 0, 0, 0 (sign-off's ``frozen`` figures)
resized
Nets rerouted                  18 whose pins changed, and ``_05540_``, an
                               SRAM output of P0 that the router moved onto
                               M5 while it cleared its own violations
New nets                       11 (``eco2_*``)
Wire of the changed nets       735.3 um (new nets 116.5 um)
Router violations              0 (5 in the first pass)
Run time of the stage          4 s on 8 threads, 30 s with the final steps
Layers changed                 V1 to V6, M2 to M7 (``make eco2-masks``)
============================== ============================================

Wires and timing
----------------

``make eco2-timing`` extracts the wires of release 1.5's database and of the
ECO's and reports the worst setup slack at SS (both grades) and hold slack at
FF through the driver of every changed net. The figures are the flow's
extraction; sign-off's follow below.

=========================== ======== =============== =============== ============
Net                         Wire um  Setup at 667 ps Setup at 741 ps Hold at FF
=========================== ======== =============== =============== ============
``net5827`` (STATUS select) 104.6    35.2 to 26.1    109.2 to 100.1  no hold path
``net7798`` (bit 5, C)      3.2      83.4 to 44.2    157.4 to 118.2  70.7 to 85.7
``_04104_`` (count bit 2)   42.1     117.8 to 42.5   191.8 to 116.5  39.4 to 62.8
``net6858`` (keep)          57.8     100.9 to 58.4   174.9 to 132.4  95.5 to 94.0
``net1974`` (renormalize)   104.1    61.7 to 54.0    135.7 to 128.0  86.7 to 88.9
``net7020`` (reset, clear)  34.0     63.6 to 57.6    137.6 to 131.6  79.8 to 79.6
``net602`` (``valid_b``)    11.1     111.4 to 104.1  185.4 to 178.1  75.1 to 76.4
``_05540_`` (moved)         34.1     194.9 to 194.9  268.9 to 268.9  195.6 to 195.8
``eco2_consume_low``        35.2     186.1           260.1           123.9
``eco2_overread_n``         42.2     359.9           433.9           18.9
``eco2_status5``            3.7      44.2            118.2           65.3
``eco2_streams_clear``      13.6     177.3           251.3           79.6
Worst of them                -        35.2 to 26.1    109.2 to 100.1  18.4 to 18.4
=========================== ======== =============== =============== ============

Sign-off
--------

``signoff run --record`` of both ECO configurations, on the database of
commit fd6f4f7 (``signoff/edec_eco2.toml`` at 741 ps and
``signoff/edec_eco2_1500.toml`` at 667 ps), gave ``SIGNOFF PASS`` with 31
checks each. ``frozen`` passed 15 of 15 items against release 1.5's routed
DEF: ports, pins, pin order, outline, base layers and clock tree unchanged
(the clock tree with the two spare cells of the flag excepted), no change
on V0, V7 to V9 and Pad, and on M1 only the M1 pads of the VIA12 cuts of the
27 nets that the change rewired, which ``[frozen]`` names with its reason.
``make eco2-masks`` compares the merged GDS layers and finds M1 unchanged.

================================== ================== ================== ==================
Figure                             Release 1.5        ECO 2, 741 ps      ECO 2, 667 ps
                                   (signoff-009)
================================== ================== ================== ==================
Setup slack at SS                  +86.5 / +12.5 ps   +86.5 ps           +12.5 ps
Hold slack at FF, every mode       +7.5 ps            +8.3 ps            +8.3 ps
Clock skew (sign-off)              35.7 ps            48.5 ps            48.5 ps
Power on the workload, TT          61.0 / 66.1 mW     61.0 mW            66.1 mW
IR drop, VDD / VSS                 0.84 / 0.81%       0.85 / 0.81%       0.93 / 0.90%
Cells added, moved, removed,       -                  0, 0, 0, 0         0, 0, 0, 0
resized
Nets rerouted (sign-off)           -                  30                 30
Placed cells, cell area            65,434, 9,115.9    65,434, 9,115.9    65,434, 9,115.9
                                   um2                um2                um2
Faults                             12 of 12           12 of 12           12 of 12
================================== ================== ================== ==================

The worst setup paths are release 1.5's (``u_compare`` into
``u_rans.product_high_a[14]`` at 667 ps), so the change took no slack from
them. The hold margin is 0.8 ps larger than release 1.5's; the path behind
that difference was not traced. The clock skew grew by
12.8 ps because the flag's flop, behind a spare clock gate that hangs on a
leaf ahead of the gated branches, is the earliest register of the tree
(R80); it stays under the 60 ps limit.

The bench (``eco/tb.patch``) passed all 12 runs on the patched RTL and on
both netlists (``gatesim``) at each grade, with the directed tests of the
change in the runs ``apb``, ``malformed`` and ``reset_core``. On release
1.5's RTL 9 of the 12 runs fail (``make eco2-bench-fault``). The ECO's own
fault ``eco2_clear_bit0_kept`` (the stage leaves bit 0 of
``STREAMS_DONE`` on the core reset's keep term) runs only with
``--release``: its gate-level runs of both netlists take about an hour. In a
first record attempt, which ran out of memory in its faults beside another
sign-off run and gave no verdict, the gate-level runs ``reset_apb``,
``reset_core`` and ``stress`` had already failed on the ECO's netlist with
the fault planted.

What failed or went unchecked
-----------------------------

- The project's own equivalence run gave no answer on the ECO's
  netlist, with or without the resets named: it pairs registers by name, and
  the spare flop and clock gate have no partner in the patched RTL (R77).
  Sign-off's ``equiv`` and ``rtl`` prove the netlist.
- The router moved ``_05540_``, whose pins the change did not touch, onto M5
  (R78). The stage now reports it, and it keeps its slack.
- After the change, the farthest APB register lies 27.7 um from a full
  island with a free flop and clock gate, over the 26 um of a new register
  bit's reach there (``make eco2-report-spares``, a note).
- ``make signoff`` and ``signoff run --release`` on a clean clone have not
  run yet for release 1.6.
