Integration notes
=================

``edec`` is a flat hard macro for one decode pipe. The accelerator places
four of them, each as a 5:1 strip between its context-model engine (north)
and its synthesis engine (south). This note goes with the block's hand-off
views and tells you what the macro needs from the chip around it. Ports,
registers and transfer rules are in :doc:`interface`.

This note goes with release 1.6: release 1.5's base layers, with the
metal-only change ECO 2 (section ECO 2), signed off as run eco-002 at commit
fd6f4f7. Release 1.5 is the routed design of sign-off run signoff-009 at
commit 2b65317, release 1.4's RTL and constraints with spare cells in the
base layers (section Spare cells); most figures below are its own, and
section ECO 2 gives what changed. One routed database serves two speed
grades, each signed off on its own:

========== ======== ========================== ======================================
Grade      ``clk``  Sign-off                   Hand-off constraints
========== ======== ========================== ======================================
1.35 GHz   741 ps   ``signoff/edec.toml``      ``views/edec_func.sdc``, ``_shift``, ``_capture``
1.5 GHz    667 ps   ``signoff/edec_1500.toml`` ``views/edec_1500_func.sdc``, ``_shift``, ``_capture``
========== ======== ========================== ======================================

Both grades are at SS, 0.63 V, 100 C, with the same 5% on-chip variation,
20 ps of setup and 8 ps of hold uncertainty, outline, pins and port budgets,
and the same power budget of 70.0 mW on the workload at TT. The RTL is
release 1.3's; the flow built the database at 667 ps. Each figure names the
run that gave it and, where it matters, the period. Figures named
signoff-009 come from those two sign-off runs or from the project's reports
on the same database. Figures that rest on the SRAM macros are estimates,
because the kit's SRAM views are typical only (section Known limits).
Release 1.4 (commit 13f0041) still builds from its own commit.

Hand-off views
--------------

``make views`` writes the views of the routed design twice, into
``build/views`` with ``clk`` at 741 ps and into ``build/views-1500`` at
667 ps. ``make views-release`` copies the abstract, the two timing models
and the constraint files of both grades into ``views/``, where they are
committed, each with a header that names its generator. Sign-off's rebuilt
check of each configuration found the committed files equal to the ones
built from the database of signoff-009. The abstract is byte for byte that
of releases 1.2 to 1.4, so the chip needs no new abstract; the spares
changed no pin or obstruction of it. The timing
models written at the two periods are byte for byte the same, so one pair
serves both grades; only the functional constraints differ between the
grades, in ``clk``'s period and in the bounds that follow it (the
crossings between ``clk`` and ``apb_pclk`` and the ``rst_n`` paths). The
shift and capture constraints of the two grades are the same.

=============================== ================================================= ================
File                            Content                                           Corner
=============================== ================================================= ================
``views/edec.lef``              Abstract, macro ``edec`` of class BLOCK,          any
                                331.02 x 69.93 um, with its pins and obstructions
``views/edec_slow.lib``         Timing model, library ``edec_slow``, cell         SS, 0.63 V,
                                ``edec``                                          100 C
``views/edec_fast.lib``         Timing model, library ``edec_fast``, cell         FF, 0.77 V, 0 C
                                ``edec``
``views/edec_func.sdc``         Hand-off constraints of functional mode, 741 ps   SS and FF
``views/edec_shift.sdc``        Hand-off constraints of scan shift                SS and FF
``views/edec_capture.sdc``      Hand-off constraints of scan capture              SS and FF
``views/edec_1500_func.sdc``    Hand-off constraints of functional mode, 667 ps   SS and FF
``views/edec_1500_shift.sdc``   Scan shift, the same as ``edec_shift.sdc``        SS and FF
``views/edec_1500_capture.sdc`` Scan capture, the same as ``edec_capture.sdc``    SS and FF
``build/views/edec.gds``        Layout of the routed design                       any
``build/views/edec.v``          Routed netlist, scan chains included              any
``build/views/edec.spef``       Parasitics extracted from the routed wires. The   SS and FF
                                kit has one set of RC rules for both corners.
=============================== ================================================= ================

The timing models are written from ``constraints/edec_model.sdc``, which is
the functional constraints without the outside driver, with each corner in a
session of its own. Their cell area is 13,901.0 um2, the area of the cells
and macros, not of the outline. The hand-off SDCs are written from each
mode's own constraints on the routed design, with every budget resolved, so
that they need nothing outside the file.

