hold-001: hold buffers of route-004, their cause and fix
========================================================

route-004 carries 8,541 hold buffers among its 64,396 cells (8,553 were
inserted, 7,048 after the clock tree and 1,505 after global routing, and later
repairs took 12 out). They take 677.8 um2, 7% of the cell area, and 1.23 mW of
the 86.9 mW workload power. Every trial below ran the flow to GDS in a build
folder of its own at 4 threads, on the RTL and scripts of route-004 with only
the named change. Run hold-1, with nothing changed, gave route-004's DEF bit for
bit. Each trial was judged by ``signoff run signoff/edec.toml --only slack``.

Where the buffers are
---------------------

Each buffer was sorted by the endpoints that it drives through combinational
cells. Sign-off's database and FF parasitics of signoff-004 were then timed
once in each mode with the buffers' delays set to zero by an SDF annotation. A
buffer takes the group of its endpoint with the least slack without buffers,
and counts as needed in every mode where one of its endpoints then fails. Power
is sign-off's own figure for each instance at TT with the workload activity.

======================== ======= ====== ======= ======== ====== ======= ========
Group                    Buffers Area   Power   Needed   Margin Neither Path
                                 (um2)  (uW)    (modes)  only           live in
======================== ======= ====== ======= ======== ====== ======= ========
Scan shift, flop to flop 4,888   379.8  895.7   1,113    3,600  175     shift
                                                (all)
Crossings clk, apb_pclk  1,066   87.7   15.6    1,066    0      0       capture
                                                (shift,
                                                capture)
Input ports              908     73.7   75.8    906      2      0       func,
                                                (all)                   capture
SRAM inputs              875     71.7   97.1    650      204    21      func,
                                                (all)                   capture
Functional, one clock    620     48.8   149.6   56       475    89      func,
                                                (all)                   capture
Scan through a lockup    98      9.2    0.1     0        0      98      shift
latch
Scan input port          72      5.8    0.0     65       7      0       shift
                                                (shift,
                                                capture)
Output ports             14      1.0    0.6     0        0      14      func
All                      8,541   677.8  1,234.4 3,856    4,288  397
======================== ======= ====== ======= ======== ====== ======= ========

"Margin only" buffers serve endpoints that keep 0 to 20 ps of hold at FF in
every mode without any buffer, and "Neither" buffers endpoints with more. The
count of needed buffers is an upper bound, since every buffer of a failing
endpoint is counted. Note that sign-off times the hold of a scan input in every
mode, because the scan flop's Liberty has a hold check on SI without a
condition, so the shift hops are needed in functional mode too. The scan hops
also cost power in functional mode, since they hang on the flops' output nets.

Cause
-----

Half of the buffers (4,288) are there only for the flow's 20 ps margin, which
comes on top of the 8 ps hold uncertainty of the constraints. Sign-off would
pass them without any buffer.

The shift paths that do need padding are hops between taps of the H-tree.
Hold across a hop is timed with the 5% derates on both branches below their
common point, which for two taps lies in the trunk, up to about 185 ps above
the flops at FF. The 10% spread on that latency, the 8 ps uncertainty and the
hold time take about the 30 ps that a flop's clock to output gives at FF. The chains of route-004 run
along horizontal bands, so each chain crosses the strip's 16 slices twice, and
3,170 of the 11,368 clk flops (28%) hang on the tap of a clock gate in another
slice. The skew between neighbors is not the cause: the clock arrivals of
10,365 of the 10,973 flop-to-flop hops differ by less than 5 ps at FF.

============================== ====== ============ ============ ============
Hop between                    Hops   Fail without Buffers,     Buffers,
                                      buffers      margin 20    margin 5
                                      (route-004)  (route-004)  (hold-2)
============================== ====== ============ ============ ============
One leaf                       6,260  0            598          0
Leaves of one clock gate       528    0            162          1
Clock gates of one tap         3,096  39           2,512        408
Two taps                       1,089  370          1,861        1,175
============================== ====== ============ ============ ============

The crossings are needed by the test modes, where the tester clocks both
domains in phase. The apb_pclk tree reaches its registers about 150 ps before
the clk H-tree at FF (239 ps at SS), so every path from apb_pclk into clk
registers is padded by that much. The input ports need their buffers because
the specification's minimum input delay is 0, counted from the mean clock
arrival, and the derates act on that whole latency. The SRAM inputs need about
50 ps of hold each. The 98 buffers behind the lockup latches come from the
flow's constraints alone: with clk at 741 ps and apb_pclk at 10 ns the timer
finds no common period and times a latch's hold against a clk edge 5 ps away,
where the test modes give it half a period.

