Integration notes
=================

``edec`` is a flat hard macro for one decode pipe. The accelerator places
four of them, each as a 5:1 strip between its context-model engine (north)
and its synthesis engine (south). This note goes with the block's hand-off
views and tells you what the macro needs from the chip around it. Ports,
registers and transfer rules are in :doc:`interface`.

This note goes with release 1.3, the routed design of sign-off run
signoff-007 at commit f5ef077. It is a full build from synthesis, not an
ECO. Each SRAM is clocked only in the cycles in which it is read or written,
through its wrapper's clock gate. The AND gate with ``test_mode`` at each
scan output, which ECO 1 added to release 1.2, is now placed by the flow's
scan stage. The pins and the abstract are those of release 1.2. Each
figure names the run that gave it. Figures named signoff-007 come from that
sign-off run or from the project's reports on the same database. Figures
that rest on the SRAM macros are estimates, because the kit's SRAM views are
typical only (section Known limits). Release 1.2 (commit b6001fb) still
builds from its own commit with ``make eco``.

Hand-off views
--------------

``make views`` writes the views of the routed design into ``build/views``.
``make views-release`` copies the abstract, the two timing models and the
three constraint files into ``views/``, where they are committed, each with
a header that names its generator. Sign-off's rebuilt check found the
committed files equal to the ones built from the database of signoff-007.
The abstract is byte for byte that of release 1.2, so the chip needs no new
abstract.

=============================== ================================================= ================
File                            Content                                           Corner
=============================== ================================================= ================
``views/edec.lef``              Abstract, macro ``edec`` of class BLOCK,          any
                                331.02 x 69.93 um, with its pins and obstructions
``views/edec_slow.lib``         Timing model, library ``edec_slow``, cell         SS, 0.63 V,
                                ``edec``                                          100 C
``views/edec_fast.lib``         Timing model, library ``edec_fast``, cell         FF, 0.77 V, 0 C
                                ``edec``
``views/edec_func.sdc``         Hand-off constraints of functional mode           SS and FF
``views/edec_shift.sdc``        Hand-off constraints of scan shift                SS and FF
``views/edec_capture.sdc``      Hand-off constraints of scan capture              SS and FF
``build/views/edec.gds``        Layout of the routed design                       any
``build/views/edec.v``          Routed netlist, scan chains included              any
``build/views/edec.spef``       Parasitics extracted from the routed wires. The   SS and FF
                                kit has one set of RC rules for both corners.
=============================== ================================================= ================

The timing models are written from ``constraints/edec_model.sdc``, which is
the functional constraints without the outside driver, with each corner in a
session of its own. Their cell area is 13,711.2 um2, the area of the cells
and macros, not of the outline. The hand-off SDCs are written from each
mode's own constraints on the routed design, with every budget resolved, so
that they need nothing outside the file.

``make views-check`` reads the views back as a chip would: the abstract's
pins against the GDS labels, the netlist's ports and both models' pins,
every view read without a warning in the router's timer and in OpenSTA,
each hand-off SDC's port slacks against the mode's own constraints, and both
models against the routed database. It passed on the views of release 1.3
in a CI run of a clean clone of commit ef2a548: every hand-off SDC gave the
mode's own port slacks within 0.01 ps, and the models' arcs came within
0.60 ps of the routed database.

Placement and pins
------------------