``make views-check`` reads the views back as a chip would: the abstract's
pins against the GDS labels, the netlist's ports and both models' pins,
every view read without a warning in the router's timer and in OpenSTA,
each hand-off SDC's port slacks against the mode's own constraints, and both
models against the routed database, within 2 ps, or 5 ps where a model is
pessimistic (section Known limits). It reads each grade's set at its own
period, and both passed on the views of release 1.5 (signoff-009).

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
     - 267.7
     - 321.8
     - 54.1
     - 254.3
     - 337.9
     - 83.6
     - 301.0
   * - ``clk``
     - FF
     - 11,846
     - 164.1
     - 206.6
     - 42.6
     - 155.9
     - 217.0
     - 61.1
     - 190.7
   * - ``apb_pclk``
     - SS
     - 69
     - 129.5
     - 141.7
     - 12.2
     - 123.1
     - 148.8
     - 25.7
     - 136.6
   * - ``apb_pclk``
     - FF
     - 69
     - 80.5
     - 92.1
     - 11.6
     - 76.5
     - 96.7
     - 20.2
     - 87.9

All figures are in ps (signoff-009, ``make report-latency``). They hold for both
grades, which share the database. The sinks of
``clk`` are 11,838 flip-flops and the 8 SRAM clock pins, and those of
``apb_pclk`` are 68 flip-flops and the scan lockup latch. Early and late
differ even without derates, by the pin capacitance ranges of the kit's
libraries. The block's own skew measure, the spread of the latest arrival
with the late derate at SS, is 38.5 ps over the registers and SRAM clock pins
(limit 60 ps) and 4.3 ps over the 16 taps of the trunk (limit 25 ps). The
SRAM clock pins arrive 312.6 to 337.4 ps after ``clk``, inside the
registers' 299.4 to 337.9 ps (signoff-009, ``make report-skew``). The spare
flops and clock gates are on no clock net and are not sinks.

Each SRAM's clock pin stands behind its wrapper's clock gate
(``u_access_gate``, an ICG). Its enable is the macro's chip enable and its
test enable is ``scan_en``, so in functional mode a macro is clocked only in
the cycles in which it is read or written. The gates are inside the block,
and nothing changes at its ports. Section Test gives their behaviour in the
scan modes.

The timing models carry the same insertion delay as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of each clock pin, without the outside
driver. At an input slew of 0 ps they give these rising delays
(signoff-009, ``views/edec_slow.lib`` and ``views/edec_fast.lib``).

============ ====== ============= =============
Clock        Corner Minimum (ps)  Maximum (ps)
============ ====== ============= =============
``clk``      SS     256.8         308.4
``clk``      FF     158.4         199.9
``apb_pclk`` SS     112.6         123.1
``apb_pclk`` FF     72.4          83.4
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
closed against the budgets below, which are the same in both grades: they
are absolute and do not scale with the period. Each counts from the mean
clock arrival at the block's registers, which the hand-off SDCs of both
grades express as a reference pin
(``u_bitstream_buffer.g_queue[0].entry_data[47]$_DFF_P_/CLK`` for ``clk``
and ``u_apb_regs.apb_prdata[13]$_SDFF_PP0_/CLK`` for ``apb_pclk``). Every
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
output of the interface. In functional mode each ``scan_in`` is timed
against the clock of the first register of its chain: ``scan_in[0]``
against ``apb_pclk``, since chain 0 starts with the APB registers, and
``scan_in[1]`` to ``scan_in[23]`` against ``clk`` (release 1.3 timed all 24
against ``apb_pclk``). In the scan modes all are timed against ``clk``.
``apb_pclk`` is asynchronous to ``clk`` in functional mode, and every path
between the two clocks is bounded to one ``clk`` period of the grade (741 or
667 ps) without clock latency, with no hold check. In the scan modes both
clocks come from the tester at 10 ns, in phase.

``rst_n`` and ``apb_presetn`` have no input delay. Their paths are bounded by
``set_max_delay -ignore_clock_latency`` to one period of their own clock
(741 or 667 ps for ``rst_n`` in functional mode, by grade, 10 ns
otherwise), with no hold
check. The paths from ``rst_n`` to ``param_ready``, ``bs_tready`` and
``latent_valid`` are bounded to one ``clk`` period, and that from
``apb_presetn`` to ``apb_pready`` to 10 ns. Bound both resets at the chip in
the same way, as the hand-off SDCs do.

With these budgets the block keeps this margin inside it (signoff-009):

============================ ========================= ========================
Figure                       1.35 GHz (741 ps)         1.5 GHz (667 ps)
============================ ========================= ========================
Setup, func, SS              +86.5 ps                  +12.5 ps
Worst setup path             ``u_compare`` to          ``u_compare`` to
                             ``u_rans``                ``u_rans``
Output setup, func, SS       +137.5 ps (``bs_tready``) +63.5 ps (``bs_tready``)
Setup, shift and capture, SS +4.305 ns                 +4.305 ns
Hold, func, FF               +7.5 ps (``bs_tvalid``)   +7.5 ps (``bs_tvalid``)
Hold, shift and capture, FF  +7.5 ps                   +7.5 ps
============================ ========================= ========================

Hold does not depend on the period, so both grades read the same. At SS
the worst path runs from ``u_compare.pass_state_high`` into the decoder's
``u_rans.product_high_a``, a register path inside the block; at TT and FF
the bitstream inputs, whose 408 ps budget is absolute, bind (signoff-009).
In release 1.4 the bitstream inputs bound at SS as well, at +9.9 ps.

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
  661.2 ps at SS and 397.3 ps at FF, and for ``apb_pclk`` 527.8 ps and
  250.1 ps (signoff-009), so the same models serve both grades.

