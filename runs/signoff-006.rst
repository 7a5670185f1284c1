signoff-006: whole sign-off of route-006
========================================

``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run signoff/edec.toml
--record`` on the routed design of route-006 at commit 302238b, and then the
project's own checks. The whole target took 28 minutes on the 15 cores.
Sign-off's verdict was ``SIGNOFF PASS``, both goals included (bench pass rate
100, die area 23,148 um2 at most), and it renewed ``runs/signoff.csv``. It
is the sign-off of record of release 1.1.

A first run of the same target on the same commit was ended by the
machine's out-of-memory killer in its faults check, while a CI run on a
clean clone ran beside it; its checks up to then had passed with the same
figures. This run ran alone.

Verdicts
--------

The command's summary, without its notes::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 238 s
    PASS  electrical   19 of 19 items passed, 239 s
    PASS  slack        63 of 63 items passed, 247 s
    PASS  corners      14 of 14 items passed, 249 s
    PASS  macros       11 of 11 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 327 s
    PASS  coverage     4 of 4 items passed, 339 s
    PASS  crossings    12 of 12 items passed, 343 s
    PASS  lvs          7 of 7 items passed, 395 s
    PASS  bench        16 of 16 items passed, 585 s
    PASS  routing      5 of 5 items passed, 843 s
    PASS  drc          3 of 3 items passed, 996 s
    PASS  exceptions   3 of 3 items passed, 1022 s
    PASS  constrained  26 of 26 items passed, 1023 s
    PASS  clocks       24 of 24 items passed, 1023 s
    PASS  sdc          30 of 30 items passed, 1024 s
    PASS  power        4 of 4 items passed, 1091 s
    PASS  mutants      2 of 2 items passed, 1100 s
    PASS  gatesim      24 of 24 items passed, 1237 s
    PASS  rtl          7 of 7 items passed, 1240 s
    PASS  ir           2 of 2 items passed, 1250 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 330 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edec: 30 passed; not applicable: frozen, antenna, levels, record

The project's checks after it: ``SCAN SHIFT PASS`` (24 chains of 495 to 496
flops, 11,902 flops), ``RESET SIM PASS`` on the RTL and the routed netlist,
``RESET PHASE PASS``, and the skew, clock latency, endpoint, Vt, utilization
(61.18%), latency (20 cycles inside, 25 port to port) and worst-path reports,
each ``PASS``.

Figures
-------

======================================= ================ ================
Figure                                  signoff-005      signoff-006
======================================= ================ ================
Setup slack, func, SS / TT / FF (ps)    +20.8 / +139.2 / +18.3 / +121.9 /
                                        +179.2           +174.6
Hold slack, func, SS / TT / FF (ps)     +25.4 / +15.1 /  +24.5 / +13.2 /
                                        +8.6             +9.0
Setup slack, shift and capture, SS      +4.408 ns        +4.351 ns
Hold slack, shift and capture, FF       +8.6 ps          +5.7 ps
Clock latency (clk, SS, mean)           295.5 ps         302.5 ps
Clock skew                              34.7 ps          26.0 ps
Port register skew                      15.3 ps          10.5 ps
Clock slew at the registers (TT)        27.2 ps          25.0 ps
Power on the workload (TT)              88.7 mW          82.9 mW
  internal, switching, leakage          59.7, 15.8, 1.2  56.0, 13.8, 1.1
  clock, SRAMs                          14.1, 42.1       13.5, 42.1
Workload energy                         943 nJ           882 nJ
Static IR drop, VDD / VSS               10.7 mV (1.53%)  9.9 mV (1.42%) /
                                        / 9.0 mV (1.28%) 7.8 mV (1.12%)
