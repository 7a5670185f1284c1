signoff-004: whole sign-off of route-004
========================================

``signoff run signoff/edec.toml --record`` ran every check on the routed
design of route-004 (RTL of commit 266b2aa) in 14 minutes, at up to 16 GB,
beside a CI run on the same machine. The verdict was ``SIGNOFF PASS``. The
run renewed ``runs/signoff.csv``. It is the sign-off of record.

Verdicts
--------

The command's summary, without its notes::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 195 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  electrical   19 of 19 items passed, 201 s
    PASS  slack        63 of 63 items passed, 210 s
    PASS  corners      14 of 14 items passed, 214 s
    PASS  crossings    11 of 11 items passed, 231 s
    PASS  bench        16 of 16 items passed, 253 s
    PASS  macros       11 of 11 items passed, 331 s
    PASS  routing      5 of 5 items passed, 419 s
    PASS  coverage     4 of 4 items passed, 508 s
    PASS  gatesim      24 of 24 items passed, 593 s
    PASS  drc          3 of 3 items passed, 612 s
    PASS  mutants      2 of 2 items passed, 674 s
    PASS  rtl          7 of 7 items passed, 689 s
    PASS  exceptions   3 of 3 items passed, 690 s
    PASS  clocks       24 of 24 items passed, 690 s
    PASS  constrained  26 of 26 items passed, 690 s
    PASS  sdc          30 of 30 items passed, 691 s
    PASS  power        4 of 4 items passed, 750 s
    PASS  ir           2 of 2 items passed, 808 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

======================================= ================ ================
Figure                                  signoff-003      signoff-004
======================================= ================ ================
Setup slack, func, SS / TT / FF (ps)    +10.5 / +137.7 / +16.2 / +124.3 /
                                        +184.9           +166.5
Hold slack, func, SS / TT / FF (ps)     +11.8 / +5.7 /   +37.4 / +26.1 /
                                        +1.9             +15.0
Setup slack, shift and capture, SS      +4.477 ns        +4.555 ns
Hold slack, shift and capture, FF       +12.3 ps         +15.0 ps
Clock latency (clk, SS, mean)           322.9 ps         322.8 ps
Clock skew                              31.7 ps          33.0 ps
Port register skew                      11.8 ps          13.0 ps
Clock slew at the registers (TT)        26.5 ps          25.1 ps
Power on the workload (TT)              86.8 mW          86.9 mW
  internal, switching, leakage          58.3, 15.3, 1.2  58.4, 15.3, 1.2
  clock, SRAMs                          12.7, 42.1       12.7, 42.1
Workload energy                         922 nJ           924 nJ
Static IR drop                          8.7 mV (1.24%)   8.2 mV (1.17%)
Wire length                             301,399 um       300,708 um
Vias                                    554,710          551,989
Router violations, DRC, LVS             0, 0, clean      0, 0, clean
Placed cells (no taps or fill)          64,069           64,396
Cell area                               9,674.7 um2      9,686.2 um2
Utilization (cells, taps, macros)       68.4%            68.5%
Timed endpoints                         71,376           71,376
Exceptions                              16, 3,976 ends   16, 3,976 ends
Coverage, lines and branches            100%, 99.3%      100%, 99.3%
Mutants, all and control                29/30, 20/20     29/30, 20/20
======================================= ================ ================

What the checks left out
------------------------

The command's notes say what was estimated or not judged:

- The SRAMs' timing views are typical only, so paths through them are
  estimates. Their power is what Liberty and the specification's 1.5 mW per
  SRAM give, so the power and the IR drop are estimates too.
- The SRAMs have no layout. DRC and LVS take them as their LEF pins. ASAP7
  has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
  and no device was extracted.
- The DRC deck ran on 48 of the die's 238 windows. 33,472 markers lie in 13
  rules that stock blocks break too, and are not judged. On route-002, three
  more DRC runs on other windows (``--seed`` 2, 3 and 4) passed as well.
- The IR drop is static, with ideal supplies on the block's M9 pins (15 for
  VDD, 16 for VSS).
- Equivalence and the RTL check compare the functional mode only (scan_en
  and test_mode at 0), without the scan outputs. In the RTL check, 1,560 of
  35,016 compare points (CDF probability registers of the columns) rest on
  20,000 random cycles and not on a proof.
- Crossings takes the two ``other`` entries (the resets' assertion through
  their synchronizers' clear, and the reset bypass in capture mode) on their
  reasons, and does not search shift mode.
- Power leaves glitches out: the activity comes from a run without cell
  delays.
- ASAP7 has no antenna rules.

The project's own checks passed on the same database (``make scan-shift
reset-sim reports``; figures in route-004).
