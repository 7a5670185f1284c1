power-001: power by group and unit, and SRAM clocks gated by access
====================================================================

Release 1.2 power by group and unit
-----------------------------------

Release 1.2 is the routed design of release 1.1 with ECO 1. Its power comes
from the sign-off run eco-001 (``runs/eco-001.rst``), which ran on the ECO 1
database at commit 9d0a62d and left its results in
``build/signoff/edec_eco1``. Sign-off's power check annotated every pin with
the testbench's workload run at the signed-off period, 0.741 ns, and
measured the power at the typical corner (TT, 0.7 V) in functional mode with
the extracted parasitics. The workload lasts 10,633.7 ns and takes 881.9 nJ.
Items and notes of the power check in ``report.json``::

    total             82.93 mW on the run test=workload, mode func, corner TT
    period/clk        the workload test=workload runs clk at 0.741 ns, and the mode func signs it off at 0.741 ns
    annotated         100 % (at least 95), of 234563 pins
    note: activity comes from a run without cell delays, so glitch power is left out
    note: the power of fakeram_256x64, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

You can rebuild the tables below with
``python3 scripts/power_table.py build/signoff/edec_eco1`` on that run's
folder, at release 1.2's commit or later (``make power-table
POWER_RUN=...`` adds the check that each SRAM is clocked only in its
accesses, which release 1.2 fails by design). The script sorts
every instance of ``power/instances.tsv`` into a group and a unit, and fails
unless each group sum, each kind of power and the total lie within 0.5% or
0.05 mW of the run's own figures. On this run every sum agreed to within
0.0001 mW.

Sign-off groups whole instances. The clock network holds the clock-tree
buffers and the 227 clock gates (1.44 mW of its 13.52 mW), and the power of
each register's clock pin is counted with the registers. The power of the
SRAMs is the Liberty power on the workload plus the specification's 1.5 mW
per macro for IR analysis. That fixed 12.0 mW is part of the total of
82.93 mW (``power_mw``) and of the macro figure, but not of the internal,
switching and leakage figures.

=============================== ======== ========= ======= ====== =========
Group (mW)                      Internal Switching Leakage  Total Share (%)
=============================== ======== ========= ======= ====== =========
Clock network                      7.574     5.883   0.063 13.520      16.3
Registers                         16.743     2.118   0.022 18.883      22.8
Other gates                        2.629     5.758   0.032  8.419      10.2
SRAM macros, Liberty              29.049     0.030   1.031 30.110      36.3
SRAM macros, 1.5 mW each for IR                            12.000      14.5
Total                             55.994    13.788   1.148 82.931     100.0
=============================== ======== ========= ======= ====== =========

The unit of an instance is the first part of its name. Synthesis kept the
names of the columns' gates but numbered the gates of the other units, so
those units show only their registers, clock gates and macros, and their
gates stand in the row for unnamed logic. Timing repair holds the
``rebuffer``, ``remap`` and ``load_slew`` cells of the flow's repair steps.
Ports holds the port buffers, the flow's input and output buffers and the
24 gates of ECO 1. The one cell in the last row is the scan lockup latch.

=================== ======= ====== ========= =========== ====== ====== ======
Unit (mW)             Cells  Clock Registers Other gates  SRAMs  Fixed  Total
=================== ======= ====== ========= =========== ====== ====== ======
Columns (10)         36,872  1.166    13.519       5.803  0.000  0.000 20.488
One column (mean)     3,687  0.117     1.352       0.580  0.000  0.000  2.049
u_param_buffer        1,501  0.099     1.077       0.000 15.067  6.000 22.243
u_bitstream_buffer    1,071  0.026     1.016       0.000  7.520  3.000 11.562
u_output_buffer         681  0.014     0.529       0.000  7.523  3.000 11.065
u_front_end             988  0.040     1.772       0.000  0.000  0.000  1.813
u_compare               380  0.022     0.575       0.000  0.000  0.000  0.596
u_apb_regs              415  0.045     0.197       0.000  0.000  0.000  0.242
u_rans                  427  0.034     0.194       0.000  0.000  0.000  0.228
u_core_reset_sync         4  0.000     0.004       0.000  0.000  0.000  0.004
Clock tree            1,139 12.075     0.000       0.000  0.000  0.000 12.075
Hold buffers          1,258  0.000     0.000       0.086  0.000  0.000  0.086
Timing repair         3,503  0.000     0.000       1.299  0.000  0.000  1.299
Ports                   668  0.000     0.000       0.033  0.000  0.000  0.033
Unnamed logic        13,932  0.000     0.000       1.198  0.000  0.000  1.198
Fill and tap         63,786  0.000     0.000       0.000  0.000  0.000  0.000
Other                     1  0.000     0.000       0.000  0.000  0.000  0.000
Total               126,626 13.520    18.883       8.419 30.110 12.000 82.931
=================== ======= ====== ========= =========== ====== ====== ======

The SRAM figures come from the kit's fakeram Liberty views
(``fakeram_256x64`` and ``fakeram7_128x64``). Both charge 1.345 pJ of
internal energy on each rising and each falling edge of the clock pin,
whatever ``ce_in`` is. In release 1.2 the wrapper clocks each macro from
the ungated core clock, so every macro draws 3.631 mW of internal power at
2.699 G edges per second, whether it is accessed in half of the cycles or in
1.5% of them. A compiled SRAM gates its internal clock with its enable and
would draw less. The SRAM power is therefore an estimate. The access rate
below is the share of the workload in which ``ce_in`` is high. A write needs
``ce_in`` as well, so the share in which ``we_in`` is high is an upper bound
on the write rate.

