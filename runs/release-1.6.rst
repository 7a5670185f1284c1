release-1.6: Kunzum-EDEC release 1.6, first release run
=======================================================

Release 1.6 is release 1.5's base layers with ECO 2, a functional change
made in the metal and via layers alone from release 1.5's spare cells
(``CTRL.CLEAR`` also clears ``STATUS.STREAMS_DONE``, and ``STATUS`` bit 5 is
the sticky flag ``OVERREAD``), to be signed off in both grades, 1.35 GHz
(741 ps) and 1.5 GHz (667 ps), on the base and on the ECO's database. Its
sign-off of record is eco-002 for the ECO (``runs/eco-002.rst``) and
signoff-009 for the base. This record gives the first release run, on a
clean clone of commit fed59ee. Three of the four configurations gave
``SIGNOFF PASS`` with the release bars; the fourth, ``edec_eco2_1500``, was
stopped at its start, since the ECO's own fault would have kept it running
as long as ``edec_eco2`` (2 h 36 min), past the time that the run had
(below). Release 1.6 is
not yet released.

======================= ==================================================================
Routed DEF              sha256
======================= ==================================================================
Base (``make``)         ``bd0f2df52bb21a967e8673f8e0a1dee2f970d7d91ee249da77258b5487b516eb``
ECO 2 (``make eco2``)   ``dd24eecf17bab93921ed8469319ca508e8ab19ac878b6d84e5ef7e88b24ee539``
======================= ==================================================================

The clean clone rebuilt both: the base's DEF is release 1.5's
(``runs/release-1.5.rst``) and the ECO's is that of eco-002. ``git diff
35a8421 fed59ee -- rtl/ tb/`` is empty: the RTL and the testbench are
release 1.5's byte for byte, and make applies the change to a copy from
``eco/rtl.patch`` and ``eco/tb.patch``. ``tests/cases/`` holds release 1.5's
bench cases unchanged (sign-off's lock check) and three new inputs of the
project's own fault cases. ``views/edec.lef`` is release 1.5's byte for
byte, and so is the LEF that the ECO's views write.

Runs
----

All runs used one clean clone of fed59ee with an empty ``build/`` folder,
beside the project's own copy of the locked files, so that sign-off's lock
check compared them.

``make signoff SIGNOFF_ARGS=--release`` (8 threads), started at 10:55 UTC.
It rebuilt the design from the RTL to the GDS, made ECO 2 on the routed
database, wrote the views of both grades of each and the synthesis of the
patched RTL (6 minutes, to 11:02), then ran ``signoff run --release`` for each
configuration in turn. With ``--release`` every check runs with the release
bars and nothing may be open, so each of these runs is the configuration's
release run and also the sign-off that ``make signoff`` makes.

============================ ========== ========= ========= ========= ==========
Configuration                Verdict    Checks    Goals     Faults    Time
============================ ========== ========= ========= ========= ==========
``edec`` (741 ps)            PASS       31        3 of 3    12 of 12  45 min
``edec_1500`` (667 ps)       PASS       31        4 of 4    12 of 12  45 min
``edec_eco2`` (741 ps)       PASS       32        7 of 7    13 of 13  2 h 36 min
``edec_eco2_1500`` (667 ps)  stopped    -         -         -         -
============================ ========== ========= ========= ========= ==========

Each passing run also passed ``record`` (18 of 18 against
``runs/signoff.csv``); ``antenna`` and ``levels`` were not applicable, and
``frozen`` too for the base. In ``edec_eco2``, ``frozen`` passed 15 of 15
items against release 1.5's DEF (ports, pins, pin order, outline, base
layers, clock tree, V0, M1, V7 to V9 and Pad unchanged, every name of its
``except`` list used), and the goals found no cell added, removed, moved or
resized.

