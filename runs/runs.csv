run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
lfu_port_synth_reset_budget,lfu_port,synthesis,-22,,,,,3646,e42fe41,rst_n to ing_ready over the clock by estimate; rst_n budget 471 to 300 ps
lfu_port_place_core_size,lfu_port,detailed placement,0,0,,,,2675,94e1ab4,die 63.18 um wide gave 51.8% placed; core cut to 58.05 um
lfu_port_place_free_list_path,lfu_port,detailed placement,0,0,41,,,2669,8e6df23,worst +40 ps on the free list count adder; fast corner hold -3 ps before repair
lfu_top_floorplan_free_rows,lfu_top,floorplan,,,,,,,65d433f,stand-in netlist; soft north blockage after DPL-0033; partitions on the 0.192 um grid
lfu_top_place_provisional,lfu_top,detailed placement,121,0,-4,,,3424,48accde,provisional partition view; 23072 placed cells; worst ing3_data to u_port3
lfu_port_place_core_size,lfu_port,clock tree (trial),0,0,3,,,2831,adf892f,245 clock and 1135 hold buffers; 57.5% utilization bounds the final from above
lfu_top_place_port_views,lfu_top,detailed placement,84,0,-4,,,3379,9f87638,partition's placed views; 22139 placed cells; worst purge counter flush sum
lfu_top_cts_trial,lfu_top,clock tree trial,,,10,,,3596,9f87638,318 clock and 1617 hold buffers after reading the constraints again; 24053 cells
lfu_top_shift_reset_bound,lfu_top,detailed placement,348,0,-4,,,3379,54e4f39,shift mode; rst_n bound to the shift period after missing 1176 ps by 2980 ps
lfu_port_grid_ir_estimate,lfu_port,detailed placement,0,0,,,,2669,eb0240e,estimated drop 0.85% to 0.33% with register file M5 straps and M6 at 2.7 um
lfu_top_synth_presetn_bound,lfu_top,detailed placement,72,0,16,,,3381,75916fe,presetn bound ends at its synchronizer; 20178 synthesized and 22211 placed cells
lfu_top_equivalence_placed,lfu_top,detailed placement,72,0,16,,,3381,fe0d5ef,placed netlist equivalent to the RTL with scan_en low; a changed gate ends inconclusive (exit 2)
lfu_top_cts_trial_routed_views,lfu_top,clock tree trial,46,0,10,,,3474,df88742,partition's routed views; 272 clock and 281 hold buffers; 22779 cells after the tree
lfu_top_place_routed_views,lfu_top,detailed placement,104,0,21,,,3392,df88742,partition's routed views; 20221 synthesized and 22334 placed cells; early check passes
lfu_port_route_pin_access,lfu_port,detailed route,0,0,,0,0,2801,6b3073c,182 register file pins without access and then 718 M4 violations at the west column; 0 after moving both onto the track grid
lfu_port_cts_register_files,lfu_port,clock tree,0,0,15,,,2718,094f14a,tree builder keeps register files within -3 to +8 ps of the registers' mean; 625 hold buffers against 827 with the pins moved by script
lfu_port_signoff_routed,lfu_port,sign-off,0,0,11,0,0,2767,6b3073c,FAIL: 13 reserved ingress bits unread and no record; setup +53 ps; drop 0.36%
lfu_port_signoff_routed,lfu_port,sign-off,0,0,6,0,0,2742,d41b6b0,SIGNOFF PASS; setup +50 ps at SS; hold +6 ps at FF; drop 0.42%; utilization 56.8%
lfu_top_route_flat,lfu_top,clock tree,176,0,15,,,,b03b3b2,593 hold buffers; partitions' pins delayed to the register mean; estimate at placement
lfu_top_route_flat,lfu_top,global route,126,0,,470,,,9994721,470 edges over the adjusted capacity all with free tracks; density 0.35 and padding gave 3 but 29198 cells
lfu_top_route_flat,lfu_top,detailed route,68,0,11,470,0,3828,9994721,flat timing: setup +68.1 ps slow and hold +10.9 ps fast; partition skew within 7.2 ps; 27052 cells
lfu_port_signoff_routed,lfu_port,sign-off,0,0,6,0,0,2742,4f9f29d,SIGNOFF PASS with the record check; same layout rebuilt from the committed flow
lfu_top_signoff_ir_free_rows,lfu_top,sign-off,143,0,12,470,0,3828,9994721,FAIL: drop 2.26% VDD and 3.42% VSS at the 64x28; gate simulation first-edge asserts; 367 hold buffers in the free north rows
lfu_top_signoff_ir_free_rows,lfu_top,clock tree,82,0,15,,,,23d2421,SRAM grids of dense M5 and M6; 64x28 under the east column's M7 straps; 412 hold buffers
lfu_top_signoff_ir_free_rows,lfu_top,global route,114,0,,46,,,23d2421,extraction rules and constraints read again before repair; 378 hold buffers; none in the free rows
lfu_top_signoff_ir_free_rows,lfu_top,detailed route,68,0,9,46,0,3791,23d2421,flat timing: setup +68.1 ps slow and hold +8.8 ps fast; partitions -24.0 to -1.5 ps from the register mean
lfu_top_signoff_ir_free_rows,lfu_top,sign-off,123,0,12,46,0,3791,23d2421,SIGNOFF PASS with --record; drop 1.23% VDD and 1.24% VSS; 26661 placed cells; free rows empty
lfu_top_floorplan_outline,lfu_port,detailed route,0,0,,0,0,2807,5bd0bb3,64.96 x 116.37 um die; 57.19% utilization; 849 hold buffers; west column 876 M4 violations before its pins left the M5 tracks
lfu_top_floorplan_outline,lfu_top,detailed route,,,,112,112,,d64d06a,302.4 x 151.2 um die; 112 V6 cut spacing on VSS where an east column strap stood on the 256x64's edge; overflow 38 edges
lfu_top_floorplan_outline,lfu_top,global route,,,,29,,,d64d06a,placement density 0.50 trial on the first shape; 29 edges; not taken
lfu_top_floorplan_outline,lfu_top,detailed route,74,0,13,54,0,3930,e1f7c77,298.08 x 149.04 um die; flat timing setup +74.5 ps and hold +12.9 ps; partitions -6.0 to +1.8 ps from the register mean
lfu_top_cts_skew_levels,lfu_top,clock tree,87,0,15,,,,6a055e1,first outline; partitions balanced on a trial global route; delay buffers on u_port1 and u_port2; 412 hold buffers
lfu_top_cts_skew_levels,lfu_top,global route,114,0,,61,,,6a055e1,first outline; balanced again on the stage's route; 75 hold buffers
lfu_top_cts_skew_levels,lfu_top,detailed route,68,0,11,61,0,3759,6a055e1,first outline; flat timing: partitions -10.4 to +6.5 ps from the register mean; stage within 3.3 ps of flat
lfu_top_hold_padding,lfu_top,sign-off,125,0,13,61,0,3759,6a055e1,first outline; --only timing: setup +124.5 ps and hold +12.7 ps; 487 hold buffers against 790; none on the response outputs against 157
lfu_top_eco_present_base,lfu_top_eco,detailed route,116,0,41,,0,,6bed5ed,first outline's base; 279 repeaters; u_port0 request 168.0 ps and response 212.4 ps; responses over R of 170 ps
lfu_top_eco_present_base,lfu_top_eco,sign-off,123,0,12,,0,3865,6bed5ed,first outline's base; timing and logic and layout and drc and lvs and gatesim groups pass; 279 added and 0 resized and 0 moved
lfu_port_signoff_outline,lfu_port,sign-off,52,0,9,0,0,2772,2580adc,SIGNOFF PASS on 64.96 x 116.37 um; drop 0.43% VDD and 0.33% VSS after the strap beside the east column; 0.54% VSS before
lfu_top_eco_final_base,lfu_top_eco,detailed route,86,0,7,,0,3957,f18153e,final base; 231 repeaters; u_port0 request 151.2 ps and response 171.5 ps against R of 220 ps; clock nets' wiring unchanged
lfu_top_signoff_outline,lfu_port,sign-off,52,0,9,0,0,2771,2049a93,SIGNOFF PASS with --record; then --release PASS on 22472ef; drop 0.43% VDD and 0.33% VSS; release 1.0 is 6565ccb
lfu_top_signoff_outline,lfu_top,sign-off,112,0,11,28,0,3843,22472ef,SIGNOFF PASS with --record on 298.08 x 149.04 um; drop 1.26% VDD and 1.34% VSS; 27187 placed cells; 430 hold buffers; release 1.0 is 6565ccb
lfu_top_eco_final_base,lfu_top_eco,sign-off,112,0,11,,0,3904,340c1d7,SIGNOFF PASS with --record; 231 added 0 resized 0 moved; 399 nets rerouted; 2191 fill cells apart; clock tree and its wiring unchanged; release 1.0 is 6565ccb
lfu_top_signoff_outline,lfu_port,sign-off,52,0,9,,0,,6565ccb,release 1.0 rebuilt by make signoff from a clean clone; SIGNOFF PASS with 29 checks; SLVT 97 of 18543 cells (0.52%)
lfu_top_signoff_outline,lfu_top,sign-off,112,0,11,,0,,6565ccb,release 1.0 rebuilt by make signoff from a clean clone; SIGNOFF PASS with 30 checks; flat timing as recorded
lfu_top_eco_final_base,lfu_top_eco,sign-off,112,0,11,,0,,6565ccb,release 1.0 rebuilt by make signoff from a clean clone; SIGNOFF PASS with 31 checks; 95 minutes for all three levels and the own checks
lfu_top_route_added_cells,lfu_top,analysis,,,,30,,3843,6565ccb,release 1.0 base: 4039 load and slew and 1452 repair buffers on 2403 of 21211 routes; floor 375 (first count 141)
lfu_top_place_repair_buffers,lfu_top,global route,98,0,,46,,,5b4bd3e,density 0.45 without crosstalk repair or the placement's early repairs; 1039 load and slew and repair buffers; trials at 0.40 to 0.55 with and without regions
lfu_top_place_repair_buffers,lfu_port,sign-off,52,0,9,,0,2771,6f375e5,release 1.1 record run of the unchanged partition; SIGNOFF PASS with 28 checks
lfu_top_place_repair_buffers,lfu_top,sign-off,123,0,8,46,0,3491,6f375e5,release 1.1 base; SIGNOFF PASS with 29 checks; 22615 cells; drop 1.26% and 1.34%
lfu_top_place_repair_buffers,lfu_top_eco,sign-off,123,0,8,,0,3552,6f375e5,ECO on the release 1.1 base; SIGNOFF PASS with 30 checks; 232 repeaters and 0 resized or moved
lfu_top_place_repair_buffers,lfu_top,sign-off,123,0,8,46,0,3491,a0ca88c,release 1.1 rebuilt by make signoff from a clean clone in 104 minutes; SIGNOFF PASS for all three levels with the recorded figures; exit 2 on the two listed target misses
lfu_top_place_spares,lfu_top,final,81,0,11,33,0,,e61b76e,spares legalized after global placement; tree of 389 clock buffers; 1043 load and slew and repair buffers over the bar of 1039; sign-off slack and electrical and structure only
lfu_top_place_spares,lfu_top,final,89,0,9,39,0,3504,f3d1978,198 spares in free sites after detailed placement; tree of 277 as on release 1.1; 965 load and slew and repair buffers; sign-off slack and electrical and structure and placement only; ECO unchanged
lfu_top_hold_margin_1_1,lfu_top,final,,,13,,,,a0ca88c,hold at the slow corner of release 1.1 against 37 ps on 1.0 (6565ccb); the link-up inputs lost their 40 load and slew buffers; timed on the final layouts of both
lfu_top_place_spares,lfu_top,final,91,0,12,30,0,,def53c3,220 spares of 18 gates a cluster; setup and hold from the flow final report and no sign-off; tree of 378 clock buffers with its cause open; 853 load and slew buffers and no timing repair buffer
lfu_top_fix_trial,lfu_top_fix,final,68.3,0,8.0,,0,,ca1f9d8,HOLDOFF floor and ID on 4 spare gates of a trial top with spares; 18 nets rerouted and 0 cells changed; equivalent to the changed RTL's synthesis; frozen and equiv alone
lfu_top_fix_trial,lfu_top_eco_fix,final,68.3,0,8.0,,0,,ca1f9d8,the same change on the interface ECO of that trial; 18 nets rerouted and 0 cells changed; frozen and equiv alone
lfu_top_signoff_1_2,lfu_top,signoff,101.4,0,8.8,30,0,3530,eda0aaa,new base with 220 spare cells; whole sign-off with --record; hold 17.2 ps at SS
lfu_top_fix_release,lfu_top_fix,signoff,101.4,0,7.5,,0,3530,eda0aaa,late change on 4 spares of the new base; 17 nets rerouted and 0 cells changed; frozen and equiv pass; whole sign-off with --record
lfu_top_fix_release,lfu_top_eco_fix,signoff,101.4,0,8.4,,0,3591,eda0aaa,the same change on the interface ECO of the new base; 17 nets rerouted and 0 cells changed; whole sign-off with --record
release_1_2_clean,lfu_port,signoff,51.7,0,8.7,,0,2771,effcefa,make signoff from a clean clone in 45 minutes; whole sign-off with --record wrote the recorded figures unchanged
release_1_2_clean,lfu_top,signoff,101.4,0,8.8,30,0,3530,effcefa,make signoff from a clean clone; the new base rebuilt with the recorded figures; whole sign-off with --record
release_1_2_clean,lfu_top_eco,signoff,101.4,0,9.1,,0,3591,effcefa,make signoff from a clean clone; the ECO on the rebuilt base with the recorded figures; whole sign-off with --record
release_1_2_clean,lfu_top_fix,signoff,101.4,0,7.5,,0,3530,effcefa,make signoff from a clean clone; the same 4 spares and 17 nets; whole sign-off with --record
release_1_2_clean,lfu_top_eco_fix,signoff,101.4,0,8.4,,0,3591,effcefa,make signoff from a clean clone; the same 4 spares and 17 nets; whole sign-off with --record
grade_1ghz_plan,lfu_port,timing at 1.000 ns,-89.8,-2973.5,8.9,,,,1a6e582,release 1.2's final partition alone at the 1 GHz constraints; 130 failing endpoints
grade_1ghz_plan,lfu_top,timing at 1.000 ns,-84.4,-10504.1,11.6,,,,1a6e582,release 1.2's final base top alone with the partition's views at the 1 GHz constraints; 481 failing endpoints
grade_1ghz_plan,lfu_top,flat timing at 1.000 ns,-89.8,-22135.6,11.6,,,,1a6e582,release 1.2's layouts flat at the 1 GHz constraints; 997 failing endpoints; partitions -6.0 to +10.8 ps from the top's clock mean
lfu_port_1ghz_spares,lfu_port_1ghz,detailed placement,,,,,,,29366da,spare hook on a copy of the grade's first detailed placement: 13 clusters and 286 cells at a reach of 25 um; 0 cells moved; 1 of 3327 endpoints beyond its reach; top's hook on release 1.2's placement: 51 clusters at 15 um
lfu_top_cts_spares,lfu_top,clock tree,44.1,0,15.0,,,3403,cc6380a,new base placement with its 220 spare cells removed; 266 clock buffers on clk against 367 and leaf slew 45.1 against 37.6 ps; 243 setup and 318 hold buffers against 0 and 376; flow estimate
worst_paths,lfu_port,signoff,51.7,0,8.7,,,,cc6380a,five worst setup paths at SS and hold at FF on the parasitics of sign-off: all port paths (scheduler request inputs, ingress and fence mask inputs)
worst_paths,lfu_top,signoff,101.4,0,9.0,,,,cc6380a,five worst setup at SS (fence sequencer hold-off add, credit ready input) and hold at FF (link_up, SRAM inputs, scan hops); hold 0.2 ps above sign-off by the reference register
lfu_top_1ghz_cts_spares,lfu_top_1ghz,clock tree,46.5,0,15.0,,,3382,9491947,grade placement with its 260 spare cells removed; 384 clock buffers on clk against 362 and leaf slew 37.5 against 37.8 ps; 0 setup and 337 hold buffers against 0 and 350; the tree follows how many spares stand (switching between 220 and 200) and not their sites or kinds; flow estimate
lfu_top_1ghz_cts_spares_final,lfu_top_1ghz,clock tree,33.0,0,15.1,,,,54e5220,final placement with its 420 spare cells and without them: 259 clock buffers on clk both; hold buffers 400 and 393; flow estimate
grade_1ghz_review,lfu_port_1ghz,review timing,50.8,0,10.9,,,,52a92b5,final partition alone in OpenSTA on sign-off's parasitics; free count +130.2 ps; reset gate +50.8 ps setup and +21.0 ps hold (flow's timer +11.4 and +1.2 ps); 2 of 3327 flops beyond a spare's reach
grade_1ghz_review,lfu_top_1ghz,review flat timing,38.4,0,12.1,,,,52a92b5,final top flat on the flow's parasitics; scheduler route 35 ps in and 48 ps out; strip route to u_port3 up to 222 ps; drop 1.463% VDD and 1.474% VSS at the 64x28 (signoff --only ir); 6 pins off release 1.2 on the earlier top and none on the final
lfu_port_1ghz_layout,lfu_port_1ghz,global route,-26.8,-26.8,,0,,,cc6380a,first layout; rst_n to ing_ready over budget (300 + 595 ps); stopped at the route judge
lfu_port_1ghz_layout,lfu_port_1ghz,signoff,51.3,0,7.6,0,0,2748,7088148,second layout with rst_n at 260 ps; whole sign-off outside the workspace passed all but record; drop 0.499% VDD
lfu_port_1ghz_layout,lfu_port_1ghz,signoff,50.8,0,10.9,0,0,2782,9c106d7,final layout with 286 spare cells; whole sign-off with --record; drop 0.29% and 0.39% with the denser M7 straps
lfu_top_1ghz_layout,lfu_top_1ghz,signoff,,,,19,0,3544,7088148,first top; straps at 10.88 um; drop 1.56% on VSS at u_port0 failed ir; flat +73.5 and +6.9 ps
lfu_top_1ghz_layout,lfu_top_1ghz,detailed route,52.5,0,15.0,1,0,3528,19e5876,second top; straps at half pitch; spares pitched for 33 um; flat +53.0 and +11.2 ps
lfu_top_1ghz_layout,lfu_top_1ghz,detailed route,31.8,0,15.0,4,0,3522,cbb3b23,third top; spares pitched for 24.5 um (20 clusters); six signal pins moved to M3 by the new VSS straps
lfu_top_1ghz_layout,lfu_top_1ghz,detailed route,39.6,0,15.1,18,0,,aeac3e2,final top; VSS straps off the half pitch keep all 660 signal pins; 21 clusters; flat +38.4 and +12.1 ps
worst_paths_1ghz,lfu_port_1ghz,signoff,50.8,0,11.2,,,,b307d6a,five worst setup at SS (reset gate, VOQ count updates) and hold at FF (ingress inputs) on sign-off's parasitics
worst_paths_1ghz,lfu_top_1ghz,signoff,47.2,0,7.5,,,,b307d6a,five worst setup at SS (credit merges' accumulation, crd0_ready) and hold at FF (link_up[26], purge counter scan hops); hold 0.1 ps under sign-off
release_1_3_clean,lfu_port,signoff,51.7,0,8.7,0,0,2771,cc92d57,make signoff from a clean clone of release 1.3 in 4843 s; SIGNOFF PASS with the recorded figures; own checks passed
release_1_3_clean,lfu_port_1ghz,signoff,50.8,0,10.9,0,0,2782,cc92d57,make signoff from a clean clone of release 1.3 in 4843 s; SIGNOFF PASS with the recorded figures; own checks passed
release_1_3_clean,lfu_top,signoff,101.4,0,8.8,30,0,3530,cc92d57,make signoff from a clean clone of release 1.3 in 4843 s; SIGNOFF PASS with the recorded figures; own checks passed
release_1_3_clean,lfu_top_eco,signoff,101.4,0,9.1,,0,3591,cc92d57,make signoff from a clean clone of release 1.3 in 4843 s; SIGNOFF PASS with the recorded figures; own checks passed
release_1_3_clean,lfu_top_fix,signoff,101.4,0,7.5,,0,3530,cc92d57,make signoff from a clean clone of release 1.3 in 4843 s; SIGNOFF PASS with the recorded figures; own checks passed
release_1_3_clean,lfu_top_eco_fix,signoff,101.4,0,8.4,,0,3591,cc92d57,make signoff from a clean clone of release 1.3 in 4843 s; SIGNOFF PASS with the recorded figures; own checks passed
release_1_3_clean,lfu_top_1ghz,signoff,47.2,0,7.6,18,0,3511,cc92d57,make signoff from a clean clone of release 1.3 in 4843 s; SIGNOFF PASS with the recorded figures; own checks passed
grade_1ghz_eco_plan,lfu_top_1ghz_eco,detailed route,38.4,0,22.7,,0,,36b4a5c,ECO script on the grade's final base in a trial folder at 549/502 ps; top share 166.1 and 167.9 ps; the frozen partition takes it (R = 175 ps)
grade_1ghz_eco_plan,lfu_top_1ghz_eco,detailed route,38.4,0,22.7,,0,,36b4a5c,trial with SLVT repeaters at 150 um: request 162.6 ps and response 181.2 ps; not taken
grade_1ghz_eco_plan,lfu_top_1ghz_eco,global route,28.2,0,30.5,,,,36b4a5c,trial with LVT repeaters every 100 um: 329 repeaters and request 177.2 ps at global route; not taken
grade_1ghz_eco_plan,lfu_top_1ghz_fix,detailed route,38.4,0,12.2,,0,,36b4a5c,release 1.2's late change script stopped on the grade's netlist; the grade's script uses four spares and moves six pins; equivalent; 14 compare points
lfu_top_1ghz_revisions,lfu_top_1ghz_eco,signoff,47.2,0,7.6,,0,3571,49f4fe7,interface ECO on the grade's final top: 231 cells added; SIGNOFF PASS with --record
lfu_top_1ghz_revisions,lfu_top_1ghz_fix,signoff,47.2,0,7.6,,0,3511,83b0478,late change in metal on the grade's base: 4 spares; SIGNOFF PASS with --record
lfu_top_1ghz_revisions,lfu_top_1ghz_eco_fix,signoff,47.2,0,7.0,,0,3571,83b0478,late change in metal on the grade's interface revision: 4 spares; SIGNOFF PASS with --record
release_1_4_clean,lfu_port,signoff,51.7,0,8.7,0,0,2771,f3caf86,make signoff from a clean clone in two parts (7206 s at 8530615 and 2190 s at f3caf86); SIGNOFF PASS with the recorded figures; own checks passed
release_1_4_clean,lfu_top,signoff,101.4,0,8.8,30,0,3530,f3caf86,make signoff from a clean clone in two parts (7206 s at 8530615 and 2190 s at f3caf86); SIGNOFF PASS with the recorded figures; own checks passed
release_1_4_clean,lfu_top_eco,signoff,101.4,0,9.1,,0,3591,f3caf86,make signoff from a clean clone in two parts (7206 s at 8530615 and 2190 s at f3caf86); SIGNOFF PASS with the recorded figures; own checks passed
release_1_4_clean,lfu_top_fix,signoff,101.4,0,7.5,,0,3530,f3caf86,make signoff from a clean clone in two parts (7206 s at 8530615 and 2190 s at f3caf86); SIGNOFF PASS with the recorded figures; own checks passed
release_1_4_clean,lfu_top_eco_fix,signoff,101.4,0,8.4,,0,3591,f3caf86,make signoff from a clean clone in two parts (7206 s at 8530615 and 2190 s at f3caf86); SIGNOFF PASS with the recorded figures; own checks passed
release_1_4_clean,lfu_port_1ghz,signoff,50.8,0,10.9,0,0,2782,f3caf86,make signoff from a clean clone in two parts (7206 s at 8530615 and 2190 s at f3caf86); SIGNOFF PASS with the recorded figures; own checks passed
release_1_4_clean,lfu_top_1ghz,signoff,47.2,0,7.6,18,0,3511,f3caf86,make signoff from a clean clone in two parts (7206 s at 8530615 and 2190 s at f3caf86); SIGNOFF PASS with the recorded figures; own checks passed
release_1_4_clean,lfu_top_1ghz_eco,signoff,47.2,0,7.6,,0,3571,f3caf86,make signoff from a clean clone in two parts (7206 s at 8530615 and 2190 s at f3caf86); SIGNOFF PASS with the recorded figures; own checks passed
release_1_4_clean,lfu_top_1ghz_fix,signoff,47.2,0,7.6,,0,3511,f3caf86,make signoff from a clean clone in two parts (7206 s at 8530615 and 2190 s at f3caf86); SIGNOFF PASS with the recorded figures; own checks passed
release_1_4_clean,lfu_top_1ghz_eco_fix,signoff,47.2,0,7.0,,0,3571,f3caf86,make signoff from a clean clone in two parts (7206 s at 8530615 and 2190 s at f3caf86); SIGNOFF PASS with the recorded figures; own checks passed
lfu_lp_plan,lfu_port,signoff,51.7,0,8.7,0,0,2771,a120a6d,base power ranked by cause; memory port clocks in idle cycles 20.7 mW of 42.6 a partition taken; the rest under 2 mW left
lfu_lp_release,lfu_port_lp,signoff,46.4,0,13.9,0,0,2791,b429300,ten memory clock gates; one BUFx4f RVT ahead of the clock root matches the base's insertion; 21.656 mW against 42.598
lfu_lp_release,lfu_top_lp,signoff,100.8,0,8.8,30,0,3530,b429300,base top's layout kept (own flow 44 edges and 1020 buffers; base placement 35 and 851); 100.661 mW against 184.418
release_1_5_clean,lfu_port_lp,signoff,46.4,0,13.9,0,0,2791,8d939ce,make signoff from a clean clone in one run (8387 s); SIGNOFF PASS for all twelve with the recorded figures; own checks passed
release_1_5_clean,lfu_top_lp,signoff,100.8,0,8.8,30,0,3530,8d939ce,make signoff from a clean clone in one run (8387 s); SIGNOFF PASS for all twelve with the recorded figures; own checks passed
q1_partition_check_derates,lfu_top,signoff timing,101.4,0,8.8,,,,afc6fe5,timing groups on partition views with derated checks; into a partition setup at SS +116.1 to +101.5 ps and hold at FF +19.4 to +11.9 ps
q1_partition_check_derates,lfu_top_eco,signoff timing,101.4,0,9.1,,,,afc6fe5,timing groups on partition views with derated checks; into a partition setup at SS +116.1 to +101.5 ps and hold at FF +19.7 to +12.2 ps
q1_partition_check_derates,lfu_top_fix,signoff timing,101.4,0,7.5,,,,afc6fe5,timing groups on partition views with derated checks; into a partition setup at SS +116.1 to +101.5 ps and hold at FF +18.0 to +10.5 ps
q1_partition_check_derates,lfu_top_eco_fix,signoff timing,101.4,0,8.4,,,,afc6fe5,timing groups on partition views with derated checks; into a partition setup at SS +116.1 to +101.5 ps and hold at FF +19.0 to +11.5 ps
q1_partition_check_derates,lfu_top_1ghz,signoff timing,47.2,0,7.6,,,,afc6fe5,timing groups on partition views with derated checks; into a partition setup at SS +101.2 to +84.7 ps and hold at FF +25.4 to +17.1 ps
q1_partition_check_derates,lfu_top_1ghz_eco,signoff timing,35.3,0,7.6,,,,afc6fe5,timing groups on partition views with derated checks; into a partition setup at SS +51.2 to +35.3 ps and hold at FF +25.4 to +17.1 ps
q1_partition_check_derates,lfu_top_1ghz_fix,signoff timing,47.2,0,7.6,,,,afc6fe5,timing groups on partition views with derated checks; into a partition setup at SS +102.8 to +86.3 ps and hold at FF +25.4 to +17.1 ps
q1_partition_check_derates,lfu_top_1ghz_eco_fix,signoff timing,37.2,0,7.0,,,,afc6fe5,timing groups on partition views with derated checks; into a partition setup at SS +53.0 to +37.2 ps and hold at FF +24.8 to +16.5 ps
q1_partition_check_derates,lfu_top_lp,signoff timing,95.2,0,8.8,,,,afc6fe5,timing groups on partition views with derated checks; into a partition setup at SS +111.2 to +95.2 ps and hold at FF +19.7 to +11.0 ps
lfu_top_lp_fix,lfu_top_lp_fix,signoff,100.8,0,7.5,,0,3530,8b5f649,late change by the base's script on lfu_top_lp's final layout; same 4 spares and 17 rerouted nets as lfu_top_fix; 29 checks pass and record has no row yet
lfu_top_lp_fix,lfu_top_lp_fix,signoff,95.2,0,7.5,,0,3530,29ac2e5,whole run with --record on the derated partition views; SIGNOFF PASS 30 checks
lfu_top_1tc_aims,lfu_top_1tc,detailed route,53.9,0,,4,0,2492,e571ba8,first layout's settings on the present partition views; 521 load and slew buffers against a floor of 98; six placement draws 4 to 21 edges
lfu_top_1tc_aims,lfu_top_1tc,detailed route,80.1,0,,6,0,2489,b21e0d6,drivers sized up one step before the repair after placement; 321 buffers against a floor of 95; six draws 1 to 12 edges
lfu_top_1tc_aims,lfu_top_1tc,detailed route,113.6,0,,1,0,2489,98641dc,purge counters held in the top of the east column in global placement and driver sizing; 340 buffers against 125; six draws 1 to 4 edges; wire +17%
lfu_1tc_layout,lfu_port_1tc,detailed route,20.7,0,,0,9,1655,2e9125b,first layout at 54.216 x 102.06 um; 9 faults at the east column's pins
lfu_1tc_layout,lfu_port_1tc,detailed route,20.7,0,,0,0,1655,7bc1b97,M5 kept off the track past the east column's pins
lfu_1tc_layout,lfu_top_1tc,detailed route,69.1,0,,11,70,2450,7bc1b97,first top; 70 V6 cut spacing faults at a VDD strap beside the 128x64
lfu_1tc_layout,lfu_port_1tc,clock tree,-91.0,,,,,1650,7bc1b97,budgets from global route estimates (870 720 430 ps); rst_n to ing_ready over the period
lfu_1tc_layout,lfu_port_1tc,clock tree,-21.1,,,,,1650,fa513af,reset budget 410 ps; rst_n to ing_ready 71 ps left
lfu_1tc_layout,lfu_port_1tc,signoff,59.0,0,12.2,0,0,1605,7fe5645,budgets 860 660 300 ps; SIGNOFF PASS; drop 0.49% on VDD
lfu_1tc_layout,lfu_top_1tc,detailed route,73.9,0,,4,0,2507,d7b4958,kept: driver sizing and the reset synchronizer with its inverter between the partitions; route shares 225.2 92.9 178.9 ps
release_1_6_clean,lfu_top_1tc_eco,signoff,86.5,0,11.9,,0,,2530aa0,make signoff from a clean clone exited 2 after 18439 s; SIGNOFF PASS for fourteen of sixteen with the recorded figures; lfu_top_lp and lfu_top_1ghz_fix sign-offs killed when memory ran out (a CI run shared the machine); own checks not run
apb_crossing_reset,lfu_port,signoff,51.7,0,8.7,,0,2771,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 28 checks; power 42.6 mW
apb_crossing_reset,lfu_top,signoff,111.1,0,7.9,30,0,3525,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 29 checks; power 184.5 mW
apb_crossing_reset,lfu_top_eco,signoff,104.0,0,8.4,,0,3586,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 30 checks; power 184.6 mW
apb_crossing_reset,lfu_top_fix,signoff,71.2,0,5.4,20,0,3511,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 30 checks; power 184.4 mW
apb_crossing_reset,lfu_top_eco_fix,signoff,71.1,0,5.6,,0,3571,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 30 checks; power 184.5 mW
apb_crossing_reset,lfu_port_1ghz,signoff,50.8,0,10.9,,0,2782,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 28 checks; power 50.0 mW
apb_crossing_reset,lfu_top_1ghz,signoff,110.8,0,9.8,15,0,3531,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 29 checks; power 216.3 mW
apb_crossing_reset,lfu_top_1ghz_eco,signoff,1.9,0,9.8,,0,3592,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 30 checks; power 216.4 mW
apb_crossing_reset,lfu_top_1ghz_fix,signoff,79.4,0,8.8,40,0,3543,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 30 checks; power 216.3 mW
apb_crossing_reset,lfu_top_1ghz_eco_fix,signoff,40.3,0,8.8,,0,3603,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 30 checks; power 216.4 mW
apb_crossing_reset,lfu_port_lp,signoff,46.4,0,13.9,,0,2791,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 28 checks; power 21.7 mW
apb_crossing_reset,lfu_top_lp,signoff,104.5,0,7.9,30,0,3525,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 29 checks; power 100.8 mW
apb_crossing_reset,lfu_top_lp_fix,signoff,71.2,0,5.4,20,0,3511,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 30 checks; power 100.6 mW
apb_crossing_reset,lfu_port_1tc,signoff,59.0,0,12.2,,0,1605,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 28 checks; power 20.6 mW
apb_crossing_reset,lfu_top_1tc,signoff,90.0,0,9.3,19,0,2476,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 29 checks; power 94.9 mW
apb_crossing_reset,lfu_top_1tc_eco,signoff,90.0,0,9.3,,0,2536,0eac293,whole run with --record on the layout of the repaired APB crossing; SIGNOFF PASS 30 checks; power 95.0 mW
