signoff-005: whole sign-off of route-005
========================================

``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run signoff/edec.toml
--record`` on the routed design of route-005 at commit 9d20d60, and then the
project's own checks. The sign-off took 22 minutes on the 15 cores, and the
whole target 30 minutes. Sign-off's verdict was ``SIGNOFF PASS``, both goals
included (bench pass rate 100, die area 23,148 um2 at most), and it renewed
``runs/signoff.csv``. It is the sign-off of record.

Verdicts
--------

The command's summary, without its notes::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  lvs          7 of 7 items passed, 305 s
    PASS  electrical   19 of 19 items passed, 310 s
    PASS  parasitics   3 of 3 items passed, 313 s
    PASS  slack        63 of 63 items passed, 318 s
    PASS  corners      14 of 14 items passed, 318 s
    PASS  crossings    12 of 12 items passed, 350 s
    PASS  macros       11 of 11 items passed, 418 s
    PASS  bench        16 of 16 items passed, 853 s
    PASS  routing      5 of 5 items passed, 984 s
    PASS  power        4 of 4 items passed, 1065 s
    PASS  coverage     4 of 4 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 1181 s
    PASS  exceptions   3 of 3 items passed, 1191 s
    PASS  gatesim      24 of 24 items passed, 1194 s
    PASS  constrained  26 of 26 items passed, 1194 s
    PASS  clocks       24 of 24 items passed, 1194 s
    PASS  sdc          30 of 30 items passed, 1196 s
    PASS  ir           2 of 2 items passed, 1248 s
    PASS  mutants      2 of 2 items passed, 1316 s
    PASS  rtl          7 of 7 items passed, 1356 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 339 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edec: 30 passed; not applicable: frozen, antenna, levels, record

Figures
-------

======================================= ================ ================
Figure                                  signoff-004      signoff-005
======================================= ================ ================
Setup slack, func, SS / TT / FF (ps)    +16.2 / +124.3 / +20.8 / +139.2 /
                                        +166.5           +179.2
Hold slack, func, SS / TT / FF (ps)     +37.4 / +26.1 /  +25.4 / +15.1 /
                                        +15.0            +8.6
Setup slack, shift and capture, SS      +4.555 ns        +4.408 ns
Hold slack, shift and capture, FF       +15.0 ps         +8.6 ps
Clock latency (clk, SS, mean)           322.8 ps         295.5 ps
Clock skew                              33.0 ps          34.7 ps
Port register skew                      13.0 ps          15.3 ps
Clock slew at the registers (TT)        25.1 ps          27.2 ps
Power on the workload (TT)              86.9 mW          88.7 mW
  internal, switching, leakage          58.4, 15.3, 1.2  59.7, 15.8, 1.2
  clock, SRAMs                          12.7, 42.1       14.1, 42.1
Workload energy                         924 nJ           943 nJ
Static IR drop, VDD / VSS               8.2 mV (1.17%)   10.7 mV (1.53%) /
                                                         9.0 mV (1.28%)
Wire length                             300,708 um       331,763 um
Vias                                    551,989          565,821
Router violations, DRC, LVS             0, 0, clean      0, 0, clean
Placed cells (no taps or fill)          64,396           62,554
Cell area                               9,686.2 um2      9,806.7 um2
Utilization (cells, taps, macros)       68.5%            69.0%
Synthesized cells                       51,549           55,549
Timed endpoints                         71,376           75,417
Exceptions                              16, 3,976 ends   16, 4,176 ends
Coverage, lines and branches            100%, 99.3%      100%, 99.4%
Mutants, all and control                29/30, 20/20     29/30, 20/20
Faults planted and caught               none listed      8 of 8
Committed views equal to built ones     none listed      6 of 6
======================================= ================ ================

Hold at FF fell from +15.0 to +8.6 ps with the hold margin of 8 ps of
hold-001, which predicted about that. The 2,504 hold buffers of route-005
take 212.7 um2 and 0.25 mW at TT (signoff-004: 8,541, 677.8 um2, 1.23 mW).
The clock power rose by 1.4 mW with the 209 added clock buffers of the
larger netlist. The IR drop keeps 0.47 points to the 2% limit.

Faults
------

Each fault is a patch under ``tests/faults/`` that sign-off planted in a copy
of the project. Each turned its covering item into a failure:

=========================== ===== ======================================== ====================================
Fault                       Case  Change                                   Caught by
=========================== ===== ======================================== ====================================
short_groups_start_at_zero  R13   a group waits until its bank is empty    bench ``short_groups``: pass rate
                                                                           39.04%, below 100%
tail_waits_for_next_stream  R14   the third hold case waits on a stream's  bench ``streams``: no output word
                                  last latent                              for 2,196 cycles
halfword_waiver_early       R15   the halfword hold case always waived     bench ``streams``: wrong output word
core_reset_unsynchronized   R16   the old synchronizer, asserting at once  ``make reset-phase``: RESET PHASE
                                                                           FAIL