The SPEF is the router's own extraction. Sign-off, with its own extraction,
gives the slacks of the table above (signoff-009). ``make views-check`` read
the netlist, SPEF and hand-off SDCs of release 1.5 without a warning in both
timers, in every mode at both corners and for both grades
(signoff-009). Time the hand-off SDCs in the
router's timer. OpenSTA reads them without a warning, but it reads the
output setup slacks larger than the router does. With ``scan_en`` held at 1
it passes no clock edge through the clock gates, so in shift mode it leaves
the gated registers untimed (19,698 unconstrained endpoints against one in
the router, route-006).

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

The block was placed and routed again with the spare islands, so every arc
was measured on a new placement and clock tree; synthesis and the
constraints are release 1.4's. ``scripts/compare_lib_arcs.py`` compared the
models of release 1.4 (``views/`` at commit 13f0041) with these, as below.
Both have the same 1,250 tables, with no arc added or removed. The
``clk`` tree's minimum period at SS is 661.2 ps, 2.6 ps less than in
release 1.4 and still under the 667 ps grade. The bitstream, parameter and
scan inputs' windows moved earlier again: their setup arcs fell by 27 to
51 ps at SS and their hold arcs grew by 22 to 43 ps. The ``latent_valid``
and ``param_ready`` outputs come 30 to 56 ps sooner at SS. The arcs below
moved by more than 20 ps at one corner or both; each row gives the rise or
the fall table that moved most at each corner, in ps. Every other arc moved
by 20 ps or less at both corners.

================ ================ ================ ======= ======= ======= =======
Pin              From             Arc              SS old  SS new  FF old  FF new 
================ ================ ================ ======= ======= ======= =======
``apb_paddr``    ``apb_pclk``     hold             -48.3   -23.9   -11.2   -2.5   
``apb_pclk``     -                minimum period   504.7   527.8   254.2   250.1  
``apb_penable``  ``apb_pclk``     setup            328.8   356.7   146.6   158.6  
``apb_pready``   ``apb_pclk``     clock to output  500.2   535.9   262.1   269.0  
``apb_presetn``  ``apb_pclk``     setup            524.6   433.8   253.0   202.0  
``apb_psel``     ``apb_pclk``     setup            419.4   461.3   205.1   195.6  
``apb_pwdata``   ``apb_pclk``     setup            315.8   287.8   119.3   112.4  
``bs_tdata``     ``clk``          hold             197.7   225.6   147.6   153.4  
``bs_tlast``     ``clk``          hold             173.8   217.2   136.0   150.7  
``bs_tlast``     ``clk``          setup            -79.3   -130.0  -85.1   -103.7 
``bs_tvalid``    ``clk``          hold             203.7   233.1   137.1   149.6  
``bs_tvalid``    ``clk``          setup            -118.2  -151.2  -92.1   -106.1 
``clk``          -                minimum period   663.8   661.2   419.4   397.3  
``latent_valid`` ``clk``          clock to output  586.8   530.7   344.4   308.2  
``latent_valid`` ``rst_n``        reset to output  259.3   209.5   152.2   123.3  
``param_ready``  ``clk``          clock to output  606.5   569.9   361.0   332.0  
``param_ready``  ``rst_n``        reset to output  278.8   248.6   160.9   141.8  
``param_valid``  ``clk``          hold             148.5   172.3   125.4   135.4  
``param_valid``  ``clk``          setup            -48.4   -75.2   -71.6   -82.4  
``rst_n``        ``apb_pclk``     setup            -31.6   -57.1   -27.2   -33.9  
``scan_in``      ``clk``          hold             200.6   223.3   141.0   150.4  
``scan_in``      ``clk``          setup            -31.6   -58.6   -58.3   -65.2  
================ ================ ================ ======= ======= ======= =======

The port budgets are unchanged, and sign-off met them at every corner in
both grades (signoff-009).

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

The block was built again from synthesis at 667 ps, so every timing arc of
the models was measured on a new placement and clock tree.
``scripts/compare_lib_arcs.py`` compared the models of release 1.3
(``views/`` at commit 04c2857) with these, at a transition of 40 ps and a
load of 11.52 fF, taking the worst bit of each bus. Both models have the
same 1,250 tables as those of release 1.3, with no arc added or removed. The
``clk`` tree's insertion delay moved by 5 ps or less. The ``apb_pclk`` tree
is 27 to 32 ps faster at SS and 13 to 15 ps at FF, and its minimum period at
SS fell from 820.5 to 504.7 ps; that of ``clk`` fell from 713.2 to 663.8 ps.
The windows of the bitstream, parameter and latent-ready inputs moved
earlier: at SS their setup arcs fell by 28 to 71 ps and their hold arcs
grew by 27 to 59 ps, since the repairs at 667 ps left less delay on these
inputs. The reset-to-output arcs fell by 21 to 67 ps. The arcs below
moved by more than 20 ps at one corner or both. Each row gives the rise or
the fall table that moved most at each corner, in ps. Every other arc moved
by 20 ps or less at both corners.

