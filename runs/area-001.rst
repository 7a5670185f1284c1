area-001: where the area is, and end queues in the parameter banks
==================================================================

Release 1.0 (route-005) starts at 64.56% utilization in the outline frozen
at 62.01%: the specification's 62% of the core's 21,491.5 um2 is 13,324.7 um2
of synthesized cells and macros, and with the macros' 4,935.7 um2 (their LEF
outlines) that leaves 8,389.0 um2 for the cells after the scan swap. Release
1.0 has 8,939.6 um2 of such cells, so the gap is 550.6 um2 (335.7 um2 to the
top of the band of one point that ``make signoff`` accepts, 63%).

Area by unit
------------

``make area-units`` (tools ``area_units.tcl`` and ``area_units.py``)
synthesized each RTL with the settings of the flow and every module kept as a
group of cells after an optimization across the module borders, so that each
cell counts in the unit whose text it comes from. The frozen RTL was read
from a worktree of commit 266b2aa (``UNITS_ROOT``), release 1.0 from commit
468b873; both with the cell set of release 1.0. Areas are of standard cells
without the macros; "with scan" adds the scan swap's 0.0729 um2 to each
register (``SDFHx1`` against ``DFFHQNx1``). The totals lie about 1% above the
flat synthesis that the floorplan measures (8,545.2 and 9,103.8 against the
floorplan's 8,391 and 8,939.6 um2).

======================= ======= ======= ======== ======= ======= ======== ========
Unit                    Cells   Cells   Regs     Regs    um2     um2      Change
                        266b2aa 1.0     266b2aa  1.0     266b2aa 1.0      um2
                                                         (scan)  (scan)
======================= ======= ======= ======== ======= ======= ======== ========
Parameter buffer        2,833   6,178   1,125    1,663   566.4   1,018.1  +451.7
Front end               4,039   4,118   938      983     664.8   685.1    +20.3
Columns (10)            35,462  35,917  6,538    6,538   5,429.7 5,480.4  +50.7
Compare                 1,494   1,693   287      377     231.1   268.6    +37.5
rANS decoder            1,814   1,777   417      417     299.2   296.0    -3.2
Bitstream buffer        3,941   3,800   1,061    1,061   644.2   641.1    -3.1
Output buffer           2,274   2,270   673      673     395.4   395.7    +0.3
Registers (APB)         1,830   1,838   397      400     277.0   278.4    +1.4
Top level               538     553     2        2       37.6    40.3     +2.7
Total                   54,225  58,144  11,438   12,114  8,545.2 9,103.8  +558.6
======================= ======= ======= ======== ======= ======= ======== ========

The columns' RTL is the same in both commits; their 50.7 um2 (0.9%) is the
variation of synthesis when the logic around changes, and sets the noise of
this table.

route-005 said that the 4,000 added cells sit mostly in the circular
parameter banks: the group-end flags with their multiplexers at P and R,
and the 19-bit record locations carried with each pass. The table confirms
the first part and corrects the weight of the second. The parameter buffer
holds 3,345 of the 3,919 added cells (85%) and 451.7 of the 558.6 um2
(81%), and 538 of its 676 added registers: the 512 group-end flags, less the
32 bits of the four end addresses they replaced, plus the longer pointers
and locations. The 9 more location bits take 162 registers in all (27 in the
parameter buffer, 45 in the front end, 90 in the compare spine), about
59 um2 with scan, 11% of the growth. The core reset synchronizer and the
pending latent count (R16, R18) add 3 registers and 4 um2.

The attempts therefore go in this order: the group-end flags (this run),
then the synthesis script's settings (area-002 and area-003). Carrying
fewer location bits (about 40 um2: 6 bits at 18 stages, with each bank's
position rebuilt from R on a rewind) was the next candidate. It was not
made, because area-003 brought the figure into the band without it, and it
would rest on a bound of the records between R and P that the bench, now
locked, does not check.

The change
----------

Only the ends of the groups that are written and not yet released are
needed. Each bank now keeps them in an end queue of 16 slots, an 8-bit
address and a valid bit each (specification, Parameter buffer; Murphi model
first, commit 98973ad; RTL commit 46b476e). P is at a group end when any
valid slot of its bank holds its address, R when the head slot does, and a
group's last record waits while every slot of its bank is valid.

The queue must hold more groups than lie between read and retire when each
group has one record, so that P never reaches W while the writer waits. Two
banks of 16 slots keep P at least 31 records behind W when the writer waits,
against some 22 records between read and retire. A copy with 8 slots a bank
(P at least 15 records behind W) ran the bench: short_groups failed with a
pass rate of 87.38% (15 of 16 bench items), and the 16-slot design passed
all 16 items with short_groups at 100.00%. Both are planted as faults, with
a copy that writes into a full queue (wrong output word in short_groups).

Results
-------

Synthesis and floorplan of the RTL of 46b476e, with the cell set of release
1.0 (``make floorplan`` in a build folder of its own, then
``scripts/report_utilization.tcl``):

================================ ============= =============
Figure                           Release 1.0   End queues
================================ ============= =============
Registers (synthesis)            12,114        11,906
Clock gates (synthesis)          195           227
Cells at the floorplan           55,570        53,222
Cell area at the floorplan       8,939.6 um2   8,706.1 um2
Starting utilization             64.56%        63.48%
Parameter buffer (by unit, scan) 1,018.1 um2   790.2 um2
================================ ============= =============

The end queues take 233.5 um2 off the starting area, 1.08 points, 42% of
the gap. The figure is still above the band, so the attempts go on in
area-002 and area-003. Bench (``make bench``): 16 of 16 items, pass rate
100, latency 25 cycles port to port; ``make model``: 18 of 18 runs and edited
copies as expected.
