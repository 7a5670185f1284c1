release-1.1: Kunzum-EDEC release 1.1
====================================

Release 1.1 is commit 79dbac6: the routed design of route-006,
with the parameter banks' end queues and the cells of reduced drive, which
start at 61.18% of the frozen outline (release 1.0: 64.56%), with the
hand-off views in ``views/`` and the hand-off note ``doc/integration.rst``.
Runs area-001 to area-003 give the attempts and their figures.

Runs
----

Both runs used one clean clone with an empty ``build/`` folder, beside the
project's own copy of the locked limits, so that sign-off's lock check
compared them.

#. ``make signoff`` on a clean clone of commit 88d1997, whose files differ
   from commit 79dbac6 only in ``README.rst``, ``doc/integration.rst``,
   ``runs/area-002.rst`` and ``tools/logs/``, none of them an input of the
   flow or of a check. It rebuilt everything from the RTL to the GDS and
   the views, ran the whole ``signoff run signoff/edec.toml`` and then the
   project's own checks, in 29 minutes on 8 threads. Sign-off's verdict was
   ``SIGNOFF PASS`` (31 passed; frozen, antenna and levels not applicable),
   and its ``record`` check found all 18 figures within 2% of
   ``runs/signoff.csv`` (signoff-006). The target ended with exit 0, and the
   own checks passed: scan shift (24 chains of 495 to 496 flops), the
   four-state reset simulation on the RTL and the routed netlist, the
   reset-phase run, skew, clock latency, endpoints, Vt share, utilization
   (61.18%), latency and the worst-path list. Its final DEF is byte for
   byte that of route-006.
#. The clone was then moved to commit 79dbac6, and ``signoff run
   signoff/edec.toml --release`` ran every check again on the same build
   with the release bars, in 29 minutes. Its verdict was
   ``SIGNOFF PASS`` (31 passed), with nothing open and nothing failed.

The committed views equalled the ones just built in both runs (``rebuilt``,
6 of 6), and every planted fault was caught (``faults``, 11 of 11).

Sign-off summary of the release run
-----------------------------------

The command's summary, without its notes::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  parasitics   3 of 3 items passed, 244 s
    PASS  electrical   19 of 19 items passed, 245 s
    PASS  slack        63 of 63 items passed, 265 s
    PASS  corners      14 of 14 items passed, 280 s
    PASS  crossings    12 of 12 items passed, 322 s
    PASS  lvs          7 of 7 items passed, 376 s
    PASS  macros       11 of 11 items passed, 401 s
    PASS  routing      5 of 5 items passed, 740 s
    PASS  bench        16 of 16 items passed, 810 s
    PASS  coverage     4 of 4 items passed, 816 s
    PASS  exceptions   3 of 3 items passed, 1006 s
    PASS  constrained  26 of 26 items passed, 1008 s
    PASS  clocks       24 of 24 items passed, 1008 s
    PASS  sdc          30 of 30 items passed, 1009 s
    PASS  gatesim      24 of 24 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 1126 s
    PASS  power        4 of 4 items passed, 1136 s
    PASS  mutants      2 of 2 items passed, 1239 s
    PASS  ir           2 of 2 items passed, 1242 s
    PASS  rtl          7 of 7 items passed, 1390 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 322 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS edec: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

Both runs gave the figures of signoff-006 exactly: setup +18.3 ps at SS
(func), hold +5.7 ps at FF (worst over the modes), 62,808 placed cells, cell
area 8,899.7 um2, wire 301,808 um, 82.9 mW on the workload at TT, IR drop
1.42% (VDD) and 1.12% (VSS), bench pass rate 100, die area 23,148.2 um2.