================ ================ ================ ======= ======= ======= =======
Pin              From             Arc              SS old  SS new  FF old  FF new
================ ================ ================ ======= ======= ======= =======
``apb_paddr``    ``apb_pclk``     hold             14.5    -48.3   23.6    -11.2
``apb_paddr``    ``apb_pclk``     setup            480.6   558.0   224.2   266.0
``apb_pclk``     -                maximum tree     172.7   140.3   108.1   93.0
``apb_pclk``     -                minimum tree     155.4   128.1   96.9    84.1
``apb_pclk``     ``apb_pclk``     minimum pulse    107.5   84.8    51.5    43.5
``apb_pclk``     ``apb_pclk``     minimum period   820.5   504.7   393.7   254.2
``apb_penable``  ``apb_pclk``     hold             -229.3  -128.1  -83.3   -47.9
``apb_penable``  ``apb_pclk``     setup            441.1   328.8   185.8   146.6
``apb_prdata``   ``apb_pclk``     clock to output  493.2   396.7   266.3   216.4
``apb_pready``   ``apb_pclk``     clock to output  618.3   500.2   318.9   262.1
``apb_pready``   ``apb_presetn``  reset to output  698.2   610.6   347.1   308.0
``apb_presetn``  ``apb_pclk``     setup            479.9   524.6   221.5   253.0
``apb_psel``     ``apb_pclk``     hold             -163.7  -201.7  -37.7   -77.1
``apb_psel``     ``apb_pclk``     setup            369.9   419.9   157.0   205.1
``apb_pslverr``  ``apb_pclk``     clock to output  387.1   363.7   193.7   184.5
``apb_pwdata``   ``apb_pclk``     hold             43.7    6.6     24.0    9.6
``apb_pwdata``   ``apb_pclk``     setup            174.0   315.8   56.1    119.3
``apb_pwrite``   ``apb_pclk``     hold             -6.6    -89.7   15.8    -17.5
``apb_pwrite``   ``apb_pclk``     setup            68.1    156.3   26.0    60.1
``bs_tdata``     ``clk``          setup            -26.4   -76.7   -58.6   -82.3
``bs_tlast``     ``clk``          hold             146.7   173.8   123.7   136.0
``bs_tlast``     ``clk``          setup            -55.5   -89.6   -71.2   -86.8
``bs_tready``    ``clk``          clock to output  527.7   484.3   329.2   298.5
``bs_tready``    ``rst_n``        reset to output  223.6   156.2   134.0   98.5
``bs_tvalid``    ``clk``          hold             166.3   203.7   130.8   143.0
``bs_tvalid``    ``clk``          setup            -71.7   -118.2  -78.1   -95.7
``clk``          ``clk``          minimum period   713.2   663.8   413.6   419.4
``latent_last``  ``clk``          clock to output  550.7   527.8   307.4   304.2
``latent_ready`` ``clk``          hold             153.2   212.6   115.0   140.9
``latent_ready`` ``clk``          setup            80.8    9.4     28.2    -15.2
``latent_valid`` ``clk``          clock to output  623.3   586.8   371.1   344.4
``latent_valid`` ``rst_n``        reset to output  319.1   259.3   176.1   144.1
``param_data``   ``clk``          hold             157.1   193.6   129.3   143.7
``param_data``   ``clk``          setup            1.9     -26.6   -51.7   -63.0
``param_ready``  ``rst_n``        reset to output  296.0   275.3   173.2   163.8
``rst_n``        ``apb_pclk``     setup            -86.5   -31.6   -56.2   -30.0
``rst_n``        ``clk``          setup            377.5   285.1   144.1   108.6
``scan_in``      ``apb_pclk``     hold             54.2    -13.8   57.6    13.4
``scan_in``      ``apb_pclk``     setup            -12.2   60.9    -17.7   29.8
================ ================ ================ ======= ======= ======= =======

The port budgets are those of release 1.3, and sign-off met them at every
corner in both grades (signoff-008), so these changes move only the margins
on your side of the pins.

Power and IR drop
-----------------

The power comes from the testbench's workload run, on the typical corner
(0.7 V). Each SRAM is counted at its Liberty power on the workload plus the
specification's 1.5 mW per macro, so the SRAM power, the total and the IR
drop are estimates. ``make power-table`` writes the power of a sign-off run
by group, unit and SRAM into ``build/power-table/power.rst``.

The workload is the same bench run in both grades, with ``clk`` at the
grade's period, so it lasts 10.63 us at 741 ps and 9.66 us at 667 ps. The
figures are estimates (signoff-009, ``make power-table``).

