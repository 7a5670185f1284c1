signoff-002: whole sign-off of the routed design with the wider output channel
==============================================================================

``signoff run signoff/edec.toml --record`` ran every check on the routed
design of route-002 (RTL of commit 266b2aa, flow and configuration of commit
ca24af9) in 17 minutes, while two other flow runs shared the machine, at up
to 16 GB. The verdict was ``SIGNOFF PASS``. The run renewed
``runs/signoff.csv``. It replaces signoff-001, which passed on route-001.

Verdicts
--------

The command's summary, without its notes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  crossings    11 of 11 items passed, 204 s
    PASS  parasitics   3 of 3 items passed, 219 s
    PASS  electrical   19 of 19 items passed, 219 s
    PASS  corners      14 of 14 items passed, 224 s
    PASS  slack        63 of 63 items passed, 224 s
    PASS  macros       11 of 11 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  coverage     4 of 4 items passed, 738 s
    PASS  rtl          7 of 7 items passed, 770 s
    PASS  routing      5 of 5 items passed, 778 s
    PASS  bench        16 of 16 items passed, 796 s
    PASS  drc          3 of 3 items passed, 849 s
    PASS  gatesim      24 of 24 items passed, 880 s
    PASS  exceptions   3 of 3 items passed, 922 s
    PASS  clocks       24 of 24 items passed, 922 s
    PASS  constrained  26 of 26 items passed, 923 s
    PASS  sdc          30 of 30 items passed, 923 s
    PASS  mutants      2 of 2 items passed, 951 s
    PASS  power        4 of 4 items passed, 955 s
    PASS  ir           2 of 2 items passed, 1018 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

======================================= ================ ================
Figure                                  signoff-001      signoff-002
======================================= ================ ================
Setup slack, func, SS / TT / FF (ps)    +15.7 / +139.5 / +9.9 / +130.5 /
                                        +184.7           +177.3
Hold slack, func, SS / TT / FF (ps)     +40.0 / +26.1 /  +38.9 / +26.4 /
                                        +15.2            +14.6
Setup slack, shift and capture, SS      +4.445 ns        +4.458 ns
Clock latency (clk, SS, mean)           310.4 ps         327.7 ps
Clock skew                              33.5 ps          33.2 ps
Port register skew                      14.7 ps          15.2 ps
Clock slew at the registers (TT)        25.8 ps          24.3 ps
Timed endpoints                         71,376           71,376
Exceptions                              16, 3,976 ends   16, 3,976 ends
Power on the workload (TT)              87.7 mW          87.0 mW
  internal, switching, leakage          59.0, 15.5, 1.2  58.5, 15.3, 1.2
  clock, SRAMs                          13.3, 42.1       12.8, 42.1
Workload energy                         932 nJ           926 nJ
Static IR drop                          8.2 mV (1.17%)   10.3 mV (1.47%)
Wire length                             312,351 um       301,353 um
Vias                                    553,015          554,623
Router violations, DRC, LVS             0, 0, clean      0, 0, clean
Placed cells (no taps or fill)          63,018           64,663
Cell area                               9,623.5 um2      9,711.5 um2
Utilization (cells, taps, macros)       68.2%            68.6%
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
- The DRC deck ran on 48 of the die's 238 windows. 33,095 markers lie in 12
  rules that stock blocks break too, and are not judged.
- The IR drop is static, with ideal supplies on the block's M9 pins (15 for
  VDD, 16 for VSS).
- Equivalence and the RTL check compare the functional mode only (scan_en
  and test_mode at 0), without the scan outputs. In the RTL check, 1,577 of
  35,016 compare points (CDF probability registers of the columns) rest on
  20,000 random cycles and not on a proof.
- Crossings takes the two ``other`` entries (the resets' assertion through
  their synchronizers' clear, and the reset bypass in capture mode) on their
  reasons, and does not search shift mode.
- Power leaves glitches out: the activity comes from a run without cell
  delays.
- ASAP7 has no antenna rules.

The project's own checks ran on the same database (``make scan-shift
reset-sim reports``) and passed: scan shift through all 24 chains, the
four-state reset simulation on the RTL and the netlist, skew, array
endpoints, Vt share, starting utilization and latency (figures in
route-002).
