gates-trial-001: clock gates split to bring them to one depth
=============================================================

R9 asks for every register group behind a clock gate at one depth of the
tree. On route-002 the 193 clock gates of clk sat 6 to 13 stages from the
port and their arrivals spread over 128.7 ps: the trees behind them took 36
to 160 ps, since the spine's gates drive 126 to 285 registers over 60 to
100 um and the columns' gates a few dozen. This trial, on copies of the flow
in a build folder of its own, split each large gate by location into copies
with the same enable, each driving at most 64 registers over at most 24 um,
so that every gate has one leaf level behind it, and then padded the taps to
one depth.

============================= ========= ===== ===== ===== ===== =====
Figure                        route-002 try 1 try 2 try 3 try 4 try 5
============================= ========= ===== ===== ===== ===== =====
Register spread (ps)          37.7      27.1  21.3  26.3  56.5  32.1
Spread at the taps (ps)       7.7       4.0   7.4   6.4   3.3   4.5
Spread at the gates (ps)      128.7     95.9  43.8  40.1  59.0  33.7
Clock buffers                 1,001     939   783   826   862   784
Setup WNS after global route  +0.1      +3.1  +3.8  +2.3  +2.2  +6.9
============================= ========= ===== ===== ===== ===== =====

Try 5 put 297 of 307 gates at one depth (10 stages) with a spread of
33.7 ps, against the aim of 25 ps. The rest of the spread came from the
leaves behind the gates (27 to 46 ps) and from taps that the smallest pad
could not slow enough.

The split was not taken into the flow, because the equivalence check could
not prove a netlist with copied gates: try 1 ended undecided after the
budget of 1,800 s with 8,211 registers unpaired, and try 5 undecided after
549 s with 2,749 unpaired, where the unsplit netlist proves in 13 s. Two
routes were not tried: the tree builder's own copying of clock gates, which
it makes only where the check can prove the copies, and other settings of
the equivalence job. R9's clock-gate depth stays open in
``signoff/pending``.