============================== ===================== =====================
Figure                         1.35 GHz (741 ps)     1.5 GHz (667 ps)
============================== ===================== =====================
Power on the workload          61.0 mW (649 nJ)      66.1 mW (639 nJ)
Clock network                  13.1 mW               14.5 mW
Registers                      19.1 mW               21.2 mW
Other gates                    8.7 mW                9.6 mW
SRAMs, Liberty and 1.5 mW each 20.2 mW (8.2 + 12.0)  20.9 mW (8.9 + 12.0)
Leakage, within the above      1.2 mW                1.2 mW
Static IR drop, VDD            5.91 mV worst (0.84%) 6.50 mV worst (0.93%)
Static IR drop, VSS            5.68 mV worst (0.81%) 6.27 mV worst (0.90%)
============================== ===================== =====================

The internal power of each SRAM follows its access rate, since its clock
is gated by its chip enable. The access rate is the share of the workload's
cycles in which ``ce_in`` is high.

=========== ========== ======================= =========================
Macros      Access (%) Liberty power each (mW) With 1.5 mW added (mW)
=========== ========== ======================= =========================
P0, P1      48.40      2.09 (667 ps)           3.59
P2, P3      43.15      1.88 (667 ps)           3.38
B0, B1      1.49       0.19 (667 ps)           1.69
O0, O1      3.54       0.27 (667 ps)           1.77
=========== ========== ======================= =========================

These figures are from signoff-009 at 667 ps (``make power-table``). At
741 ps the access rates are 48.84, 43.55, 1.51 and 3.57%, and each macro's
Liberty power 1.91, 1.72, 0.18 and 0.26 mW: the workload's cycles are the
same, and ``apb_pclk`` keeps its 10 ns. The 732 spare cells draw only
leakage, since their inputs are tied. Release 1.4 drew 61.3 and 66.4 mW
(signoff-008), and release 1.3
drew 60.4 mW at 741 ps (signoff-007), and release 1.2 82.9 mW, 42.1 mW of it
in the SRAMs, with every macro clocked at every edge (eco-001). The kit's fakeram Liberty views charge
1.345 pJ at each clock edge whatever ``ce_in`` is, so in this model every
idle edge that the gate removes is saved in full. A compiled SRAM is
assumed to gate its internal clock with its enable, so in silicon the
saving would be smaller than this model shows, and the SRAM power stays an
estimate.

The limit is 2% per rail. The drop was computed with ideal supplies on the
block's M9 straps, so the drop of your grid down to those straps comes on
top of it. For the sum to stay within 2% in both grades, your grid may drop
at most 1.07% (7.5 mV) on VDD and 1.10% (7.7 mV) on VSS at the block's pins,
which the 1.5 GHz grade's higher power sets.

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
func     0             0           741 or 667 ps, by grade 10 ns, asynchronous
shift    1             1           10 ns from the tester   10 ns, the same tester
                                                           clock, in phase
capture  1             0           10 ns from the tester   10 ns, the same tester
                                                           clock, in phase
======== ============= =========== ======================= =======================

``scan_en`` and ``test_mode`` are held by case analysis in every mode, in
both grades, so no hand-off SDC times them and the models carry no arc for
them. The chip must bring each to its mode's value before the first edge
of that mode and keep it there. ``scan_en`` changes between shift and
capture: it drives every scan flop's select and every clock gate's test
enable through a buffer tree, 12,129 endpoints in all, and must settle at
the block's pin at least 1,442 ps before the next ``clk`` edge at SS
(725 ps at FF), counted from the mean clock arrival at the registers, as
the port budgets are. It may change from that edge on: changing at the
mean arrival, it still meets hold by 34.6 ps at FF. ``test_mode``
must settle 951 ps before the edge at SS (526 ps at FF); it is meant to
stay fixed through a test. These are the settling times of
``make report-scan-enable`` (``scripts/report_scan_enable.tcl``), which
frees each control in turn in the capture constraints and times its paths
to every register, clock gate and macro pin at 10 ns, on the database of
release 1.5 (``runs/spare-002.rst``). The spare flops and clock gates are
not among the endpoints, since their pins are tied. A
tester that changes ``scan_en`` with 2 ns or more before the capture edge
at 100 MHz meets them.

With ``test_mode`` high, both reset synchronizers and the APB side's
synchronizer of ``rst_n`` are bypassed, so ``rst_n`` and ``apb_presetn`` act
directly, and every SRAM returns its last registered write data in place of
its read data. ``scan_en`` opens every clock gate through its test enable,
the SRAMs' access gates included, so in shift mode every macro is clocked at
every edge and may take random accesses. In capture mode the access gates
follow the chip enable, as in functional mode.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, both on the west edge.
The 24 chains hold 11,903 scan flops in release 1.6 (``make
eco2-scan-shift``; 11,902 in release 1.5), with the flag's spare flop on
chain 12. The 31 unused spare flops stand outside them until a change uses
one (section Spare cells). The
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
12                         496   not inverted ``clk`` flops, the flag's flop at
                                              position 118 (release 1.5: 495,
                                              inverted)