The flow's hold at its last repair (global route) and at the routed extraction
was compared with sign-off's, endpoint by endpoint. The loss from the last
repair to sign-off, at the endpoints that the repair left within about 5 ps of
its margin, was 6.4 ps at most (route-004: 6.4, hold-2: 6.0, hold-3: 4.7, hold-7:
5.4). A margin of 8 ps covers it.

================ ====== ============ ============ ============
Run              Margin Flow, global Flow, routed Sign-off FF
                        route        extraction
================ ====== ============ ============ ============
route-004        20     +20.0        +12.8        +15.0
hold-3           10     +10.3        +2.7         +4.3
hold-7           8      +8.1         +8.3         +6.9
hold-2           5      +7.5         +5.4         +3.9
================ ====== ============ ============ ============

Trials
------

Setup is sign-off's at SS and hold sign-off's at FF, worst over the modes.
Wire is the router's total.

========= ================================= ======= ====== ======= ===== ======= =====
Run       Change from route-004             Hold    Their  Cell    Wire  Setup   Hold
                                            buffers area   area    (mm)  (ps)    (ps)
                                                    (um2)  (um2)
========= ================================= ======= ====== ======= ===== ======= =====
route-004 none, margin 20                   8,541   677.8  9,686.2 300.7 +16.2   +15.0
hold-2    margin 5                          4,573   374.9  9,371.8 298.4 +13.5   +3.9
hold-3    margin 10                         5,138   420.6  9,427.1 297.5 +16.5   +4.3
hold-4    margin 5, apb_pclk delayed        3,868   323.6  9,317.5 291.2 -130.9  +4.4
hold-5    hold-4, chains by clock branch    2,390   204.2  9,197.6 305.2 -150.5  +4.8
hold-6    hold register at the spine        6,758   538.1  9,508.8 305.8 not run
hold-7    margin 8, chains by clock branch  3,887   310.9  9,309.2 311.3 +15.6   +6.9
hold-8    margin 5, chains by clock branch  3,728   302.3  9,312.1 310.4 not run
hold-9    hold-5 at margin 8, scan inputs   2,379   202.4  9,201.7 304.4 -47.0   +8.2
          on clk in functional mode
========= ================================= ======= ====== ======= ===== ======= =====

Fix
---

hold-7 is the fix: ``HOLD_SLACK_MARGIN = 8`` in ``flow/config.mk``, and chains
stitched by branch of the clock tree in ``flow/scan_stitch.tcl``. Each flop
takes the tap of its outermost clock gate, or of itself when ungated, as the
H-tree will assign it. The flops are ordered APB flops first, then tap by tap
from west to east, within a tap clock gate by clock gate by their flops' mean
x, and within a gate in strips along the longer side of their area. The order
is cut into 24 chains of 476 or 477 flops, and a cut that would end a chain on
a synchronizer's first stage takes the flop after its second stage into the
earlier chain instead. The chains then cross taps 50 times instead of 1,089,
and need one lockup latch instead of seven. Their ends no longer lie near the
scan pins, which costs about 10 mm of wire.

================================ ============== ===================
Figure                           route-004      hold-7
================================ ============== ===================
Hold buffers                     8,541          3,887
Their area                       677.8 um2      310.9 um2
Their power at TT                1.23 mW        0.27 mW (estimate)
Buffers on scan hops alone       4,751          107
Standard cells                   64,396         59,604
Cell area                        9,686.2 um2    9,309.2 um2
Workload power at TT             86.9 mW        86.4 mW (estimate)
Wire length                      300.7 mm       311.3 mm
Lockup latches                   7              1
Setup at SS, sign-off            +16.2 ps       +15.6 ps
Hold at FF, sign-off             +15.0 ps       +6.9 ps
Hold at FF, flow after routing   +12.8 ps       +8.3 ps
Floorplan and scan check         pass           pass
Scan shift simulation            pass           pass, 24 chains
================================ ============== ===================

The power of route-004 is sign-off's. That of hold-7 is an own report at TT
on sign-off's TT parasitics of hold-7, with route-004's workload activity read
by pin name and carried through the new cells. The same report gives
route-004's figures exactly. hold-7's worst hold path runs in the test modes
from ``u_apb_regs.request_index[1]`` to ``u_apb_regs.core_read_data[27]``
(+6.9 ps), a crossing.

``scripts/report_hold_buffers.tcl`` sorts the hold buffers of a routed
database by the path that each serves, from its structure alone
(``ODB=... REPORT=...`` in the flow tool). Its groups come close to the timed
ones above but not exactly, because a buffer that serves several kinds of
endpoint is put in the first group that applies. On hold-7 it reports 72 on
scan shift hops, 1,320 on crossings, 786 on SRAM inputs, 962 on input ports
and 690 functional ones. The crossings rose from 890 (route-004) and 976
(hold-2) to 1,248 to 1,320 in the runs with the new chains, and no cause was
found.

