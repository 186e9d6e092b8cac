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
exceptions-1,2026-12-24,uncommitted,exceptions listed and narrowed on the signoff-3 layout,1.019,0.000,0.062,n/a,n/a,1621149
faults-1,2026-12-24,uncommitted,own checks as sign-off faults (5 of 5 caught),n/a,n/a,n/a,n/a,n/a,n/a
power-1,2026-12-24,16160f7,power record of the signoff-3 workload,n/a,n/a,n/a,n/a,n/a,n/a
ir-1,2026-12-24,95d7631,drop fed at strap crossings and stripe ends (before and after),n/a,n/a,n/a,n/a,n/a,n/a
decap-1,2026-12-24,95d7631,decap before and after detailed routing (both DRC clean),n/a,n/a,n/a,0,0,n/a
antenna-2,2026-12-24,95d7631,input diodes and stricter antenna deck (0 markers),n/a,n/a,n/a,0,0,n/a
signoff-4,2026-12-24,95d7631,whole sign-off (FAIL: own clock-tree check in faults),1.060,0.000,0.150,0,0,1634513
cts-2,2026-12-24,95d7631,SRAM advance target 0.70 ns given to make (slack check),1.141,0.000,0.151,0,n/a,n/a
eco-1,2026-12-24,3629504,routed-database repair of the cts-2 layout,1.215,0.000,0.151,0,n/a,n/a
release-1.0,2026-12-24,5b6e933,clean clone: make signoff (SIGNOFF PASS) and make views and --release (SIGNOFF PASS),1.141,0.000,0.151,0,0,1635221
cts-3,2026-12-24,d889246,clock-path limit 0.150 ns and SRAM branch target 0.50 ns (own checks and slack),0.940,0.000,0.128,0,0,n/a
outputs-1,2026-12-24,d889246,output buffers at the last gate (AHB and report arrivals),0.940,0.000,0.128,0,n/a,n/a
signoff-5,2026-12-24,d889246,whole sign-off at the sustained load (FAIL: current-density fault read a run folder),0.940,0.000,0.128,0,0,1631888
ir-2,2026-12-24,d889246,drop and current density at the sustained load; decap 3500 pF,0.940,0.000,0.128,0,0,n/a
power-2,2026-12-24,d889246,power by load state from signoff-5,n/a,n/a,n/a,n/a,n/a,n/a
density-2,2026-12-24,d889246,kit density deck on the 1.1 layout (11 minimum rules fail without fill),n/a,n/a,n/a,n/a,n/a,n/a
antenna-3,2026-12-24,d889246,stricter antenna deck on the 1.1 layout (0 markers),n/a,n/a,n/a,0,0,n/a
release-1.1,2026-12-24,ed15043,clean clone: make signoff (SIGNOFF PASS) and make views and --release (SIGNOFF PASS),0.940,0.000,0.128,0,0,1631888
eco-2,2026-12-24,uncommitted,trial of the functional ECO on release 1.1's final database (frozen 27 added 15 removed 0 moved 96 rerouted),0.940,0.000,0.128,0,0,n/a
eco-3,2026-12-24,a3c9715,signed-off ECO of the start crossing (frozen 25 added 15 removed 0 moved 96 rerouted; hclk skew 0.048),0.940,0.000,0.128,0,0,1632167
release-1.2,2026-12-24,a3c9715,clean clone: make signoff (SIGNOFF PASS on 1.1 and the ECO) and make eco-views and --release (SIGNOFF PASS),0.940,0.000,0.128,0,0,1632167
power-3,2026-12-24,78ded76,folded release 1.2 from RTL: make gds and power/slack/electrical/clocks (48.742 mW sustained; 26.447 whole run; 3.863 idle),1.005,0.000,0.115,0,n/a,1637259
power-4-r1,2026-12-25,0172040,register gates: make gds and power/slack (47.685 mW sustained; 2.293 idle),0.470,0.000,0.091,0,n/a,n/a
power-4-r12,2026-12-25,a08f4df,and operand isolation and engine trunk gate (43.858 mW; 2.016 idle),0.708,0.000,0.107,0,n/a,n/a
power-4-int1,2026-12-25,e77f301,and spares; slew aim; setup repair and recovery (43.983 mW; 2.037 idle),0.947,0.000,0.103,0,n/a,n/a
power-4-int2,2026-12-25,3927811,and review fixes of the register gates (43.821 mW; 1.857 idle),0.920,0.000,0.102,0,n/a,1651647
power-4-int3,2026-12-25,890754d,and routed hold margin 0.16 ns (43.999 mW; 1.866 idle),0.920,0.000,0.134,0,n/a,n/a
release-1.3,2026-12-25,8f74629,clean clone: make signoff (SIGNOFF PASS) and make views and --release (SIGNOFF PASS); 43.999 mW sustained; 1.866 idle,0.920,0.000,0.134,0,0,1660037
antenna-4,2026-12-25,8f74629,stricter antenna deck on the 1.3 layout (0 markers),n/a,n/a,n/a,0,0,n/a
density-3,2026-12-25,8f74629,kit density deck on the 1.3 layout (11 minimum rules fail without fill),n/a,n/a,n/a,n/a,n/a,n/a
ir-3,2026-12-25,8f74629,worst current density traced (30.0% on a decap pin finger that carries its row's current; 26.5% in 1.2),n/a,n/a,n/a,n/a,n/a,n/a
eco-4,2026-12-25,883f16c,trial of the metal-only change on 11 spares (frozen 16 of 16; 40 nets rerouted; skew and slew as release 1.3),0.920,0.000,0.134,0,0,1660037
eco-5,2026-12-25,883f16c,metal-only change inside make signoff of release-1.4 (SIGNOFF PASS; 0 cells added or moved),0.920,0.000,0.134,0,0,1660037
release-1.4,2026-12-25,883f16c,clean clone: make signoff (SIGNOFF PASS on release 1.3 and on the change); views and --release at aa33e06; 44.016 mW sustained; 1.883 idle,0.920,0.000,0.134,0,0,1660037
antenna-5,2026-12-25,aa33e06,stricter antenna deck on the 1.4 layout (0 markers in 31 rules),n/a,n/a,n/a,0,0,n/a
density-4,2026-12-25,aa33e06,kit density deck on the 1.4 layout (the same 11 minimum rules fail without fill),n/a,n/a,n/a,n/a,n/a,n/a
grade-1,2026-12-25,0780f73,trial at 7.234 ns with the unchanged flow (placed -0.380; tree -0.003 on the SRAM reads; final +0.075 flow's report),0.075,0.000,0.160,0,0,n/a
grade-2,2026-12-25,0a75341,first sign-off of both grades (FAIL goals: 117.5 MHz setup +0.773; 138.24 MHz hold +0.097),0.383,0.000,0.097,0,0,666171
grade-2b,2026-12-25,8ea9781,both grades after the routed setup repair with the LEF's cut resistances (sign-off slack check: +0.877 and +0.221 ns),0.221,0.000,0.133,0,0,n/a
release-1.5,2026-12-25,b655b01,clean clone: make signoff of both grades (SIGNOFF PASS on both); views 26 of 26 each; --release SIGNOFF PASS on both; 117.5 MHz 44.62 mW,0.877,0.000,0.133,0,0,670987
release-1.5-138,2026-12-25,b655b01,the same run: 138.24 MHz grade (SIGNOFF PASS; 42.42 mW; idle 2.473 mW),0.221,0.000,0.210,0,0,689700
antenna-6,2026-12-25,b655b01,stricter antenna deck on both grades of release 1.5 (0 markers in 31 rules on each),n/a,n/a,n/a,0,0,n/a
density-5,2026-12-25,b655b01,kit density deck on both grades of release 1.5 (the same 11 minimum rules fail without fill; 71 markers each),n/a,n/a,n/a,n/a,n/a,n/a
count-1,2026-12-25,b655b01,SRAM accesses counted on both grades of release 1.5 (sustained 50.958 and 51.546 mW counted against 44.624 and 42.422 reported; release 1.2 counted 54.68 mW),n/a,n/a,n/a,n/a,n/a,n/a
access-1,2026-12-25,8a005c6,RTL access count: code block's zero half neither written nor read and ring writes only while a search is accepted (probe: sustained SRAM access 25.252 to 24.796 mW; idle 0.154 to 0 mW),n/a,n/a,n/a,n/a,n/a,n/a
release-1.6-try,2026-12-25,d6e9e83,clean clone: make signoff of both grades; 117.5 MHz SIGNOFF PASS; 138.24 MHz own clock-slew check 0.154 ns against 0.150 ns (SIGNOFF FAIL on its fault),0.317,0.000,0.198,0,0,692453
release-1.6,2026-12-25,e58f28d,clean clone: make signoff of both grades (SIGNOFF PASS on both); views 26 of 26 each; --release SIGNOFF PASS on both; 117.5 MHz 50.53 mW counted (43.92 reported),0.818,0.000,0.121,0,0,674652
release-1.6-138,2026-12-25,e58f28d,the same run: 138.24 MHz grade (SIGNOFF PASS; 51.41 mW counted; idle 2.40 mW counted),0.311,0.000,0.206,0,0,692473
antenna-7,2026-12-25,e58f28d,stricter antenna deck on both grades of release 1.6 (0 markers in 31 rules on each),n/a,n/a,n/a,0,0,n/a
density-6,2026-12-25,e58f28d,kit density deck on both grades of release 1.6 (10 minimum rules fail without fill; 70 markers each),n/a,n/a,n/a,n/a,n/a,n/a
fill-1,2026-12-25,e58f28d,metal fill trial on release 1.6's final layouts (sign-off's extraction leaves fill out; with fill setup +0.775 / +0.256 ns),0.775,0.000,0.139,n/a,n/a,n/a
fill-2,2026-12-25,c93dcc8,both grades rebuilt with the fill stage and the repair on parasitics with fill (117.5 MHz shown; with fill setup +0.916 ns),0.941,0.000,0.160,0,0,670136
release-1.7,2026-12-25,f9fc370,clean clone: make signoff of both grades with metal fill (SIGNOFF PASS on both; own checks passed with fill); 117.5 MHz 50.55 mW counted with fill,0.941,0.000,0.160,0,0,670136
release-1.7-138,2026-12-25,f9fc370,the same run: 138.24 MHz grade (SIGNOFF PASS; with fill setup +0.344 ns; 51.35 mW counted with fill),0.388,0.000,0.212,0,0,692709
shift-hold-1,2026-12-26,48ddda4,first build of both grades with the standard's code and the last segment's overrun; 138.24 MHz shown (with fill setup +0.196 ns after the shift session's hold cells; under its goal),0.285,0.000,0.219,0,n/a,n/a
shift-hold-1-order,2026-12-26,uncommitted,the same with the shift session first; 138.24 MHz (setup repair took back every move; with fill +0.125 ns),n/a,n/a,0.221,0,n/a,n/a
release-1.8,2026-12-26,01b0c32,clean clone: make signoff of both grades with the shift session at 0.16 ns (SIGNOFF PASS on both; own checks passed with fill); 117.5 MHz 50.03 mW counted with fill,0.960,0.000,0.161,0,0,665549
release-1.8-138,2026-12-26,01b0c32,the same run: 138.24 MHz grade (SIGNOFF PASS; with fill setup +0.335 ns; 51.76 mW counted with fill),0.374,0.000,0.161,0,0,690671
bench-perf-1,2026-12-27,1b31454,bench with the exact transform time (16 of 16 passed; a copy without the transform timer's increment failed 8 of 16),n/a,n/a,n/a,n/a,n/a,n/a
