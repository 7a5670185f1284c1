release-1.2: Kunzum-EDEC release 1.2
====================================

Release 1.2 is commit b6001fb: the routed design of release 1.1 (route-006)
with ECO 1 (eco-001), which gates each scan output with ``test_mode``, the
hand-off views of the ECO's database in ``views/eco1/`` and the hand-off
note ``doc/integration.rst``. The frozen design and its views stay as
release 1.1 left them.

Runs
----

Both runs used one clean clone with an empty ``build/`` folder, beside the
project's own copy of the locked files, so that sign-off's lock check
compared them.

#. ``make signoff`` on a clean clone of commit 6edaeeb. It rebuilt the
   frozen design from the RTL to the GDS, made ECO 1 on its routed database,
   wrote the views of both, ran ``signoff run`` on both configurations one
   after the other and then the project's own checks on both databases, in
   39 minutes on 8 threads.

   - ``signoff/edec.toml``: ``SIGNOFF PASS`` (31 passed; frozen, antenna and
     levels not applicable), ``record`` 18 of 18, ``faults`` 11 of 11. Its
     routed DEF is byte for byte that of release 1.1 (sha256
     ``2cc2d235...94bf3d8f``), as is the DEF that a clean clone of commit
     79dbac6 builds with ``make final``: release 1.1 still builds from its
     commit.
   - ``signoff/edec_eco1.toml``: every check passed but ``faults``, which
     stopped at an error in 11 of 12. The ECO's fault ran its command on a
     clean copy of the project, and the copy lacked the ECO's database:
     with a build folder of 17 GB, sign-off copies only the files that its
     run reads or a fault names. Make then rebuilt the frozen design in the
     copy and failed to remake the ECO's netlist
     (``[ERROR ORD-0007] build/flow/results/asap7/edec/eco1/6_final.odb does
     not exist``). In the smaller build folder of eco-001 the same fault had
     passed.
   - Own checks, all passing: scan shift (24 chains, both netlists), reset
     simulation on the RTL and both netlists (the patched one with
     ``scan_out`` at 0 throughout on the ECO's), reset-phase run, the ECO's
     equivalence with ``scan_out`` compared, skew, clock latency,
     endpoints, Vt share, utilization (61.18%), latency and both worst-path
     lists. The target ended with exit 2, from the ECO's faults check.

#. Commit b6001fb names the ECO's netlist under the fault's ``needs`` and
   gives it a command that simulates the netlist as built
   (``make eco-reset-sim-built``); the fault's build still remakes the ECO
   with the planted script. On the same build, ``signoff run
   signoff/edec_eco1.toml --only faults`` then passed 12 of 12. The clone
   was moved to b6001fb, which changes no input of the flow, and
   ``signoff run signoff/edec_eco1.toml --release`` ran every check of the
   ECO again with the release bars, in 18 minutes. Its verdict was
   ``SIGNOFF PASS`` (32 passed, antenna and levels not applicable), with
   nothing open and nothing failed, ``faults`` 12 of 12, ``record`` 18 of 18
   and ``frozen`` 10 of 10.

Sign-off summary of the release run
-----------------------------------

The command's summary, without its notes::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 155 s
    PASS  electrical   19 of 19 items passed, 163 s
    PASS  macros       11 of 11 items passed, 170 s
    PASS  slack        63 of 63 items passed, 176 s
    PASS  corners      14 of 14 items passed, 182 s
    PASS  frozen       10 of 10 items passed, 228 s
    PASS  crossings    12 of 12 items passed, 228 s
    PASS  bench        16 of 16 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  coverage     4 of 4 items passed, 296 s
    PASS  lvs          7 of 7 items passed, 336 s
    PASS  routing      5 of 5 items passed, 520 s
    PASS  exceptions   3 of 3 items passed, 584 s
    PASS  clocks       24 of 24 items passed, 584 s
    PASS  constrained  26 of 26 items passed, 584 s
    PASS  sdc          30 of 30 items passed, 585 s
    PASS  gatesim      24 of 24 items passed, 697 s
    PASS  drc          3 of 3 items passed, 710 s
    PASS  power        4 of 4 items passed, 732 s
    PASS  mutants      2 of 2 items passed, 743 s
    PASS  rtl          7 of 7 items passed, 773 s
    PASS  ir           2 of 2 items passed, 788 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       12 of 12 items passed, 275 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS edec_eco1: 32 passed; not applicable: antenna, levels

Figures
-------

The release run gave the figures of eco-001: setup +18.34 ps at SS, hold
+5.645 ps at FF (+9.0 ps in functional mode), 24 cells added and none
moved, 50 nets with new wires, cell area 8,901.8 um2, power 82.93 mW on the
workload, IR drop 1.42% on VDD and 1.12% on VSS, 0 router and DRC
violations. The rebuilt frozen design gave the figures of signoff-006.

Not run
-------

``make signoff`` was not run again on b6001fb. Between 6edaeeb and b6001fb
only the ECO fault's entry and a new make target changed, so the frozen
design's sign-off and the own checks above stand, and the release run
repeated every check of the ECO.