The block has 400 signal pins, 274 inputs and 126 outputs, and no pin on its
east edge. Signal pins are on M4 (west edge) and M5 (north and south edges),
and the block routes signals on M2 to M7. The abstract gives each pin's shape.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 36

   * - Edge
     - Layer
     - Ports
     - Position along the edge (um)
   * - north
     - M5
     - ``param_data[127:0]``
     - x = 132.492 to 246.108
   * - north
     - M5
     - ``clk``, ``rst_n``
     - x = 165.516, 166.524
   * - north
     - M5
     - ``param_valid``, ``param_last``, ``param_ready``
     - x = 188.940, 189.324, 189.708
   * - south
     - M5
     - ``latent_valid``, ``latent_ready``
     - x = 182.988, 183.180
   * - south
     - M5
     - ``latent_data[63:0]``, ``latent_last``
     - x = 183.372 to 195.468, 195.660
   * - west
     - M4
     - ``apb_prdata[31:0]``
     - y = 2.652 to 6.732
   * - west
     - M4
     - ``apb_pwdata[31:0]``
     - y = 6.876 to 10.956
   * - west
     - M4
     - ``apb_paddr[11:0]``
     - y = 11.100 to 12.540
   * - west
     - M4
     - ``apb_pslverr``, ``apb_pready``, ``apb_pwrite``, ``apb_penable``,
       ``apb_psel``, ``apb_presetn``, ``apb_pclk``
     - y = 12.684 to 13.452, in this order
   * - west
     - M4
     - ``bs_tlast``, ``bs_tdata[63:0]``, ``bs_tready``, ``bs_tvalid``
     - y = 14.460 to 24.780, in this order
   * - west
     - M4
     - ``scan_out[23:0]``
     - y = 26.796 to 45.564
   * - west
     - M4
     - ``scan_in[23:0]``, ``scan_en``, ``test_mode``
     - y = 46.380 to 66.780, in this order

Supply pins
~~~~~~~~~~~

The supply pins are the straps of the block's grid on M8 and M9, which run
over the whole block.

====== ===== ========================== ======= ================================
Pin    Layer Straps                     Width   Centres (um)
====== ===== ========================== ======= ================================
VDD    M9    15, vertical, y = 2.151    1.6 um  x = 6.328 to 308.728, pitch 21.6
             to 67.779
VSS    M9    16, vertical, y = 2.151    1.6 um  x = 3.728 to 327.728, pitch 21.6
             to 67.779
VDD    M8    6, horizontal, x = 1.728   1.6 um  y = 6.76 to 60.76, pitch 10.8
             to 329.292
VSS    M8    6, horizontal, x = 1.728   1.6 um  y = 4.16 to 58.16, pitch 10.8
             to 329.292
====== ===== ========================== ======= ================================

Connect the chip's grid to every M9 strap. Either let your M9 straps over the
block lie exactly on the block's, or bring the supplies down from the layer
above onto each of them. The block's IR drop below was computed with an
ideal supply on each of the 15 VDD and 16 VSS straps, so a strap left
unconnected makes the drop larger than stated. The abstract obstructs M1 to
M9 over the whole outline, so you can route no signal over the block, and
your supply straps may land only on the pin shapes.

Clocks
------

``clk`` and ``apb_pclk`` each have a built tree inside the block, so the chip
sees each clock as one pin with an insertion delay. ``make report-latency``
measures the rising arrival from the clock pin at every register and SRAM
clock pin, with the outside driver that the constraints assume, in the
functional constraints with the clocks propagated. The earliest figure is
the least early arrival and the latest the largest late arrival over the
pins. The mean is the average of each pin's midpoint between its early and
late arrival, with derates, which is the arrival that the port budgets count
from.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 10 10 9 10 10 9 9

   * - Clock
     - Corner
     - Sinks
     - Earliest, no derates
     - Latest, no derates
     - Spread
     - Earliest, derated
     - Latest, derated
     - Spread
     - Mean
   * - ``clk``
     - SS
     - 11,846
     - 271.9
     - 320.5
     - 48.6
     - 258.3
     - 336.5
     - 78.2
     - 298.5
   * - ``clk``
     - FF
     - 11,846
     - 172.0
     - 202.9
     - 30.9
     - 163.4
     - 213.0
     - 49.6
     - 189.4
   * - ``apb_pclk``
     - SS
     - 69
     - 152.3
     - 170.0
     - 17.8
     - 144.6
     - 178.5
     - 33.9
     - 164.7
   * - ``apb_pclk``
     - FF
     - 69
     - 93.2
     - 104.5
     - 11.4
     - 88.5
     - 109.8
     - 21.3
     - 101.2

