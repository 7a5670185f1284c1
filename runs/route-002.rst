route-002: output channel widened to clear global route
=======================================================

route-001 ended global route with 3 tracks of overflow on 3 gcell edges. Two
lay on the die's edge below O0, at y = 1.1 to 1.7 um, and one at the west
side of O1: the 67 latent pins span 12.7 um at the pin pitch of 0.192 um,
more than the 8 um channel between O0 and O1, so the wires of the outer pins
ran under the macros along the die's edge. ``flow/macro_place.tcl`` now
leaves 14 um between O0 and O1 (commit 20edaf6), which
moves the parameter SRAMs 3 um away from the spine on each side and leaves the
outline as it is.

``make final`` with the flow of commit ca24af9 (RTL of commit 266b2aa) took
2 minutes. A second run in another build folder gave the same DEF.

Results
-------

Skew, endpoint, Vt and utilization figures come from ``make reports`` on the
routed database; slack comes from sign-off (run signoff-002).

=================================== ================== ==================
Figure                              route-001          route-002
=================================== ================== ==================
Global route overflow               3 tracks, 3 edges  none
Router DRC violations               0                  0
Setup WNS after placement (flow)    +24.5 ps           +10.3 ps
Setup slack at SS (sign-off)        +15.7 ps           +9.9 ps
Hold slack at FF (sign-off)         +15.2 ps           +14.6 ps
Placed instances, no fill           66,281             68,005
Standard cells (no taps or fill)    63,018             64,663
Hold buffers (margin 20 ps)         6,829              9,081
Clock buffers                       1,107              985
Register arrival spread             34.5 ps            37.7 ps
Spread at the 16 taps               5.9 ps             7.7 ps
Spread at the clock gates           81.1 ps            128.7 ps
Broadcast endpoints, worst setup    +213.4 ps          +189.7 ps
Hold-enable endpoints, worst setup  +138.1 ps          +117.3 ps
SLVT share of cells                 14.61%             12.89%
Starting utilization                62.01%             62.01%
=================================== ================== ==================

The placer put the hold register at x = 46.4 um, in the west end beside the
bitstream buffer whose counts feed it, rather than at the spine. Its tree
still reaches every column's clock gates with 244.8 ps of setup slack or more,
and the worst hold-enable endpoint is a bypass gate of the parameter buffer
(+117.3 ps). The clock gates now sit 6 to 13 stages from the clk port.