Wire length                             331,763 um       301,808 um
Vias                                    565,821          515,232
Router violations, DRC, LVS             0, 0, clean      0, 0, clean
Placed cells (no taps or fill)          62,554           62,808
Cell area                               9,806.7 um2      8,899.7 um2
Utilization (cells, taps, macros)       69.0%            64.8%
Synthesized cells                       55,549           56,992
Registers                               12,114           11,906
Timed endpoints                         75,417           74,265
Exceptions                              16, 4,176 ends   16, 4,464 ends
Coverage, lines and branches            100%, 99.4%      100%, 99.4%
Mutants, all and control                29/30, 20/20     29/30, 20/20
Faults planted and caught               8 of 8           11 of 11
Committed views equal to built ones     6 of 6           6 of 6
======================================= ================ ================

Setup at SS lost 2.5 ps and hold at FF 2.9 ps (worst over the modes, in
shift and capture, on ``u_apb_regs.latent_count[1]``); functional hold at
FF rose to +9.0 ps. Both keep their sign at every mode and corner. The
cells of reduced drive took 907 um2 off the cell area, 30 mm off the wire
and 5.8 mW off the workload power, mostly in internal and switching power of
the logic. The excepted endpoints rose by 288: the two exceptions of
``rst_n`` (a maximum delay and no hold check) each reach 48 more registers
in each of the three modes, the 32 valid bits and 16 pointer bits of the
end queues, which reset on ``rst_n``. The exceptions themselves are
unchanged.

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
end_queue_overrun           R29   a group's last record written into a     bench ``short_groups``: wrong output
                                  full end queue                           word 1
end_queue_eight_slots       R29   end queues of 8 slots                    bench ``short_groups``: pass rate
                                                                           87.38%, below 100%
end_queue_capacity          R29   end queues of 8 slots                    ``make param-buffer``: PARAM BUFFER
                                                                           FAIL (18 records taken in groups
                                                                           of 1, 34 expected)
=========================== ===== ======================================== ====================================

Short groups
------------

Bench run ``short_groups`` required a pass rate of 100 in each scenario and
measured 100.00% with groups of 1, 2, 4, 8, 9, 10, 12 and 16 records, and on
the case's own groups of 1 to 8 records, with the end queues of 16 slots.

Worst paths
-----------

``scripts/report_worst_paths.py`` ranked sign-off's endpoint slacks over the
modes (``make signoff`` writes the table to ``build/reports/worst_paths.rst``).
A path's unit is its end's RTL instance, or both when start and end lie in
different units.

.. list-table:: Worst setup paths at SS, signoff-006
   :header-rows: 1
   :widths: 8 12 14 30 30 22

   * - Rank
     - Slack (ps)
     - Mode
     - Start point
     - End point
     - Unit
   * - 1
     - +18.3
     - func
     - ``g_column[9].u_column.component[2].evaluator.weight_line[28]$_DFF_P_/QN``
     - ``g_column[9].u_column.component[2].evaluator.low_partial[11]$_DFF_P_/D``
     - g_column[9].u_column
   * - 2
     - +21.5
     - func
     - ``g_column[9].u_column.component[2].evaluator.weight_line[28]$_DFF_P_/QN``
     - ``g_column[9].u_column.component[2].evaluator.low_partial[10]$_DFF_P_/D``
     - g_column[9].u_column
   * - 3
     - +21.8
     - func
     - ``g_column[9].u_column.component[2].evaluator.weight_line[28]$_DFF_P_/QN``
     - ``g_column[9].u_column.component[2].evaluator.low_partial[9]$_DFF_P_/D``
     - g_column[9].u_column
   * - 4
     - +22.8
     - func
     - ``g_column[2].u_column.component[2].evaluator.cdf.probability[7]$_DFF_P_/QN``
     - ``g_column[2].u_column.component[2].evaluator.high_partial[16]$_DFF_P_/D``
     - g_column[2].u_column
   * - 5
     - +25.3
     - func
     - ``g_column[0].u_column.component[0].evaluator.weight_line[24]$_DFF_P_/QN``
     - ``g_column[0].u_column.component[0].evaluator.high_partial[14]$_DFF_P_/D``
     - g_column[0].u_column
   * - 6
     - +25.7
     - func
     - ``g_column[4].u_column.component[0].evaluator.cdf.probability[1]$_DFF_P_/QN``
     - ``g_column[4].u_column.component[0].evaluator.low_partial[10]$_DFF_P_/D``
     - g_column[4].u_column
   * - 7
     - +25.7
     - func
     - ``g_column[8].u_column.component[1].evaluator.weight_line[24]$_DFF_P_/QN``
     - ``g_column[8].u_column.component[1].evaluator.low_partial[10]$_DFF_P_/D``
     - g_column[8].u_column
   * - 8
     - +25.7
     - func
     - ``g_column[2].u_column.component[1].evaluator.cdf.probability[8]$_DFF_P_/QN``
     - ``g_column[2].u_column.component[1].evaluator.high_partial[16]$_DFF_P_/D``
     - g_column[2].u_column
   * - 9
     - +26.0
     - func
     - ``u_compare.pass_state_high[11]$_DFF_P_/QN``
     - ``u_rans.product_high_a[17]$_DFF_P_/D``
     - u_compare to u_rans
   * - 10
     - +26.1
     - func
     - ``g_column[4].u_column.component[0].evaluator.cdf.probability[1]$_DFF_P_/QN``
     - ``g_column[4].u_column.component[0].evaluator.low_partial[11]$_DFF_P_/D``
     - g_column[4].u_column

