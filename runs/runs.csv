run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place-1,2026-12-23,uncommitted,detailed placement,-1.012,-24.270,-0.256,0,n/a,1641329
place-2,2026-12-23,uncommitted,detailed placement,0.571,0.000,-0.230,0,n/a,1636689
outline-40,2026-12-23,uncommitted,detailed placement (floorplan check failed as meant),n/a,n/a,n/a,n/a,n/a,n/a
synth-depth,2026-12-23,d84acc9,synthesis (depth 16 and 8),n/a,n/a,n/a,n/a,n/a,n/a
cts-1,2026-12-23,uncommitted,clock tree and repair,1.102,0.000,0.100,n/a,n/a,1619552
route-1,2026-12-23,uncommitted,GDS,1.414,0.000,0.067,0,0,1622749
signoff-1,2026-12-23,uncommitted,sign-off of route-1 (electrical failed),1.338,0.000,0.063,0,0,1622749
route-2,2026-12-23,uncommitted,GDS (port buffers),1.075,0.000,0.071,0,0,1621149
antenna-1,2026-12-23,uncommitted,GDS (SRAM diodes tried and dropped),1.425,0.000,0.075,0,0,1627334
signoff-2,2026-12-24,uncommitted,sign-off of route-2 (SIGNOFF PASS),1.019,0.000,0.062,0,0,1621149
views-1,2026-12-24,uncommitted,hand-off views (all checks passed),1.075,0.000,0.072,n/a,n/a,1621149
signoff-3,2026-12-24,16160f7,clean checkout to GDS and whole sign-off (SIGNOFF PASS),1.019,0.000,0.062,0,0,1621149
