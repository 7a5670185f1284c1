release-1.4: Kunzum-EDEC release 1.4
====================================

Release 1.4 is commit 13f0041: the same RTL, outline, pins and abstract as
release 1.3, built again from synthesis at 667 ps and signed off in two
speed grades, 1.35 GHz (741 ps, ``signoff/edec.toml``) and 1.5 GHz (667 ps,
``signoff/edec_1500.toml``). Its sign-off of record is signoff-008, whose
routed database the release commit rebuilds byte for byte, and its speed
study is speed-001.

Release 1.3 from its commit
---------------------------

A clean clone of release 1.3 (commit 9e9d2f4) still builds its routed
database with ``make final`` (8 threads, 2 minutes 40 seconds). Its DEF has
the sha256
``4aea695be26066c4e1a61bfb93a4c552b17c4503fc56d8d211acca084e663cc9``, that
of release 1.3's record.

Runs
----

All runs used one clean clone of the release commit with an empty
``build/`` folder, beside the project's own copy of the locked files, so
that sign-off's lock check compared them.

#. ``make signoff`` on a clean clone of 13f0041. It rebuilt the design from
   the RTL to the GDS, wrote the views of both grades, ran
   ``signoff run signoff/edec.toml`` and ``signoff run
   signoff/edec_1500.toml`` and then the project's checks, in 58.7 minutes
   on 8 threads, and ended with exit 0.

   - ``edec``: ``SIGNOFF PASS`` (31 passed; frozen, antenna and levels not
     applicable), with its three goals (bench pass rate 100, die area
     23,148.2 um2, workload power 61.28 mW against at most 70.0 mW),
     ``faults`` 12 of 12 and ``record`` 18 of 18 against signoff-008.
   - ``edec_1500``: ``SIGNOFF PASS`` (31 passed; the same not applicable),
     with its four goals (the same three, with 66.40 mW at 667 ps, and
     ``period_ns`` 0.667 against at most 0.667), ``faults`` 12 of 12 and
     ``record`` 18 of 18.
   - The routed DEF has the sha256
     ``32422148d24fb9eae82e40a2a1c5686f51afcbc719d720dc851193536bc0bca7``,
     that of the build of signoff-008.
   - Own checks, all passing: the grades check, scan shift (24 chains of
     495 to 496 flops), reset simulation on the RTL and the routed netlist
     with ``scan_out`` at 0 throughout, reset-phase run at 0.741 and
     0.667 ns, skew (32.8 ps over the registers and SRAM clock pins),
     clock latency, endpoints at 741 ps (broadcast +218.7 ps, hold enables
     +171.3 ps) and at 667 ps (+144.7 and +97.3 ps), Vt share (15.93%
     SLVT), utilization (61.71%), the test controls' settling (``scan_en``
     1,656.8 ps before the edge at SS), latency (20 cycles inside) at both
     periods, the power table of each grade with every SRAM clocked only in
     its accesses and its five fault cases caught, and the worst-path lists
     of both grades.

#. ``signoff run signoff/edec_1500.toml -j 8 --release`` and then
   ``signoff run signoff/edec.toml -j 8 --release`` on the same build. Each
   ran every check again with the release bars, in 25.1 and 26.9 minutes,
   and gave ``SIGNOFF PASS`` (31 passed; frozen, antenna and levels not
   applicable), with nothing open and nothing failed: ``goals`` 4 of 4 and
   3 of 3, ``faults`` 12 of 12 and ``record`` 18 of 18 in each.

Sign-off summaries of the release runs
--------------------------------------

``edec_1500``, without its notes::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 130 s
    PASS  crossings    12 of 12 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 238 s
    PASS  electrical   19 of 19 items passed, 239 s
    PASS  slack        63 of 63 items passed, 241 s
    PASS  corners      14 of 14 items passed, 241 s
    PASS  bench        16 of 16 items passed, 762 s
    PASS  macros       11 of 11 items passed, 763 s
    PASS  coverage     4 of 4 items passed, 764 s
    PASS  routing      5 of 5 items passed, 836 s
    PASS  rtl          7 of 7 items passed, 859 s
    PASS  exceptions   3 of 3 items passed, 867 s
    PASS  clocks       24 of 24 items passed, 867 s
    PASS  constrained  26 of 26 items passed, 867 s
    PASS  sdc          30 of 30 items passed, 867 s
    PASS  power        4 of 4 items passed, 927 s
    PASS  ir           2 of 2 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1068 s
    PASS  gatesim      24 of 24 items passed, 1080 s
    PASS  mutants      2 of 2 items passed, 1163 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 334 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS edec_1500: 31 passed; not applicable: frozen, antenna, levels

``edec``::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  lvs          7 of 7 items passed, 132 s
    PASS  parasitics   3 of 3 items passed, 234 s
    PASS  electrical   19 of 19 items passed, 235 s
    PASS  slack        63 of 63 items passed, 238 s
    PASS  corners      14 of 14 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  crossings    12 of 12 items passed, 432 s
    PASS  bench        16 of 16 items passed, 680 s
    PASS  exceptions   3 of 3 items passed, 685 s
    PASS  constrained  26 of 26 items passed, 685 s
    PASS  clocks       24 of 24 items passed, 685 s
    PASS  sdc          30 of 30 items passed, 685 s
    PASS  macros       11 of 11 items passed, 762 s
    PASS  power        4 of 4 items passed, 838 s
    PASS  rtl          7 of 7 items passed, 929 s
    PASS  routing      5 of 5 items passed, 943 s
    PASS  coverage     4 of 4 items passed, 982 s
    PASS  ir           2 of 2 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 1050 s
    PASS  gatesim      24 of 24 items passed, 1130 s
    PASS  mutants      2 of 2 items passed, 1192 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 417 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS edec: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

===================================== ====================== ======================
Figure                                Release 1.3            Release 1.4
                                      (signoff-007)          (signoff-008)
===================================== ====================== ======================
Setup slack at SS, 741 ps             +27.4 ps               +83.9 ps
Setup slack at SS, 667 ps             -46.6 ps (speed-001)   +9.9 ps
Hold slack at FF, every mode          +8.3 ps                +6.5 ps
Power on the workload, TT, 741 ps     60.4 mW                61.3 mW
Power on the workload, TT, 667 ps     not run                66.4 mW
Cell area                             8,895.3 um2            9,085.1 um2
Placed cells (no taps or fill)        62,646                 64,822
SLVT share of cells                   14.31%                 15.93%
Starting utilization                  61.15%                 61.71%
Static IR drop, VDD / VSS, 741 ps     0.88% / 0.70%          0.81% / 0.79%
Static IR drop, VDD / VSS, 667 ps     not run                0.90% / 0.88%
CI time on a clean clone              12.4 min (ef2a548)     13.2 min (adc411c)
===================================== ====================== ======================

The power and the SRAM figures rest on the kit's typical SRAM views and the
specification's 1.5 mW per macro, so they are estimates.

Not run
-------

CI was timed on adc411c, whose later commits up to 13f0041 change only the
README's CI line and the hand-off note's text, no part that CI runs.