================================== ============== ============== ==============
Figure                             ``edec``       ``edec_1500``  ``edec_eco2``
================================== ============== ============== ==============
Setup slack at SS                  +86.5 ps       +12.5 ps       +86.5 ps
Hold slack at FF, every mode       +7.5 ps        +7.5 ps        +8.3 ps
Power on the workload, TT          61.03 mW       66.12 mW       61.04 mW
Static IR drop (worst rail)        0.84%          0.93%          0.85%
Clock skew (sign-off)              35.7 ps        35.7 ps        48.5 ps
================================== ============== ============== ==============

``edec_eco2`` took 2 h 36 min, 2 h 3 min of it in ``faults``: the ECO's own
fault ``eco2_clear_bit0_kept`` named sign-off's ``gatesim`` check, and
planted under that check its 96 gate-level runs went one after another on
one core, 60 minutes in the copy with the fault (all 12 runs on the routed
netlist failed, the ``apb`` run first with ``STATUS after a write: register
00c reads 0001000e, expected 0000000e``) and about 50 in the clean copy.
``edec_eco2_1500`` would have needed as long, and at 15:08 UTC the time left
to the run could not hold it, so its ``signoff run`` was stopped at its
start. ``make signoff`` then ran the project's checks on both databases:

- On the ECO's database: the start fault (a start DEF with one placed cell
  fixed stops the stage), ECO timing at both periods, scan shift (24 chains
  of 495 to 496 flops, 11,903 flops, chain 12 at 496), reset simulation on
  the patched RTL and the routed netlist, the mask compare (21 frozen
  layers unchanged) with its fault caught, the spare list with both of its
  faults caught, the spare reach, skew (52.3 ps over the registers and SRAM
  clock pins, 4.3 ps over the trunk's taps), clock latency, endpoints at
  both periods, Vt share (16.82% SLVT), utilization, the test controls'
  settling and latency at 741 ps all passed. The latency check and the
  worst-path list at 667 ps failed, since they read the report of the
  stopped ``edec_eco2_1500`` run, which does not exist; so ``make signoff``
  ended with exit 2 at 15:21 UTC.
- On the base's database: the grades check, scan shift (11,902 flops),
  reset simulation, the reset-phase runs at both periods, skew, clock
  latency, endpoints, Vt share, utilization, the test controls' settling,
  the spare report and reach, latency at both periods, the power table of
  each grade (61.033 and 66.119 mW) with its five fault cases caught, and
  the worst-path lists of both grades all passed.

After this run the fault's command became ``make eco2-gatesim``, the same
``gatesim`` check run on its own on 8 threads in the fault's copy (R85 in
``doc/design_review.rst``, commit 3f3879b): it passes on the ECO in 10.9
minutes (24 of 24) and fails on a copy with the fault planted, the routed
netlist's 12 runs failing with the message above. Sign-off's faults check of
``edec_eco2``, run with ``--only faults`` on a copy of the configuration in
``build/`` that drops only ``release = true`` from this fault (``--release``
runs every check), caught all 13 faults in 37 minutes on 6 threads beside a
CI run, this one with "the command exited with 2 and printed 'STATUS after a
write: register 00c reads'". The release runs come again, all four
configurations, on a commit with it.

CI
--

``.ci/run`` on a clean clone of 75adbcc, with an empty ``HOME``, passed in
22.7 minutes (1,360.7 s), with the ECO stage, sign-off's ``frozen``,
``equiv``, ``routing`` and ``slack`` on the ECO's database and the project's
checks of the ECO among its parts. The commits from 75adbcc to fed59ee
change only the README and two documents (``doc/interface.rst`` and one
sentence of ``doc/specification.rst``), and CI on commit 9b989f6 passed in
1,265 s. CI runs no faults check, so the change of the fault's command does
not touch it.

After the first release run, ``.ci/run`` on a clean clone passed for
3f3879b in 41.5 minutes (2,489 s), beside the faults run above, and for
bafc617 in 35.5 minutes (2,127 s) with the machine to itself: over the
30 minutes, with the narrow lane's mask compares last. The lanes are to be
balanced again.