group_without_count_limit   R17   a group ends only at ``param_last``      bench ``edges``: 258 records taken
                                                                           with RUN at 0, 512 to 516 expected
count_write_while_pending   R18   a write while a count is pending taken   bench ``apb``: no ``apb_pslverr``
request_taken_after_reset   R19   the core takes a request still high      bench ``reset_both``: a read ends
                                  from before its reset                    without error at a core reset
count_each_ignored          R20   ``CTRL.COUNT_EACH`` ignored              bench ``apb``: no output word for
                                                                           4,229 cycles
=========================== ===== ======================================== ====================================

A run of the faults check alone before this one (faults-1) caught 7 of the 8:
with circular banks a group of more than 256 records no longer waits, so
``edges`` decoded correctly with ``group_without_count_limit`` planted. The
directed test of ``edges`` was made better: with ``RUN`` at 0 nothing is
released, so a group of 600 records must fill both banks (514 records taken
on the design, 258 with the fault).

Short groups
------------

Bench run ``short_groups`` of this sign-off required a pass rate of 100 in
each scenario and measured 100.00% with groups of 1, 2, 4, 8, 9, 10, 12 and
16 records, and on the case's own groups of 1 to 8 records (46.6% on the
frozen RTL, whose groups started at address 0 of their bank). The circular
banks of R13 were the first attempt at the cause, and no other was needed.

Worst paths
-----------

``scripts/report_worst_paths.py`` ranked sign-off's endpoint slacks over the
modes (``make signoff`` writes the table to ``build/reports/worst_paths.rst``).
A path's unit is its end's RTL instance, or both when start and end lie in
different units.

.. list-table:: Worst setup paths at SS, signoff-005
   :header-rows: 1
   :widths: 8 12 14 30 30 22

   * - Rank
     - Slack (ps)
     - Mode
     - Start point
     - End point
     - Unit
   * - 1
     - +20.8
     - func
     - ``g_column[8].u_column.component[1].offset[3]$_DFF_P_/QN``
     - ``g_column[8].u_column.component[1].evaluator.cdf.position[3]$_DFF_P_/D``
     - g_column[8].u_column
   * - 2
     - +21.3
     - func
     - ``g_column[6].u_column.component[2].inv_scale[2]$_DFF_P_/QN``
     - ``g_column[6].u_column.component[2].evaluator.cdf.position[5]$_DFF_P_/D``
     - g_column[6].u_column
   * - 3
     - +21.4
     - func
     - ``g_column[3].u_column.component[0].evaluator.cdf.probability[3]$_DFF_P_/QN``
     - ``g_column[3].u_column.component[0].evaluator.low_partial[7]$_DFF_P_/D``
     - g_column[3].u_column
   * - 4
     - +22.3
     - func
     - ``g_column[2].u_column.component[2].inv_scale[0]$_DFF_P_/QN``
     - ``g_column[2].u_column.component[2].evaluator.cdf.position[1]$_DFF_P_/D``
     - g_column[2].u_column
   * - 5
     - +23.6
     - func
     - ``u_compare.pass_state_high[10]$_DFF_P_/QN``
     - ``u_rans.product_high_a[22]$_DFF_P_/D``
     - u_compare to u_rans
   * - 6
     - +24.1
     - func
     - ``u_compare.pass_state_high[10]$_DFF_P_/QN``
     - ``u_rans.product_high_a[21]$_DFF_P_/D``
     - u_compare to u_rans
   * - 7
     - +24.9
     - func
     - ``g_column[3].u_column.component[0].evaluator.cdf.probability[3]$_DFF_P_/QN``
     - ``g_column[3].u_column.component[0].evaluator.low_partial[11]$_DFF_P_/D``
     - g_column[3].u_column
   * - 8
     - +25.0
     - func
     - ``g_column[9].u_column.component[1].evaluator.cdf.probability[8]$_DFF_P_/QN``
     - ``g_column[9].u_column.component[1].evaluator.high_partial[12]$_DFF_P_/D``
     - g_column[9].u_column
   * - 9
     - +25.0
     - func
     - ``u_output_buffer.write_pointer[7]$_SDFF_PP0_/QN``
     - ``u_output_buffer.space$_SDFF_PP1_/D``
     - u_output_buffer
   * - 10
     - +25.1
     - func
     - ``u_compare.pass_state_high[10]$_DFF_P_/QN``
     - ``u_rans.product_high_a[14]$_DFF_P_/D``
     - u_compare to u_rans