1 to 11 and 13 to 23       496   not inverted ``clk`` flops
========================== ===== ============ =======================================

The chains are stitched in the order of the clock tree, from the west end to
the east, so their ends do not lie near the scan pins. ``make scan-shift``
flushes the chains and shifts alternating, walking and random patterns
through them in simulation of the routed netlist, and it passed on every
chain (signoff-009). Each chain reaches its pin through an AND gate with
``test_mode`` ahead of the port buffer, which the flow's scan stage places,
so ``scan_out`` reads 0 whenever ``test_mode`` is low, from power-up on and
through both resets. ``make reset-sim`` requires this on the RTL and the
routed netlist, and ``make equiv`` compares ``scan_out`` with the RTL's 0.
Both passed on the database of release 1.5 (``runs/release-1.5.rst``), and ``make reset-sim-fault`` and
``make equiv-scan-out-fault`` show each failing on a netlist whose gates
pass the chains. The routed design of release 1.1 lacked these gates and
showed the chains' last flops at ``scan_out`` in functional mode.

Spare cells
-----------

From release 1.5 the base layers carry spare cells, so that a functional
change after tape-out can be made in the metal and via layers alone. The
specification's section Spare cells gives the plan and the rules; this
section is what a metal-only change on this database needs. The figures are
those of the routed database of release 1.5 (``runs/spare-002.rst``).

.. image:: ../runs/edec_spares.png
   :width: 640
   :alt: Spare islands on the routed layout

``runs/edec_spares.png`` (``make picture-spares``) marks the islands on the
routed layout: full islands labelled by zone (``c3.0`` is column 3's first,
``w`` the west end, ``m`` the middle of the strip), gate islands unlabelled,
and delay islands labelled with a ``d``. ``make report-spares`` lists every
island with its place and cells (``build/reports/spares.rpt``).

=============== ===================== ============== ============== ===============
Island          Cells                 West end       Columns 0 to 9 Middle
                                      (bitstream     (two each, and (parameter, front
                                      buffer)        the gate       end, compare,
                                                     islands)       decoder, output,
                                                                    APB, spine)
=============== ===================== ============== ============== ===============
Full, 17 cells, TIELOx1, TIEHIx1,     2              20             10
1.618 um2       SDFHx1, ICGx1,
                BUFx6f, 2 NAND2xp5,
                2 NOR2x1, AOI21xp5,
                OAI21xp5, 2 INVx1,
                4 HB1xp67 (RVT)
Gate, 4 cells,  TIELOx1, NAND2xp5,    5              16 (1 to 3     17
0.233 um2       NOR2x1, INVx1                        each)
Delay, 9 cells, TIELOx1, 8 HB1xp67    1 (B0, B1)     0              3 (P0 and P2,
0.510 um2       (RVT)                                               O0 and O1,
                                                                    P1 and P3)
=============== ===================== ============== ============== ===============

In all, 74 islands of 732 cells and 62.7 um2: 32 scan flops, 32 clock
gates, 32 BUFx6f, 102 each of NAND2xp5, NOR2x1 and INVx1, 32 each of
AOI21xp5 and OAI21xp5, 160 HB1xp67, 74 tie-low and 32 tie-high cells. The
gates are LVT and the delay cells RVT. A spare's name is
``spare_ISLAND_KIND_INDEX`` (``spare_column3_0_nand_1``, ``spare_middle_g4_inv_0``,
``spare_west_d0_delay_5``), and each island's inputs hang on the net
``spare_ISLAND_tie_lo``.

Reach
~~~~~

A gate put into a path costs about 20 ps at SS, plus the detour to the
island and back, which loads the path's own driver and the gate with the
wire. ``make report-spare-reach`` gives each of the 12,721 timing endpoints
(register data pins, clock-gate enables, SRAM inputs) its reach from its own
driver and slack, and names the nearest island with gates. On this database
94.3% of them have one within their reach at 667 ps and 99.99% at 741 ps; at
667 ps 675 endpoints fall short and 47 have too little slack for any gate,
so a change on their paths holds only in the 1.35 GHz grade or must take its
gate where the path has more slack. Read ``build/reports/spare_reach.rpt``
for the unit of the path to change before planning a change. The register
bit, the clear, the hold fix and the setup fix take a full island, which lies
within 32.2 um of every register (the bitstream buffer's farthest; 24.2 um
in the APB registers, 28.6 um in the columns). A hold fix on an SRAM address
bus has a delay island of eight cells within 20 um of the pins of every
macro; one HB1xp67 adds about 28 ps at SS to the pin's setup path.

Making a change
~~~~~~~~~~~~~~~

Every spare pin meets its island's tie net through its own V1 via onto M2:
no M1 wire joins two spare pins (all 74 tie nets of the routed DEF read).
A change uses a spare as follows:

