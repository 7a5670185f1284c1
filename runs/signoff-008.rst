signoff-008: both speed grades of the 667 ps database
=====================================================

``signoff run signoff/edec_1500.toml --record`` (clk at 667 ps) and then
``signoff run signoff/edec.toml --record`` (clk at 741 ps) ran on the routed
design that the flow built at 667 ps (attempt 1 of ``runs/speed-001.rst``):
the files of commit d64186f, with the views of 8a01e2c. The same flow from a
clean clone of commit 060d91b, whose scan stage moved its chain-start check
into a file of its own, rebuilt the same DEF (sha256
``32422148d24fb9eae82e40a2a1c5686f51afcbc719d720dc851193536bc0bca7``). The
flow took 1 minute 36 seconds at 8 threads from placement, and each sign-off
run 30 minutes at 8. Both verdicts were ``SIGNOFF PASS``: ``edec_1500`` with
its four goals (bench pass rate 100, die area at most 23,148.3 um2, workload
power at most 70.0 mW at 667 ps, ``period_ns`` at most 0.667) and ``edec``
with its three. Both renewed ``runs/signoff.csv``, ``edec_1500`` with its
first rows. This is the sign-off of record of release 1.4.

Verdicts
--------

The command's summary of ``edec_1500``, without its notes::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  lvs          7 of 7 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  crossings    12 of 12 items passed, 636 s
    PASS  macros       11 of 11 items passed, 662 s
    PASS  electrical   19 of 19 items passed, 742 s
    PASS  parasitics   3 of 3 items passed, 743 s
    PASS  slack        63 of 63 items passed, 748 s
    PASS  corners      14 of 14 items passed, 748 s
    PASS  power        4 of 4 items passed, 811 s
    PASS  routing      5 of 5 items passed, 826 s
    PASS  coverage     4 of 4 items passed, 1004 s
    PASS  rtl          7 of 7 items passed, 1091 s
    PASS  bench        16 of 16 items passed, 1094 s
    PASS  ir           2 of 2 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 1220 s
    PASS  exceptions   3 of 3 items passed, 1246 s
    PASS  constrained  26 of 26 items passed, 1246 s
    PASS  clocks       24 of 24 items passed, 1246 s
    PASS  sdc          30 of 30 items passed, 1247 s
    PASS  gatesim      24 of 24 items passed, 1267 s
    PASS  mutants      2 of 2 items passed, 1356 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 528 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edec_1500: 30 passed; not applicable: frozen, antenna, levels, record

and of ``edec``::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  lvs          7 of 7 items passed, 179 s
    PASS  crossings    12 of 12 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  parasitics   3 of 3 items passed, 344 s
    PASS  electrical   19 of 19 items passed, 344 s
    PASS  slack        63 of 63 items passed, 347 s
    PASS  corners      14 of 14 items passed, 347 s
    PASS  macros       11 of 11 items passed, 410 s
    PASS  bench        16 of 16 items passed, 479 s
    PASS  routing      5 of 5 items passed, 884 s
    PASS  coverage     4 of 4 items passed, 964 s
    PASS  drc          3 of 3 items passed, 1027 s
    PASS  power        4 of 4 items passed, 1048 s
    PASS  exceptions   3 of 3 items passed, 1050 s
    PASS  clocks       24 of 24 items passed, 1051 s
    PASS  constrained  26 of 26 items passed, 1051 s
    PASS  sdc          30 of 30 items passed, 1051 s
    PASS  ir           2 of 2 items passed, 1136 s
    PASS  gatesim      24 of 24 items passed, 1148 s
    PASS  mutants      2 of 2 items passed, 1224 s
    PASS  rtl          7 of 7 items passed, 1281 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 490 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edec: 30 passed; not applicable: frozen, antenna, levels, record

The project's checks on the same database: ``SCAN SHIFT PASS`` (24 chains of
495 to 496 flops), ``RESET SIM PASS`` on the RTL and the routed netlist with
``scan_out`` at 0 throughout, ``RESET PHASE PASS`` at 0.741 and 0.667 ns,
``GRADES CHECK PASS``, the views read back at both periods
(``VIEWS CHECK PASS`` twice), and the skew (32.8 ps), clock latency,
endpoint (at both periods), Vt (15.93%), utilization (61.71%) and latency
(20 cycles inside, 25 port to port) reports, each ``PASS``. The power table
of each run passed, with every SRAM clocked only in its accesses.