All figures are in ps (signoff-007, ``make report-latency``). The sinks of
``clk`` are 11,838 flip-flops and the 8 SRAM clock pins, and those of
``apb_pclk`` are 68 flip-flops and the scan lockup latch. Early and late
differ even without derates, by the pin capacitance ranges of the kit's
libraries. The block's own skew measure, the spread of the latest arrival
with the late derate at SS, is 32.5 ps over the registers and SRAM clock pins
(limit 60 ps) and 4.9 ps over the 16 taps of the trunk (limit 25 ps). The
SRAM clock pins arrive 315.4 to 335.9 ps after ``clk``, inside the
registers' 304.0 to 336.5 ps (signoff-007, ``make report-skew``).

Each SRAM's clock pin stands behind its wrapper's clock gate
(``u_access_gate``, an ICG). Its enable is the macro's chip enable and its
test enable is ``scan_en``, so in functional mode a macro is clocked only in
the cycles in which it is read or written. The gates are inside the block,
and nothing changes at its ports. Section Test gives their behaviour in the
scan modes.

The timing models carry the same insertion delay as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of each clock pin, without the outside
driver. At an input slew of 0 ps they give these rising delays
(signoff-007, ``views/edec_slow.lib`` and ``views/edec_fast.lib``).

============ ====== ============= =============
Clock        Corner Minimum (ps)  Maximum (ps)
============ ====== ============= =============
``clk``      SS     261.1         307.2
``clk``      FF     166.4         196.2
``apb_pclk`` SS     146.4         163.6
``apb_pclk`` FF     90.4          101.5
============ ====== ============= =============

Balance your tree so that each neighbour's registers on a port path are
clocked near the block's mean arrival, that is about 300 ps (SS) and 190 ps
(FF) after ``clk`` reaches the block's pin. The port budgets count from that
mean, so any skew between it and a neighbour's clock comes out of the
neighbour's share of the cycle.

Timing budgets
--------------

Every functional ``clk`` input and output is registered beside its pin.
The scan ports are not: each ``scan_out`` comes from its chain's last flop
through the scan output gate and the port buffer, and is timed in the scan
modes against the tester's budget. The block is
closed against the budgets below. Each counts from the mean clock arrival at
the block's registers, which the hand-off SDCs express as a reference pin
(``u_apb_regs.g_counter[3].count[28]$_SDFFE_PP0P_/CLK`` for ``clk`` and
``u_apb_regs.apb_prdata[16]$_SDFF_PP0_/CLK`` for ``apb_pclk``). Every
input, the clock pins included, is driven by a BUFx2_ASAP7_75t_L, and every
output drives 5 fF, in every mode. The minimum input and output delay is 0
everywhere, so a neighbour must not change an input before the block's mean
arrival.

=================== ================ ================ ========================
Interface           Clock            Functional mode  Shift and capture modes
=================== ================ ================ ========================
Parameter link      ``clk``          296 ps           2.5 ns
Latent output       ``clk``          296 ps           2.5 ns
Bitstream           ``clk``          408 ps           2.5 ns
APB                 ``apb_pclk``     5 ns             5 ns
``scan_in``         see below        296 ps           2.5 ns
``scan_out``        ``clk``          296 ps           2.5 ns
=================== ================ ================ ========================

The figure is the input delay of each input and the output delay of each
output of the interface. In functional mode ``scan_in`` is timed against
``apb_pclk``, since the chain that holds the APB registers starts with them,
and in the scan modes against ``clk``. ``apb_pclk`` is asynchronous to
``clk`` in functional mode, and every path between the two clocks is
bounded to one ``clk`` period without clock latency, with no hold check. In
the scan modes both clocks come from the tester at 10 ns, in phase.

``rst_n`` and ``apb_presetn`` have no input delay. Their paths are bounded by
``set_max_delay -ignore_clock_latency`` to one period of their own clock
(741 ps for ``rst_n`` in functional mode, 10 ns otherwise), with no hold
check. The paths from ``rst_n`` to ``param_ready``, ``bs_tready`` and
``latent_valid`` are bounded to one ``clk`` period, and that from
``apb_presetn`` to ``apb_pready`` to 10 ns. Bound both resets at the chip in
the same way, as the hand-off SDCs do.

With these budgets the block meets setup with +27.4 ps at SS in functional
mode and +4.287 ns in the scan modes. It meets hold with +8.3 ps at FF in
functional mode and in the scan modes (signoff-007).