- Cut the input pins that it needs off the tie net, by removing their V1
  via or the M2 segment to them, and leave the other pins on the tie.
- Connect the pins with new wires and vias on M2 to M7 (V1 to V6). The
  outputs are open and take a V1 via at the pin.
- A used clock gate takes its ``CLK`` from the leaf net of a clock gate of
  its unit and its test enable ``SE`` from ``scan_en``. A used flop takes
  its ``CLK`` from such a leaf net or from the used clock gate, and goes
  into a chain (its ``SI`` from the chain, its ``SE`` from ``scan_en``).
  The scan check keeps the chains within one flop of each other. In release
  1.5 chains 0 and 12 held 495 flops and the others 496. ECO 2 put its flop
  on chain 12, so the next used flop goes into chain 0, wherever that runs,
  and a third needs that bound relaxed. ``make check-floorplan`` fails a used spare flop left off the
  chains.
- Rerun the spare report on the changed database with the change's list of
  used spares (``USED_SPARES``, as ``make eco2-report-spares`` does): it
  fails a spare that moved or changed size, a used spare missing from the
  list, a listed one left tied and a listed pin on another net.

A metal-only change on this database must keep unchanged:

- the ports, pins and their order, the outline and the abstract
  (``views/edec.lef``);
- the base layers (well, fin, gate and gate cut, active, the selects and
  threshold implants, LIG, LISD, V0) and M1, which hold the cells, their
  pins and the rails;
- V7, M8, V8 and M9 and the power grid's straps and vias on every layer;
- the clock tree, apart from the leaf net that clocks a used spare flop or
  clock gate;
- every cell's place and size, the spares included.

ECO 2 (release 1.6)
-------------------

Release 1.6 is release 1.5 with a metal-only change, ECO 2, made from its
spare cells. The base layers, V0, M1, V7 to V9, the ports, pins, outline and
abstract are release 1.5's, so a chip that holds release 1.5's base layers
takes release 1.6 as a new set of metal and via masks (V1 to V6, M2 to M7).

As software sees it
~~~~~~~~~~~~~~~~~~~

============================ ========================================= =========================================
Register field               Release 1.5                               Release 1.6
============================ ========================================= =========================================
``STATUS.STREAMS_DONE``      Cleared by the core reset only            Cleared by the core reset and by
(31:16)                                                                ``CTRL.CLEAR``; a clear wins over a
                                                                       stream's end in the same ``clk`` cycle
``STATUS`` bit 5             Reserved, reads 0                         ``OVERREAD``: set when the decoder
                                                                       renormalizes a state from a halfword past
                                                                       its stream's ``bs_tlast`` word, held
                                                                       until the core reset or ``CTRL.CLEAR``
============================ ========================================= =========================================

Software that clears between frames now reads the stream count of the frame
alone. A frame that leaves ``OVERREAD`` at 1 held at least one malformed
stream, or a stream sent with a ``LATENT_COUNT`` longer than its encoding.
:doc:`interface` (section Clear and the sticky flag) gives the cycle from
which a read shows each change and the outcome of a clear against a stream's
end or a set.

Views and sign-off
~~~~~~~~~~~~~~~~~~

``make eco2-views`` writes the ECO's views of both grades into
``build/eco2-views`` and ``build/eco2-views-1500``, and ``make
eco2-views-release`` copies the abstract, the timing models and the
constraints into ``views/eco2``, in the same form as ``views/``. The
abstract equals release 1.5's byte for byte, since no pin or obstruction
changed. ``signoff/edec_eco2.toml`` (741 ps) and
``signoff/edec_eco2_1500.toml`` (667 ps) gave ``SIGNOFF PASS`` on the ECO's
database (eco-002): setup +86.5 ps and +12.5 ps at SS, hold +8.3 ps at FF in
every mode, 61.0 and 66.1 mW on the workload, IR drop at most 0.85% and
0.93%, and sign-off's clock skew 48.5 ps (35.7 ps in release 1.5), since
the flag's flop is the earliest register of the tree. ``runs/eco-002.rst``
has the figures.

Masks that change
~~~~~~~~~~~~~~~~~

``make eco2-masks`` compares the merged shapes of each drawing layer of the
ECO's GDS with release 1.5's (``build/eco2/reports/masks.rpt``):

========================================== =================================================
Layers                                     In release 1.6
========================================== =================================================
well, fin, Gate, Dummy, GCut, Active,      Unchanged
Nselect, Pselect, LIG, LISD, SDT, SLVT,
LVT, SRAMVT, V0, M1
V1, M2, V2, M3, V3, M4, V4, M5, V5, M6,    Changed (115, 170, 243, 167, 156, 104, 81, 67, 60,
V6, M7                                     60, 60 and 28 shapes of difference)
V7, M8, V8, M9, V9                         Unchanged
========================================== =================================================

Spares used and left
~~~~~~~~~~~~~~~~~~~~

