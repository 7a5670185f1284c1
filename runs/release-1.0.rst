release-1.0: Kunzum-EDEC release 1.0
====================================

Release 1.0 is commit db568d8: the routed design of route-005
with the hand-off views in ``views/`` and the hand-off note
``doc/integration.rst``.

Runs
----

Both runs started from a clean clone of db568d8 whose ``build/`` was an empty
folder, beside the project's own copy of the locked limits, so sign-off's
lock check compared them.

#. ``make signoff`` rebuilt everything from the RTL to the GDS and the views
   (the flow, ``make views``), ran the whole ``signoff run
   signoff/edec.toml`` and then the project's own checks, in 39 minutes on
   8 threads. Sign-off's verdict was ``SIGNOFF PASS`` (31 passed; frozen,
   antenna and levels not applicable), and its ``record`` check found all 18
   figures within 2% of ``runs/signoff.csv`` (signoff-005). The target ended
   with exit 0. The own checks passed: scan shift (24 chains of 504 to 505
   flops), the four-state reset simulation on the RTL and the routed
   netlist, the reset-phase run, skew, clock latency, endpoints, Vt share,
   latency and the worst-path list. The utilization report gave ``OPEN``, the
   starting utilization of 64.56% listed in ``signoff/pending``.
#. ``signoff run signoff/edec.toml --release`` then ran every check again on
   the same build with the release bars, in 30 minutes. Its verdict was
   ``SIGNOFF PASS``, with nothing open and nothing failed.

The committed views equalled the ones just built in both runs (``rebuilt``,
6 of 6), and every planted fault was caught (``faults``, 8 of 8).

Sign-off summary of the release run
-----------------------------------

The command's summary, without its notes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  crossings    12 of 12 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  parasitics   3 of 3 items passed, 320 s
    PASS  electrical   19 of 19 items passed, 320 s
    PASS  slack        63 of 63 items passed, 332 s
    PASS  corners      14 of 14 items passed, 332 s
    PASS  lvs          7 of 7 items passed, 358 s
    PASS  macros       11 of 11 items passed, 467 s
    PASS  bench        16 of 16 items passed, 820 s
    PASS  routing      5 of 5 items passed, 958 s
    PASS  drc          3 of 3 items passed, 1100 s
    PASS  coverage     4 of 4 items passed, 1101 s
    PASS  gatesim      24 of 24 items passed, 1134 s
    PASS  power        4 of 4 items passed, 1175 s
    PASS  mutants      2 of 2 items passed, 1258 s
    PASS  ir           2 of 2 items passed, 1283 s
    PASS  exceptions   3 of 3 items passed, 1319 s
    PASS  clocks       24 of 24 items passed, 1319 s
    PASS  constrained  26 of 26 items passed, 1320 s
    PASS  sdc          30 of 30 items passed, 1320 s
    PASS  rtl          7 of 7 items passed, 1481 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 309 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS edec: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

Both runs gave the figures of signoff-005 exactly: setup +20.8 ps at SS
(func), hold +8.6 ps at FF (every mode), 62,554 placed cells, cell area
9,806.7 um2, wire 331,763 um, 88.7 mW on the workload at TT, IR drop 1.53%
(VDD) and 1.28% (VSS), bench pass rate 100, die area 23,148.2 um2.

Worst paths
-----------

From ``build/reports/worst_paths.rst`` of the ``make signoff`` run, equal to
those of signoff-005.

.. list-table:: Worst setup paths at SS, release 1.0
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

.. list-table:: Worst hold paths at FF, release 1.0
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

What was not checked
--------------------

- The SRAMs are judged by typical timing views and by the specification's
  1.5 mW each, so timing through them, the power and the IR drop are
  estimates. They have no layout: DRC and LVS take them as their LEF pins,
  and the kit has no LVS deck, so no device was extracted.
- The DRC deck ran on 48 of the die's 238 windows; the markers of 14 rules
  that stock blocks break too were not judged. The kit has no antenna rules.
- Equivalence and the RTL check cover functional mode only, without the scan
  outputs; 1,557 of 37,043 compare points of the RTL check rest on random
  cycles.
- The crossings check judges structure only, takes the two ``other``
  entries on their reasons and does not search shift mode.
- Power leaves glitches out. The IR drop is static, with ideal supplies on
  the M9 straps.
- The views check does not compare the models' power, leakage, slew or
  capacitance groups.

Open items
----------

Two rows of the project's own stand in ``signoff/pending``; no sign-off check
judges either, so the release bars pass with them: the starting utilization
of 64.56% in the frozen outline, and the one mutant that survives sign-off's
check (29 of 30, bar 26), proved equivalent by ``make mutant-proof``
(mutant-proof-001).
