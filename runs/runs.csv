run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
grid_m8_stacks,uncommitted,floorplan (grid check failed),,,,,,
constant_clock_gates,uncommitted,global placement (ci-place failed),,,,,,
port_strips,uncommitted,placement (DPL-0017),,,,,,
abc_default_script,uncommitted,placement,-186.6,-219862,21.0,,,16762
abc_area_script,uncommitted,placement,-130.3,-161505,,,,
placement_one_round_gen5,uncommitted,placement,-64.8,-16226,21.1,,,17184
placement_one_round_gen4,uncommitted,placement,-64.8,-13824,21.1,,,17184
repair_rounds,uncommitted,placement,0.7,0,21.1,,,17189
placement_gen5,uncommitted,placement,0.2,0,20.6,,,17274
placement_gen4,uncommitted,placement,0.4,0,20.6,,,17274
place_985a8a2,985a8a2,placement (gen5/gen4/shift at SS; ideal clocks),-3.6,-3.6,19.1,,,17165
place_4b397ce,4b397ce,placement (gen5/gen4/shift at SS; ideal clocks),0.2,0,19.6,,,17311
tree_stock,uncommitted,clock tree (stock builder; pre-repair; gen5 SS),,,,,,
tree_split_gates,uncommitted,clock tree (roots moved; gates split at 16; clk_cfg and macro buffers; pre-repair),-652.6,,-12.3,,,
cts_repair_two_corners,uncommitted,clock tree repair (setup then hold with SS and FF in one session; DPL-0036 on 166 hold buffers),-28.2,-54.6,-122.7,,,
cts_setup_strips,uncommitted,clock tree setup repair (check_placement failed: 14 end caps joined a strip),-58.3,,,,,
full_pass_place,5256cc9,placement (gen5 SS; ideal clocks),0.6,0,19.8,,,17302
full_pass_tree_setup,1193a1e,clock tree and setup repair (gen5 SS; placement parasitics),-46.8,-2764.5,-125.6,,,18603
full_pass_hold_ff,799c965,hold repair at FF (5763 buffers; hold figure at FF),,,3.6,,,19023
full_pass_hold_ss,799c965,hold repair at SS and setup repair (gen5 SS; placement parasitics),-69.1,-2049.7,-7.8,,,19039
full_pass_grt_50,ed75526,global route (50 extra passes; repair_design stopped after 30 min),-1059.1,-338709.1,-190.8,180,,
full_pass_grt,7fcec21,global route (20 extra passes; no repair; gen5 SS on global-route parasitics),-867.6,-307462.7,-185.9,890,,19039
full_pass_final,3c6b962,final (extracted; gen5 SS; 4 DRT markers; signoff FAIL),61.4,0,-54.8,,4,19039
channel_base_grt,uncommitted,global route without tree (first pass placement; 10 passes),-292.1,-65959,,140,,
channel_wide_grt,uncommitted,global route without tree (21.6 um channel; 10 passes),-275.2,-72713,,86,,
channel_wide_routability_grt,uncommitted,global route without tree (21.6 um channel; routability-driven placement),-283.9,-58088,,110,,
grt_repair_no_tree,uncommitted,global-route repair before the tree (repair_design then repair_timing),-0.4,-0.9,,,,
grt_after_tree_wide,uncommitted,global route after the tree (21.6 um channel; old tree; 20 passes; repair stopped),-747.4,-261276,-280.8,1215,,
eco_first_pass,uncommitted,ECO on the first pass routed database (RSZ-0074; then signal 11 in addDirtyNet),-922.8,-333431,-167.8,,,
tree_one_tree,uncommitted,clock tree and hold repair (one tree; 21.6 um channel placement; gen5 SS),0.6,0,-9.6,,,
full_pass_final_spef,3c6b962,final (extracted SPEF read back; gen5 SS; flow/timing.tcl),-922.8,-333430.5,-167.8,,4,19039
grt_one_tree_wide,uncommitted,global route after the one-tree clock (21.6 um channel; earlier grid; repair then incremental route stopped after 23 min),-830.4,-454018,-293.2,544,,
clean_968561a,968561a,global route (RAMs north; present grid; stopped in the incremental route),-780.7,-205608,-162.2,3170,,
rams_south_grt,42375dc,global route and repair (RAMs on the register-file row; trial build),-141.7,-28480,-191.7,0,,
rams_south_final,42375dc,final (trial build of 42375dc with hold repair at FF on global-route parasitics; extracted; gen5 SS; 4 DRT markers),-792.5,-188436.2,-16.4,0,4,18872
clean_ab0438c_place,42375dc,placement (clean run; gen5 SS; ideal clocks),1.0,0,20.7,,,
clean_ab0438c_tree,42375dc,clock tree and hold repair at FF then SS (clean run; gen5 SS; placement parasitics),3.8,0,-11.0,,,
clean_ab0438c_grt,2236903,global route and setup repair (clean run; gen5 SS; global-route parasitics),-293.8,-37338.1,-103.4,17,,
clean_ab0438c_final,ab0438c,final (clean run; extracted; gen5 SS; 4 DRT markers; signoff FAIL 22 passed),-302.8,-41818.9,-122.0,,4,18451
clean_4519fb7_place,4519fb7,placement (uninterrupted clean run; gen5 SS; ideal clocks),1.0,0,20.4,,,
clean_4519fb7_tree,4519fb7,clock tree and hold repair at FF then SS (gen5 SS; placement parasitics),3.8,0,0.9,,,
clean_4519fb7_grt,4519fb7,global route and setup repair (gen5 SS; global-route parasitics; hold at FF -204.0),-159.2,-22157.5,-183.7,0,,
clean_4519fb7_final,4519fb7,final (extracted; gen5 SS; signoff OPEN with 22 passed),-176.1,-27250.3,-219.3,,4,18443
m6_trial_place,5ef3b20,placement (trial from the floorplan of clean_4519fb7; gen5 SS),1.1,0,20.8,,,
m6_trial_tree,5ef3b20,clock tree and hold repair at FF then SS (gen5 SS; placement parasitics),5.1,0,11.6,,,
m6_trial_grt,5ef3b20,global route and setup repair (gen5 SS; hold at FF 15.6 ps short; detailed route stopped for the next clean run),-50.4,-104.9,-7.6,0,,18494
scan_flop_sizing_grt,ac17751,setup repair with the scan flops allowed on the database of m6_trial_grt (one pass; gen5 SS),5.0,0,-7.6,0,,
clean_ac17751_place,ac17751,placement (uninterrupted clean run; gen5 SS; ideal clocks),0.8,0,20.8,,,
clean_ac17751_tree,ac17751,clock tree and hold repair at FF then SS (gen5 SS; placement parasitics),5.2,0,-9.1,,,
clean_ac17751_grt,ac17751,global route and setup repair (gen5 SS; global-route parasitics; hold at FF -5.7),-28.6,-28.6,-21.7,0,,18470
clean_ac17751_final,ac17751,final (extracted; gen5 SS; signoff 22 passed; FAIL only on three pending rows whose items now pass),-46.3,-310.1,-21.4,,4,18470
margin_trial_grt,uncommitted,global route with a 30 ps setup margin in its repair (trial from the 4_2_setup.odb of clean_ac17751; gen5 SS; hold at FF -2.2),9.8,0,-12.5,0,,18474
margin_trial_final,uncommitted,final of that trial (extracted; gen5 SS; 4 DRT markers),-31.5,-92.0,2.2,,4,18474
strip_rc_trial_grt,uncommitted,global route after repair with the port-strip fix and the fitted route RC (trial from the floorplan on clean_ac17751's netlist; gen5 SS; hold at FF -6.5),6.3,0,-0.6,0,,18441
clock_trial_grt,uncommitted,global route with clock-input buffers and the rebuilt trees (trial from clean_ac17751's placement; gen5 SS; insertion/skew clk_core 373.6/80.4 and pclk 343.0/90.1 ps; hold at FF -21.2),18.5,0,-3.8,0,,
hold_trial_grt,uncommitted,global route with hold in gen5 and shift per corner and the scan_en tree (trial from clean_ac17751's placement; gen5 SS; shift FF hold -4.3),5.3,0,2.6,0,,
eco_trial_final,uncommitted,ECO stage on clean_ac17751's routed database (signoff --only slack; gen5 SS; gen4 -0.1; hold met in gen5 and gen4; shift -45.9 at FF; 34 slew pins; 4 DRT markers),-1.8,,,,4,
clean_622645d_tree,622645d,clock tree and hold in gen5 and shift at FF then SS (gen5 SS; placement parasitics),5.1,0,18.6,,,
clean_622645d_grt,622645d,global route and setup repair then slew repair (gen5 SS; global-route parasitics; before the slew repair +17.0),6.8,0,-6.1,0,,
clean_622645d_route,622645d,detailed route before the ECO (extracted; signoff --only slack on its final database; hold -22.5 at FF; 24 slew pins at SS),-2.7,-2.7,-8.6,,0,
clean_622645d_final,ca72cd2,final after the ECO stage (resumed from the ECO; extracted; gen5 SS; signoff 23 passed; hold misses in shift only -4.1 at FF; router report of the ECO route 892 markers; sign-off drc lvs and routing pass),3.2,0,-4.1,,892,
clean_b10ae52_grt,b10ae52,global route and setup repair then slew repair (gen5 SS; global-route parasitics),19.0,0,1.1,0,,
clean_b10ae52_route,b10ae52,detailed route (stopped at iteration 9 after 66 minutes to free the cores; 43 markers; shorts on M6 beside the PIPE RX strip),,,,,43,
clock_slvt_grt,uncommitted,global route and setup repair then slew repair (gen5 SS; global-route parasitics; SLVT clock cells with the clk_core trunk split at the middle and split early buffers; from the placement of the clean run of b10ae52; 2 threads; FF hold -4.5 gen5 and -6.1 shift on scan inputs),17.8,0,1.6,0,,18514
clean_ef02e73_grt,ef02e73,global route and setup repair then slew repair (gen5 SS; global-route parasitics),12.5,0,6.3,0,,
clean_ef02e73_final,ef02e73,final after the ECO stage (uninterrupted; extracted; gen5 SS; signoff 24 passed; one endpoint misses setup; hold met in every mode and corner; ECO route 0 markers),-1.7,-1.7,4.8,,0,11619
vt_swap_ef02e73,7d1d3c9,ECO threshold-voltage session on the ECO database of clean_ef02e73 (extracted SPEF kept; 18 cells to SLVT; gen5 SS),18.2,0,16.1,,,
clean_403e3fa_final,403e3fa,final after the ECO stage (uninterrupted; SLVT clock tree; extracted; gen5 SS; signoff 24 passed; 14 endpoints miss setup; own clock check passes),-20.0,-167.0,3.8,,0,
vt_swap_403e3fa,7d1d3c9,ECO threshold-voltage session on the ECO database of clean_403e3fa (extracted SPEF kept; 86 cells to SLVT; gen5 SS; hold +3.8 at FF),18.3,0,3.8,,,
clean_22cc6c6_grt,22cc6c6,global route and setup repair then slew repair (gen5 SS; global-route parasitics),15.5,0,5.2,0,,
clean_22cc6c6_final,22cc6c6,release run: final after the ECO and its threshold-voltage session (uninterrupted; extracted; signoff 26 passed; failed electrical only: 3 slew pins at SS 0.344 ns),11.9,0,4.9,,0,11662
clean_3004225_eco,3004225,ECO route of the SLVT-tree run (DRT-1231 twice; stopped in the third attempt to free the cores),,,,,,
slew_swap_22cc6c6,4248132,last ECO session with slew driver swaps on the ECO database of clean_22cc6c6 then final and signoff --only slack and electrical (0 slew pins; electrical fails only on the stale pending row),11.9,0,4.9,,,
clean_fcd1f8a_eco,fcd1f8a,ECO setup session (LVT tree; stopped with GRT-0703 in repair after a buffer-removal route merge),12.7,0,,,,
clean_20c04b3_eco,20c04b3,ECO route of the SLVT-tree run (DRT-1231 then a same-session retry ending at 1851 markers; stopped by hand),-16.1,-46.7,19.0,,1851,
eco_route_trial_20c04b3,2299cf4,ECO setup session and route steps in sessions of their own on the hold database of clean_20c04b3 (attempt 2 after DRT-1231 reached 0 markers),-16.1,-46.7,19.0,,0,
clean_00df04c_grt,00df04c,global route and setup repair then slew repair (gen5 SS; global-route parasitics; LVT tree),16.1,0,1.2,0,,
clean_00df04c_final,00df04c,final after the ECO and its threshold-voltage session (uninterrupted; extracted; signoff PASS 27 passed; own clock check fails: clk_core skew 83.4 ps at SS),16.4,0,5.2,,0,11626
clean_2299cf4_grt,2299cf4,global route and setup repair then slew repair (gen5 SS; global-route parasitics; SLVT tree),17.1,0,9.4,0,,
clean_2299cf4_final,2299cf4,release run 1.1: final after the ECO (route attempt 2 in its own session) and its threshold-voltage session (uninterrupted; extracted; signoff PASS 27 passed),14.0,0,3.95,,0,11618
final_summary_2299cf4,2736902,flow/final.tcl with the SDC after the SPEF on the ECO database of clean_2299cf4 (DEF and netlist unchanged; summary equals timing-final's),14.0,0,19.1,,,
clean_3d0ce2a,3d0ce2a,detailed route (stopped by hand; the flush proof was rewritten after it started),,,,,,
clean_d095996_grt,d095996,global route and setup repair then slew repair (gen5 SS; global-route parasitics),11.2,0,10.3,0,,
clean_d095996_eco,d095996,ECO and its threshold-voltage session (SPEFs with 693 scan-enable names shared by a buffer and its net; 23 slew violators; stopped at the hand-off views),12.3,0,17.7,,0,
clean_4823a4b_grt,4823a4b,global route and setup repair then slew repair (gen5 SS; global-route parasitics),8.9,0,10.3,0,,
clean_4823a4b_final,4823a4b,final after the ECO (route attempt 2) and its threshold-voltage session (uninterrupted; extracted; signoff FAIL 26 passed: electrical 15 slew pins at FF and 4 at TT),7.8,0,5.2,,0,11577
clean_c74442b_grt,c74442b,global route and setup repair then slew repair (gen5 SS; global-route parasitics),-12.1,-12.1,9.0,0,,
clean_c74442b_route,c74442b,detailed route (16 markers after 24 iterations; stopped by hand in the ECO route),,,,,16,
eco_trial_c55f57d,c55f57d,ECO of c55f57d to sign-off on the routed database of clean_4823a4b (not a clean run; checkout RTL newer than the layout's; signoff FAIL 25 passed: rtl and electrical 4 slew pins at FF),10.4,0,,,0,
clean_c55f57d_route,c55f57d,detailed route (134 markers from the 9th iteration; stopped by hand in the 15th),,,,,134,
clean_934d9db_grt,934d9db,global route and setup repair then slew repair (gen5 SS; global-route parasitics),-2.7,-2.7,9.1,0,,
clean_934d9db_route,934d9db,detailed route (0 markers after 7 iterations); stopped by hand in the third ECO route attempt (FF slew 91 violators after the ECO's FF repair),,,,,0,
clean_b65a6be_grt,b65a6be,global route and setup repair then slew repair (gen5 SS; global-route parasitics),-5.6,-5.6,10.2,0,,
clean_b65a6be_final,b65a6be,final after the ECO (route attempt 1) and its threshold-voltage session (uninterrupted; extracted; signoff FAIL 25 passed: slack -0.51 ps at SS on fab_tx_ready and electrical on the stale slew row at FF),-0.5,-0.5,4.7,,0,11572
clean_7062557,7062557,stopped by hand 10 minutes in (its checkout held the stale slew row at FF),,,,,,
clean_6f6178e_grt,6f6178e,global route and setup repair then slew repair (gen5 SS; global-route parasitics),7.8,0,8.4,0,,
clean_6f6178e_route,6f6178e,detailed route (0 markers after 7 iterations),,,,,0,
clean_6f6178e_final,6f6178e,final after the ECO (route attempt 2) and its threshold-voltage session (uninterrupted; extracted; signoff PASS 27 passed; release 1.2),13.6,0,0.9,,0,11572
eco_test_d0e8212,d0e8212,ECO with the 8 ps hold margin and the recheck round on the routed database of clean_6f6178e (own timing on the final SPEF; no sign-off),14.2,0,8.0,,0,11580
clean_d0e8212_grt,d0e8212,global route and setup repair then slew repair (gen5 SS; global-route parasitics),9.6,0,10.2,0,,
clean_d0e8212_route,d0e8212,detailed route (0 markers after 7 iterations),,,,,0,
clean_d0e8212_final,d0e8212,final after the ECO with the recheck round and its threshold-voltage session (uninterrupted; extracted; signoff PASS 27 passed; release 1.3),13.7,0,8.0,,0,11575
equiv_b396d0a,b396d0a,tests/equiv/run.sh on a fresh clone (17 proofs pass; 22 cases fail as they must; 19 minutes),,,,,,
grid_estimate_d0e8212,3f30af9,own analyze_power_grid on the routed database of clean_d0e8212 with its grid rebuilt (VDD 2.08 -> 1.41%; VSS 1.25 -> 1.04% with M5 pairs every 2.7 um; sign-off's instance power; no sign-off),,,,,,
equiv_02bdd08,02bdd08,tests/equiv/run.sh on a fresh clone (27 proofs pass; 29 cases fail as they must; 26 minutes),,,,,,
fixcheck_b06cc5b,b06cc5b,signoff run --only design bench mutants coverage on the replay fix (design 14 of 14; bench 18 of 18; lines 99.4% and branches 98.7%; mutants 26 of 30 and 20 of 20 with the same four survivors),,,,,,
clean_3f30af9_grt,3f30af9,global route and setup repair then slew repair (gen5 SS; global-route parasitics; M5 straps every 2.7 um),1.1,0,8.6,0,,
clean_3f30af9_route,3f30af9,detailed route (0 markers after 7 iterations),,,,,0,
clean_3f30af9_final,3f30af9,final after the ECO (route attempt 3 from the guides after two DRT-1231 stops) and the recheck round (uninterrupted; extracted; signoff PASS 27 passed; IR 1.44% and 1.06%; release 1.4),11.8,0,8.0,,0,11582
views_cases_2c312d9,2c312d9,tests/cases/views_cases.sh with the reworked reference_pin_stale case on the hand-off views of clean_3f30af9 (7 of 7 bad views caught),,,,,,
ci_74800b4,74800b4,.ci/run from a fresh clone with an empty HOME (all steps passed; 982 s on 7 cores),,,,,,
ci_64237f8,64237f8,.ci/run from a fresh clone with an empty HOME (all steps passed; 946 s on 7 cores),,,,,,
equiv_bd759c8,bd759c8,tests/equiv/run.sh on a fresh clone (28 proofs pass; 29 cases fail as they must; 23 minutes),,,,,,
ci_9ce5cd9,9ce5cd9,.ci/run from a fresh clone with an empty HOME (all steps passed; 957 s on 8 cores),,,,,,
clean_1d432fe_grt,1d432fe,global route and setup repair then slew repair (gen5 SS; global-route parasitics),12.0,0,11.0,0,,
clean_1d432fe_route,1d432fe,detailed route (0 markers after 8 iterations),,,,,0,
clean_1d432fe_final,1d432fe,final after the ECO (route attempt 2 after one DRT-1231 stop) and the recheck round (uninterrupted; extracted; signoff PASS 27 passed; own clock check fails on pclk skew 81.6 ps at SS; release 1.5),8.7,0,8.1,,0,11550
equiv_01e80a5,01e80a5,tests/equiv/run.sh on a fresh clone (34 proofs pass; 40 cases fail as they must; 26 minutes),,,,,,
ci_04c8ecd,04c8ecd,.ci/run from a fresh clone of the release 1.5 commit with an empty HOME (all steps passed; 1097 s on 8 cores),,,,,,
equiv_1661435,1661435,tests/equiv/run.sh on a fresh clone (39 proofs pass; 45 cases fail as they must; 32 minutes),,,,,,
equiv_c42d9e3,c42d9e3,tests/equiv/run.sh on a fresh clone (43 proofs pass; 49 cases fail as they must; 38 minutes),,,,,,
clocks_stages_1d432fe,1d432fe,scripts/check_clocks.tcl at gen5 SS on 4_cts and 5_1_grt of clean_1d432fe and 4_cts of clean_3f30af9 (pclk skew 76.7 and 83.5 ps against 40.5 ps),,,,,,
equiv_fdee346,fdee346,tests/equiv/run.sh on a fresh clone (52 proofs pass; 51 cases fail as they must; 39 minutes),,,,,,
ci_e327f69,e327f69,.ci/run from a fresh clone with an empty HOME (all steps passed; 1085 s on 8 cores),,,,,,
pclk_trunk_4,uncommitted,5_1_grt from the placement of clean_1d432fe with an own pclk trunk of four taps (pclk skew 61.6 ps at 4_cts and 64.6 ps at grt),17.0,0.0,,0,,
pclk_trunk_2_4,uncommitted,5_1_grt from the placement of clean_1d432fe with an own pclk trunk of two halves of four taps (pclk skew 79.5 ps at 4_cts and 94.6 ps at grt),14.8,0.0,,0,,
repeat_a,uncommitted,5_1_grt from the floorplan of the clean run of 00c959f with the strip groups sorted by name (every database byte-identical to repeat_b),12.6,0.0,11.1,0,,
repeat_b,uncommitted,5_1_grt as repeat_a on one core (every database byte-identical to repeat_a),12.6,0.0,11.1,0,,
clean_00c959f_grt,00c959f,global route and setup repair then slew repair (gen5 SS; global-route parasitics; own pclk trunk),13.2,0,11.8,0,,
clean_00c959f_route,00c959f,detailed route (0 markers after 7 iterations),,,,,0,
clean_00c959f_final,00c959f,final after the ECO (route attempt 3 from the guides after two DRT-1231 stops) and the recheck round (recheck route attempt 2 after one stop) (uninterrupted; extracted; signoff PASS 27 passed; own clock check passes with pclk skew 66.2 ps at SS; release 1.6),14.5,0,5.1,,0,11557
ci_00c959f,00c959f,.ci/run from a fresh clone with an empty HOME (all steps passed; 1278 s on 3 cores),,,,,,
equiv_b884ddd,b884ddd,tests/equiv/run.sh on a fresh clone (69 proofs pass; 56 cases fail as they must; 57 minutes on one core),,,,,,
ci_b884ddd,b884ddd,.ci/run from a fresh clone with an empty HOME (all steps passed; 1283 s on 6 cores),,,,,,
ci_924f3e8,924f3e8,.ci/run from a fresh clone of main after release 1.6 with an empty HOME (all steps passed; 1409 s on 8 cores; every step 12 to 41% longer than in ci_e327f69),,,,,,
ci_0d4d4c0,0d4d4c0,.ci/run from a fresh clone with an empty HOME (all steps passed; 1408 s on 8 cores; the RTL checks alone took 265 s against 210 s in ci_e327f69 with unchanged RTL and bench),,,,,,
ci_3c86e3d,3c86e3d,.ci/run from a fresh clone with an empty HOME (all steps passed; 1025 s on 7 cores; RTL checks beside the flow to placement on 2 cores and the early sign-off beside the floorplan check),,,,,,
ci_6788324,6788324,.ci/run from a fresh clone of the release 1.7 design with the CI steps side by side and an empty HOME (all steps passed; 1070 s on 3 cores),,,,,,
clean_f140a1f_grt,f140a1f,global route and setup repair then slew repair (gen5 SS; global-route parasitics; databases from 3_1_global to 5_1_grt byte-identical to repeat_a and repeat_b),12.6,0,11.1,0,,
clean_f140a1f_route,f140a1f,detailed route (0 markers after 8 iterations),,,,,0,
clean_f140a1f_final,f140a1f,final after the ECO (route attempt 1 clean) and the recheck round (recheck route attempt 1 clean) (uninterrupted; extracted; signoff PASS 27 passed; own clock check passes with pclk skew 66.4 ps at SS; release 1.7),8.0,0,8.0,,0,11554
fn_4eef966,4eef966,"signoff run --only design,bench,mutants,coverage on the first version of the tx_gen fix (design, bench and coverage pass; mutants 25 of 30, tx_gen.sv:696 survives)",,,,,,
grt_4eef966,4eef966,global route of the first version of the tx_gen fix (8 threads; no overflow),16.3,0.0,9.8,0,,
equiv_7d3e907,7d3e907,"tests/equiv/run.sh on a fresh clone (79 proofs pass; tx_gen_start_room, tx_gen_start_room_rollback_starts and tx_gen_stream_rows_end fail their induction steps; 69 cases fail as they must; 62 minutes on one core)",,,,,,
fn_7d3e907,7d3e907,"signoff run --only design,bench,mutants,coverage with the tx_gen fix (design, bench and coverage pass; mutants 25 of 30, tx_gen.sv:696 survives)",,,,,,
grt_7d3e907,7d3e907,global route with the tx_gen fix (8 threads on cores 8 to 10; no overflow; worst path fab_tx_start_dw[1] to fab_tx_ready),6.3,0.0,-0.1,0,,
ci_599ef04,599ef04,".ci/run from a fresh clone of main with the tx_gen fix and an empty HOME (all steps passed, mutants open on the tool row; 1081 s on 4 cores)",,,,,,
equiv_c0f10e8,c0f10e8,tests/equiv/run.sh on a fresh clone of main with the tx_gen fix (83 proofs pass; 71 cases fail as they must; 80 minutes on one core),,,,,,
ci_4669f14,4669f14,.ci/run from a fresh clone of the release 1.7 commit with an empty HOME (all steps passed; 1038 s on 8 cores),,,,,,
ci_47f1283,47f1283,".ci/run from a fresh clone of main after the release 1.7 merge with an empty HOME (all steps passed, mutants open on the tool row; 1059 s on 6 cores)",,,,,,
ci_dc00e1d,dc00e1d,".ci/run from a fresh clone of main at the end of the session with an empty HOME (all steps passed, mutants open on the tool row; 1153 s on 8 cores)",,,,,,
grt_dllp_trial,98030c6,"global route of main with the dllp and regs repairs, before the egress repair (8 threads)",15.5,0.0,7.3,0,,18627
grt_eg_trial,uncommitted,"global route of main with the egress repair before its last changes (8 threads on 4 cores)",2.1,0.0,10.2,0,,19100
equiv_058ff6b,058ff6b,"tests/equiv/run.sh with JOBS=3 on a checkout of main with the dllp repairs (83 proofs pass; 71 cases fail as they must; 27 minutes on 3 cores)",,,,,,
sweep_b6be1de,b6be1de,"scripts/same_rate_sweep.sh of c5257f3 with --parts isolated,quiet,dllp,late on the RTL of b6be1de, seeds 1 and 2 (isolated 24/21 and 11/17 dry; back to back 1/1 and 0/1 at Gen5, 0 at Gen4; late 1,745/1,685 and 2,337/2,313 dry; 4 cores)",,,,,,
sweep_98030c6,98030c6,"scripts/same_rate_sweep.sh of c5257f3 with --parts quiet,dllp on the RTL of 98030c6, before the egress repair (back to back with DLLPs: 261 and 278 of 4,000 dry at Gen5, 0 at Gen4)",,,,,,
ci_0fc51e7,0fc51e7,".ci/run from a fresh clone with an empty HOME (failed: design check, 14 bench runs where the sign-off command takes 12; floorplan check, start utilization 54.2%; mutants open on the tool row, 25 of 30; 4 cores)",,,,,,
clean_b6be1de,b6be1de,"make signoff on a clean checkout, stopped by hand in global route when the egress repair changed again (8 threads on 7 cores)",,,,,,
ci_e4d63b2,e4d63b2,".ci/run from a fresh clone with an empty HOME (all steps passed; floorplan utilization open on its pending row; mutants open on the tool row, 25 of 30; 1164 s on 7 cores)",,,,,,
equiv_d7c399c,d7c399c,"tests/equiv/run.sh with JOBS=4 on the mutant proof branch of e4d63b2 (87 proofs pass; 76 cases fail as they must; 37 minutes on 4 cores shared with a layout run; four proofs over five minutes)",,,,,,
clean_63f2ad3_grt,63f2ad3,"global route in make signoff on a clean checkout of 63f2ad3, after slew repair (8 threads); the run went on into detailed route",-7.7,-7.7,4.6,0,,19079
ci_260e584,260e584,".ci/run from a fresh clone with an empty HOME (all steps passed; floorplan utilization open on its pending row; mutants open on the tool row, 25 of 30; 1167 s on 7 cores)",,,,,,
clean_63f2ad3_route,63f2ad3,"detailed route in make signoff on a clean checkout of 63f2ad3 (0 violations after 10 iterations, 52 minutes on 8 threads); the ECO found hold -14.9 ps at FF in gen5 on extracted parasitics and the run went on into the ECO",,,,,0,
clean_63f2ad3_eco,63f2ad3,"ECO in make signoff on a clean checkout of 63f2ad3: on extracted routed parasitics setup -15.6 ps (tns -47.1) at SS in gen5 before its setup session (after the hold sessions), hold at FF -14.9 ps in gen5 (+6.1 after 325 cells) and -2.3 ps in shift (+8.0 after 64); ECO route attempt 1 stopped with DRT-1231 at u_tx_gen.ent_data[684]/D, attempt 2 at u_replay.w_kind[13]/SE; attempt 3 (from the guides), started in the next session with the recipe's command line on the route input that attempt 2 wrote, 0 violations after 20 iterations in 70 minutes, setup +0.4 ps estimated",-15.6,-47.1,-14.9,,0,
ci_bace068,bace068,".ci/run from a fresh clone with an empty HOME (all steps passed; floorplan utilization open on its pending row; mutants open on the tool row, 25 of 30; 1102 s on 7 cores)",,,,,,
sta_63f2ad3_routed,63f2ad3,"flow/timing.tcl (STAGE=final, gen5, SS) on the detailed-routed database of clean_63f2ad3 (5_2_route.odb) with its extracted SPEF, before the ECO: worst u_tx_fifo.g_rf[2].u_rf.wdata[9] (-8.5 ps, an AO21x1 driving 19 fF), the clock gate enables of u_tx_gen.u_run_gate (-6.9 ps, 23 levels), u_replay.next_pos_q[1] (-4.7 ps); fab_tx_ready +6.7 ps, pclk +4.6 ps (u_pipe_tx.read_wait[1])",-8.5,-50.2,4.0,,,
synth_cone_526961d,526961d,"flow synthesis of 526961d against 63f2ad3, measured with OpenSTA at SS RVT (ideal clock, no wires, 400 ps input delay, 2 fF output load): fab_tx_ready/D arrives at 754.5 ps through 8 gates against 844.0 ps through 15; 69,071 cells against 69,180; with a stale flop name in synth_delay_cones synthesis stops with 'no logic cone'",,,,,,
clean_526961d_grt,526961d,"global route in make signoff on a clean checkout of 526961d (the fab_tx_ready cone mapped for delay; 8 threads); -196.7 ps (tns -17,967) before the setup repair, -81.0 after it, -27.6 after the slew repair; worst the enables of the cloned clock gates of u_tx_gen.g_row_dw[5] (35 levels from u_replay.state) and u_tx_fifo.u_wr_gate; fab_tx_ready -7.4 ps (8 gates, 8 buffers, two of them hold buffers on the stem of fab_tx_end[1]); no overflow; stopped by hand in detailed route and the change reverted (b145a9a)",-27.6,-245.8,-6.3,0,,19032
clean_63f2ad3_final,63f2ad3,"make signoff of 63f2ad3 taken on after the ECO route: recheck at FF gen5 hold -21.0 to +8.0 ps (16 cells), shift -15.9 to +8.0 ps (6 cells); recheck route attempt 1 stopped with DRT-1231 at u_rx_check.d1_data[42]/SE, attempt 2 0 violations after 4 iterations; threshold-voltage session -13.2 to -0.6 ps (1 cell); final setup -0.6 ps at SS in gen5 (fab_tx_ready, capture flop RVT) and pclk +0.4 ps (u_pipe_tx.read_wait[1], launched at a register file); stopped by hand in its sign-off run after ten checks passed",-0.6,-0.6,24.7,,0,
own_9235ad6,9235ad6,"the RTL-only scripts of make signoff on a checkout of main at 9235ad6 (same RTL as 63f2ad3), 7 cores: four_state passes, rate-change pulse on RTL 0.5000 ns, one-slot bench passes (0 of 1,419 whole TLPs dry, fill 71.04%), same-rate sweep fails as listed (24, 21, 11, 17 isolated TLPs dry; back to back at Gen5, 1 of 4,000 at each seed with DLLPs due, 0 and 1 without, none at Gen4), its cases pass, tests/equiv/run.sh passes (87 proofs pass, 76 cases fail as they must, 25 minutes with 7 at once; tx_gen_stream_runs 1,075 s, tx_fifo_edb_visible 678 s, pipe_tx_stream 413 s, tx_gen_start_room_rollback_history 383 s), flush_dip and four_state cases pass",,,,,,
resumed_c6c07db_final,c6c07db,"make signoff on a checkout of c6c07db from the databases of clean_63f2ad3 up to 5_3_8_vt (inputs to that stage the same in content, file dates set back; 8 threads on cores 8 to 14): stage 5_3_9_flop swapped 9 cells to SLVT (fab_tx_ready and eight cells of u_pipe_tx.read_wait[1]), setup -0.6 to +9.4 ps at SS in gen5, hold at FF 8.0 ps in gen5 and shift; sign-off: setup +9.4 ps at SS in gen5 and gen4, hold +8.0 ps at FF, output setup +27.7 ps, slew 0.3075 ns, IR 1.45%/1.06%, power 177.9 mW, 0 routing violations, 0 DRC; mutants open on the tool row (25 of 30)",9.4,0.0,8.0,0,0,12130
signoff_c6c07db,c6c07db,"signoff run without --record on the final database of resumed_c6c07db, its own out folder, cores 0 to 7: every check passed but mutants (open, tool row) and record (cell area, synthesized cells, timed endpoints and wire length moved beyond 2% from the figures recorded at release 1.7; the run's make signoff records them)",9.4,0.0,8.0,,0,12130
own_layout_c6c07db,c6c07db,"the layout scripts of make signoff run by hand on the final database of resumed_c6c07db, cores 0 to 7: check_clocks passes in gen5 and gen4 at SS, TT and FF (SS gen5 insertion clk_core 297.1, pclk 258.9, clk_cfg 289.2 ps, skew 63.1, 41.2, 21.6 ps), check_shares passes (SLVT 9.5%, 8,013 of 84,683; utilization 54.2% at the start, 64.1% placed), scan_shift passes (16 chains), rate-change pulse without delays 0.5000 ns, with SDF at SS fails (1,378 phases short, shortest 0.4965 ns)",,,,,,
ci_c6c07db,c6c07db,".ci/run from a fresh clone with an empty HOME (all steps passed; floorplan utilization open on its pending row; mutants open on the tool row, 25 of 30; 1097 s on 6 cores)",,,,,,
mutants_c6c07db,c6c07db,"signoff 1.6d run --only mutants -j 4 on the RTL of c6c07db (cores 0 to 3, 307 s): 25 of 30 caught over all modules (0 proved equivalent, 13 set aside by rule and redrawn), survivors pipe_tx.sv:256, tx_mux.sv:284, rx_fifo.sv:64, rx_check.sv:200 and tx_gen.sv:768, as before; open on the tool row",,,,,,
ci_477fae4,477fae4,".ci/run from a fresh clone with an empty HOME (all steps passed; floorplan utilization open on its pending row; mutants open on the tool row, 25 of 30; 1139 s on 6 cores)",,,,,,
clean_c6c07db_grt,c6c07db,"global route in make signoff on a fresh clone of c6c07db, after slew repair (8 threads on cores 7 to 14, 14:52 to 15:50 UTC); the same figures and paths as clean_63f2ad3_grt (fab_tx_ready -7.7 ps, 15 levels; u_pipe_tx.read_wait[1] +9.5 ps); the run went on into detailed route",-7.7,-7.7,4.6,0,,19079
clean_c6c07db_route,c6c07db,"detailed route in make signoff on a fresh clone of c6c07db (0 violations after 10 iterations, 52 minutes on 8 threads; the ECO hold sessions then read hold -14.9 to +6.1 ps at FF in gen5 with 325 cells and -2.3 to +8.0 ps in shift with 64, as in clean_63f2ad3_eco)",,,,,0,
drt1231_c6c07db,c6c07db,"pin_access (4 threads, 644 s) on 5_3_eco_edit.odb of clean_c6c07db, the ECO route input: D, SE, SI, CLK and QN of u_tx_gen.ent_data[684] and u_replay.w_kind[13] each have one preferred access point, and their nets all have wires; the ECO route attempts of that run stopped at these pins in their second iteration",,,,,,
clean_c6c07db_eco,c6c07db,"ECO in make signoff on a fresh clone of c6c07db: hold at FF -14.9 to +6.1 ps in gen5 (325 cells) and -2.3 to +8.0 ps in shift (64), setup -28.0 ps (tns -67.5) at SS before the route; route attempt 1 stopped with DRT-1231 at u_tx_gen.ent_data[684]/D after 20 minutes, attempt 2 at u_replay.w_kind[13]/SE after 24, attempt 3 from the guides 0 violations in 79 minutes, setup +0.4 ps estimated; recheck at FF gen5 -21.0 to +8.0 ps (16 cells), shift -15.9 to +8.0 ps (6 cells): every figure as in clean_63f2ad3_eco and clean_63f2ad3_final",0.4,0.0,11.0,,0,
clean_c6c07db_final,c6c07db,"make signoff on a fresh clone of c6c07db, final database (8 threads on cores 7 to 14, 14:52 UTC to 19:50): recheck route attempt 1 stopped with DRT-1231 at u_rx_check.d1_data[42]/SE, attempt 2 clean; threshold-voltage session -13.2 to -0.6 ps (1 cell); stage 5_3_9_flop swapped 9 cells to SLVT, -0.6 to +9.4 ps at SS in gen5, hold at FF 8.0 ps in gen5 and shift; final setup +9.4 ps (u_tx_fifo.u_wr_gate.u_icg_clone35/ENA), pclk +27.7 ps, the same as resumed_c6c07db_final",9.4,0.0,24.7,,0,
own_layout_clean_c6c07db,c6c07db,"the layout scripts of make signoff run by hand on the final database of clean_c6c07db while its sign-off ran (cores 0 to 6): check_clocks passes in gen5 and gen4 at SS, TT and FF (SS gen5 insertion clk_core 297.1, pclk 258.9, clk_cfg 289.2 ps, skew 63.1, 41.2, 21.6 ps), check_shares passes (SLVT 9.5%, 8,013 of 84,683; utilization 54.2% at the start, 64.1% placed), scan_shift passes (16 chains), rate-change pulse without delays 0.5000 ns, with SDF at SS fails (1,378 phases short, shortest 0.4965 ns): the same as own_layout_c6c07db",,,,,,
own_rest_clean_c6c07db,c6c07db,"the other own scripts of make signoff run by hand on clean_c6c07db while its sign-off ran (cores 0 to 6): check_views passes (19 sessions), views_cases catches 8 of 8 bad views, scan_shift_cases, rate_change_pulse_cases, four_state (30 control outputs known), four_state_cases, flush_dip and check_cases pass",,,,,,
clean_c6c07db_signoff,c6c07db,"signoff run --record -j 8 in make signoff of clean_c6c07db (20:15 to 20:57 UTC): SIGNOFF OPEN chert_dll (not signed off): 26 passed; open: mutants (25 of 30, the same five survivors; 20 of 20 in control logic); setup +9.4 ps at SS, hold +8.0 ps at FF, IR 1.45% VDD and 1.06% VSS, 0 DRC, 0 routing violations; the 16 recorded figures equal those of resumed_c6c07db; release 1.8",9.4,0.0,8.0,,0,12130
ci_ee71bec,ee71bec,".ci/run from a fresh clone of the release 1.8 commit with an empty HOME (all steps passed; floorplan utilization open on its pending row; mutants open on the tool row, 25 of 30; 1173 s on 7 cores beside the own-script pass of clean_c6c07db)",,,,,,
own_make_clean_c6c07db,c6c07db,"the serial pass of make signoff over its own scripts in clean_c6c07db, read at 21:41 UTC while it ran on: clocks, shares and scan shift pass, rate-change pulse with SDF fails (listed), four_state passes, pulse on RTL 0.5000 ns, one-slot bench passes (0 of 1,419 whole TLPs dry, fill 71.04%), same-rate sweep fails as listed (24, 21, 11 and 17 dry TLPs, worst judged beat 12.435 and 20.445 ns), its cases and check_cases pass; tests/equiv/run.sh with 8 jobs: 87 proofs pass and 76 cases fail as they must in about 25 minutes; flush_dip, views (19 sessions) and views_cases pass; then the scan-shift, four-state and pulse bad cases pass; make signoff ended at 22:07 UTC with exit status 2, failed: rate_change_pulse_sdf and same_rate_sweep only",,,,,,
grid_c6c07db,9a0a13c,"IR trial outside the flow: the power grid of the signed-off layout of clean_c6c07db rebuilt with the floorplan's PDN commands and solved as the sign-off's ir check does, with its instance powers: as built 10.1 mV (1.45%) at u_tx_fifo.g_rf[0]; denser M6 over the register files 11.3 mV (1.61%); wider M7 over the register files 10.07 mV (1.44%); M8 pairs every 5.4 um 7.7 mV (1.10%); both 7.2 mV (1.03%); the M8 pitch was taken",,,,,,
arcs_c6c07db,cb0c2a1,"delay arcs at SS on the final database and SPEF of clean_c6c07db with the pclk mux cells swapped in place: fall minus rise of port buffer, branch gate and OR2 on the Gen5 branch 1.07 + 0.26 + 2.19 = 3.5 ps with SLVT gates (the measured 0.4965 ns low phase), 1.07 - 0.54 + 1.56 = 2.1 ps with RVT gates; OR2x4, OR2x6 and LVT or RVT OR2 are worse; the RVT gates were taken",,,,,,
synth_abc,cb0c2a1,"synthesis trials of the flow's ABC steps on the RTL with both hold and UpdateFC repairs: buffering at fanout 10 (before) 4,009 buffers; no buffering 65,085 cells, 15,508 um2 at SS; fanout 32, 67,259 cells, 1,991 buffers, 15,691 um2; fanout 20, 2,406 buffers, 15,716 um2",,,,,,15691
trial_cb0c2a1,cb0c2a1,"make global_route on cb0c2a1 (ABC without buffering, 7 threads on cores 0, 1 and 10 to 14): floorplan start utilization 53.4%; global placement diverged (GPL-0307) after its timing-driven repair had added 748 um2 of buffers in the first iteration; ABC's buffering was kept with a fanout limit of 32",,,,,,
sweep_515ae74,515ae74,"scripts/same_rate_sweep.sh on the RTL of 068bafe with the testbench of 515ae74 (cores 0 to 2): isolated TLPs no judged beat over the bound (worst 12.175/12.185 ns at Gen5, 19.110/19.092 at Gen4), 101/105 and 34/36 dry; back to back 0 to 2 dry as the first of a run; with --parts late 2,659/2,598 and 3,638/3,604 dry, 111/116 and 70/82 first beats over the bound; the same figures on the testbench of 068bafe (sweep_068bafe), where the RTL before the Ack timer repair had sent a TLP ahead of a due Ack at Gen4 seed 1",,,,,,
mutants_068bafe,068bafe,"signoff 1.6d run --only mutants -j 2 on the RTL of 068bafe (1,356 s): 25 of 30 caught, the same five survivors, now at pipe_tx.sv:253, tx_mux.sv:286, rx_fifo.sv:64, rx_check.sv:200 and tx_gen.sv:768; open on the tool row",,,,,,
sweep_9a0a13c,9a0a13c,"scripts/same_rate_sweep.sh on 9a0a13c (cores 0 and 1): the isolated figures of sweep_515ae74, and in the dllp part at Gen4 seed 1 'TLP 1000029a taken 0.9 ns after the Ack of df5 fell due went out ahead of it'; that run alone passes the order on 0176c5f and on 0db5457 (UpdateFC repair alone), fails with the hold repair alone, and passes with the Ack timer repair of 068bafe",,,,,,
sweep_068bafe,068bafe,"scripts/same_rate_sweep.sh on 068bafe (cores 0 and 1): the figures of sweep_515ae74, with no order failure",,,,,,
clean_068bafe_grt,068bafe,"global route in make signoff on a fresh clone of 068bafe, after slew repair (8 threads on cores 7 to 14, 04:04 to 05:08 UTC): start utilization 53.8% (scripts/check_floorplan.tcl passes on its placed database), no overflow; setup at SS -24.8 ps (tns -96.0) on four clone enables of u_tx_gen.g_row_dw[6].u_gate (31 levels from u_replay) and -5.9 ps on fab_tx_ready; the run went on into detailed route",-24.8,-96.0,12.4,0,,
clean_068bafe_route,068bafe,"detailed route in make signoff on a fresh clone of 068bafe (0 violations after 7 iterations, 05:08 to 06:03 UTC on 8 threads; the ECO hold sessions then read hold -12.1 to +7.0 ps at FF in gen5 with 220 cells and -0.9 to +8.0 ps in shift with 29)",,,,,0,
equiv_a5f9151,a5f9151,"tests/equiv/run.sh with 4 at once on cores 3 to 6, started on 8c492cb: 86 proofs pass and 75 cases fail as they must; tx_gen_row_starts_mux and its case stopped on the missing dtx_fc_due port of its probe; after the harness repair of a5f9151, tx_gen_row_starts_mux, tx_gen_write_rule, tx_mux_merge and tx_gen_stream pass and the cases row_starts_mux_free_rows, stream_lcrc_anywhere, write_rule_lcrc_anywhere, tx_mux_busy_start and tx_mux_idle_open fail as they must, so 87 proofs pass and 76 cases fail",,,,,,
ci_a5f9151,a5f9151,".ci/run from a fresh clone with an empty HOME on cores 0 to 6, beside the proofs and the layout run (all steps passed; floorplan check passes at 53.8%; mutants open on the tool row, 25 of 30; one-slot bench with its UpdateFC test passes; 1508 s)",,,,,,
clean_068bafe_eco_first,068bafe,"ECO of make signoff on the fresh clone of 068bafe: hold at FF -12.1 to +7.0 ps in gen5 (220 cells), -0.9 to +8.0 ps in shift (29), SS shift +23.5 ps, setup session -8.2 ps (tns -41.0) before, 34 cells inserted, 84 resized, 2,716 more nets unrouted; the route step then stopped at once with 'Error: eco.tcl, 323 map::at' from grt::have_routes (06:23 UTC), which passes on 5_2_route.odb of the run and on the route input of clean_c6c07db; every unrouted multi-pin net of the input has guides, and detailed_route starts from it with the check left out",,,,,,
guard_3fab1de,3fab1de,"the guide count that replaces grt::have_routes in flow/eco.tcl, on a copy of the route input of clean_068bafe with the guides of net _000037_ cleared: 'eco: 1 unrouted nets of the route input have no global route guides'; on the input as written it passes",,,,,,
own_rtl_a5f9151,a5f9151,"the RTL-only own scripts of make signoff by hand on main with the RTL and tests of a5f9151 (cores 0 to 6): four_state passes (30 control outputs known), pulse on RTL 0.5000 ns passes, same_rate_sweep_cases, flush_dip and four_state_cases pass, and tests/cases/lone_first_word_case.sh fails at the step that stops the source after the first beat, as it must",,,,,,
clean_068bafe_eco,3fab1de,"ECO of make signoff of clean_068bafe, redone from its routed database on a checkout of 3fab1de (8 threads on cores 7 to 14, 06:44 to 08:08 UTC): hold at FF -12.1 to +7.0 ps in gen5 (220 cells) and -0.9 to +8.0 ps in shift (29), setup session -8.2 ps before; route attempt 1 routed 3,533 open nets to 0 violations without a DRT-1231 stop (about 20 minutes), setup -4.6 ps after; recheck 6 and 6 cells, hold +8.0 ps at FF in gen5 and shift, recheck route attempt 1 clean; threshold-voltage session 9 cells, -4.6 to +2.3 ps; stage 5_3_9_flop 8 cells to SLVT, +7.5 ps; FF hold 8.0 ps in gen5 and shift",-4.6,-4.6,8.0,,0,
clean_068bafe_final,3fab1de,"final database of clean_068bafe (08:08 UTC): setup +7.5 ps at SS in gen5 and gen4 (u_tx_gen.run_data[111], 15 levels), +62.8 ps in shift, hold +23.5 ps at SS",7.5,0.0,23.5,,,
own_layout_clean_068bafe,3fab1de,"the layout scripts of make signoff by hand on the final database of clean_068bafe beside its sign-off (cores 0 to 6): check_clocks passes in gen5 and gen4 at SS, TT and FF (SS gen5 insertion clk_core 304.5, pclk 300.4, clk_cfg 292.7 ps, skew 65.5, 49.4, 10.6 ps), check_shares passes (SLVT 9.3%, 7,817 of 84,269; utilization 53.8% at the start, 64.0% placed), scan_shift passes (16 chains), pulse without delays 0.5000 ns passes, pulse with SDF at SS fails at 0.4980 ns (1,378 short phases; 0.4965 ns in release 1.8, 0.4973 ns in release 1.7)",,,,,,
clean_068bafe_signoff,3fab1de,"signoff run --record in make signoff of clean_068bafe (08:08 to 09:00 UTC, -j 8 on cores 7 to 14): SIGNOFF OPEN chert_dll (not signed off): 26 passed; open: mutants (25 of 30, its tool row); setup +7.5 ps at SS in gen5 and gen4 (u_tx_gen.run_data[111]), +62.8 ps in shift; output setup +21.6 ps at SS (pipe_tx_data[122]); hold +8.0 ps at FF (u_pipe_tx.read_data[29] to pipe_tx_data[100]), +23.5 ps at SS; slew 0 pins over (worst 0.2863 ns at SS); IR 1.10% VDD (7.69 mV), 0.94% VSS; power 177.9 mW; 84,269 cells placed, 67,310 synthesized; lines 99.6%, branches 98.8%; line rate 99.28%; drc, lvs, rtl, equiv, gatesim, bench pass",7.5,,8.0,,0,
own_rest_clean_068bafe,3fab1de,"the other own scripts of make signoff by hand on the final database of clean_068bafe beside its sign-off (cores 0 to 6): check_views passes (19 sessions), its eight bad views fail as they must, four_state passes, four_state_cases, flush_dip, check_cases, scan_shift_cases and rate_change_pulse_cases fail on their bad inputs as they must",,,,,,
own_make_clean_068bafe,3fab1de,"the serial pass over the own scripts in make signoff of clean_068bafe (09:00 to 10:07 UTC): every script passes but rate_change_pulse_sdf (0.4980 ns) and same_rate_sweep (101/105 and 34/36 isolated TLPs dry), both listed; the 87 proofs of tests/equiv pass and their cases fail as they must; make signoff exits 1 on those two rows",,,,,,
hold_trials_6281d1a,6281d1a,"scripts/same_rate_sweep.sh and the bench's cut_through run on variants of the new hold before 6281d1a (cores 0 to 14): with a queued first word held for its whole allowance the egress packing step left 1,616 of 11,208 link DWs idle (limit 10%, 808 on 068bafe); with it held only for words that the fill flags show, 32 and 36 of 4,000 back-to-back TLPs with DLLP traffic ran dry at Gen5 (1 and 2 on 068bafe), also with a queue read as three cycles old instead of two; the hold of 6281d1a gives 840 idle DWs and none dry",,,,,,
sweep_6281d1a,6281d1a,"scripts/same_rate_sweep.sh --parts 'isolated quiet dllp late' on the RTL of 6281d1a (6 jobs on cores 0 to 5, 5m42s): isolated 0 of 20,160 dry at Gen5 and 0 of 40,320 at Gen4, seeds 1 and 2, no judged beat over the bound (worst 12.445 ns against 12.4445 and 20.445/20.444 ns against 20.4445, on the bound with the testbench's 889 ps clk_core; 1,070/1,156 and 7,807/7,704 beats over it that only the testbench's rule asserts); quiet and dllp parts 0 dry; late part 630/599 and 311/312 dry with 150/164 and 79/91 judged first beats over (2,659/2,598 and 3,638/3,604 dry with 111/116 and 70/82 over on 068bafe); the default parts pass, against 101/105 and 34/36 dry on 068bafe (sweep_515ae74)",,,,,,
bench_6281d1a,6281d1a,"signoff run --only bench -j 6 on 6281d1a (cores 6 to 11): 18 of 18 items pass, line rate 99.28%; the cut_through run's egress packing step 840 idle of 11,175 link DWs; scripts/one_slot_bench.sh passes (0 of 1,294 whole TLPs dry, fill 71.04%, UpdateFC every cycle); tests/cases/lone_first_word_case.sh with the patch regenerated for the new hold line fails at the step that stops the source after the first beat, as it must; pipe_tx_open_rem.sby passes, equiv_pipe_tx_edb_late and equiv_pipe_tx_null_no_edb fail as they must",,,,,,
mutants_6281d1a,6281d1a,"signoff run --only mutants -j 4 on 6281d1a (signoff 1.6d, cores 0 to 3, 7 minutes), the tool row tried again: 25 of 30 caught, the same five survivors (pipe_tx.sv:264, tx_mux.sv:286, rx_fifo.sv:64, rx_check.sv:200, tx_gen.sv:768)",,,,,,
equiv_6281d1a,6281d1a,"JOBS=3 tests/equiv/run.sh on 6281d1a (cores 4 to 6, 46 minutes, beside the layout run): 87 proofs pass, 76 cases fail as they must",,,,,,
own_rtl_6281d1a,6281d1a,"the RTL-only own scripts of make signoff by hand on the clone of 6281d1a (cores 0 to 3): four_state passes, four_state_cases and flush_dip fail on their bad inputs as they must; check_cases needs the final database and was moved to the layout scripts",,,,,,
clean_6281d1a_grt,6281d1a,"global route in make signoff on a fresh clone of 6281d1a, after slew repair (8 threads on cores 7 to 14, 21:22 to 22:14 UTC): synthesis 66,919 cells with 1,971 buffers, floorplan start utilization 53.7% (effective), no overflow (30.96% of the routing resource used); setup at SS -6.1 ps (tns -28.1) on clone enables of u_tx_gen.g_row_dw[6].u_gate, 32 levels from u_replay; hold +13.3 ps",-6.1,-28.1,13.3,0,,
clean_6281d1a_route,6281d1a,detailed route in make signoff of clean_6281d1a (22:14 to 23:01 UTC): 0 violations,,,,,0,
clean_6281d1a_eco,6281d1a,"ECO of make signoff of clean_6281d1a (23:01 to 00:24 UTC): hold at FF -16.2 to +6.4 ps in gen5 (196 cells) and -0.4 to +8.0 ps in shift (10 cells), SS shift hold +22.4 ps; setup session -19.6 ps (tns -223.9) before, 22 cells inserted, 85 resized; route attempt 1 stopped on DRT-1231 at u_tx_gen.em_data[197]/SE, attempt 2 routed 3,185 open nets to 0 violations, setup +1.7 ps after; recheck 1 and 2 cells, hold +8.0 ps at FF in gen5 and shift, recheck route attempt 1 clean (5 nets); threshold-voltage session 25 cells to SLVT, +1.7 to +7.3 ps; stage 5_3_9_flop 0 cells (FF hold 8.0 ps in gen5 and shift)",1.7,0.0,8.0,,0,
clean_6281d1a_final,6281d1a,"final database of clean_6281d1a (00:27 UTC): setup +7.3 ps at SS in gen5 (u_tx_gen.em_data[252], 22 levels), hold +22.4 ps at SS; runs/floorplan.png is drawn from it by flow/floorplan_image.tcl",7.3,0.0,22.4,,,
own_pulse_rtl_6281d1a,6281d1a,scripts/rate_change_pulse.sh on the RTL of 6281d1a (cores 0 to 3): passes (every phase 0.5000 ns),,,,,,
ci_1fefeed,1fefeed,".ci/run on a fresh clone of 1fefeed with an empty HOME (cores 0 to 6, beside the layout run): all steps passed in 1,242 s",,,,,,
own_layout_clean_6281d1a,6281d1a,"the layout scripts of make signoff by hand on the final database of clean_6281d1a beside its sign-off (cores 0 to 3): check_clocks passes in gen5 and gen4 at SS, TT and FF (SS gen5 insertion clk_core 290.6, pclk 308.4, clk_cfg 295.5 ps, skew 53.3, 77.8, 12.6 ps), check_shares passes (SLVT 7.7%, 6,514 of 84,097; utilization 53.7% at the start, 64.0% placed), scan_shift passes (16 chains), pulse without delays 0.5000 ns passes, pulse with SDF at SS fails at 0.4979 ns (1,378 short phases; 0.4980 ns in clean_068bafe); scripts/check_floorplan.tcl passes on its global placement (53.7%)",,,,,,
clean_6281d1a_signoff,6281d1a,"signoff run --record in make signoff of clean_6281d1a (01:01 to 01:41 UTC, -j 8 on cores 7 to 14): SIGNOFF OPEN chert_dll (not signed off): 26 passed; open: mutants (25 of 30, its tool row); setup +7.3 ps at SS in gen5 and gen4 (u_tx_gen.run_first[0] to u_tx_gen.em_data[252]), +89.4 ps in shift; output setup +25.5 ps at SS (pipe_tx_data[90]); hold +8.0 ps at FF (u_rx_parse.b_ordered_set to a_data[190]), +22.4 ps at SS; slew 0 pins over (worst 0.2886 ns at SS, 0.2569 ns at FF); clock slew 46.0 ps at TT; port-register skew clk_core 16.4 ps, pclk 34.4 ps at SS; IR 1.10% VDD (7.69 mV), 0.94% VSS; power 177.8 mW; 84,097 cells placed, 66,899 synthesized; lines 99.5%, branches 98.5%; line rate 99.28%; drc, lvs, rtl, equiv, gatesim, bench pass",7.3,,8.0,,0,
own_rest_clean_6281d1a,6281d1a,"the other own scripts of make signoff by hand on the final database of clean_6281d1a beside its sign-off (cores 4 to 6): check_views passes (19 sessions), its bad views fail as they must, scan_shift_cases, rate_change_pulse_cases and check_cases fail on their bad inputs as they must",,,,,,
pair_probe_068bafe,9af4b89,"a scratch copy of the testbench with a 5-DW TLP 112 cycles before each isolated TLP of the same-rate sweep, lengths 64 to 1,029 (8 of 35), not kept: with the pipe_tx of 9af4b89 (068bafe) 6 and 9 judged first beats over the bound at Gen5 (worst 13.193 ns) and 12 and 12 at Gen4 (21.075 ns), 120, 110, 37 and 41 TLPs dry; with 6281d1a 70 and 68 (14.107 ns) and 137 and 136 (22.863 ns), none dry",,,,,,
sweep_pair_6281d1a,6281d1a,"scripts/same_rate_sweep.sh --parts pair (the pair part added after the layout run, tb and script only) on the RTL of 6281d1a (4 jobs on cores 0 to 5): 114 and 114 of 35,064 judged beats over the bound at Gen5 (worst 14.089/14.099 ns against 12.445), 212 and 204 of 70,128 at Gen4 (22.883/22.837 ns against 20.445), every one DW 0; no TLP dry; fails, a listed miss",,,,,,
srs_cases_a1095fe,a1095fe,"tests/cases/same_rate_sweep_cases.sh with the pair part's parse change (cores 0 to 3): the short sweep is judged, the truncated logs, the back-to-back log with no beat late, the dry TLP and the 85% bound all fail as they must",,,,,,