Crossings
---------

hold-4 delayed apb_pclk at its root by 11 buffers after the tree
(``flow/cts_post.tcl``) until its registers' mean arrival met clk's at SS, and
gave the flow apb_pclk at 13 clk periods so that the two clocks share edges.
That removed about 1,050 crossing buffers and the lockup latches' padding. It
fails sign-off in functional mode, where the scan inputs are timed against
apb_pclk and bounded to one clk period on the way into clk registers, counted
from apb_pclk's now later mean arrival. Sign-off's line for hold-4::

    fail setup/func/SS: -0.13092 ns (at least 0), scan_in[4] to u_bitstream_buffer.port_data[53]$_DFF_P_/SI; 16 of 23663 endpoints miss, by 1.749 ns in all

hold-9 timed the scan inputs against clk in functional mode as well. All but
one path then pass (setup +14.5 ps, hold +8.2 ps, 2,379 hold buffers). The
chain that begins with the APB flops still fails, by the same bound from clk
to apb_pclk::

    fail setup/func/SS: -0.046962 ns (at least 0), scan_in[0] to u_apb_regs.request_data[18]$_DFF_P_/SI; 1 of 23656 endpoints miss, by 0.04696 ns in all

Closing it needs the APB flops at the end of chain 0 or that one input timed
against apb_pclk, which was not tried. The delay, the flow's apb_pclk period
and the functional-mode constraint of the scan inputs therefore stay out of
the fix.

Hold register
-------------

The hold register sits at x = 46.9 um in route-004, beside the APB counters
and parameter buffer gates that hold most of its 721 endpoints. hold-6 fixed
it at the spine (189.3, 27.0 um) before global placement. The worst setup slack at
its enables fell from +103.9 to +84.4 ps (now at the parameter SRAMs' bypass
gates), that of the array's clock gates from +214.0 to +177.5 ps, and the
arrival spread shrank from 396.8 to 257.6 ps (``scripts/report_endpoints.tcl``
on both routed databases). Only three hold buffers hang on the register, on
its scan hop. Moving it does not pay. hold-6 was not signed off.

Worst paths of signoff-004
--------------------------

``scripts/report_worst_paths.py build/signoff/whole-004 FILE.rst`` ranks
sign-off's own endpoint slacks (``timing/MODE/CORNER/sta.tsv``) over the modes,
setup at SS and hold at FF, and names each path's unit by its RTL instance. It
fails when a mode's file is missing, has a line that it cannot read, lacks its
end line or disagrees with the run's own worst slack, as it did on a copy of
signoff-004's folder with its end line cut off. It wrote the tables below.

.. list-table:: Worst setup paths at SS, signoff-004
   :header-rows: 1
   :widths: 8 12 14 30 30 22

   * - Rank
     - Slack (ps)
     - Mode
     - Start point
     - End point
     - Unit
   * - 1
     - +16.2
     - func
     - ``g_column[3].u_column.component[0].evaluator.cdf.probability[9]$_DFF_P_/QN``
     - ``g_column[3].u_column.component[0].evaluator.high_partial[17]$_DFF_P_/D``
     - g_column[3].u_column
   * - 2
     - +16.7
     - func
     - ``g_column[1].u_column.component[0].evaluator.cdf.probability[2]$_DFF_P_/QN``
     - ``g_column[1].u_column.component[0].evaluator.low_partial[11]$_DFF_P_/D``
     - g_column[1].u_column
   * - 3
     - +17.5
     - func
     - ``g_column[1].u_column.component[2].evaluator.cdf.probability[9]$_DFF_P_/QN``
     - ``g_column[1].u_column.component[2].evaluator.high_partial[16]$_DFF_P_/D``
     - g_column[1].u_column
   * - 4
     - +18.6
     - func
     - ``g_column[2].u_column.component[2].offset[1]$_DFF_P_/QN``
     - ``g_column[2].u_column.component[2].evaluator.cdf.position[8]$_DFF_P_/D``
     - g_column[2].u_column
   * - 5
     - +18.6
     - func
     - ``g_column[3].u_column.component[0].evaluator.cdf.probability[9]$_DFF_P_/QN``
     - ``g_column[3].u_column.component[0].evaluator.high_partial[11]$_DFF_P_/D``
     - g_column[3].u_column
   * - 6
     - +19.4
     - func
     - ``g_column[4].u_column.component[0].evaluator.cdf.fraction[1]$_DFF_P_/QN``
     - ``g_column[4].u_column.component[0].evaluator.cdf.probability[11]$_DFF_P_/D``
     - g_column[4].u_column
   * - 7
     - +19.5
     - func
     - ``g_column[5].u_column.component[0].evaluator.weight_line[25]$_DFF_P_/QN``
     - ``g_column[5].u_column.component[0].evaluator.low_partial[11]$_DFF_P_/D``
     - g_column[5].u_column
   * - 8
     - +19.9
     - func
     - ``g_column[2].u_column.component[2].offset[1]$_DFF_P_/QN``
     - ``g_column[2].u_column.component[2].evaluator.cdf.position[1]$_DFF_P_/D``
     - g_column[2].u_column
   * - 9
     - +20.0
     - func
     - ``g_column[2].u_column.component[2].offset[1]$_DFF_P_/QN``
     - ``g_column[2].u_column.component[2].evaluator.cdf.position[11]$_DFF_P_/D``
     - g_column[2].u_column
   * - 10
     - +20.1
     - func
     - ``g_column[2].u_column.component[2].offset[1]$_DFF_P_/QN``
     - ``g_column[2].u_column.component[2].evaluator.cdf.position[0]$_DFF_P_/D``
     - g_column[2].u_column

