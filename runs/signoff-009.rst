signoff-009: both speed grades of the spare database (release 1.5)
==================================================================

``signoff run signoff/edec_1500.toml --record -j 8`` (clk at 667 ps) and then
``signoff run signoff/edec.toml --record -j 8`` (clk at 741 ps) ran on the
routed design of attempt 2 of the spare plan (``runs/spare-002.rst``): the
files and views of commit 2b65317, routed DEF sha256
``bd0f2df52bb21a967e8673f8e0a1dee2f970d7d91ee249da77258b5487b516eb``. The
runs took 33 and 31 minutes at 8 threads. Both verdicts were
``SIGNOFF PASS``: ``edec_1500`` with its four goals (bench pass rate 100, die
area at most 23,148.3 um2, workload power at most 70.0 mW at 667 ps,
``period_ns`` at most 0.667) and ``edec`` with its three. Both renewed
``runs/signoff.csv``. No ``[[allow]]`` and no pending row was added for the
spares: no check flagged them. This is the sign-off of record of release
1.5.

Verdicts
--------

The command's summary of ``edec_1500``, without its notes::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  crossings    12 of 12 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 208 s
    PASS  parasitics   3 of 3 items passed, 256 s
    PASS  electrical   19 of 19 items passed, 257 s
    PASS  slack        63 of 63 items passed, 260 s
    PASS  corners      14 of 14 items passed, 260 s
    PASS  clocks       24 of 24 items passed, 762 s
    PASS  constrained  26 of 26 items passed, 762 s
    PASS  exceptions   3 of 3 items passed, 762 s
    PASS  sdc          30 of 30 items passed, 763 s
    PASS  macros       11 of 11 items passed, 778 s
    PASS  power        4 of 4 items passed, 920 s
    PASS  rtl          7 of 7 items passed, 1032 s
    PASS  ir           2 of 2 items passed, 1111 s
    PASS  routing      5 of 5 items passed, 1160 s
    PASS  coverage     4 of 4 items passed, 1161 s
    PASS  drc          3 of 3 items passed, 1295 s
    PASS  bench        16 of 16 items passed, 1307 s
    PASS  gatesim      24 of 24 items passed, 1318 s
    PASS  mutants      2 of 2 items passed, 1415 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 580 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edec_1500: 30 passed; not applicable: frozen, antenna, levels, record

and of ``edec``::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  lvs          7 of 7 items passed, 158 s
    PASS  crossings    12 of 12 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  parasitics   3 of 3 items passed, 337 s
    PASS  electrical   19 of 19 items passed, 338 s
    PASS  slack        63 of 63 items passed, 345 s
    PASS  corners      14 of 14 items passed, 350 s
    PASS  routing      5 of 5 items passed, 631 s
    PASS  power        4 of 4 items passed, 701 s
    PASS  rtl          7 of 7 items passed, 943 s
    PASS  macros       11 of 11 items passed, 991 s
    PASS  coverage     4 of 4 items passed, 999 s
    PASS  exceptions   3 of 3 items passed, 1007 s
    PASS  constrained  26 of 26 items passed, 1007 s
    PASS  clocks       24 of 24 items passed, 1007 s
    PASS  sdc          30 of 30 items passed, 1008 s
    PASS  bench        16 of 16 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1194 s
    PASS  gatesim      24 of 24 items passed, 1202 s
    PASS  ir           2 of 2 items passed, 1232 s
    PASS  mutants      2 of 2 items passed, 1295 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 561 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edec: 30 passed; not applicable: frozen, antenna, levels, record

Figures
-------

======================================= ================== ================== ==================
Figure                                  signoff-008        signoff-009        signoff-009
                                        (rel. 1.4)         ``edec``, 741 ps   ``edec_1500``,
                                        741 / 667 ps                          667 ps
======================================= ================== ================== ==================
Setup slack, func, SS (ps)              +83.9 / +9.9       +86.5              +12.5
Worst setup endpoint                    ``bs_tdata[12]``   ``u_rans.product`` ``u_rans.product``
                                                           ``_high_a[14]``    ``_high_a[14]``