ECO 2 uses 11 spares of four islands in the middle of the strip, between
the parameter macro P0 and the output macro O0 (``runs/edec_eco2.png``, new
wires in the first colour and rerouted ones in the second):

.. image:: ../runs/edec_eco2.png
   :width: 640
   :alt: Used spares and the wires of ECO 2

=================== =======================================================
Island              Spares used
=================== =======================================================
``middle_2``        BUFx6f, AOI21xp5, INVx1, ICGx1, SDFHx1, one HB1xp67
``middle_g2``       NAND2xp5, NOR2x1
``middle_g16``      NOR2x1
``middle_g1``       NOR2x1, INVx1
=================== =======================================================

721 spares stay free: 31 flops and clock gates, 31 BUFx6f, 101 NAND2xp5,
99 NOR2x1, 100 INVx1, 31 AOI21xp5, 32 OAI21xp5 and 159 HB1xp67, with every
island of the columns and the west end untouched. ``make
eco2-report-spares`` lists them by zone, and ``make eco2-report-spare-reach``
gives the reach of the gates left free by unit. The middle gate islands
``middle_g1``, ``middle_g2`` and ``middle_g16`` have no free gates left. The
farthest APB register now lies 27.7 um from a full island whose flop and
clock gate are both free, beyond the 26 um of a new register bit's reach
there, so a further register bit in the APB registers may need the 741 ps
grade or a flop of a farther island with its detour counted.

Scan order
~~~~~~~~~~

The flag's flop ``spare_middle_2_flop_0`` stands on chain 12 between
``u_param_buffer.next_data[25]`` (position 117) and ``next_data[27]``, which
now comes at position 119, behind a spare HB1xp67 that pads the scan path's
hold. Chain 12 holds 496 flops, as do the others but chain 0 (495), 11,903
flops in all. The flop is stored true and read at QN, as every scan flop of
the block, so the chain inverts once more at it. The scan order of every
other chain is release 1.5's.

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
  In sign-off's comparison with the RTL, 1,557 of 36,259 compare points rest
  on random cycles rather than a proof (signoff-009).
- The clock-crossing check judges structure only. Pulse widths and the
  stability of the crossing data are left to the testbench.
- The hold margin inside the block is +7.5 ps at FF in every mode, in both
  grades (signoff-009). Flat timing of
  the chip with the block's netlist and SPEF can read a few ps less than the
  block alone.
- At 667 ps the setup margin inside the block is +12.5 ps at SS, on a
  register path from the compare stage into the decoder. The bitstream
  inputs' 408 ps budget is absolute; a chip that needs more margin on that
  port must give the block a shorter input budget there.
- ``scan_en`` and ``test_mode`` are timed in no mode (section Test); their
  settling times come from the project's own report, not from sign-off.
- At 5 fF the models give the latest clock-to-output of ``bs_tready``,
  ``latent_valid`` and ``param_ready`` up to 2.8 ps (SS) and 2.5 ps (FF)
  later than the routed database, since their tables have no load point
  between 0.60 and 11.52 fF; the chip's timing of those outputs is that
  much pessimistic. ``make views-check`` names these arcs and allows up to
  5 ps on that side only.
- ``make views-check`` compares neither the models' power and leakage groups nor
  their slew and capacitance limits, and it compares the GDS with the
  abstract only by outline, pins and labels.
- ``make eco2-report-spares`` judges the ECO's database against the list of
  used spares that the ECO stage writes. A further change must write its own
  list in the same form (``NAME MASTER PIN=NET ...``), or the report fails
  every spare that it uses.
- The project's own equivalence run (``make equiv``, which pairs registers
  by name) found no relation for the flag's spare flop within its budget on
  the ECO's netlist, so the ECO's netlist is proved equal to the patched RTL
  by sign-off's ``equiv`` and ``rtl`` checks alone.
- The spare plan gives 94.3% of the timing endpoints an island with gates
  within their own reach at 667 ps; the other 5.7% take a changed gate only
  at 741 ps or where their path has more slack (section Spare cells).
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

The starting utilization stays closed. In signoff-009 the netlist, which
synthesis builds at 667 ps, and the 732 spare cells fill the frozen outline
to 62.00% at the start (61.71% in release 1.4, without spares), below the
62.01% at which the outline was frozen for the specification's 62%, and
``make report-utilization`` passes.

The items of the frozen RTL that earlier hand-offs listed are closed, and
stay closed in signoff-009, in both grades: short channel groups run at the full rate (R13,
bench run ``short_groups`` at 100), ``LATENT_COUNT`` has a pending flag and
``CTRL.COUNT_EACH`` (R18, R20, bench run ``apb``), and the directed tests of
the review cases are each seen to fail on a design with the fault (check
``faults``, 12 of 12, with ``access_gate_reads_only`` for the gated SRAM
clocks). The APB side synchronizes the core reset's assertion (R16,
``make reset-phase``, which runs at both grades' periods; see
``runs/release-1.5.rst`` for its run on this release). See :doc:`design_review`.
