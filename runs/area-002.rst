area-002: the synthesis script's goal and effort
=================================================

After the end queues (area-001) the starting utilization was 63.48%, still
above the band. The synthesis script builds at medium effort for the
balanced goal and keeps every register (``tools/synth.tcl``). The tool's manual
names three settings that trade run time or register freedom for area: the
area goal (about 0.4% less area), high effort (about 2.5% in period times
area), and the free register policy, which lets synthesis join equal or
constant registers. Each was tried alone on the RTL of release 1.0 (commit
468b873), with everything else of the flow's synthesis, at 4 threads; a trial
that gives less area would then have gone on to placement to show its timing.

============================= ======== ========== ========= ============ ===================
Setting                       Cells    Registers  Area um2  Estimate at  Result
                                                  (macros   741 ps
                                                  incl.)
============================= ======== ========== ========= ============ ===================
Flow (medium, balanced, keep) 55,557   12,114     12,871.3  -29 ps       release 1.0
Area goal                     55,557   12,114     12,871.3  -29 ps       same netlist
High effort                   55,557   12,114     12,871.3  -29 ps       same netlist
Free register policy          55,823   12,114     12,900.9  -32 ps       29.6 um2 more
============================= ======== ========== ========= ============ ===================

The area goal and high effort each build the balanced netlist at medium
effort as well, and keep it when it rates better. Synthesis reported that
the area build rated 1.1% worse and the high-effort build 0.3% worse
(log excerpt in ``tools/logs/area-002.txt``), so both kept the netlist of
the flow; their netlists are
byte for byte that of release 1.0. The free register policy found no register
to join or drop in this design (12,114 registers in both), and its other
choices came out 29.6 um2 larger. The estimate at 741 ps is synthesis's
own, by ideal clocks and an estimate of the wires, on the reset-gated
``bs_tready`` path that the layout meets (route-005); it only compares the
trials.

None of the three saves area, so none was taken and none went on to
placement. The cause is in the cells that synthesis may use, not in its
search: area-003 tries the cell set.