===== ======================================== ======== ========= ======= ===== ========== =========
Macro Instance (mW)                            Internal Switching Leakage Total Access (%) Write (%)
===== ======================================== ======== ========= ======= ===== ========== =========
P0    ``u_param_buffer.u_sram_p0.u_macro``        3.631     0.011   0.129 3.771      48.84     15.06
P1    ``u_param_buffer.u_sram_p1.u_macro``        3.631     0.005   0.129 3.765      48.84     15.06
P2    ``u_param_buffer.u_sram_p2.u_macro``        3.631     0.006   0.129 3.766      43.55     13.48
P3    ``u_param_buffer.u_sram_p3.u_macro``        3.631     0.005   0.129 3.765      43.55     13.48
B0    ``u_bitstream_buffer.u_sram_b0.u_macro``    3.631     0.000   0.129 3.760       1.51      0.75
B1    ``u_bitstream_buffer.u_sram_b1.u_macro``    3.631     0.000   0.129 3.760       1.51      0.75
O0    ``u_output_buffer.u_sram_o0.u_macro``       3.631     0.001   0.129 3.761       3.57      1.78
O1    ``u_output_buffer.u_sram_o1.u_macro``       3.631     0.001   0.129 3.761       3.57      1.78
===== ======================================== ======== ========= ======= ===== ========== =========

The eight SRAMs are the largest consumers, at 42.1 mW or 51% of the total,
and each is one of the ten largest instances. Their clock pins alone take
29.0 mW. The column registers follow with 13.5 mW, then the clock tree with
12.1 mW, whose largest cells are the BUFx24 buffers below the taps (up to
0.045 mW each), and the columns' other gates with 5.8 mW. The front end's
registers take 1.8 mW, timing repair 1.3 mW and the unnamed logic 1.2 mW.
Leakage is 1.1 mW, 1.03 mW of it in the SRAMs.

The power rests on one workload at one corner, from a simulation without
cell delays, so glitch power is not counted. The gates of the units other
than the columns were not traced back to their units. Writes with ``ce_in``
high were not counted, since the activity gives each pin alone.

Attempt 1
---------

The largest consumer is the SRAMs' clock pins, so the first attempt gates
them. Each wrapper now clocks its macro through the clock gate that already
clocked its bypass register, whose enable is the chip enable
(specification, section Memory clocks). The macro sees an edge only in a
cycle in which it is read or written, and nothing else in the design
changed. The flow ran from synthesis with the RTL of commit 7394fe7 and
the flow of commit fa20acb, and sign-off's power comes from the whole
``signoff run signoff/edec.toml --record`` of commit f5ef077 (signoff-007),
on the same workload, corner and mode as release 1.2.

Every macro's clock pin now toggles at exactly its access rate (1.318 G
edges per second for P0, 48.84% of 2.699 G), and its internal power fell in
the same ratio. The 12.0 mW that the specification adds for IR analysis
stays in the total. The clock network fell by 0.7 mW, most likely because
the macro clock pins no longer hang on the taps' trees and now toggle only
behind their gates (not measured net by net). The registers and other gates
moved by less than 0.12 mW each, within the change of a new placement.

===================== ============== ============== =======
Group (mW)            Release 1.2    Attempt 1      Change
===================== ============== ============== =======
Clock network                 13.520         12.777  -0.743
Registers                     18.883         18.996  +0.113
Other gates                    8.419          8.466  +0.047
SRAM macros, Liberty          30.110          8.143 -21.967
SRAM macros, fixed            12.000         12.000   0.000
Total                         82.931         60.381 -22.550
===================== ============== ============== =======

=================== ============ =========== =======
Unit (mW)           Release 1.2  Attempt 1   Change
=================== ============ =========== =======
Columns (10)              20.488      20.639  +0.151
u_param_buffer            22.243      14.449  -7.794
u_bitstream_buffer        11.562       4.408  -7.154
u_output_buffer           11.065       4.066  -6.999
u_front_end                1.813       1.828  +0.015
u_compare                  0.596       0.606  +0.010
u_apb_regs                 0.242       0.239  -0.003
u_rans                     0.228       0.226  -0.002
Clock tree                12.075      11.327  -0.748
Hold buffers               0.086       0.118  +0.032
Timing repair              1.299       1.200  -0.099
Unnamed logic              1.198       1.238  +0.040
Other units                0.037       0.037   0.000
Total                     82.931      60.381 -22.550
=================== ============ =========== =======

=========== ============= ========================== ==========================
Macros      Access (%)    Liberty power, 1.2 (mW)    Liberty power, attempt 1
=========== ============= ========================== ==========================
P0, P1      48.84         3.765 to 3.771             1.908 to 1.912
P2, P3      43.55         3.765 to 3.766             1.716
B0, B1      1.51          3.760                      0.184
O0, O1      3.57          3.761                      0.260 to 0.261
=========== ============= ========================== ==========================

The workload's power is 60.38 mW (642.1 nJ), 22.55 mW (27.2%) under
release 1.2 and 9.62 mW under the goal of 70.0 mW, which sign-off's goal
check passed. Setup at SS went from +18.3 to +27.4 ps and hold at FF from
+5.6 to +8.3 ps, the skew over the registers and SRAM clock pins from 27.3
to 32.5 ps, and the cell area from 8,901.8 to 8,895.3 um2 (signoff-007).

Most of the saving rests on the kit's SRAM model, which charges every edge.
A compiled SRAM gates its internal clock with its enable, so in silicon the
ungated design would have drawn less and the saving is smaller than the
21.97 mW shown here. The SRAM figures remain estimates.

The goal was met with the first attempt, so the clock tree (12.8 mW) and
the registers (19.0 mW), the next largest groups, were not changed. The
column registers take 13.6 mW, most of it at their clock pins, and the
leaves below the column gates took 5.4 mW of the tree in release 1.2. These are the causes to
work on if the goal tightens. No second or third attempt was made.