Timing models at the chip level
-------------------------------

Use ``edec_slow.lib`` for setup at SS and ``edec_fast.lib`` for hold at FF.
Each was written with its own corner alone, so the fast model has the fast
clock-to-output delays. The rules below follow from how they were written.

- Propagate both clocks. With ideal clocks the timer takes the insertion
  delay out of the model's arcs.
- The clock-to-output arcs carry no on-chip variation. Apply your own 5%
  early and late derates to them, which gives the block's own derated
  delays.
- The setup and hold arcs already contain the block's 5% derates and the
  10% derate of its SRAMs. Do not derate them again.
- The arcs contain no clock uncertainty. Add your own (the block was closed
  with 20 ps for setup and 8 ps for hold).
- The arcs of ``rst_n`` and ``apb_presetn`` come from the ``set_max_delay``
  bounds and do not compare with the routed database. Bound both resets as
  the previous section says.
- Each model has a minimum-period check on each clock pin. For ``clk`` it is
  713.2 ps at SS and 413.6 ps at FF, and for ``apb_pclk`` 820.5 ps and
  393.7 ps (signoff-007).

The SPEF is the router's own extraction. Sign-off, with its own extraction,
gives a worst setup slack of +27.4 ps at SS and a worst hold slack of
+8.3 ps at FF (signoff-007). ``make views-check`` read the netlist, SPEF
and hand-off SDCs of release 1.3 without a warning in both timers, in every
mode at both corners (CI run of ef2a548). Time the hand-off SDCs in the
router's timer. OpenSTA reads them without a warning, but it reads the
output setup slacks larger than the router does. With ``scan_en`` held at 1
it passes no clock edge through the clock gates, so in shift mode it leaves
the gated registers untimed (19,698 unconstrained endpoints against one in
the router, route-006).

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The block was built again from synthesis, so every timing arc of the models
was measured on a new placement and clock tree.
``scripts/compare_lib_arcs.py`` compared the models of release 1.2
(``views/eco1/`` at commit 5767cef) with these, at a transition of 40 ps and
a load of 11.52 fF, taking the worst bit of each bus. Both models have the
same 1,250 tables as those of release 1.2, with no arc added or removed.
The functional models carry no arc to ``scan_out``, as in release 1.2,
because ``scan_out`` is constant 0 while ``test_mode`` is low. Release
1.1's models had 48 arcs from ``clk`` to ``scan_out``. The shift and
capture SDCs still time ``scan_out``.

The arc from ``apb_presetn`` to ``apb_pready`` grew most. Its falling delay
went from 447.3 to 698.2 ps at SS and from 214.8 to 347.1 ps at FF, which
stays far inside its 10 ns bound. The insertion delay of ``apb_pclk`` grew
by 31.0 to 35.7 ps at SS and by 12.2 to 14.3 ps at FF, over its minimum and
maximum arcs, and its minimum period at SS by 33.0 ps. The arcs below moved
by more than 20 ps at one corner or both. Each row gives the rise or the
fall table that moved most at each corner, in ps. Every other arc moved by
20 ps or less at both corners.