.. list-table:: Worst hold paths at FF, signoff-004
   :header-rows: 1
   :widths: 8 12 14 30 30 22

   * - Rank
     - Slack (ps)
     - Mode
     - Start point
     - End point
     - Unit
   * - 1
     - +15.0
     - capture, func, shift
     - ``u_compare.spine_base[4]$_DFF_P_/QN``
     - ``u_param_buffer.head_data[59]$_DFF_P_/SI``
     - u_compare to u_param_buffer
   * - 2
     - +15.2
     - capture, func, shift
     - ``u_compare.spine_location[85]$_DFF_P_/QN``
     - ``u_bitstream_buffer.last_flags[27]$_DFFE_PP_/SI``
     - u_compare to u_bitstream_buffer
   * - 3
     - +15.3
     - capture, func, shift
     - ``u_front_end.bcast_offset[26]$_DFF_P_/QN``
     - ``u_bitstream_buffer.last_flags[495]$_DFFE_PP_/SI``
     - u_front_end to u_bitstream_buffer
   * - 4
     - +15.4
     - capture, func, shift
     - ``g_column[6].u_column.component[1].evaluator.contribution[10]$_DFF_P_/QN``
     - ``g_column[5].u_column.component[2].evaluator.cdf.level[4]$_DFF_P_/SI``
     - g_column[6].u_column to g_column[5].u_column
   * - 5
     - +16.0
     - capture, func, shift
     - ``u_front_end.bcast_weight[7]$_DFF_P_/QN``
     - ``u_front_end.weight_3[8]$_DFF_P_/SI``
     - u_front_end
   * - 6
     - +16.0
     - capture, func, shift
     - ``u_front_end.bcast_weight[5]$_DFF_P_/QN``
     - ``u_param_buffer.next_data[23]$_DFF_P_/SI``
     - u_front_end to u_param_buffer
   * - 7
     - +16.1
     - capture, func, shift
     - ``u_compare.spine_location[75]$_DFF_P_/QN``
     - ``u_bitstream_buffer.last_flags[315]$_DFFE_PP_/SI``
     - u_compare to u_bitstream_buffer
   * - 8
     - +16.8
     - capture, func, shift
     - ``u_front_end.bcast_epoch$_SDFF_PP0_/QN``
     - ``u_front_end.weight_2[34]$_DFF_P_/SI``
     - u_front_end
   * - 9
     - +16.9
     - capture, func, shift
     - ``u_compare.spine_base[44]$_DFF_P_/QN``
     - ``u_front_end.weight_3[23]$_DFF_P_/SI``
     - u_compare to u_front_end
   * - 10
     - +17.0
     - func
     - ``scan_in[17]``
     - ``u_apb_regs.apb_prdata[4]$_SDFF_PP0_/SI``
     - port to u_apb_regs

The ten worst setup paths all lie inside columns, in the offset step, the CDF
lookup and the weight multiply. Nine of the ten worst hold paths are scan hops,
seven of them between units, and the tenth runs from ``scan_in[17]`` into an
APB register.

What was not checked
--------------------

The trials ran the slack check alone. Equivalence, DRC, LVS, IR drop,
crossings, electrical limits and the bench were not run on them, and the
router reported no violation. Power after the fix is an estimate, as stated
above. hold-6 and hold-8 were not signed off. The trials used route-004's RTL, and
no later RTL was tried. Hold buffer counts move by placement
as well: hold-6, whose only change was one fixed register, had 21% fewer at
the same margin, so differences of a few hundred between runs are not
significant.
