place-004: placement after an RTL update
========================================

The RTL changed after place-002 (the flow's inputs were unchanged apart from
the lockup latch names), and ``make place`` redid every stage from synthesis.

================================ ============== ==============
Figure                           place-002      place-004
================================ ============== ==============
Synthesized cells (macros aside) 45,429         44,991
Registers                        10,029         10,121
Synthesized cell area            6,593 um2      6,580 um2
SLVT share after synthesis       12.5%          11.8%
Core                             314.3 x 62.9   314.1 x 62.9
Scan flops, chain lengths        10,023, 417-8  10,115, 421-2
Setup WNS before the repair      -92.3 ps       -40.2 ps
Setup WNS, slow corner           +14.0 ps       +14.9 ps
Setup TNS                        0              0
Hold WNS, fast, ideal clocks     -1.7 ps        -2.2 ps
Placed cells                     47,937         47,450
Placed cell area                 7,531 um2      7,530 um2
SLVT share of placed cells       11.6%          10.6%
================================ ============== ==============

The worst paths still end in the column evaluators' partial products
(``g_column[1]`` and ``g_column[7]``, +14.9 to +17.8 ps). ``make
check-floorplan`` passes. Slack is an estimate (placement parasitics, ideal
clocks, typical-only SRAM views).