================ ============ ================ ======= ======= ======= =======
Pin              From         Arc              SS old  SS new  FF old  FF new
================ ============ ================ ======= ======= ======= =======
``apb_paddr``    ``apb_pclk`` setup            448.6   397.8   245.3   224.2
``apb_penable``  ``apb_pclk`` hold             -255.5  -229.3  -86.9   -83.3
``apb_penable``  ``apb_pclk`` setup            520.6   441.1   228.3   188.9
``apb_pready``   ``apb_pclk`` clock to output  588.8   638.9   304.6   320.4
``apb_presetn``  ``apb_pclk`` setup            361.5   478.9   160.3   218.1
``apb_psel``     ``apb_pclk`` hold             -187.2  -163.7  -34.8   -37.7
``apb_psel``     ``apb_pclk`` setup            447.0   369.9   194.9   157.0
``apb_pslverr``  ``apb_pclk`` clock to output  365.3   387.1   206.7   193.7
``apb_pwdata``   ``apb_pclk`` hold             36.7    18.1    44.5    24.0
``apb_pwrite``   ``apb_pclk`` hold             -73.1   -6.6    -6.0    8.6
``apb_pwrite``   ``apb_pclk`` setup            136.5   68.1    39.1    26.5
``bs_tlast``     ``clk``      hold             184.9   146.7   141.1   123.7
``bs_tlast``     ``clk``      setup            -98.4   -55.5   -90.9   -71.2
``bs_tready``    ``clk``      clock to output  562.8   527.7   334.8   329.2
``bs_tready``    ``rst_n``    reset to output  260.5   223.6   147.5   134.0
``bs_tvalid``    ``clk``      hold             136.9   166.3   121.2   130.8
``bs_tvalid``    ``clk``      setup            -37.2   -71.7   -65.3   -78.1
``latent_ready`` ``clk``      hold             183.9   153.2   126.6   115.0
``latent_valid`` ``clk``      clock to output  663.6   623.3   382.4   371.1
``latent_valid`` ``rst_n``    reset to output  361.8   319.1   195.3   176.1
``param_ready``  ``clk``      clock to output  646.8   602.8   375.1   361.5
``param_ready``  ``rst_n``    reset to output  345.0   296.0   196.4   173.2
``param_valid``  ``clk``      hold             193.0   161.5   138.8   128.3
``param_valid``  ``clk``      setup            -107.2  -76.7   -90.2   -78.3
``rst_n``        ``apb_pclk`` setup            -35.6   -74.0   -36.2   -56.2
``rst_n``        ``clk``      setup            369.7   377.5   184.5   152.1
``scan_in``      ``apb_pclk`` hold             -5.7    54.2    36.4    57.6
``scan_in``      ``apb_pclk`` setup            63.1    2.1     1.2     -19.4
================ ============ ================ ======= ======= ======= =======

The port budgets are those of release 1.2, and sign-off met them at every
corner (signoff-007), so these changes move only the margins on your side
of the pins.

Power and IR drop
-----------------

The power comes from the testbench's workload run, on the typical corner
(0.7 V). Each SRAM is counted at its Liberty power on the workload plus the
specification's 1.5 mW per macro, so the SRAM power, the total and the IR
drop are estimates. ``make power-table`` writes the power of a sign-off run
by group, unit and SRAM into ``build/power-table/power.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value (signoff-007, estimate)
   * - Power on the workload
     - 60.4 mW (642 nJ over 10.63 us)
   * - SRAMs
     - 20.1 mW, 8.1 mW from Liberty and 12.0 mW added (1.5 mW each)
   * - Clock network, registers, other gates
     - 12.8 mW, 19.0 mW, 8.5 mW
   * - Leakage, within the above
     - 1.2 mW, 1.0 mW of it in the SRAMs
   * - Static IR drop, VDD
     - 6.19 mV worst (0.88%), 1.93 mV average
   * - Static IR drop, VSS
     - 4.93 mV worst (0.70%), 1.53 mV average

The internal power of each SRAM follows its access rate, since its clock
is gated by its chip enable. The access rate is the share of the workload's
cycles in which ``ce_in`` is high.

=========== ========== ======================= =========================
Macros      Access (%) Liberty power each (mW) With 1.5 mW added (mW)
=========== ========== ======================= =========================
P0, P1      48.84      1.91                    3.41
P2, P3      43.55      1.72                    3.22
B0, B1      1.51       0.18                    1.68
O0, O1      3.57       0.26                    1.76
=========== ========== ======================= =========================

These figures are from signoff-007 (``make power-table``). Release 1.2 drew
82.9 mW on the same workload, 42.1 mW of it in the SRAMs, with every macro
clocked at every edge (eco-001). The kit's fakeram Liberty views charge
1.345 pJ at each clock edge whatever ``ce_in`` is, so in this model every
idle edge that the gate removes is saved in full. A compiled SRAM is
assumed to gate its internal clock with its enable, so in silicon the
saving would be smaller than this model shows, and the SRAM power stays an
estimate.