.. list-table:: Worst hold paths at FF, signoff-006
   :header-rows: 1
   :widths: 8 12 14 30 30 22

   * - Rank
     - Slack (ps)
     - Mode
     - Start point
     - End point
     - Unit
   * - 1
     - +5.7
     - capture, shift
     - ``u_apb_regs.request_data[1]$_DFF_P_/QN``
     - ``u_apb_regs.latent_count[1]$_SDFFE_PP0P_/D``
     - u_apb_regs
   * - 2
     - +7.7
     - capture, shift
     - ``u_apb_regs.request_data[3]$_DFF_P_/QN``
     - ``u_apb_regs.latent_count[3]$_SDFFE_PP0P_/D``
     - u_apb_regs
   * - 3
     - +9.0
     - capture, func, shift
     - ``u_compare.pass_low_edge[0]$_DFF_P_/QN``
     - ``u_compare.pass_frequency[0]$_DFF_P_/SI``
     - u_compare
   * - 4
     - +9.2
     - capture, func, shift
     - ``u_apb_regs.u_request_sync.data_out$_DFF_P_/QN``
     - ``u_apb_regs.armed$_SDFFE_PP0P_/SI``
     - u_apb_regs
   * - 5
     - +9.9
     - capture, func, shift
     - ``g_column[2].u_column.edge_value[0]$_DFF_P_/QN``
     - ``g_column[2].u_column.edge_value[1]$_DFF_P_/SI``
     - g_column[2].u_column
   * - 6
     - +10.9
     - capture, func, shift
     - ``g_column[3].u_column.component[2].evaluator.cdf.probability[7]$_DFF_P_/QN``
     - ``g_column[3].u_column.component[2].evaluator.cdf.probability[8]$_DFF_P_/SI``
     - g_column[3].u_column
   * - 7
     - +11.5
     - capture, shift
     - ``u_apb_regs.request_index[1]$_DFF_P_/QN``
     - ``u_apb_regs.core_read_data[30]$_DFF_P_/D``
     - u_apb_regs
   * - 8
     - +12.0
     - capture, func, shift
     - ``u_param_buffer.read_position[11]$_SDFFE_PP0P_/QN``
     - ``u_param_buffer.write_bank$_SDFFE_PP0P_/SI``
     - u_param_buffer
   * - 9
     - +12.0
     - capture, func, shift
     - ``u_param_buffer.write_position[3]$_SDFFE_PP0P_/QN``
     - ``u_param_buffer.u_sram_p0.u_macro/addr_in[3]``
     - u_param_buffer
   * - 10
     - +12.3
     - capture, func, shift
     - ``g_column[0].u_column.component[1].evaluator.high_partial[0]$_DFF_P_/QN``
     - ``g_column[0].u_column.component[1].evaluator.cdf.probability[4]$_DFF_P_/SI``
     - g_column[0].u_column
