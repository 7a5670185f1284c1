signoff-001: whole sign-off of the routed design
================================================

``signoff run signoff/edec.toml --record`` ran every check on the routed
design of route-001 (RTL of commit 266b2aa, flow of commit 445bc9d,
configuration of commit 7c4c35c) in 12 minutes, at up to 16 GB. The verdict
was ``SIGNOFF PASS``. The run wrote its main figures to ``runs/signoff.csv``.

Verdicts
--------

The command's summary, without its notes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  lvs          7 of 7 items passed, 131 s
    PASS  crossings    11 of 11 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  electrical   19 of 19 items passed, 144 s
    PASS  slack        63 of 63 items passed, 146 s
    PASS  corners      14 of 14 items passed, 146 s
    PASS  bench        16 of 16 items passed, 337 s
    PASS  coverage     4 of 4 items passed, 397 s
    PASS  routing      5 of 5 items passed, 410 s
    PASS  macros       11 of 11 items passed, 410 s
    PASS  gatesim      24 of 24 items passed, 481 s
    PASS  drc          3 of 3 items passed, 489 s
    PASS  mutants      2 of 2 items passed, 544 s
    PASS  power        4 of 4 items passed, 580 s
    PASS  ir           2 of 2 items passed, 638 s
    PASS  constrained  26 of 26 items passed, 689 s
    PASS  exceptions   3 of 3 items passed, 690 s
    PASS  clocks       24 of 24 items passed, 690 s
    PASS  sdc          30 of 30 items passed, 690 s
    PASS  rtl          7 of 7 items passed, 709 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

======================================= =====================================
Figure                                  signoff-001
======================================= =====================================
Setup slack, func, SS / TT / FF         +15.7 / +139.5 / +184.7 ps
Hold slack, func, SS / TT / FF          +40.0 / +26.1 / +15.2 ps
Setup slack, shift and capture, SS      +4.445 ns
Hold slack, shift and capture, FF       +15.2 ps
Clock latency (clk, SS, mean)           310.4 ps
Clock skew                              33.5 ps
Port register skew                      14.7 ps
Clock slew at the registers (TT)        25.8 ps
Timed endpoints                         71,376
Exceptions                              16, covering 3,976 endpoints
Power on the workload (TT)              87.7 mW: 59.0 internal, 15.5
                                        switching, 1.2 leakage; 13.3 of it
                                        in the clock, 42.1 in the SRAMs
Workload                                10,634 ns, 932 nJ
Static IR drop                          8.2 mV (1.17%) against 2%
Wire length                             312,351 um, 553,015 vias
Router violations, DRC, LVS             0, 0, clean
Placed cells (no taps or fill)          63,018, 9,623.5 um2
Utilization (cells, taps, macros)       68.2%
Coverage                                100% of lines, 99.3% of branches
Mutants                                 29 of 30, 20 of 20 in control logic
======================================= =====================================

What the checks left out
------------------------

The command's notes say what was estimated or not judged:

- The SRAMs' timing views are typical only, so paths through them are
  estimates. Their power is what Liberty and the specification's 1.5 mW per
  SRAM give, so the power and the IR drop are estimates too.
- The SRAMs have no layout. DRC and LVS take them as their LEF pins. ASAP7
  has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
  and no device was extracted.
- The DRC deck ran on 48 of the die's 238 windows. 34,042 markers lie in 12
  rules that stock blocks break too, and are not judged.
- The IR drop is static, with ideal supplies on the block's M9 pins (15 for
  VDD, 16 for VSS).
- Equivalence and the RTL check compare the functional mode only (scan_en
  and test_mode at 0), without the scan outputs. In the RTL check, 1,563 of
  35,016 compare points (CDF probability registers of the columns) rest on
  20,000 random cycles and not on a proof.
- Crossings takes the two ``other`` entries (the resets' assertion through
  their synchronizers' clear, and the reset bypass in capture mode) on their
  reasons, and does not search shift mode.
- Power leaves glitches out: the activity comes from a run without cell
  delays.
- ASAP7 has no antenna rules.

The project's own checks ran beside it on the same database
(``make scan-shift reset-sim reports``): scan shift through all 24 chains,
the four-state reset simulation on the RTL and the netlist, skew, array
endpoints, Vt share, starting utilization and latency, all passing (see
route-001 for their figures).
