run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2
scratch_bringup,2026-12-24,uncommitted,detailed placement failed (stand-in netlist),,,,,,
place_first,2026-12-24,uncommitted,placed,-1.06,-411.36,-0.68,not routed,not routed,1485181
place_rebuffer,2026-12-24,uncommitted,placed,-0.56,-25.32,-0.53,not routed,not routed,1480759
synth_lanes,2026-12-24,9b963f1,synthesis,,,,,,1974068
place_chains_kept,2026-12-24,9b963f1,placed,-0.65,-35.31,-0.53,not routed,not routed,1481773
place_final,2026-12-24,9b963f1,placed,-0.56,-25.32,-0.53,not routed,not routed,1480759
place_operands,2026-12-24,0f31820,placed,-0.03,-0.03,-0.47,not routed,not routed,1425296
cts_first,2026-12-24,uncommitted,clock tree,-2.67,,-2.96,not routed,not routed,1528017
cts_tree,2026-12-24,uncommitted,clock tree,-0.98,,-2.31,not routed,not routed,1512859
repair_modes,2026-12-24,uncommitted,repaired,0.031,0.00,0.030,not routed,not routed,1523896
global_route_first,2026-12-24,uncommitted,global route,-0.883,-106.04,-0.058,0,not routed,1528615
global_route_repair,2026-12-24,uncommitted,global route,-0.078,-0.95,0.021,0,not routed,1534570
route_final,2026-12-24,uncommitted,routed,0.048,0.00,-0.069,0,0,1535400
signoff_first,2026-12-24,c6e7f10,sign-off (layout and timing checks),-0.448,,-0.111,0,0,1016922
signoff_full,2026-12-24,a70fe05,full sign-off in both modes (SIGNOFF PASS),0.045,0.00,0.042,0,0,1019468
closure,2026-12-25,ddd729f,full sign-off in both modes (SIGNOFF FAIL: gatesim bench power-on window; 5 pins over load),0.023,0.00,0.038,0,0,1018359
eco_c,2026-12-25,fa25156,func ECO round alone on the 8_route of run closure (load sizing),-0.009,-0.01,0.047,0,,
eco_d,2026-12-25,8b21f18,func ECO round alone on the 8_route of run closure (with pin swaps),-0.051,-0.21,0.047,0,,
eco_e,2026-12-25,bf4a595,func ECO round alone on the 8_route of run closure (weak-driver buffers),0.073,0.00,0.051,0,,
trial_bf4a595,2026-12-25,bf4a595,full sign-off on the closure placement with the eco_e round (SIGNOFF FAIL: rebuilt),0.073,0.00,0.038,0,0,
release_attempt,2026-12-25,e74de3a,full sign-off with --release (SIGNOFF FAIL: electrical slew 2 pins),0.075,0.00,0.050,0,0,1022705
candidate,2026-12-25,096db29,full sign-off with --release in both modes (SIGNOFF PASS),0.075,0.00,0.050,0,0,1022775
candidate_record,2026-12-25,096db29,full sign-off with --record on the candidate database (SIGNOFF PASS),0.075,0.00,0.050,0,0,1022775
views_0b48029,2026-12-25,0b48029,clean clone: make signoff (SIGNOFF FAIL: rebuilt; clocks 5 pins 204 ps at typ; stopped in drc),0.059,0.00,0.051,0,,1021952
repeat_0b48029,2026-12-25,0b48029,second clean clone to GDS: every stage database identical to views_0b48029,,,,,,
views_d616b18,2026-12-25,d616b18,electrical stage with clock-sink buffers: make signoff (SIGNOFF FAIL: rebuilt; faults: own clock report skew 0.642 ns),0.059,0.00,0.051,0,0,1021952
trial_leaves,2026-12-25,uncommitted,leaf moves in the electrical stage on the 8_3_eco of views_0b48029 (flow extraction; fast hold -0.003),0.059,0.00,-0.003,0,,
views_release,2026-12-25,666c194,signoff --release on the database of 27b2e85 with stages reused (SIGNOFF PASS; own checks 7 of 7),0.061,0.00,0.045,0,0,1021776
rebuild,2026-12-25,27b2e85,clean clone of f5189bf brought to 27b2e85 before its ECO round: 9_final identical to run views (no sign-off),,,,,,
release,2026-12-25,73b8408,clean checkout: make signoff SIGNOFF_ARGS=--release (SIGNOFF PASS 32; own checks 7 of 7; handoff-check 5 of 5; database equal to views_release),0.061,0.00,0.045,0,0,1021776
record,2026-12-25,73b8408,second clean checkout: make signoff SIGNOFF_ARGS=--record (SIGNOFF PASS 31 with 862 DRC rules; own checks 7 of 7; database equal to release),0.061,0.00,0.045,0,0,1021776
strict_antenna,2026-12-25,27b2e85,stricter copy of the kit's antenna deck on the GDS of views_release (1 net at ratio 201.6 of 200),,,,,1,
gpl_divergence,2026-12-25,9d42b4b,global placement probe on the release 4_pdn (virtual timing-driven resizing converged at overflow 0.0994; release settings diverge),,,,not routed,not routed,
eco_a,2026-12-25,4a67d16,ECO on the 1.0 database: 212 gates and 32 registers by signature reuse; routed and extracted (setup fails),-1.555,-6.41,0.048,0,0,
eco_b,2026-12-25,36ca621,ECO on the 1.0 database: 206 gates and 32 registers; full ECO sign-off (equiv 33 registers and gatesim fail; clocks 275 ps slew),0.099,0.00,0.032,0,0,1025582
eco_c,2026-12-26,02add88,ECO on the 1.0 database: 702 gates and 32 registers (equiv passes at the patch stage); routed repair stops on DRT-0352,-6.209,-864.35,0.018,0,not finished,
rk,2026-12-26,02add88,clean clone (36ca621 brought to 02add88 before its ECO): 1.0 part of make signoff --release SIGNOFF PASS 32; ECO stopped as eco_c,0.061,0.00,0.045,0,0,1021776
eco_d,2026-12-26,6d4d88a,ECO as eco_c with incremental global routes free of the layer reserve; ECO sign-off: slack misses by 0.025 ns (equiv rtl gatesim frozen clocks lvs pass),-0.025,-0.02,0.042,0,,1033306
eco_e,2026-12-26,cbcd153,ECO as eco_d with clock leaves chosen by latency; ECO sign-off 30 passed (slack faults record failed) then --record 31 passed (faults failed); own checks 7 of 7,0.045,0.00,0.044,0,0,1033259
eco_f,2026-12-26,6caf3b2,ECO 3_route with all 66868 untouched nets held as special nets: 838 violations after 10 iterations then the router crashed writing pin access; stopped,,,,0,838,
eco_g,2026-12-26,cdd162d,ECO 3_route with port and clock nets held as special nets and pin access stored first: 194 violations after 10 iterations and after 64 more with the 51 conflicting nets freed; stopped,,,,0,194,
eco_h,2026-12-26,20b3778,ECO 3_route with port and clock nets held by FIXED copies: 189 violations after 10 iterations and 377 in the second pass with the 50 conflicting nets freed; stopped,,,,0,377,
rl,2026-12-26,cdd162d,clean clone (ECO scripts at 20b3778): 1.0 part of make signoff --release SIGNOFF PASS 32 and own checks 7 of 7; 8_route to 9_final equal run release byte for byte; ECO stopped in 3_route,0.061,0.00,0.045,0,0,1021776
mends,2026-12-26,b8d6f15,new implementation of the sources with the switch read-back and the two mends; sign-off --record SIGNOFF PASS 31 passed; own checks 7 of 7; handoff-check 5 views,0.028,0.00,0.046,0,0,1022930
strict_antenna_1_1,2026-12-26,64becf8,stricter copy of the kit's antenna deck on the GDS of run mends: 0 markers over 31 rule categories (19 min),,,,,0,
release_1_1,2026-12-26,64becf8,clean clone: make signoff --release SIGNOFF PASS 32 passed; own checks 7 of 7; handoff-check 5 views; database equal to run mends byte for byte,0.028,0.00,0.046,0,0,1022930
