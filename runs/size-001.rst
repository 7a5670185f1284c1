size-001: placed instances per column
=====================================

The plan's estimate of about 80,000 placed instances assumed a column of about
7,500 cells. To measure the real split, the RTL of the freeze (commit 266b2aa)
was taken through the whole flow in the frozen outline at COLUMNS = 8, and
compared with route-004 at COLUMNS = 10. Both runs used the flow of commit
815a705 (outline fixed), whose floorplan is byte for byte that of route-004.

========================== ============= ============== ==============
Figure                     COLUMNS = 8   COLUMNS = 10   Per column
========================== ============= ============== ==============
Synthesized cells          44,883        51,549         3,333
Placed cells               55,147        64,396         4,625
Taps                       3,334         3,334          0
Macros                     8             8              0
Placed instances, no fill  58,489        67,738         4,625
Starting utilization       56.94%        62.01%
========================== ============= ============== ==============

A column therefore takes about 4,620 placed cells, and the rest of the block
about 21,500 placed instances (18,150 cells, the taps and the macros). At the
top of the accepted range (10 columns) the block has about 67,700 placed
instances. Reaching 80,000 would take about 13 columns, beyond the range, so
the plan's figure is corrected in the specification instead. The design is
neither padded nor cut.

The 8-column run was not signed off. Its routed DEF was counted (components
without fill cells), and the flow's own timing after routing read +8.4 ps of
setup at SS and +14.9 ps of hold at FF. Its global-route overflow and router
violations were not read.