.. list-table:: Worst hold paths at FF, signoff-005
   :header-rows: 1
   :widths: 8 12 14 30 30 22

   * - Rank
     - Slack (ps)
     - Mode
     - Start point
     - End point
     - Unit
   * - 1
     - +8.6
     - capture, func, shift
     - ``u_compare.pass_state_high[11]$_DFF_P_/QN``
     - ``u_compare.pass_state_high[12]$_DFF_P_/SI``
     - u_compare
   * - 2
     - +9.5
     - capture, func, shift
     - ``u_compare.pass_frequency[15]$_DFF_P_/QN``
     - ``u_compare.pass_frequency[14]$_DFF_P_/SI``
     - u_compare
   * - 3
     - +10.0
     - capture, shift
     - ``u_apb_regs.request_index[0]$_DFF_P_/QN``
     - ``u_apb_regs.core_read_data[14]$_DFF_P_/D``
     - u_apb_regs
   * - 4
     - +10.1
     - capture, func, shift
     - ``g_column[3].u_column.component[2].evaluator.contribution[1]$_DFF_P_/QN``
     - ``g_column[3].u_column.component[2].evaluator.contribution[2]$_DFF_P_/SI``
     - g_column[3].u_column
   * - 5
     - +10.3
     - capture, func, shift
     - ``u_rans.g_state[0].value[2]$_DFF_P_/QN``
     - ``u_rans.g_state[0].value[0]$_DFF_P_/SI``
     - u_rans
   * - 6
     - +10.4
     - capture, func, shift
     - ``g_column[1].u_column.edge_value[1]$_DFF_P_/QN``
     - ``g_column[1].u_column.edge_value[4]$_DFF_P_/SI``
     - g_column[1].u_column
   * - 7
     - +11.0
     - capture, func, shift
     - ``g_column[8].u_column.component[1].inv_scale[0]$_DFF_P_/QN``
     - ``g_column[8].u_column.component[1].offset[4]$_DFF_P_/SI``
     - g_column[8].u_column
   * - 8
     - +11.0
     - capture, func, shift
     - ``u_rans.g_state[0].value[4]$_DFF_P_/QN``
     - ``u_rans.g_state[0].value[3]$_DFF_P_/SI``
     - u_rans
   * - 9
     - +11.1
     - capture, func, shift
     - ``u_rans.g_state[3].value[5]$_DFF_P_/QN``
     - ``u_rans.g_state[3].value[4]$_DFF_P_/SI``
     - u_rans
   * - 10
     - +11.3
     - capture, func, shift
     - ``g_column[4].u_column.component[1].offset[4]$_DFF_P_/QN``
     - ``g_column[4].u_column.component[1].offset[5]$_DFF_P_/SI``
     - g_column[4].u_column

The ten worst setup paths all lie in functional mode: six in the columns'
CDF evaluators, three from the compare stage into the decoder's product
(ranks 5, 6 and 10 share a start) and one in the output buffer's space flag. Nine of the ten worst hold paths are scan
hops from a flop's output into a neighbour's scan input, timed in every mode
since the scan flop's hold check on ``SI`` has no condition; the third is a
crossing from the APB request into the core's read data in the test modes.

The project's own checks
------------------------

On the same database ``make signoff`` then ran the scan shift (24 chains of
504 to 505 flops shifted through), the four-state reset-phase run (800 core
resets against APB accesses, pass), the reports (skew 37.7 ps, trunk 11.2 ps,
endpoints, Vt share 11.55%, latency 20 cycles inside) and the worst-path
list. The utilization check reported ``OPEN``: 64.56% starting utilization,
a miss listed in ``signoff/pending``.

The four-state reset simulation failed on the routed netlist
(``STATUS.COUNT_PENDING`` read unknown): its testbench still held ``rst_n``
for the old 4 ``clk`` cycles, so the core left its reset before any
``apb_pclk`` edge had reset the APB side and took the unknown request. It is
design review case R28. With ``rst_n`` held for the new 40 ns minimum (commit
3659d14), ``make reset-sim`` passed on the RTL and on this netlist, with
``CTRL`` and ``LATENT_COUNT`` read back as 0. The interface now states the
power-up order of the resets.

What the checks left out
------------------------

The command's notes say what was estimated or not judged:

- The SRAMs' timing views are typical only, so paths through them are
  estimates. Their power is what Liberty and the specification's 1.5 mW per
  SRAM give, so the power and the IR drop are estimates too.
- The SRAMs have no layout. DRC and LVS take them as their LEF pins. ASAP7
  has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
  and no device was extracted.
- The DRC deck ran on 48 of the die's 238 windows. 34,216 markers lie in 14
  rules that stock blocks break too, and are not judged.
- The IR drop is static, with ideal supplies on the block's M9 pins (15 for
  VDD, 16 for VSS).
- Equivalence and the RTL check compare the functional mode only (scan_en
  and test_mode at 0), without the scan outputs. In the RTL check, 1,557 of
  37,043 compare points (CDF probability registers of the columns) rest on
  20,000 random cycles and not on a proof.
- Crossings takes the two ``other`` entries (the resets' assertion through
  their synchronizers' clear, and the reset bypass in capture mode) on their
  reasons, and does not search shift mode. It judges structure only.
- Power leaves glitches out: the activity comes from a run without cell
  delays.
- ASAP7 has no antenna rules.
- Nets with a non-default rule were held to the LEF's spacing, not to that
  rule's.
