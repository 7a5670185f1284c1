run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
place-001,place,15.1,0.0,,0.10,,7530.9,runs/place-001.rst
place-002,place,14.0,0.0,-1.7,0.10,,7531.2,runs/place-002.rst
place-003,global place,,,,,,,runs/place-003.rst
place-004,place,14.9,0.0,-2.2,0.10,,7530.0,runs/place-004.rst
place-005,place,18.3,0.0,-3.9,0.10,,8655.5,runs/place-005.rst
equiv-001,equivalence,,,,,,,runs/equiv-001.rst
place-006,place,25.4,0.0,-4.0,0.10,,8637.8,runs/place-006.rst
cts-trial-001,global route,-205.6,-1694.5,,6 tracks,,,runs/cts-trial-001.rst
route-001,route,9.4,0.0,,3 tracks,0,9623.5,runs/route-001.rst
signoff-001,signoff,15.7,0.0,15.2,,0,9623.5,runs/signoff-001.rst
route-002,route,5.1,0.0,,0,0,9711.5,runs/route-002.rst
signoff-002,signoff,9.9,0.0,14.6,0,0,9711.5,runs/signoff-002.rst
gates-trial-001,clock tree,6.9,0.0,,,,,runs/gates-trial-001.rst
route-003,route,7.9,0.0,15.6,0,0,9674.7,runs/route-003.rst
signoff-003,signoff,10.5,0.0,1.9,0,0,9674.7,runs/signoff-003.rst
route-004,route,12.0,0.0,12.8,0,0,9686.2,runs/route-004.rst
signoff-004,signoff,16.2,0.0,15.0,0,0,9686.2,runs/signoff-004.rst
size-001,route,8.4,0.0,14.9,,,8453.6,runs/size-001.rst
hold-2,signoff slack,13.5,0.0,3.9,,0,9371.8,runs/hold-001.rst
hold-3,signoff slack,16.5,0.0,4.3,,0,9427.1,runs/hold-001.rst
hold-4,signoff slack,-130.9,-1749.0,4.4,,0,9317.5,runs/hold-001.rst
hold-5,signoff slack,-150.5,-2697.0,4.8,,0,9197.6,runs/hold-001.rst
hold-6,route,9.3,0.0,14.2,,0,9508.8,runs/hold-001.rst
hold-7,signoff slack,15.6,0.0,6.9,,0,9309.2,runs/hold-001.rst
hold-8,route,15.5,0.0,6.7,,0,9312.1,runs/hold-001.rst
hold-9,signoff slack,-47.0,-47.0,8.2,,0,9201.7,runs/hold-001.rst
route-005,route,13.9,0.0,8.8,0,0,9806.7,runs/route-005.rst
faults-1,signoff faults,,,,,,,runs/signoff-005.rst
signoff-005,signoff,20.8,0.0,8.6,0,0,9806.7,runs/signoff-005.rst
reset-sim-1,reset simulation,,,,,,,runs/signoff-005.rst
release-1.0,signoff release,20.8,0.0,8.6,0,0,9806.7,runs/release-1.0.rst
area-001,floorplan,,,,,,8706.1,runs/area-001.rst
area-002,synthesis,,,,,,8055.5,runs/area-002.rst
area-003,route,15.6,0.0,8.3,0,0,9084.5,runs/area-003.rst
route-006,route,14.1,0.0,4.1,0,0,8899.7,runs/route-006.rst
signoff-006,signoff,18.3,0.0,5.7,0,0,8899.7,runs/signoff-006.rst
release-1.1,signoff release,18.3,0.0,5.7,0,0,8899.7,runs/release-1.1.rst
eco-001,eco signoff,18.3,0.0,5.6,0,0,8901.8,runs/eco-001.rst
release-1.2,signoff release,18.3,0.0,5.6,0,0,8901.8,runs/release-1.2.rst
signoff-007,signoff,27.4,0.0,8.3,0,0,8895.3,runs/signoff-007.rst
power-001,signoff power,27.4,0.0,8.3,0,0,8895.3,runs/power-001.rst
release-1.3,signoff release,27.4,0.0,8.3,0,0,8895.3,runs/release-1.3.rst
speed-001,release 1.3 at 667 ps,-46.6,-11170.0,8.3,0,0,8895.3,runs/speed-001.rst
speed-001-a,place 667 ps,14.3,0.0,,,,8524.7,runs/speed-001.rst
speed-001-b,place 667 ps,13.5,0.0,,,,8772.0,runs/speed-001.rst
speed-001-c,place 667 ps,24.7,0.0,,,,8618.0,runs/speed-001.rst
speed-001-c,route 667 ps,2.9,0.0,8.0,0,0,9085.1,runs/speed-001.rst
signoff-008,signoff 667 ps,9.9,0.0,6.5,0,0,9085.1,runs/signoff-008.rst
signoff-008,signoff 741 ps,83.9,0.0,6.5,0,0,9085.1,runs/signoff-008.rst
release-1.4,signoff release 667 ps,9.9,0.0,6.5,0,0,9085.1,runs/release-1.4.rst
release-1.4,signoff release 741 ps,83.9,0.0,6.5,0,0,9085.1,runs/release-1.4.rst
spare-001,place 667 ps,14.3,0.0,1.3,,,8655.4,runs/spare-001.rst
spare-001,route 667 ps,0.6,0.0,8.3,0,0,9151.8,runs/spare-001.rst
spare-001,signoff 667 ps (not recorded),6.0,0.0,8.2,0,0,9151.8,runs/spare-001.rst
spare-002,place 667 ps,12.0,0.0,-5.7,,,8763.0,runs/spare-002.rst
spare-002,global route 667 ps,8.0,0.0,10.0,,,,runs/spare-002.rst
spare-002,route 667 ps,5.8,0.0,10.0,0,0,9115.9,runs/spare-002.rst
spare-002,signoff 667 ps (signoff-009),12.5,0.0,7.5,0,0,9115.9,runs/signoff-009.rst
spare-002,signoff 741 ps (signoff-009),86.5,0.0,7.5,0,0,9115.9,runs/signoff-009.rst
eco-002,eco2 timing 667 ps (flow's extraction),5.8,0.0,2.7,0,0,9115.9,runs/eco-002.rst
eco-002,signoff 741 ps (edec_eco2),86.5,0.0,8.3,0,0,9115.9,runs/eco-002.rst
eco-002,signoff 667 ps (edec_eco2_1500),12.5,0.0,8.3,0,0,9115.9,runs/eco-002.rst
