cts-trial-001: stock clock tree and global route on the placed design
=====================================================================

The placed database of place-006 (10 columns) was taken through the stock
clock tree and global route stages, in a build folder of its own, to see
what the next stage must change. The flow's own hooks for the tree (the
H-tree of the plan, the SRAM clock pins on the register tree, the
constraints read again after the tree) were not written yet, so this run
is a probe and not a step of the flow.

Findings
--------

The stock tree reached the 11,640 flops with a latency of 282 to 298 ps at
the slow corner, 632 buffers and about 20 mm of clock wire. The skew
between registers was 15.5 ps, well inside the 60 ps of the specification,
but gated and free branches were not balanced on purpose, and the SRAMs
were clocked on a tree of their own.

Timing after the tree was -228 ps (TNS -1,403 ps), and -206 ps after
global route. The worst path runs from the core reset synchronizer to
``bs_tready``. The port budgets count from the mean clock arrival, so the
constraints must be read again after the tree (``at_mean_arrival`` then
adds the reference pin). Without that the output budget is taken from the
ideal edge while the launch carries the tree's 290 ps. The register paths
met, the worst by 1.2 ps in a column's CDF stage.

Hold repair added 9,446 buffers against a hold margin of 20 ps and still
left endpoints below the margin, most of them into the SRAMs and across
clock gates. The plan's measures (SRAM clock pins on the register tree,
gates at one depth, a smaller margin at the fast corner) are meant to cut
this.

Global route ended with 6 tracks of overflow on 6 gcell edges after
13,778 on the first pass, so the strip is routable on M2 to M7 but close
at the mouths of the parameter channels.

============================ ===============
Figure                       cts-trial-001
============================ ===============
Clock latency, slow corner   282 to 298 ps
Clock skew, registers        15.5 ps
Clock buffers                632
Hold buffers                 9,446
Setup WNS after the tree     -228.5 ps
Setup WNS after global route -205.6 ps
Global route overflow        6 tracks
============================ ===============

Not checked: detailed routing, hold after global route, the shift and
capture modes.