The limit is 2% per rail. The drop was computed with ideal supplies on the
block's M9 straps, so the drop of your grid down to those straps comes on
top of it. For the sum to stay within 2%, your grid may drop at most 1.12%
(7.8 mV) on VDD and 1.30% (9.1 mV) on VSS at the block's pins.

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
``apb_pready``. The two resets need not be related, except at power-up,
where ``rst_n`` must not rise before ``apb_presetn`` has been low for its
minimum length (section Bring-up sequence). The block sees ``rst_n``
on the APB side through a synchronizer that samples both edges, so an APB
access that meets a core reset completes with ``apb_pslverr`` or, if the core
had already taken it, without error, as :doc:`interface` (section Resets)
states.

=============== ========================================= ==================================
Reset alone     Effect                                    Minimum length
=============== ========================================= ==================================
``rst_n``       Clears the whole core: both parameter     4 ``clk`` cycles and 4
                banks, the bitstream buffer, the          ``apb_pclk`` cycles, whichever is
                pipeline, the decoder's states, the       longer (40 ns in functional
                output buffer, ``CTRL``, ``LATENT_COUNT`` mode), with both clocks running
                with its pending flag, ``STATUS`` and the
                counters. A stream in progress is
                abandoned. APB accesses to core registers
                complete with ``apb_pslverr`` until the
                APB side has seen the release.
``apb_presetn`` Clears the APB side: the access in        2 ``apb_pclk`` cycles
                progress is dropped and the handshake
                returns to idle. The core keeps decoding
                and its registers keep their values.
=============== ========================================= ==================================

A shorter ``rst_n`` can end before the APB side has dropped its request, or
be missed by it altogether. The SRAM contents survive ``rst_n``, but nothing
reads them before they are written again. After a core reset you must start
again with word 0 of a stream and the first record of its first latent. The
core leaves its reset two or three ``clk`` edges after ``rst_n`` rises, and
the first APB access after the APB side has seen the release is taken.

Bring-up sequence
-----------------

#. Hold both resets low for their minimum lengths, then release them. At
   power-up, release ``rst_n`` no earlier than ``apb_presetn`` has been low
   for its minimum length, so that no unknown APB request reaches the core
   after its reset (:doc:`interface`, section Resets).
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

Tie ``test_mode`` and ``scan_en`` low in functional mode. The scan modes
need these settings.

======== ============= =========== ======================= =======================
Mode     ``test_mode`` ``scan_en`` ``clk``                 ``apb_pclk``
======== ============= =========== ======================= =======================
func     0             0           741 ps                  10 ns, asynchronous
shift    1             1           10 ns from the tester   10 ns, the same tester
                                                           clock, in phase
capture  1             0           10 ns from the tester   10 ns, the same tester
                                                           clock, in phase
======== ============= =========== ======================= =======================

With ``test_mode`` high, both reset synchronizers and the APB side's
synchronizer of ``rst_n`` are bypassed, so ``rst_n`` and ``apb_presetn`` act
directly, and every SRAM returns its last registered write data in place of
its read data. ``scan_en`` opens every clock gate through its test enable,
the SRAMs' access gates included, so in shift mode every macro is clocked at
every edge and may take random accesses. In capture mode the access gates
follow the chip enable, as in functional mode.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, both on the west edge.
The 24 chains hold 11,902 scan flops (signoff-007, ``make scan-shift``). The
four flops of the two reset synchronizers are on no chain, since their
asynchronous clear has no scan twin. Each scan flop inverts, so a chain with
an odd number of flops returns its input inverted at ``scan_out``.

========================== ===== ============ =======================================
Chains                     Flops At scan_out  Content
========================== ===== ============ =======================================
0                          495   inverted     The 66 scan flops of ``apb_pclk``
                                              first, then the lockup latch
                                              ``scan_lockup_0_0`` (DLLx3), then
                                              ``clk`` flops
12                         495   inverted     ``clk`` flops
1 to 11 and 13 to 23       496   not inverted ``clk`` flops
========================== ===== ============ =======================================