Output setup slack, func, SS (ps)       +120.7 / +46.7     +137.5             +63.5
Setup slack, func, TT / FF (ps)         +160.2 / +198.0    +161.9 / +198.6    +87.9 / +124.6
                                        at 741 ps
Hold slack, func, SS / TT / FF (ps)     +21.0 / +12.5 /    +26.3 / +12.3 /    +26.3 / +12.3 /
                                        +7.9               +7.5               +7.5
Setup slack, shift and capture, SS      +4.300 ns          +4.305 ns          +4.305 ns
Hold slack, shift and capture, FF       +6.5 ps            +7.5 ps            +7.5 ps
Clock latency (clk, SS, mean)           299.2 ps           302.2 ps           302.2 ps
Clock skew (sign-off)                   35.1 ps            35.7 ps            35.7 ps
Port register skew                      14.2 ps            22.2 ps            22.2 ps
Clock slew at the registers (TT)        24.6 ps            24.4 ps            24.4 ps
Power on the workload (TT)              61.3 / 66.4 mW     61.0 mW            66.1 mW
  clock, registers, other gates         14.7, 21.2, 9.6    13.1, 19.1, 8.7    14.5, 21.2, 9.6
                                        at 667 ps
  SRAMs (Liberty and 12.0 fixed)        20.9 at 667 ps     20.2               20.9
  internal, switching, leakage          37.9, 15.4, 1.2    34.1, 13.8, 1.2    37.7, 15.2, 1.2
                                        at 667 ps
Workload energy                         652 / 641 nJ       649 nJ             639 nJ
Static IR drop, VDD / VSS               0.81% / 0.79%;     5.9 mV (0.84%) /   6.5 mV (0.93%) /
                                        0.90% / 0.88%      5.7 mV (0.81%)     6.3 mV (0.90%)
Wire length                             319,860 um         314,148 um         314,148 um
Vias                                    542,257            539,472            539,472
Router violations, DRC, LVS             0, 0, clean        0, 0, clean        0, 0, clean
Cell area                               9,085.1 um2        9,115.9 um2        9,115.9 um2
Placed cells (no taps or fill)          64,822             65,434             65,434
SLVT share of cells                     15.93%             16.82%             16.82%
Synthesized cells                       58,517             58,517             58,517
Timed endpoints                         74,241             74,241             74,241
Exceptions, longest bound               16, 10.741 ns      16, 10.741 ns      16, 10.667 ns
Coverage, lines and branches            100%, 99.4%        100%, 99.4%        100%, 99.4%
Mutants, all and control                29/30, 20/20       29/30, 20/20       29/30, 20/20
Faults planted and caught               12 of 12           12 of 12           12 of 12
======================================= ================== ================== ==================

The worst setup path at SS moved from the bitstream inputs to a register
path from ``u_compare.pass_state_high[10]`` into the decoder's
``u_rans.product_high_a[14]``, at both periods; the bitstream inputs bind
at TT and FF. Hold rose by 1.0 ps in the scan modes and fell by 0.4 ps in
functional mode, both on ``bs_tvalid``. The spare cells draw leakage only,
and the power fell by 0.3 mW at both periods, with 2% less wire. The SRAM
power is that of release 1.4, since the workload's accesses are the same.

The project's checks on the same database at commit 2b65317:
``make report-spares``, ``make report-spare-reach`` (94.3% of endpoints
covered at 667 ps, 99.99% at 741 ps), ``make check-floorplan``,
``make scan-shift``, ``make equiv``, ``make early``, the skew (38.5 ps over
the registers and SRAM clock pins, 4.3 ps over the trunk's taps), clock
latency, endpoint (broadcast +241.9 ps at 741 ps and +167.9 ps at 667 ps;
hold enable +198.9 and +124.9 ps), Vt (16.82%), utilization (62.00%),
latency (20 cycles inside, 25 port to port) and scan-enable settling
(1,442 ps at SS) reports, each ``PASS``, and the power table of each run
with every SRAM clocked only in its accesses. The reset simulations, the
reset-phase run, the grades check and the views check ran in the release's
``make signoff`` (``runs/release-1.5.rst``).
