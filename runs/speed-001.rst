speed-001: release 1.3 at 667 ps, the causes, and attempt 1
============================================================

Release 1.3 at 667 ps
---------------------

Release 1.3 is commit 9e9d2f4. A clean clone of it, built with ``make final``
(2 min 40 s at 8 threads), gave the routed DEF with sha256
``4aea695be26066c4e1a61bfb93a4c552b17c4503fc56d8d211acca084e663cc9``, the
same as release 1.3's record. That database was timed at 667 ps by sign-off
(``signoff run signoff/edec_1500.toml --only slack,clocks`` with the files of
that build, run ``speed001``): func mode at SS, 0.63 V, 100 C, with the
limits' 5% OCV and 20 ps of setup uncertainty. The constraints were release
1.3's, with only the period changed.

============================== ==========================================
Figure (func, SS, 667 ps)      Release 1.3 database
============================== ==========================================
WNS                            -46.6 ps, ``bs_tdata[38]`` to ``u_bitstream_buffer.port_data[38]``
TNS                            -11.17 ns
Failing endpoints              661 of 24,627
============================== ==========================================

Failing endpoints by unit and stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/report_failing_paths.tcl`` (``make report-failing-paths``) groups
the failing endpoints by unit, register and pipeline stage and breaks the
worst path of each group into logic depth (combinational cells), cell delay
(clock to output included) and net delay. It was run on the same database
with sign-off's SS parasitics and the same constraints. It reads 674
endpoints, WNS -47.2 ps and TNS -11.39 ns, within a few endpoints of
sign-off, since it takes no reconvergence credit on the clock; the table
below comes from it. Skew is the capturing clock pin's early arrival less the
launching pin's late one, before that credit: about -45 ps of it is the 5%
derate on the 230 ps from ``clk`` to the registers, most of which the credit
returns on paths within one tap.

==================================== ==== ===== ===== ===== ======= ==== ====== ===========================
Group (stage: cycle of the pipeline) Ends Worst TNS   Depth Cell    Net  Skew   Cause
                                          (ps)  (ns)        (ps)    (ps) (ps)
==================================== ==== ===== ===== ===== ======= ==== ====== ===========================
Bitstream port registers             67   -46.3 -1.72 5     226.3   0.3  port   port budget, hold padding
Scan inputs into chain heads         24   -47.2 -0.38 3-5   131-202 1-31 port   constraint (crossing bound)
Latent-ready into output buffer      44   -41.1 -1.07 6-9   213-283 3-13 port   port budget, hold padding
Columns 11: weight product           259  -40.6 -4.64 18    634.4   2.6  -46.9  mapping and sizing
Columns 13: sum                      21   -37.0 -0.26 14    621.9   3.2  -48.1  mapping and sizing
Columns 10: interpolate              122  -36.0 -1.70 18    646.5   3.2  -46.9  mapping and sizing
Columns 8: step                      52   -30.7 -0.60 16    612.8   3.0  -50.2  mapping and sizing
APB crossings into clk registers     35   -33.2 -0.38 11    491.1   3.3  bound  crossing bound = period
Decoder 17-18: state product         14   -32.2 -0.23 14    597.4   3.3  -47.9  mapping and sizing
Front end 4: offset partials         33   -28.3 -0.37 15    615.1   4.9  -44.3  mapping and sizing
Compare 16                           5    -26.9 -0.04 15    604.7   6.3  -55.2  mapping and sizing
Reset synchronizer to bs_tready      1    -26.4 -0.03 7     210.5   23.2 port   fan-out of the core reset
Output buffer space                  1    -18.7 -0.02 18    618.2   2.5  -45.0  mapping and sizing
SRAM B1 address                      1    -2.1  -0.00 13    572.7   8.7  -41.0  mapping and sizing
SRAM P2 access-gate enable           1    -5.0  -0.01 10    480.4   9.2  -105.2 mapping and sizing
==================================== ==== ===== ===== ===== ======= ==== ====== ===========================

