place-005: column slices
========================

The columns now lie in their own vertical slices, as the floorplan asks. The
run is at 10 columns, with 51,810 synthesized cells (11,437 registers, 11.6%
SLVT, 7,570 um2 without the macros).

Change
------

In place-003 a region per column stopped global placement, because only the
registers and clock gates of a column carried its name. Synthesis now keeps
``edec_column`` whole and writes the flat netlist with the module path in
every made-up name, so all of column k is ``g_column[k].u_column.*``. The
register names are unchanged and the placed netlist is proved equal to the
RTL (equiv-001). The cell count moves by about 2% either way with the kept
border: 51,810 against 52,932 fully flattened at this RTL, and 51,827
against 51,407 at the RTL before it.

``flow/slices.tcl`` (before global placement) gives each column a region made
of the open boxes of its slice. Columns 0 to 4 lie west of the spine from the
west end on, columns 5 to 9 east of it from the east edge in. The macros, the
spine zone between P2 and P1 and the channels of the two parameter pairs stay
closed to the columns. The slices are sized so that the columns get the same
density as the other cells (57%), and the area left over lies beside the
spine. The placer closes a region to every cell outside it, so
``flow/slices_release.tcl`` removes the regions before the repairs, and
buffers, the clock tree and the legalizer may use the slices too. In this
run the repairs put 1,614 other cells into the slices, 1,531 of them buffers
and remapped gates of the timing repair.

A first try that gave the columns all open area west and east of the spine
left the other cells at 78% density and reached the same slack (+18.2 ps).

Results
-------

``flow/report_array.tcl`` writes ``3_place_array.rpt`` with the broadcast
endpoints (front end ``bcast_*`` registers to the column input registers)
and the clock gate enables that the hold register reaches, by unit, with the
worst slack and the earliest and latest arrival in ps::

    Broadcast endpoints
    unit       ends  slack  early   late   cells x um       worst endpoint
    column  0   116  229.4  228.5  426.3   50.1 to  62.5  g_column[0]...offset[9]$_DFF_P_/D
    column  9   158  224.8  174.6  432.5  316.0 to 328.2  g_column[9]...weight[1]$_DFF_P_/D
    Broadcast registers: 171 from x = 171.0 to 243.2 um
    Hold enable endpoints (clock gate ENA pins)
    column  9    14  258.6  365.3  409.1  316.0 to 328.2  g_column[9]...cdf.clock_gate.u_cell/ENA
    Array clock gates (columns, front end, compare): worst 258.6 ps
    Hold register at x = 166.8 um; its tree has 13 buffers and inverters, 5 deep,
    from x = 78.3 to 284.7 um

The hold net is buffered as a tree along the strip, one branch each way from
the register at the spine, up to five stages deep. The repair inside the
timing-driven global placement builds the tree, and the timing repair after
placement rebuilds it, moving the columns' own enable inverters into it.

==================================== ============== ==============
Figure                               No slices      Slices
==================================== ============== ==============
Placed cells (taps, macros aside)    54,661         54,700
Placed instances                     57,924         57,963
Placed cell area                     8,653 um2      8,656 um2
SLVT share of placed cells           13.0%          10.8%
Setup WNS, slow corner               +20.8 ps       +18.3 ps
Setup TNS                            0              0
Hold WNS, fast, ideal clocks         -1.7 ps        -3.9 ps
Column width (5th to 95th pct.)      207 to 249 um  12 to 22 um
Hold register                        x = 72 um      x = 167 um
Broadcast worst slack                +178.0 ps      +224.8 ps
Hold enables in the array, worst     +302.8 ps      +258.6 ps
Global route overflow                0              0
==================================== ============== ==============

Both runs place the same netlist, and the run without slices leaves out the
two region scripts. Without slices each column spread over most of the array
and the decoder, with the hold register, went near the west end. The worst
paths with slices end in the evaluators' partial products of columns 2 and 5
to 8 (+18.3 to +21.3 ps). Global routing was run by hand
on both placed databases and routed without overflow. Slack is an estimate
(placement parasitics, ideal clocks, typical-only SRAM views).

Paths: ``build/flow/results/asap7/edec/base/3_place.def``,
``build/flow/reports/asap7/edec/base/3_place_timing.rpt`` and
``3_place_array.rpt``. ``make picture`` draws ``runs/edec_placed.png`` with
each column in its own colour.