The chains are stitched in the order of the clock tree, from the west end to
the east, so their ends do not lie near the scan pins. ``make scan-shift``
flushes the chains and shifts alternating, walking and random patterns
through them in simulation of the routed netlist, and it passed on every
chain (signoff-007). Each chain reaches its pin through an AND gate with
``test_mode`` ahead of the port buffer, which the flow's scan stage places,
so ``scan_out`` reads 0 whenever ``test_mode`` is low, from power-up on and
through both resets. ``make reset-sim`` requires this on the RTL and the
routed netlist, and ``make equiv`` compares ``scan_out`` with the RTL's 0.
Both passed (signoff-007), and ``make reset-sim-fault`` and
``make equiv-scan-out-fault`` show each failing on a netlist whose gates
pass the chains. The routed design of release 1.1 lacked these gates and
showed the chains' last flops at ``scan_out`` in functional mode.

Known limits
------------

- The SRAM views of the kit are typical only. Timing through them is
  derated by 10% and is an estimate, in the models too. Their power is
  their Liberty figure plus an assumed 1.5 mW each, and their Liberty
  charges every clock edge whatever the chip enable is, so the saving of
  the gated SRAM clocks is larger in the model than in silicon. Power and
  IR drop are estimates.
- Each SRAM sees clock edges only in its access cycles (in functional mode
  and capture). If a compiled SRAM replaces a kit view, check that it needs
  no clock edges while idle or after power-up, and that it holds nothing
  that the design reads later than the cycle after an access.
- The SRAMs have no layout. DRC and LVS take them as their LEF pins, and
  the kit has no LVS deck, so no device was extracted.
- The DRC deck runs on 48 of the die's 238 windows. The markers of the rules
  that stock blocks break too are not judged.
- The kit has no antenna rules, and the abstract carries no antenna data.
  Nets that you route to the block's pins are not checked for antennas
  against the block's gates.
- The IR drop is static, with ideal supplies on the M9 straps. The activity
  behind the power comes from a simulation without cell delays, so glitch
  power is left out.
- Equivalence is proved in functional mode only, the scan outputs included.
  In sign-off's comparison with the RTL, 1,527 of 36,450 compare points rest
  on random cycles rather than a proof (signoff-007).
- The clock-crossing check judges structure only. Pulse widths and the
  stability of the crossing data are left to the testbench.
- The hold margin inside the block is +8.3 ps at FF in the scan modes and in
  functional mode (signoff-007). Flat timing of the chip with the block's
  netlist and SPEF can read a few ps less than the block alone.
- ``make views-check`` compares neither the models' power and leakage groups nor
  their slew and capacitance limits, and it compares the GDS with the
  abstract only by outline, pins and labels.
- Each parameter bank stores at most 16 channel groups whose latents have
  not retired. From an empty block, a link that offers groups of fewer than
  16 records before ``CTRL.RUN`` is set therefore stalls after 32 groups
  (:doc:`interface`, section Parameter link). Decoding keeps the full rate
  at every group length.

Open items
----------

One item stands in ``signoff/pending``, with the figure that it gives. It is
not judged by a sign-off check.

========================== =====================================================================
Item                       State
========================== =====================================================================
mutant_survivors           One of 50 mutants survives sign-off's mutants check (29 of 30, bar
                           26), a CDF slope constant that is always multiplied by zero.
                           ``make mutant-proof`` proves it equivalent after a reset
                           (mutant-proof-001).
========================== =====================================================================

The starting utilization is no longer open. In signoff-007 the netlist
fills the frozen outline to 61.15% at the start, below the 62.01% at which
the outline was frozen for the specification's 62%, and
``make report-utilization`` passes.

The items of the frozen RTL that earlier hand-offs listed are closed, and
stay closed in signoff-007: short channel groups run at the full rate (R13,
bench run ``short_groups`` at 100), ``LATENT_COUNT`` has a pending flag and
``CTRL.COUNT_EACH`` (R18, R20, bench run ``apb``), and the directed tests of
the review cases are each seen to fail on a design with the fault (check
``faults``, 12 of 12, with ``access_gate_reads_only`` for the gated SRAM
clocks). The APB side synchronizes the core reset's assertion (R16,
``make reset-phase``, which passed again in the CI run of ef2a548). See :doc:`design_review`.
