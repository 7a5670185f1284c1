signoff-007: whole sign-off of the design with gated SRAM clocks
================================================================

``signoff run signoff/edec.toml --record`` ran on the routed design of
commit f5ef077, which the flow built from synthesis with the SRAM clocks
behind their access gates and the scan output gates placed by the scan
stage. The flow took 1 minute 36 seconds at 8 threads from placement and
sign-off 28 minutes at 8. Sign-off's verdict was ``SIGNOFF PASS``, all
three goals included (bench pass rate 100, die area at most 23,148.3 um2,
workload power at most 70.0 mW), and it renewed ``runs/signoff.csv``. It is
the sign-off of record of release 1.3.

Verdicts
--------

The command's summary, without its notes::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 169 s
    PASS  crossings    12 of 12 items passed, 248 s
    PASS  parasitics   3 of 3 items passed, 336 s
    PASS  electrical   19 of 19 items passed, 336 s
    PASS  slack        63 of 63 items passed, 339 s
    PASS  corners      14 of 14 items passed, 339 s
    PASS  macros       11 of 11 items passed, 528 s
    PASS  routing      5 of 5 items passed, 644 s
    PASS  coverage     4 of 4 items passed, 653 s
    PASS  power        4 of 4 items passed, 765 s
    PASS  bench        16 of 16 items passed, 809 s
    PASS  ir           2 of 2 items passed, 990 s
    PASS  drc          3 of 3 items passed, 1030 s
    PASS  gatesim      24 of 24 items passed, 1036 s
    PASS  mutants      2 of 2 items passed, 1131 s
    PASS  exceptions   3 of 3 items passed, 1159 s
    PASS  constrained  26 of 26 items passed, 1160 s
    PASS  clocks       24 of 24 items passed, 1160 s
    PASS  sdc          30 of 30 items passed, 1161 s
    PASS  rtl          7 of 7 items passed, 1173 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 488 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edec: 30 passed; not applicable: frozen, antenna, levels, record

``equiv`` now compares ``scan_out`` with the RTL's zero, since only
``scan_in*`` is listed as inserted. The project's checks on the same
database: ``SCAN SHIFT PASS`` (24 chains of 495 to 496 flops, each through
its gate), ``RESET SIM PASS`` on the RTL and the routed netlist with
``scan_out`` at 0 throughout, ``make reset-sim-fault`` caught on a netlist
whose gates pass the chains (821 faults), ``make equiv`` ``EQUIVALENT`` with
``scan_out`` compared and ``make equiv-scan-out-fault`` ``NOT-EQUIVALENT``,
and the skew, clock latency, endpoint, Vt, utilization (61.15%) and latency
(20 cycles inside, 25 port to port) reports, each ``PASS``.

Figures
-------

======================================= ================== ==================
Figure                                  eco-001 (rel. 1.2) signoff-007
======================================= ================== ==================
Setup slack, func, SS / TT / FF (ps)    +18.3 / +122.1 /   +27.4 / +122.7 /
                                        +174.7             +172.0
Hold slack, func, SS / TT / FF (ps)     +24.5 / +13.2 /    +21.6 / +13.0 /
                                        +9.0               +8.3
Setup slack, shift and capture, SS      +4.351 ns          +4.287 ns
Hold slack, shift and capture, FF       +5.6 ps            +8.3 ps
Clock latency (clk, SS, mean)           302.5 ps           299.9 ps
Clock skew (sign-off)                   25.8 ps            30.7 ps
Skew over registers and SRAM pins       27.3 ps            32.5 ps
SRAM clock pins, latest arrival (SS)    on the taps        315.4 to 335.9 ps
Port register skew                      10.4 ps            15.1 ps
Clock slew at the registers (TT)        25.0 ps            25.3 ps
Power on the workload (TT)              82.9 mW            60.4 mW
  clock, registers, other gates         13.5, 18.9, 8.4    12.8, 19.0, 8.5
  SRAMs (Liberty and 12.0 fixed)        42.1               20.1
  internal, switching, leakage          56.0, 13.8, 1.1    33.6, 13.6, 1.2
Workload energy                         882 nJ             642 nJ
Static IR drop, VDD / VSS               9.9 mV (1.42%) /   6.2 mV (0.88%) /
                                        7.8 mV (1.12%)     4.9 mV (0.70%)
Wire length                             301,877 um         303,791 um
Vias                                    515,451            517,193
Router violations, DRC, LVS             0, 0, clean        0, 0, clean
Placed cells (no taps or fill)          62,832             62,646
Cell area                               8,901.8 um2        8,895.3 um2
SLVT share of cells                     12.63%             14.31%
Synthesized cells                       56,992             56,793
Registers                               11,906             11,906
Timed endpoints                         74,241             74,241
Coverage, lines and branches            100%, 99.4%        100%, 99.4%
Mutants, all and control                29/30, 20/20       29/30, 20/20
Faults planted and caught               12 of 12           12 of 12
======================================= ================== ==================

The SRAM clock pins arrive 315.4 to 335.9 ps after ``clk`` at SS, inside the
registers' spread of 304.0 to 336.5 ps, and the skew over both stays within
its 60 ps. The gates add no cell, and the cell area is within 6.6 um2 of
release 1.2's. Synthesis gave 199 fewer cells (56,793 against 56,992) with
the same registers, and the flow's hold buffers rose from 1,258 to 1,491,
while setup at SS gained 9.1 ps. None of these three was traced to a cause.

Faults
------

The faults of signoff-006 were each caught again (runs/signoff-006.rst).
ECO 1's fault left with its configuration. The new fault,
``access_gate_reads_only``, opens the 256x64 wrapper's access gate only
for reads, so the parameter and bitstream macros never see a write. The
bench's ``workload`` run failed on it at its first output word
(``got 8080808080808080, expected b26934a541f011a4``).
