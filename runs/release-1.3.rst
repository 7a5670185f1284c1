release-1.3: Kunzum-EDEC release 1.3
====================================

Release 1.3 is commit 9e9d2f4: a new full build in which each SRAM is
clocked only in the cycles in which it is read or written, and the scan
stage of the flow gates each scan output with ``test_mode``. Its sign-off
of record is signoff-007 (commit f5ef077), whose routed database the release
commit rebuilds byte for byte, and its power record is power-001.

Runs
----

Both runs used one clean clone of the release commit with an empty
``build/`` folder, beside the project's own copy of the locked files, so
that sign-off's lock check compared them.

#. ``make signoff`` on a clean clone of 9e9d2f4. It rebuilt the design from
   the RTL to the GDS, wrote the views, ran ``signoff run
   signoff/edec.toml`` and then the project's checks, in 30.6 minutes on 8
   threads.

   - ``SIGNOFF PASS`` (31 passed, frozen, antenna and levels not
     applicable), with the three goals (bench pass rate 100, die area
     23,148.2 um2, workload power 60.38 mW against at most 70.0 mW),
     ``faults`` 12 of 12 and ``record`` 18 of 18 against signoff-007.
   - The routed DEF has the sha256
     ``4aea695be26066c4e1a61bfb93a4c552b17c4503fc56d8d211acca084e663cc9``,
     that of the build of signoff-007.
   - Own checks, all passing: scan shift (24 chains of 495 to 496 flops),
     reset simulation on the RTL and the routed netlist with ``scan_out`` at
     0 throughout, reset-phase run, skew (32.5 ps over the registers and
     SRAM clock pins), clock latency, endpoints, Vt share (14.31% SLVT),
     utilization (61.15%), latency (20 cycles inside), the power table with
     every SRAM clocked only in its accesses and its five fault cases
     caught, and both worst-path lists.

#. ``signoff run signoff/edec.toml -j 8 --release`` on the same build.
   It ran every check again with the release bars, in 28.6 minutes, and
   gave ``SIGNOFF PASS`` (31 passed, frozen, antenna and levels not
   applicable), with nothing open and nothing failed, ``goals`` 3 of 3,
   ``faults`` 12 of 12 and ``record`` 18 of 18.

A first candidate, commit 11db4a8, failed the first run. Every sign-off
check but ``faults`` had passed when the machine ran out of memory in that
check and ended the command, because ``make signoff`` left the command's
thread count at its default. Commit 9e9d2f4 pins it to 8 (R53) and changes
nothing else but one sentence of the hand-off note. The release run of that
candidate was stopped.

Sign-off summary of the release run
-----------------------------------

The command's summary, without its notes::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  lvs          7 of 7 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  electrical   19 of 19 items passed, 341 s
    PASS  slack        63 of 63 items passed, 344 s
    PASS  corners      14 of 14 items passed, 345 s
    PASS  crossings    12 of 12 items passed, 593 s
    PASS  routing      5 of 5 items passed, 706 s
    PASS  power        4 of 4 items passed, 778 s
    PASS  macros       11 of 11 items passed, 937 s
    PASS  rtl          7 of 7 items passed, 1028 s
    PASS  ir           2 of 2 items passed, 1095 s
    PASS  coverage     4 of 4 items passed, 1106 s
    PASS  exceptions   3 of 3 items passed, 1124 s
    PASS  constrained  26 of 26 items passed, 1124 s
    PASS  clocks       24 of 24 items passed, 1124 s
    PASS  sdc          30 of 30 items passed, 1124 s
    PASS  bench        16 of 16 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 1174 s
    PASS  gatesim      24 of 24 items passed, 1228 s
    PASS  mutants      2 of 2 items passed, 1315 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 390 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS edec: 31 passed; not applicable: frozen, antenna, levels

Release 1.2 from its commit
---------------------------

A clean clone of release 1.2 (commit b6001fb) still builds its routed
database with ``make eco`` (4 threads, 2 minutes 54 seconds). The ECO's DEF
has the sha256
``2c5b512a392f1f1af0a6a4c0088cba20d54e1fa9764b1e1559ece348e041c509``,
against which a later build of release 1.2 can be compared. The frozen
design's DEF in the same clone is that of release 1.1
(``2cc2d23586e833145c22cefe614dc6cfb1be2c97292434e8fb1c9b3e94bf3d8f``).

Figures
-------

================================ ====================== ======================
Figure                           Release 1.2            Release 1.3
================================ ====================== ======================
Power on the workload, TT        82.9 mW                60.4 mW
Clock network                    13.5 mW                12.8 mW
Registers                        18.9 mW                19.0 mW
Other gates                      8.4 mW                 8.5 mW
SRAMs (Liberty and 12.0 mW       42.1 mW                20.1 mW
fixed, an estimate)
Cell area                        8,901.8 um2            8,895.3 um2
Placed cells (no taps or fill)   62,832                 62,646
Setup slack at SS                +18.3 ps               +27.4 ps
Hold slack at FF                 +5.6 ps                +8.3 ps
Static IR drop, VDD / VSS        1.42% / 1.12%          0.88% / 0.70%
CI time on a clean clone         21.5 min (2c825c3)     12.4 min (ef2a548)
================================ ====================== ======================

The SRAM saving rests on the kit's model, which charges every clock edge. A
compiled SRAM is assumed to gate its internal clock with its enable, so in
silicon the saving would be smaller.

Not run
-------

CI was timed on ef2a548, whose later commits up to 9e9d2f4 change no part
that CI runs. The project's ECO 1 checks are not in this release, since
the flow now makes the scan output gates and the standing checks cover
them.
