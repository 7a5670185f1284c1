place-006: setup margin of the placement repair
===============================================

The RTL of the parameter buffer and the decoder changed after place-005, and
``make place`` redid every stage. Synthesis gave 51,557 cells (11,438
registers, 10.3% SLVT, 7,555 um2 without the macros).

Diagnosis
---------

Placement missed the clock by 0.7 ps on one path, from column 8's edge
register across the strip into the compare stage::

    g_column[8].u_column.edge_value[0]$_DFF_P_/CLK   0.0
    ... rebuffer3198/Y (INVx2_ASAP7_75t_SL)            142.9
    ... _27610_/SN (FAx1_ASAP7_75t_L)                  566.4
    u_compare.pass_frequency[4]$_DFF_P_/D            701.8
    slack (VIOLATED)                                  -0.7

The timing repair had ended with every path at +15.5 ps or more, against a
target of 0 ps. The legalization that follows moved the cells and took at
least 16 ps from this path.

Fix
---

``flow/place_repair.tcl`` now repairs to 10 ps over the clock
(``repair_timing -setup -setup_margin 10``). The repair resizes more cells
(24,468 against 15,148) for no change in cell area.

Results
-------

=================================== ============== ==============
Figure                              Margin 0 ps    Margin 10 ps
=================================== ============== ==============
Slack after the repair              +15.5 ps       +23.2 ps
Setup WNS, slow corner              -0.7 ps        +25.4 ps
Setup TNS                           -0.7 ps        0
Hold WNS, fast, ideal clocks        -4.0 ps        -4.0 ps
Placed cells (taps, macros aside)   54,294         54,257
Placed instances                    57,557         57,520
Placed cell area                    8,636.8 um2    8,637.8 um2
SLVT share of placed cells          11.7%          11.3%
Broadcast worst slack               +170.1 ps      +169.1 ps
Hold enables in the array, worst    +346.8 ps      +239.7 ps
Hold enables, all units, worst      +207.6 ps      +203.5 ps
Hold tree                           12 cells, 3    13 cells, 4
                                    deep           deep
=================================== ============== ==============

The worst paths now end in the CDF registers of column 1 and in
``u_compare.pass_frequency[4]`` (+25.4 to +25.6 ps). The hold register sits at
x = 168.6 um beside the spine, and its tree runs from x = 75.8 to 313.4 um.
The worst hold enable of all units is a bypass gate of the parameter buffer
(``u_sram_p1.u_bypass_gate``), which hold reaches through the buffer's
control logic. ``make equiv`` passes on this netlist (9 s), ``make
equiv-fault`` fails as it should (35 s) and ``make check-floorplan`` passes.
Slack is an estimate (placement parasitics, ideal clocks, typical-only SRAM
views).
