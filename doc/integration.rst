Integration notes
=================

``edec`` is a flat hard macro for one decode pipe. The accelerator places
four of them, each as a 5:1 strip between its context-model engine (north)
and its synthesis engine (south). This note tells you what the macro needs
from the chip around it. Ports, registers and transfer rules are in
:doc:`interface`.

Placement and pins
------------------

============================ ====== =============================================
Interface                    Edge   Notes
============================ ====== =============================================
``clk``, ``rst_n``           north  At the middle of the edge
Parameter link (``param_*``) north  Over the spine, beside ``clk``
Latent output (``latent_*``) south  Under the spine
Bitstream (``bs_*``)         west
APB (``apb_*``)              west
Scan and test                west   ``scan_en``, ``test_mode``, ``scan_in``,
                                    ``scan_out``
============================ ====== =============================================

Signal pins are on M4 and M5 (edge pins) and the block routes signals on M2
to M7. M8 and M9 carry only the supply straps, which are the block's supply
pins (``VDD`` and ``VSS``). Connect the chip grid to them from above, and do
not route signals over the block on M8 or M9.

Timing budgets
--------------

Every ``clk`` input and output is registered beside its pin. The block is
closed against the budgets below, measured from the mean clock arrival at its
registers, with an outside driver of BUFx2_ASAP7_75t_L and a load of 5 fF.

=================== ================ ===============================
Interface           Clock            Input and output delay
=================== ================ ===============================
Parameter link      ``clk``          296 ps
Latent output       ``clk``          296 ps
Bitstream           ``clk``          408 ps
APB                 ``apb_pclk``     5 ns
Scan (test modes)   tester, 10 ns    2.5 ns
=================== ================ ===============================

``apb_pclk`` is asynchronous to ``clk`` in functional mode. In the scan
modes both clocks come from the tester at 10 ns, in phase.

Resets
------

``rst_n`` must be shared by every block that drives or samples the core's
ports: the context-model engine on the parameter link, the synthesis engine
on the latent output and the bitstream source. ``param_ready``, ``bs_tready``
and ``latent_valid`` fall as soon as ``rst_n`` is asserted, at any phase of
``clk``, so a neighbour that stays out of reset could sample them while they
change. A neighbour in the same reset discards what it sampled. The release
may come at any time, because the block releases each reset through its own
synchronizers.

``apb_presetn`` belongs to the APB bridge, and the same rule holds for
``apb_pready``. The two resets need not be related. The block sees ``rst_n``
on the APB side through a synchronizer that samples both edges, so an APB
access that meets a core reset completes with ``apb_pslverr`` or, if the core
had already taken it, without error, as :doc:`interface` (section Resets)
states.

Hold ``rst_n`` low for at least 4 ``clk`` cycles and at least 4 ``apb_pclk``
cycles, whichever is longer (40 ns in functional mode), with both clocks
running, and ``apb_presetn`` for at least 2 ``apb_pclk`` cycles. A shorter
``rst_n`` can end before the APB side has dropped its request, or be missed
by it altogether.

Bring-up sequence
-----------------

#. Hold both resets low for their minimum lengths, then release them.
#. Write ``LATENT_COUNT`` with the number of latents per stream. One write
   serves every following stream of that length. To change the length, write
   the new count before the stream that needs it offers its word 0. Where
   streams of different lengths follow each other closely, set
   ``CTRL.COUNT_EACH`` and write a count for every stream instead, each once
   ``STATUS.COUNT_PENDING`` reads 0.
#. Write ``CTRL`` with ``RUN`` set.
#. Send records on the parameter link and the stream on the bitstream port,
   in any order and at any rate. Take output words from the latent port.
#. Read ``STATUS`` and the counters at any time. ``STATUS.STREAMS_DONE``
   counts finished streams.

To stop, clear ``RUN``. The stream in progress is finished first.

Test
----

Tie ``test_mode`` and ``scan_en`` low in functional mode. In the scan
modes, ``test_mode`` is high and both reset synchronizers are bypassed, so
``rst_n`` and ``apb_presetn`` act directly. The 24 chains run from
``scan_in`` to ``scan_out`` on the west edge.
