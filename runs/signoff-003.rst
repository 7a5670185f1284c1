signoff-003: whole sign-off of route-003
========================================

``signoff run signoff/edec.toml --record`` ran every check on the routed
design of route-003 (RTL of commit 266b2aa, flow with the ECO stage and the
flow's scan-input timing) in 16 minutes, at up to 16 GB. The verdict was
``SIGNOFF PASS``. The run renewed ``runs/signoff.csv``.

Verdicts
--------

The command's summary, without its notes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  lvs          7 of 7 items passed, 136 s
    PASS  electrical   19 of 19 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 150 s
    PASS  corners      14 of 14 items passed, 152 s
    PASS  slack        63 of 63 items passed, 153 s
    PASS  crossings    11 of 11 items passed, 220 s
    PASS  bench        16 of 16 items passed, 223 s
    PASS  macros       11 of 11 items passed, 223 s
    PASS  routing      5 of 5 items passed, 438 s
    PASS  coverage     4 of 4 items passed, 439 s
    PASS  gatesim      24 of 24 items passed, 527 s
    PASS  drc          3 of 3 items passed, 529 s
    PASS  clocks       24 of 24 items passed, 541 s
    PASS  constrained  26 of 26 items passed, 541 s
    PASS  exceptions   3 of 3 items passed, 541 s
    PASS  sdc          30 of 30 items passed, 542 s
    PASS  power        4 of 4 items passed, 589 s
    PASS  mutants      2 of 2 items passed, 596 s
    PASS  ir           2 of 2 items passed, 645 s
    PASS  rtl          7 of 7 items passed, 718 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

======================================= ================ ================
Figure                                  signoff-002      signoff-003
======================================= ================ ================
Setup slack, func, SS / TT / FF (ps)    +9.9 / +130.5 /  +10.5 / +137.7 /
                                        +177.3           +184.9
Hold slack, func, SS / TT / FF (ps)     +38.9 / +26.4 /  +11.8 / +5.7 /
                                        +14.6            +1.9
Setup slack, shift and capture, SS      +4.458 ns        +4.477 ns
Hold slack, shift and capture, FF       +14.6 ps         +12.3 ps
Clock latency (clk, SS, mean)           327.7 ps         322.9 ps
Clock skew                              33.2 ps          31.7 ps
Port register skew                      15.2 ps          11.8 ps
Clock slew at the registers (TT)        24.3 ps          26.5 ps
Power on the workload (TT)              87.0 mW          86.8 mW
Static IR drop                          10.3 mV (1.47%)  8.7 mV (1.24%)
Wire length                             301,353 um       301,399 um
Router violations, DRC, LVS             0, 0, clean      0, 0, clean
Placed cells (no taps or fill)          64,663           64,069
Cell area                               9,711.5 um2      9,674.7 um2
Coverage, lines and branches            100%, 99.3%      100%, 99.3%
Mutants, all and control                29/30, 20/20     29/30, 20/20
======================================= ================ ================

The worst hold path at FF in functional mode runs from ``scan_in[18]``, timed
against apb_pclk in that mode, into the scan input of an APB register
(+1.9 ps). The flow times the scan inputs against clk, as shift mode does,
so it did not pad this path in functional mode's terms.

What the checks left out
------------------------

As in signoff-002: the SRAMs' timing views are typical only and their power
is Liberty's plus the specification's 1.5 mW each; DRC and LVS take the SRAMs
as their LEF pins, and ASAP7 has no LVS deck; the DRC deck ran on 48 of 238
windows (33,562 markers in 13 rules that stock blocks break too are not
judged); the IR drop is static with ideal supplies on the M9 pins;
equivalence and the RTL check compare the functional mode only, and in the
RTL check 1,565 of 35,016 compare points rest on 20,000 random cycles;
crossings takes the two ``other`` entries on their reasons and does not
search shift mode; power leaves glitches out; ASAP7 has no antenna rules.
On route-002, three more DRC runs with other windows (``--seed`` 2, 3 and 4)
passed as well.

The project's own checks passed on the same database (``make scan-shift
reset-sim reports``; figures in route-003).