Figures
-------

======================================= ================== ================== ==================
Figure                                  signoff-007        signoff-008        signoff-008
                                        (rel. 1.3, 741 ps) ``edec``, 741 ps   ``edec_1500``,
                                                                              667 ps
======================================= ================== ================== ==================
Setup slack, func, SS (ps)              +27.4              +83.9              +9.9
Worst setup endpoint                    column             ``bs_tdata[12]``   ``bs_tdata[12]``
Output setup slack, func, SS (ps)       n/a                +120.7             +46.7
Setup slack, func, TT / FF (ps)         +122.7 / +172.0    +160.2 / +198.0    +86.2 / +124.0
Hold slack, func, SS / TT / FF (ps)     +21.6 / +13.0 /    +21.0 / +12.5 /    +21.0 / +12.5 /
                                        +8.3               +7.9               +7.9
Setup slack, shift and capture, SS      +4.287 ns          +4.300 ns          +4.300 ns
Hold slack, shift and capture, FF       +8.3 ps            +6.5 ps            +6.5 ps
Clock latency (clk, SS, mean)           299.9 ps           299.2 ps           299.2 ps
Clock skew (sign-off)                   30.7 ps            35.1 ps            35.1 ps
Port register skew                      15.1 ps            14.2 ps            14.2 ps
Clock slew at the registers (TT)        25.3 ps            24.6 ps            24.6 ps
Power on the workload (TT)              60.4 mW            61.3 mW            66.4 mW
  clock, registers, other gates         12.8, 19.0, 8.5    13.2, 19.2, 8.8    14.7, 21.2, 9.6
  SRAMs (Liberty and 12.0 fixed)        20.1               20.2               20.9
  internal, switching, leakage          33.6, 13.6, 1.2    34.2, 13.9, 1.2    37.9, 15.4, 1.2
Workload time and energy                10.63 us, 642 nJ   10.63 us, 652 nJ   9.66 us, 641 nJ
Static IR drop, VDD / VSS               6.2 mV (0.88%) /   5.7 mV (0.81%) /   6.3 mV (0.90%) /
                                        4.9 mV (0.70%)     5.6 mV (0.79%)     6.2 mV (0.88%)
Wire length                             303,791 um         319,860 um         319,860 um
Vias                                    517,193            542,257            542,257
Router violations, DRC, LVS             0, 0, clean        0, 0, clean        0, 0, clean
Cell area                               8,895.3 um2        9,085.1 um2        9,085.1 um2
Placed cells (no taps or fill)          62,646             64,822             64,822
SLVT share of cells                     14.31%             15.93%             15.93%
Synthesized cells                       56,793             58,517             58,517
Registers                               11,906             11,906             11,906
Timed endpoints                         74,241             74,241             74,241
Exceptions, longest bound               16, 10.741 ns      16, 10.741 ns      16, 10.667 ns
Coverage, lines and branches            100%, 99.4%        100%, 99.4%        100%, 99.4%
Mutants, all and control                29/30, 20/20       29/30, 20/20       29/30, 20/20
Faults planted and caught               12 of 12           12 of 12           12 of 12
======================================= ================== ================== ==================

At 741 ps the bitstream inputs bind too: their slack is that of 667 ps plus
the 74 ps, since their budget is absolute, and the register-to-register
paths keep more. The power at 667 ps is 5.1 mW above that at 741 ps: the
workload's cycles are the same, so its energy stays within 2% (641 and
652 nJ), and the power rises with the clock. Against release 1.3 at 741 ps
the design draws 0.9 mW more, from 190 um2 more cells (2.1%) and 1.6 points
more SLVT, which the repairs at 667 ps took.

The bench ran at each grade's period, 741 and 667 ps, and passed every run
in both, with 13,067 workload cycles and 25 cycles of latency port to port.
The faults of signoff-007 were each caught again in both grades.