The scan-input row gathers the endpoints whose worst path starts at a
``scan_in`` port (sign-off's ``sta.tsv``: 24 endpoints, worst -45.6 ps); the
report lists them under their endpoint registers. The full report of each
run is ``build/reports/failing_paths_667.rpt`` (rebuilt by
``make report-failing-paths FAILING_RUN=build/signoff/RUN``).

Endpoints, ports and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The endpoint report (``scripts/report_endpoints.tcl``, func constraints at
667 ps): the hold-enable endpoints have +18.3 ps of setup slack (worst at
``u_param_buffer.u_sram_p2.u_access_gate``; the array's clock gates +174.4 ps)
and the broadcast endpoints +98.0 ps. Both stay non-negative; at 741 ps they
were +92.3 and +172.0 ps.

Port paths (sign-off, worst by port group): ``bs_tdata`` -46.6 ps,
``scan_in`` -45.6 ps, ``latent_ready`` -41.6 ps, ``bs_tlast`` -27.1 ps,
``bs_tvalid`` -6.2 ps; ``bs_tready`` +12.3 ps, ``rst_n`` +34.2 ps,
``param_data`` +36.2 ps, ``latent_valid`` +40.2 ps, ``param_ready``
+60.0 ps; every other port more than +80 ps. The budgets (296, 296 and
408 ps) are absolute, so each port path lost the whole 74 ps.

SRAM paths: setup at the macro pins is worst at B1's address (-1.9 ps, from
``u_bitstream_buffer.write_pointer``); every other macro pin has +11.0 ps or
more (B0 write data +11.0, P0 address +13.0). The macros' clock-to-output
paths into their users have +104.8 ps or more (B0 into the read queue). The
SRAMs' own timing limits nothing.

Causes
~~~~~~

- *Port budget and hold padding* (bitstream and latent-ready inputs): the
  input budget leaves 259 and 371 ps inside the macro, and the hold repair
  at 741 ps had put delay cells of up to 99 ps at SS on these inputs (four of
  them, 195 ps, on ``bs_tdata[63]``). Sizing: the repairs must see setup at
  667 ps when they pick the hold cells.
- *Constraint* (scan inputs): in func the scan inputs were timed against
  ``apb_pclk`` into ``clk`` registers, bounded by the crossing's one period
  without clock latency, so each path counted the ``apb_pclk`` tree's latency
  at the input and none at the capturing register. The flow timed them
  against ``clk``, so it never saw these paths.
- *Mapping and sizing, with the depth that synthesis built* (columns,
  decoder, front end, compare, output buffer, SRAM addresses): synthesis had
  aimed at 741 ps. At 667 ps it did not aim at 667 either: its estimate of
  the layout put a 175 ps clock tree on every port path, so the output paths
  from the core reset synchronizer looked 123 ps out of reach, and it aimed
  the whole clock at 716 ps (FLOW-042). Without the tree at the ports its
  latest path became the weight product (42 ps short by its estimate), the
  path that release 1.1 to 1.3 named.
- *Crossing bound* (APB requests into ``latent_count``, ``core_read_data``
  and the counters): bounded to one ``clk`` period, so the bound shrank with
  the period; mapping and sizing as above.
- *Fan-out of the core reset* (``bs_tready``): the synchronizer's output
  gates the handshake outputs and resets most registers, so the output path
  runs through the reset's buffer tree.
- No group was limited by wire across the strip (net delay at most 31 ps on
  a worst path) or by the SRAMs' own timing.

Attempt 1: the flow at 667 ps
-----------------------------

The change, in order of the causes above:

#. The flow's period is 667 ps (``flow/period.mk``), so synthesis, the
   repairs after placement and after the clock tree, and the hold repair
   work to it.
#. Synthesis counts no clock tree in its estimate (``tools/synth.tcl``),
   since the port budgets count from the tree's mean arrival and the H-tree
   pads every tap to one latency.
#. In func, ``scan_in[0]`` is timed against ``apb_pclk`` and the other scan
   inputs against ``clk``, the clock of the first register of each chain, as
   in the flow; the scan stage stops if the chains start otherwise.

No RTL changed, so no pipeline boundary, hold or broadcast path, memory
timing or clock-tree plan moved.

Judged at placement
~~~~~~~~~~~~~~~~~~~

Three placements were judged before one was routed. Figures from the flow's
placement report (func at SS, ideal clocks, wires estimated) and its
floorplan hook:

=========================== ============ ============ =========== ===========
Placement                   Starting     Setup WNS    SLVT at     Cell area
                            utilization  (TNS)        placement   placed
=========================== ============ ============ =========== ===========
A: period 667 alone         61.26%       +14.3 (0)    17.2%       8,524.7
B: A, estimate, RTL split   62.47%       +13.5 (0)    11.3%       8,772.0
C: A and estimate           61.68%       +24.7 (0)    13.1%       8,618.0
=========================== ============ ============ =========== ===========

A kept synthesis aimed at 716 ps and left the repairs 5.1 points more of SLVT
to spend. B also split the weight product into three 12 x 4 slices summed in
cycle 12 (420 more flip-flops): synthesis then met the weight product, but
the starting utilization rose over the outline's 62.01% and the placement
was no better, so the split was dropped. C, with synthesis aimed at 667 ps,
had the margin of release 1.3 at its own period (+24.9 ps at 741 ps) and
was routed. The constraint change of step 3 does not act on placement (the
flow already timed the scan inputs against ``clk``).

Routed
~~~~~~

C routed with no router violation. The flow's own figures after routing:
setup +2.9 ps at the slow corner, hold +8.0 ps at the fast one (both with
the flow's constraints, ``scan_en`` and ``test_mode`` free). Placement to
route lost 21.8 ps, where release 1.3 lost none: the post-tree derate on the
columns' gated branches now binds the column stages, which have 16.5 ps left.

Sign-off at 667 ps first ran as ``--only slack,clocks,electrical`` (run
``a1-edec_1500``), and then whole for both grades (``runs/signoff-008.rst``,
where the power comes from):

====================================== ==================== ====================
Figure                                 Release 1.3          Attempt 1
====================================== ==================== ====================
Setup WNS, func SS, 667 ps             -46.6 ps             +9.9 ps
TNS, func SS, 667 ps                   -11.17 ns            0
Failing endpoints at 667 ps            661                  0
Hold WNS, FF, worst mode               +8.3 ps              +6.5 ps (shift, capture)
Setup WNS, func SS, 741 ps             +27.4 ps             +83.9 ps
Cell area                              8,895.3 um2          9,085.1 um2
Starting utilization                   61.15%               61.71%
SLVT share of cells                    14.31%               15.93%
Power, TT, workload at 741 ps          60.38 mW             61.28 mW
Power, TT, workload at 667 ps          not run              66.40 mW
====================================== ==================== ====================

The worst setup paths at 667 ps are now the bitstream port registers
(+9.9 ps, ``bs_tdata[12]``, through the port buffer, the input buffer and a
hold cell), then the decoder's ``offset_a`` (+16.4 ps) and the columns'
weight product and interpolation (+16.6 and +17.0 ps). With the 408 ps
budget, the bitstream inputs keep 259 ps less the capture register's setup
and the uncertainty for their buffers and their hold padding, so they bind
first whatever the logic gains; an RTL cut of the weight product would move
no figure of this table. The attempt met every target, so no second or third
attempt was made.
