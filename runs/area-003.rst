area-003: the cells of reduced drive
====================================

Synthesis maps to the cells that the platform's list leaves it. That list
bars the cells of reduced drive, ``*xp*`` (``NAND2xp5``, ``INVxp33``,
``OAI22xp33`` and the like) and ``*x1p*`` (the 1.5 sizes), "to ease
congestion", as the platform's own comment says. Release 1.0 kept that list
in synthesis (``SYNTH_DONT_USE`` in ``tools/tools.mk``) and in the flow
(``DONT_USE_CELLS`` in ``flow/config.mk``). A cell of reduced drive takes
two thirds of the area of its x1 twin or less (``NAND2xp5`` 0.058 against
``NAND2x1`` 0.087 um2, ``AOI21xp5`` 0.073 against 0.117 um2), and this block
has room for the denser pins: route-005 used 22% of the routing resources,
its 12 crowded gcell edges all on M6. The trials below decide whether the
smaller cells cost timing or routing here.

Trials on release 1.0
---------------------

The RTL of release 1.0 (commit 468b873) went through the whole flow in two
worktrees with build folders of their own, at 4 threads each, side by side.
Trial A let synthesis map the cells and kept the flow's list, so repair
could keep them but not choose them; trial B allowed them in both. Figures
are the flow's: the placement report (``3_place_timing.rpt``, slow corner,
ideal clocks), the ECO stage's table after routing and
``scripts/report_utilization.tcl``.

=================================== ============ ============ ============
Figure                              route-005    Trial A      Trial B
=================================== ============ ============ ============
Starting utilization                64.56%       61.62%       61.62%
Cell area at the floorplan          8,939.6 um2  8,307.2 um2  8,307.2 um2
Cell area after placement           9,226.5 um2  8,651.1 um2  8,600.8 um2
Setup WNS after placement (SS)      +25.7 ps     +31.5 ps     +33.5 ps
Hold WNS after placement (FF)       -1.6 ps      +1.4 ps      +4.5 ps
Crowded gcell edges, global route   12           22           5
Router DRC violations               0            0            0
Setup WNS after routing (SS)        +13.9 ps     +10.6 ps     +15.6 ps
Hold WNS after routing (FF)         +8.8 ps      +7.7 ps      +8.3 ps
Standard cells, final               62,554       64,754       64,515
Cell area, final                    9,806.7 um2  9,227.9 um2  9,084.5 um2
Run time to GDS                     3 min 49 s   5 min 49 s   5 min 37 s
                                    (8 threads)  (4 threads)  (4 threads)
=================================== ============ ============ ============

The smaller cells took 632.4 um2 off the cells at the floorplan (2.94
points) and 722 um2 off the routed cells. Setup after placement came out
better, not worse: the smaller cells load their drivers less and the cells
sit closer. Synthesis's own estimate had read the opposite (the clock missed
by 160 ps against 29 ps, area-002), since it counts the weaker drives
without the repair that follows. With repair allowed to choose them too
(trial B), setup after routing was 1.7 ps better than route-005 and the
global route less crowded; with repair kept to the old list (trial A) it
was 3.3 ps worse and the global route more crowded. Trial B's settings were
therefore taken, in commits 5a27fd1 (synthesis) and 0de396f (flow).

The design
----------

The RTL with the end queues (area-001) and trial B's cell set, commit
0de396f, from an empty build folder (``make final``, 8 threads, 3 min 18 s):

=================================== ============ ============
Figure                              route-005    route-006
=================================== ============ ============
Registers (synthesis)               12,114       11,906
Cells at the floorplan              55,570       57,093
Cell area at the floorplan          8,939.6 um2  8,213.5 um2
Starting utilization                64.56%       61.18%
Cell area after placement           9,226.5 um2  8,473.8 um2
Setup WNS after placement (SS)      +25.7 ps     +27.0 ps
Crowded gcell edges, global route   12           0
Router DRC violations               0            0
Setup WNS after routing (SS)        +13.9 ps     +14.1 ps
Hold WNS after routing (FF)         +8.8 ps      +4.1 ps
Standard cells, final               62,554       62,808
Cell area, final                    9,806.7 um2  8,899.7 um2
=================================== ============ ============

The starting utilization is 61.18%, inside the band of one point round the
specification's 62% that ``make signoff`` checks (``UTILIZATION CHECK
PASS``), and 1.0 point under the 62.01% at which the outline was frozen. The
cells of reduced drive took 492.6 um2 off the RTL with the end queues, less
than off release 1.0 because the end queues had already removed some of
the logic that they shrink. The block is not padded to bring the figure up
to 62%.

Hold after routing fell from +8.8 to +4.1 ps at the flow's FF corner, on the
flow's hold margin of 8 ps; sign-off's figures are in signoff-006. The
area-by-unit table of this RTL and cell set (``make area-units``) gives
8,298.8 um2 with scan: columns 5,207.2, front end 644.8, parameter buffer
728.7, bitstream buffer 554.7, output buffer 355.0, rANS decoder 276.2,
registers 250.3, compare 246.1 and top level 35.9 um2.
