run,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,note
r01_synthesis,f52fd5c,synthesis,,,,,,356000,34158 cells at eight lanes; LANES stays 8
r02_place_multiplier,5f5f093,place,-2.150,-37.5,,,,,Booth multiplier in the resolution unit; log not kept
r03_place,f52fd5c,place,0.275,0.000,0.051,,,405000,first placement meeting setup; ideal clocks
r04_scan,e6bda72,place,0.256,0.000,0.051,,,,eight chains of 952 stitched; ideal clocks
r05_clock_route_trial,39afb79,clock,0.139,0.000,0.044,,,,trial; insertion 3.303 ns and skew 0.664 ns
r05_clock_route_trial,39afb79,global_route,-3.754,-1415.894,-0.192,98,,,trial of the route stage; wire delay
r06_route_trial,5919c9d,global_route,-3.941,-1325.645,-0.199,109,,,trial; placement estimates from the technology LEF's layer values
r06_route_trial,5919c9d,route,,,,,970,,trial; 20 router iterations in 2.5 h; database not kept
r07_first_route,3318799,place,-0.774,-56.135,0.058,,,,estimates from the kit's layer values; ideal clocks
r07_first_route,3318799,clock,-0.051,-0.051,0.036,,,,placement parasitics; tree 3.51 to 5.05 ns
r07_first_route,3318799,global_route,-2.294,-46.402,-0.077,0,,,after repair and antenna diodes
r07_first_route,3318799,route,,,,,6170,,four router iterations
r07_first_route,3318799,final,-1.112,-56.438,-0.294,,1614,555928,whole signoff run FAIL; drc from the kit deck; cell area as signoff reports it
r08_gate_copies,9d73b7b,clock,0.013,0.000,0.037,,,,placement parasitics; 1093 gate copies; tree 3.28 to 4.37 ns
r08_gate_copies,9d73b7b,global_route,-3.765,-476.195,0.033,0,,,after repair and antenna diodes; buffer chain on a labeler net
r08_gate_copies,9d73b7b,route,,,,,259,,16 router iterations in 5792 s
r08_gate_copies,9d73b7b,final,-3.286,-363.026,0.021,,88,564295,whole signoff run; insertion 4.682 ns and skew 0.924 ns
r09_trial_b,83a3211,clock,-17.676,-4700.428,-0.032,,,,trial; unit regions and held bank cells; placement without timing
r09_trial_g,83a3211,clock,-10.683,-2797.722,0.010,,,,trial; unit regions only; placement without timing
r09_trial_e,83a3211,global_place,-2.229,-301.352,0.001,,,,trial; held bank cells only; timing-driven at 0.45
r09_clock_route,804c1d7,clock,-0.237,-0.237,0.050,,,,placement parasitics; scripted trunk spine ribs and taps; insertion 2.926 ns skew 0.368 ns
r09_clock_route,804c1d7,global_route,-1.533,-29.533,-0.172,0,,,repair first then 3500 diodes; -0.473 ns and +0.030 ns before the diodes
r09_clock_route,804c1d7,route,,,,,532,,16 router iterations in 5480 s on 14 threads; 114 antenna nets
r09_clock_route,804c1d7,final,-1.542,-15.082,-0.134,,,,extracted; no whole signoff run
r11_release_candidate,d81ca9d,clock,-0.237,-0.237,0.050,,,,clean checkout; one gate copy clock pin left unconnected by the tree builder
r11_release_candidate,d81ca9d,global_route,-0.663,-51.858,-0.001,0,,,12 threads; after repair and diodes
r11_release_candidate,d81ca9d,route,,,,,708,,16 router iterations in 8202 s on 12 threads; 124 antenna nets
r11_release_candidate,d81ca9d,final,-0.548,-20.769,-0.038,,260,600896,whole signoff FAIL (functional fault); insertion 3.731 ns skew 1.042 ns
r10_clock_trunk,d89c39f,global_route,-0.646,-41.632,-0.049,0,,,3 threads from r08 placement
r10_clock_trunk,d89c39f,route_clock,,,,,68,,trunk alone on met3-met4; 0 um below met3; 1294 of 1304 nets fixed; detailed route not finished
release-1.0,8a1704a,clock,-0.237,-0.237,0.050,,,,clean checkout; 1 dropped sink connected again; 9626 clock pins connected
release-1.0,8a1704a,global_route,-0.655,-9.777,-0.253,0,,,12 threads; after repair and diodes (3847 diodes)
release-1.0,8a1704a,route_clock,,,,,,,1293 of 1304 trunk nets fixed on met3-met4; 11 left routed in markers
release-1.0,8a1704a,route,,,,,1200,,16 router iterations in 7732 s on 12 threads; 114 antenna nets
release-1.0,8a1704a,final,-0.263,-2.532,0.030,,397,599414,whole signoff OPEN (23 passed); insertion 3.084 ns skew 0.497 ns
r12_eco,8a1704a,eco,-0.065,,0.081,,1836,,estimated repair figures; router markers after 10 iterations (route stage 1200); 138 antenna nets; diode round stopped with DPL-0033 (padding)
r13_trial_A,9db90d8+,global_route,-3.446,-130.040,-0.004,0,,,density 0.40 with routability mode; 5 threads; worst is a scan lockup path; labeler -1.15 ns; 103 bins of 50 um over 0.5; scripts of 7a21483 with the first port register move (meas_ready not moved)
r13_trial_B,9db90d8+,global_route,-3.898,-72.121,0.008,0,,,density 0.40 timing-driven only; 5 threads; worst is a scan lockup path; labeler -0.88 ns; 165 bins over 0.5; scripts of 7a21483 with the first port register move (meas_ready not moved)
r13_trial_C,9db90d8+,global_route,-0.495,-36.037,0.034,0,,,density 0.30 with routability mode (landed); 5 threads; 49 bins over 0.5; scripts of 7a21483 with the first port register move (meas_ready not moved)
r13_trial_D,9db90d8+,global_route,-0.536,-4.681,0.032,0,,,density 0.50 timing-driven only; 4 threads; 269 bins over 0.5; scripts of 7a21483 with the first port register move (meas_ready not moved)
r14_spread_route,7a21483,route,,,,,42,,12 threads; route 1424 s (release 7732 s); 42 markers all between fixed trunk nets and signal nets on met1; 152 antenna nets
r14_spread_route,7a21483,final,-0.463,-15.243,0.049,,25,658230,signoff FAIL (clocks; rebuilt against release 1.0 views); open routing 37 antenna 152 drc 25 lvs 14 slack electrical; clock report pass 2.947 ns / 0.454 ns
r15_eco_E,3eb9215+,eco,,,,,0,,6 threads; ECO on r14's route; trunk nets in markers set ROUTED (31); 2 rounds; 0 router markers; 0 antenna nets
r15_eco_E,3eb9215+,final,-0.344,-7.529,-0.024,,1,661800,signoff FAIL (antenna pending row stale, parasitics and routing/lvs: 25 trunk nets without wires, clocks 181 ps, rebuilt); DRC 1 npc.2; 0 shorts
r15_eco_H,c1bf5f4,eco,,,,,0,,9 threads; 2191 s; 3 rounds; new diodes on trunk nets taken out (84 and 48); 25 trunk nets left in pieces
r15_eco_H,c1bf5f4,final,-0.308,-6.960,-0.025,,1,661479,signoff FAIL (parasitics, clocks 180.31 ps, rebuilt); open routing (25 opens) antenna 1 drc 1 lvs 25 opens slack electrical 33 pins; meas_ready meets; runs/signoff.csv
r15_eco_I,1e92e20 (not kept),eco,,,,,,,8 threads; trunk wires detached during the diode repair; stopped after round 1: trunk net core_clk got a new wire
r16_eco_J,aa33202,final,-0.335,-6.323,0.077,,0,664141,signoff FAIL only on stale pending rows for routing antenna drc lvs parasitics; open slack electrical 24 pins clocks 178.26 ps rebuilt; trunk below met3 2023 um
r16_eco_K,b684678,final,-0.323,-8.034,0.080,,0,665172,rounds on extracted parasitics; signoff FAIL only on stale pending rows (routing antenna drc lvs parasitics clocks); open slack electrical 7 SRAM din pins rebuilt (passes with K's views); runs/signoff.csv
r16_eco_L,c23d5ab,eco,-0.323,-8.034,0.080,,,,trunk second global route on clock layers; every round equal to K; taken out in a6c76d3
r17_clean,669d648,final,-0.361,-3.458,0.081,,0,665198,clean-checkout make route at ced01c8 then make signoff at 669d648 (launch gate copies); signoff FAIL antenna (1 net) electrical (stale row only) rebuilt; open slack; trunk below met3 2547 um
r17_eco_M,(local),eco,-0.327,-6.614,0.079,,,,first form of 669d648; timer segfault twice before cells were set aside; stopped in round 3
r17_eco_N,669d648,eco,-0.310,-5.645,0.079,,,,equal to the clean run in rounds 1-2; stopped in round 3
r17_eco_O,(local),eco,-0.620,-44.185,-0.111,,,,launch gate copies fed from capture gate nets; round 1 figures; stopped
r17_eco_P,817a70f,final,-0.323,-9.846,0.081,,0,665148,routed-slew sizing with K skew; signoff FAIL antenna (1 net) electrical (stale row only) rebuilt (passes with P views); open slack; slew 0 pins; trunk below met3 2472 um; runs/signoff.csv
r18_B1,dc1cf41,route_clock,,,,,,,trunk jumpers on the trunk's global route (GRT found 0 violations) and the global route stage's 232 trunk diodes taken out; 48 trunk nets over the met3 limit after the trunk route (19 with the diodes); stopped early in the route stage
r18_B,4b99836,final,-0.323,-9.846,0.081,,0,665150,clean clone's build to global_route (8 threads) then route/ECO/signoff on 14 threads; ECO antenna-only round 4 plus round 5; signoff FAIL antenna (stale pending row only; passes with the row removed) open slack; trunk below met3 2472 um; runs/signoff.csv
r19_T,b80b1fc,route_clock,,,,,,,clock-stage trunk diodes on r18 B's clock database then the trunk routed alone: 1 trunk net over the antenna rule (r18 B: 19); trunk below met3 0 um
r19_S,737f3c0,route,,,,,398,,SRAM top and bottom edge nets routed alone on r18 B's global route: reserved blockages 0.3 um from the macro edge 398 markers (met4 spacing to the blockages); 3 um 0 markers
r19_D,d61b552,eco_round1,-0.436,-17.314,0.079,,,,clock-stage trunk diodes and ECO cell moves at trunk markers: route_clock trunk antenna nets 2 (r18 B 19); route markers 29 (42); trunk below met3 after ECO round 1 637.35 um (r18 B 1385.59 at the same point); rounds 2 and 3 stopped on DRT-1231 and the in-session retry left 2526 and 863 markers; stopped by hand
r19_D2,5575f01,eco_round3,-0.467,-17.281,0.079,,,,run D carried on from a new round-2 route session with the ECO retry in a session of its own: round 3 routed clean after one DRT-1231 stop; trunk below met3 1572.29 um (881.51 on the two rib nets whose leftover trunk antennas took ECO diodes and were routed again whole); stopped by hand in round 4
r20_G,9264069,route,,,,,24,,r19 D's clock database with the global route stage holding the clock-stage trunk diodes and their cells FIRM through its legalisations: 896 of 896 still abut (r19 D 857); route_clock trunk antenna nets 2 (rib_44 and rib_60; r19 D rib_44 and rib_113); route markers 24 (r19 D 29); not run further
r20_F,3ba2452,final,-0.400,-21.084,0.081,,0,,r19 D's route then the ECO with trunk nets routed again globally on met3-met4 and earlier DRT-1231 cells cleared before each route: one DRT-1231 stop in the stage (D2 one a round); trunk below met3 490.51 um (r18 B 2471.91); signoff FAIL antenna (1 net at an SRAM address pin) electrical (15 slew pins; SRAM dout1[4] 42.28 fF) clocks (7 obj_clk leaf pins 175.87 ps at tt; a diode left on the leaf net) and open slack (setup -0.400; meas_ready pin budget -0.097); runs/r20_F_signoff.csv
r20_F3,e82e4ba,final,-0.412,-14.822,0.081,,0,,r19 D's route then main's ECO at 385f109 (slew and capacitance buffers; diodes moved with the far register): signoff --only antenna electrical slack clocks: electrical and clocks pass; antenna 1 net (as F); slack open (setup -0.412; meas_ready -0.090); trunk below met3 443.77 um; core_clk insertion 3.041 ns
r21_H,45d3048,eco,-0.415,-14.180,0.078,,,,r20 G's build folder at main's head: route_clock rerun by make gave a byte-identical database so the route stamp held; ECO stopped by hand in round 2 (round 1 figures) once run I carried main's fixes
r21_I,96071f2,final,-0.469,-13.227,0.080,,30,,G's route with main's ECO plus antenna buffers at every diode-carrying violating pin and the port register's own clock branch: signoff FAIL antenna (6 nets; 5 at antenna buffer inputs) electrical (2 slew pins 0.778 ns) routing (30 markers and 4 shorts on two round-0 slew buffer nets at u_bank1 and u_bank2) lvs (the same shorts) and open slack (setup -0.469 only; meas_ready meets); clocks pass; runs/r21_I_signoff.csv
r21_J,da8b591,eco,-0.407,-10.564,0.080,,,,as I plus shorter balancing pads above the latest registers: round 0 changed 11 pads (latest register clock 3.005 to 2.964 ns estimated; setup held); stopped by hand in round 4 (round 3 figures) for run K
r21_K,104e72c,final,-0.411,-10.757,0.078,,0,,G's route with main's ECO (c7fdb59 then 7c60097 from round 1's repair and 104e72c from round 3's): port register branch; 11 insertion pads shortened; antenna buffers at SRAM pins only; marker nets routed again alone: partial signoff antenna electrical clocks routing parasitics lvs pass and slack open (setup -0.411 only); clock report pass (core_clk 2.981 ns 0.469 ns); trunk below met3 695.69 um; drc and other groups not run
r22_L,2c6b65f,final,-0.454,-13.9,0.080,,0,,r21 H's build folder up to the route (main's stamps) then make signoff --record in the main checkout: SIGNOFF FAIL electrical (16 slew pins left by round 4's route after the last slew repair; worst 0.795 ns at an a222oi_1) and rebuilt (views/ not released from the run); slack open (setup -0.454 only); drc lvs routing antenna clocks pass; own checks not run (the checkout changed under make); runs/r22_L_signoff.csv
r22_M,6a2b0ad,final,-0.454,-13.88,0.080,,0,,L's ECO with rounds 4 and 5 again under 6a2b0ad (the antenna-only round mends routed slew) then make release-views and make signoff --record in a worktree: SIGNOFF OPEN (slack only; setup -0.454 on 110 endpoints); scan reset Liberty LEF and clock report pass (core_clk 2.981 ns 0.469 ns); manufacturing fails (trunk below met3 621.92 um in 345 shapes; 320 reserved-track shapes); runs/signoff.csv and views/
r22_N,8b0ccc7,final,-0.454,-13.88,0.080,,0,,M's build folder in the main checkout: make signoff --record ran only the sign-off stage (flow stamps equal main's head): SIGNOFF OPEN (29 passed incl. lock; slack open); own checks as M (manufacturing fails); runs/signoff.csv unchanged
r23_O,39d7967,final,-0.215,-1.378,0.080,,0,,r22 M's build folder up to the route; ECO with slow OR cells rebuilt (worktree at 4dcac71 with 39d7967's eco files); make release-views and make signoff --record: SIGNOFF OPEN (slack only; setup -0.215 on 13 endpoints); scan reset Liberty LEF and clock report pass (core_clk 2.978 ns 0.465 ns); manufacturing fails (trunk below met3 629.57 um in 350 shapes; 320 reserved-track shapes); runs/signoff.csv
r23_P,worktree,final,-0.031,-0.037,0.080,,0,,O's start with every slow cell form and a 0.15 ns setup margin; fourth timing round put in during round 4's route; round 6 by hand; signoff run --only of ten groups: slack open (-0.031 on 2 endpoints) and nine pass; scan reset and clock report pass; manufacturing fails (trunk below met3 657.12 um)
r23_Q,e962b7b,final,0.003,0,0.080,,0,,P's build folder after round 4's route with e962b7b's ECO (no setup repair once routed setup meets) from round 4's repair on; setup +0.003 from the ECO's round 6 extraction; signoff run --only of ten groups: setup meets (slack fails only on the stale pending row) and electrical fails (8 slew pins at 0.753 ns on a scan-enable net); scan reset and clock report pass; manufacturing fails (660.32 um); views/
r23_clean,4dcac71,route,,,,,,,fresh clone with an empty build folder; make signoff from synthesis; global route -0.614 after repair against -0.659 in the build folder of M to Q (synthesis to global placement identical); stopped in the route stage
r24_A0,2959d30,place,-2.955,-535.392,0.055,,,,new arithmetic; empty build folder at 12 threads; 38002 cells; labeler -2.955 and 48 resolution endpoints failing (multiplier partial products -1.360; moment dividers -0.189); stopped after placement
r24_A1,16617a6,clock,-0.400,-12.380,0.047,,,,non-restoring dividers and a four-stage multiplier; 38702 cells; floorplan check fails (starting utilization 0.4552); place -3.388; after the clock stage the resolution unit meets (moment dividers +0.082; partial products +0.154); stopped in the global route
r24_A,3155e85,final,-0.230,-5.192,0.080,0,0,,new arithmetic; empty build folder at 12 threads (worktree); 37793 cells; route 47 markers and 141 antenna nets; ECO of 4afd670 (the first ECO attempt stopped in round 1 on an antenna report pin moved by the slew mending); signoff run --only of all groups but lock bench coverage mutants and drc (drc on its own: passes): fails slack (-0.230 on 45; meas_ready -0.148) antenna (1 net) and rtl (164 registers not proved); electrical routing lvs clocks power ir pass; clock report fails (core_clk insertion 3.094); manufacturing fails (1094.55 um; 327); Liberty LEF scan reset pass; views/
r25_trial,fff36d5,eco,-0.228,,0.079,,,,run r24 A's route (3155e85 synthesis) with the ECO of fff36d5 at 3 threads; rounds 1 to 3 routed at -0.318 -0.288 -0.228 (A: -0.635 -0.530 -0.336); repairs ended at -0.107 -0.051 -0.023 on their estimates; stopped in round 4's route; no final database
r25_B1,fff36d5,final,0.026,0,0.080,0,2,,unpacked arrays as registers (4e7c1da); empty build folder at 12 threads; 37808 cells; route 46 markers and 123 antenna nets; ECO rounds -0.000 +0.037 -0.066 +0.026 +0.025 +0.025 (ended at round 6 clean); make signoff: 29 groups pass; drc fails on 2 npc.2 at and2_0 cells; stopped in the project's checks after the Liberty check
r25_B2,caa132f,final,0.026,0,0.080,0,0,696893,B1's database through the npc stage (13 and2_0 made and2_1; round 1 clean at +0.026); make signoff --record: SIGNOFF PASS (30 groups); clock report fails (core_clk insertion 3.054); manufacturing fails (786.39 um; 325); Liberty LEF scan reset pass; views/ and runs/signoff.csv
r25_B3,39823b1,final,0.018,0,0.081,0,0,,B's route; ECO of 39823b1 (insertion step takes the nearest pad with a faster master: 7 pads) rounds -0.004 +0.030 +0.029 +0.018 +0.018 +0.018; npc 13 cells; make signoff --record in a clone: SIGNOFF PASS (30 groups); clock report passes (core_clk insertion 2.993); manufacturing fails (911.79 um; 325); Liberty LEF scan reset pass; views/ and runs/signoff.csv
r26_clean,6c7ec60,final,0.089,0,0.081,0,0,696858,fresh clone with an empty build folder; make signoff THREADS=10 --record from synthesis (3 h 49 min); route 49 markers and 122 antenna nets; ECO rounds +0.012 +0.084 +0.084 +0.089 +0.089 (ended at round 5 clean); npc 13 cells; SIGNOFF FAIL: 29 groups pass and rebuilt fails (views/ then B3's; now this run's); clock report fails (core_clk insertion 3.007); manufacturing fails (827.05 um; 325); Liberty LEF scan reset pass
r26_S,9dc2f82,final,0.089,0,0.081,0,0,696858,r26 clean's build folder in its clone at 9dc2f82 (views/ from r26 clean); make signoff THREADS=10 --record with no stage built again: SIGNOFF PASS (30 groups); clock report fails (core_clk insertion 3.007); manufacturing fails (827.05 um; 325); Liberty LEF scan reset pass
r27_repeat,5774706,final,0.089,0,0.081,0,,,fresh clone with an empty build folder; make gds THREADS=10 (not signed off); repeats r26 clean stage by stage (route 122 antenna nets; ECO rounds +0.012 +0.084 +0.084 +0.089 +0.089); stream antenna check on final.gds: 45 pieces over the limit on 44 nets (met3 21; met4 24)
r28,1467835,final,0.083,0,0.081,0,0,699822,diode's true antenna model from global route on (stages before it from r27's folder; same inputs); GR 1655 violations; 1247 jumpers; 5123 diodes; route 163 antenna nets; ECO rounds -0.059 +0.030 +0.083 +0.083 (ended round 4 clean; 32 antenna buffers); SIGNOFF FAIL: 29 groups pass and rebuilt fails (views/ then r26's; now this run's); stream antenna check passes; clock report fails (core_clk insertion 3.031); manufacturing fails (1099.82 um; 322); Liberty LEF scan reset pass
r28_S,73a07a1,final,0.083,0,0.081,0,0,699822,r28's build folder in its clone at 73a07a1 (views/ from r28); make signoff THREADS=10 --record with no stage built again: SIGNOFF PASS (30 groups); stream antenna check passes (nearest met3 piece at 92% of its limit); clock report fails (core_clk insertion 3.031); manufacturing fails (1099.82 um; 322); Liberty LEF scan reset pass
