run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place-1,2026-12-23,uncommitted,detailed placement,-1.012,-24.270,-0.256,0,n/a,1641329
place-2,2026-12-23,uncommitted,detailed placement,0.571,0.000,-0.230,0,n/a,1636689
outline-40,2026-12-23,uncommitted,detailed placement (floorplan check failed as meant),n/a,n/a,n/a,n/a,n/a,n/a
synth-depth,2026-12-23,d84acc9,synthesis (depth 16 and 8),n/a,n/a,n/a,n/a,n/a,n/a
