run,date,commit or state,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
place_first,2026-12-22,"220ec8e, RTL and flow uncommitted (first RTL drop)",3_place,+46.1,0,-9.7,"placer 6.05 (106 tiles, 0.16%)",not routed,4919 cells + 6001 SRAM
gpl_check_supplies,2026-12-22,"220ec8e, RTL and flow uncommitted",3_place_gp (check failed),+49.1,0,-9.7,"placer 6.05 (106 tiles, 0.16%)",not routed,4918 cells + 6001 SRAM
spare_supplies,2026-12-22,"b9b2cf6, flow uncommitted",3_place_gp (check failed),+97.0,0,-9.7,"placer 10.71 (185 tiles, 0.27%)",not routed,4983 cells + 6001 SRAM
place_spares,2026-12-22,"b9b2cf6, flow uncommitted",3_place,+97.5 (+47.1 after global route),0,-9.7,"placer 10.71 (185 tiles); global route 0",not routed,4985 cells + 6001 SRAM
shadow_128,2026-12-22,594195f,3_place,+81.6,0,-9.8,not measured,not routed,5498 cells + 6001 SRAM
cts_sram_lead,2026-12-22,"594195f, clock stage uncommitted",4_cts (SRAM lead 34 to 50 ps at SS),+59.2,0,+9.3,not routed,not routed,5915 cells + 6001 SRAM
route_first,2026-12-22,"b6388da with the SLVT slew stage",6_final and full sign-off (open: ir VDD 2.25%; electrical 324 ps at FF; record),+41.8 (sign-off; +0.8 at global route),0,+0.7 (sign-off at FF),0,"0 router markers; signoff drc, lvs and routing pass",5940 cells + 6001 SRAM
mesh_rebuild,2026-12-23,"69d18ef (RTL b3efbe4)",6_final and full sign-off (SIGNOFF PASS; SRAM lead 48 to 86 ps at SS),+7.3 (sign-off shift; +43.8 func; +2.2 at global route),0,+1.7 (sign-off at FF),0,"0 router markers; signoff drc, lvs and routing pass",6095 cells + 6001 SRAM
signoff_pass,2026-12-23,"41067bd (RTL b3efbe4, bench 92c8407)",6_final and full sign-off (SIGNOFF PASS; SRAM lead 74 to 91 ps at SS),+24.2 (sign-off shift; +34.9 func; +3.3 at global route),0,+7.8 (sign-off at FF),0,"0 router markers; signoff drc, lvs and routing pass",6078 cells + 6001 SRAM
hold_probe,2026-12-23,"41067bd, clock stage rerun up to hold repair",4_cts before hold repair (scan SI and D hold read at FF),not measured,not measured,-67.2 (SI at FF; 3294 SI and 424 D pins under the 20 ps margin),not routed,not routed,not measured
mode_check_first,2026-12-23,"2ba6fab (clock stage 828 hold buffers)",5_global_route (stopped by the stage check: shift -26.4 ps at SS),-26.4 (stage check shift; +0.8 func),0,+10.2 (stage check at FF),0,not routed,5898 cells + 6001 SRAM
fresh_8a4cea6,2026-12-23,"8a4cea6, fresh clone",5_global_route (stopped by the stage check: shift -10.6 ps at SS on a 16 ps budget offset),-10.6 (stage check shift; +6.0 in repair),0,+10.2 (stage check at FF),0,not routed,5898 cells + 6001 SRAM
release_base,2026-12-23,"5bbb12d flow in a fresh clone (RTL b3efbe4)",6_final and full sign-off (SIGNOFF PASS; 859 hold buffers; SRAM lead 74.6 to 90.4 ps at SS),+19.4 (sign-off func; +38.9 shift; +0.8 func and +4.1 shift at global route),0,+8.4 (sign-off at FF),0,"0 router markers; signoff drc, lvs and routing pass",5775 cells + 6001 SRAM
release_eco_b,2026-12-23,"2640b57 ECO on the release base",6_final of spc_b and full sign-off (SIGNOFF PASS; 17 cells added),+19.2 (sign-off func; +39.0 shift; grant +33.3 on estimates),0,+8.3 (sign-off at FF),0,"0 router markers; signoff drc, lvs and routing pass",5780 cells + 6001 SRAM
release_1_0,2026-12-23,"020764c, fresh clone, one uninterrupted make signoff",6_final and full sign-off of spc and spc_b (SIGNOFF PASS each; 17 of 17 own checks; signoff run --release PASS each; figures identical to release_base and release_eco_b),+19.4 spc / +19.2 spc_b (sign-off func; +38.9 / +39.0 shift),0,+8.4 / +8.3 (sign-off at FF),0,"0 router markers; signoff drc, lvs and routing pass",5775 / 5780 cells + 6001 SRAM
release_rebuild_compact_budget,2026-12-23,"4b7bab7 flow, working build; route with the configuration switch of 9bef441",6_final (stage check; measured for the compact budget),+17.3 (stage check func; +0.8 func and +4.1 shift at global route),0,+8.4 (stage check at FF),0,not counted,5898 cells + 6001 SRAM
compact_first,2026-12-23,"9bef441 flow before commit, working build",5_global_route (outline fixed; stopped in detailed route to try leaf padding),+1.9 (stage check func; +17.2 shift),0,+10.2 (stage check at FF),0 (M6 22.9%),not routed,5911 cells + 6001 SRAM
compact_leaf_pad,2026-12-23,"working build, leaf padding at a 20 ps window",4_cts (stopped in repair; 568 leaf buffers took skew 29.7 to 28.2 ps on estimates),not measured,not measured,not measured,not routed,not routed,not measured
walker_trace_41067bd,2026-12-23,"41067bd flow in a worktree, fresh build",6_final and signoff --only slack (walker path +34.9 ps; 5bbb12d rebuild +19.4 ps),+34.9 (signoff slack func SS),0,not measured,not measured,not counted,6078 cells + 6001 SRAM
release_1_1_attempt,2026-12-23,"9bef441, fresh clone, make signoff SIGNOFF_FLAGS=--record","stopped: spc and spc_b to views; spc_compact 6_final stopped by the stage check (func -3.3 ps at SS); ECO queued twice under -j2",+17.3 spc / -3.3 spc_compact (stage check func at SS),0,+8.4 / +7.2 (stage check at FF),0,0 router markers each,5898 / 5911 cells + 6001 SRAM
release_levels_1_1,2026-12-24,"9bef441 fresh clone, ECO check, views and sign-off finished by hand",full sign-off of spc and spc_b without --record (SIGNOFF PASS each; record 18 of 18 each; 16 of 16 own checks),+19.4 spc / +19.2 spc_b (sign-off func; +38.9 / +39.0 shift),0,+8.4 / +8.3 (sign-off at FF),0,"signoff drc, lvs and routing pass",5775 / 5780 cells + 6001 SRAM
compact_base,2026-12-24,"2e6c98d flow, working build (slew.tcl run by hand on the clone's routed database)",6_final and full sign-off of spc_compact with --record (SIGNOFF PASS; 12 cells to SLVT; skew 29.9 ps and SRAM lead 68.2 to 86.4 ps at SS),+13.0 (sign-off func; +46.3 shift),0,+7.0 (sign-off at FF),0,"0 router markers; signoff drc, lvs and routing pass",5800 cells + 6001 SRAM
release_1_1,2026-12-24,"49795a9, fresh clone, one uninterrupted make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1 (2 h 47 min)","6_final, B ECO and views of both outlines; full sign-off of the four levels (SIGNOFF PASS each: spc and spc_b with --release, record 18 of 18 each; spc_compact and spc_compact_b with --record, then --release PASS each); 29 of 29 own checks; figures identical to the hand-finished runs",+19.4 spc / +19.2 spc_b / +13.0 spc_compact / +12.5 spc_compact_b (sign-off func at SS),0,+8.4 / +8.3 / +7.0 / +6.4 (sign-off at FF),0,"0 router markers; signoff drc, lvs and routing pass on each",5775 / 5780 / 5800 / 5804 cells + 6001 SRAM
fast_trial,2026-12-24,"764b368 flow (working tree of its files), make CONFIG=spc_fast cts, and the clock stage with its repair left out (scripts/cts_unrepaired.tcl)","4_cts: class table before and after the stage repair, both modes (runs/fast_trial.rst)","-45.0 walker parity before repair (8 endpoints); +4.5 after (stage check func at SS; +114.7 shift)",0,+10.0 (stage check at FF),not routed,not routed,5908 cells + 6001 SRAM
fast_base1,2026-12-24,"764b368, make CONFIG=spc_fast gds, then signoff run --record (figures not kept) and the B ECO","6_final; signoff FAIL on electrical only (58 pins at up to 400.7 ps behind one 89-load buffer); B ECO stopped (queue count through a repair buffer, then grant -66.7 ps on estimated wires; -9.8 ps after 216 region Vt swaps)",+9.8 (sign-off func at SS; stage check +11.8 func / +150.5 shift),0,+9.2 (sign-off at FF),0,0 router markers,5789 cells + 6001 SRAM
fast_base2,2026-12-24,"9f65c22 (region_reserve 1.2), make CONFIG=spc_fast gds; slew stage of 5b0fa86 by hand","6_final; signoff FAIL on electrical only (9 pins at up to 326.8 ps at FF behind one BUFx24); B ECO grant +71.6 ps on estimated wires without Vt, its route stopped on DRT-1231",+16.5 (sign-off func at SS; stage check +14.9 func / +153.7 shift),0,+6.5 (sign-off at FF; stage check +6.6),0,0 router markers,5785 cells + 6001 SRAM
fast_slew_repair,2026-12-24,"8ea3948 to 0c353ad routed slew stage run by hand on fast_base2","slew repair at FF (1 BUFx4 for 9 far loads), DRT-1231 retry on net5175; incremental route ended with 90 markers; final slew pass clean at SS and FF",+14.6 (stage check func at SS; +153.3 shift),0,+6.6 (stage check at FF),0,90 router markers (clock nets against rails on M1 and M2),5785 cells + 6001 SRAM
fast_base3_first_route,2026-12-24,"1e47411, make CONFIG=spc_fast gds (stopped in detailed routing)","5_global_route; 61 pins over the 256 ps slew target at FF (net57, 287.1 ps), run stopped and the slew rounds added",+0.7 (stage check func at SS; +9.6 shift),0,+10.1 (stage check at FF),0,not routed,5912 cells + 6001 SRAM
fast_base3,2026-12-24,"build inputs of 78197a4, make CONFIG=spc_fast gds, then signoff run --record","6_final; SIGNOFF PASS (28 passed); no slew repair needed (worst 291.8 ps at SS); own checks pass",+22.5 (sign-off func at SS; +44.1 shift),0,+8.0 (sign-off at FF),0,0 router markers,5789 cells + 6001 SRAM
fast_eco3_first,2026-12-24,"build inputs of 78197a4, make CONFIG=spc_fast eco","6_final of spc_fast_b routed clean; ECO check FAIL func at SS (-27.9 ps after 15 region cells to SLVT)",-27.9 (ECO check func at SS; +44.2 shift),0,+7.2 (ECO check at FF),0,0 router markers,not kept
fast_eco3_vt,2026-12-24,"d3550eb (Vt step outside the region), make CONFIG=spc_fast eco, then signoff run --record (figures not kept)","6_final of spc_fast_b; ECO check PASS (+13.4 ps after 4 cells outside the region to SLVT); signoff FAIL on equiv, rtl, gatesim (7 of 16 blocked terms not moved) and frozen (spare_* matched no change)",+13.4 (ECO check func at SS; +44.2 shift),0,+7.7 (sign-off at FF),0,0 router markers,5792 cells + 6001 SRAM
fast_eco3,2026-12-24,"14c7c51, make CONFIG=spc_fast eco, then signoff run --record","6_final of spc_fast_b; SIGNOFF PASS (29 passed); own checks pass",+13.8 (sign-off func at SS; +41.4 shift),0,+7.7 (sign-off at FF),0,0 router markers,5792 cells + 6001 SRAM
release_1_2,2026-12-24,"0c85a67, fresh clone, one uninterrupted make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1 (5 h 18 min)","6_final, B ECO and views of the three layouts; full sign-off of the six levels (SIGNOFF PASS each: spc and spc_b with --release, record 18 of 18 each; the compact and fast levels with --record, then --release PASS each); 42 of 42 own checks; figures identical to release 1.1 and to the fast working build except one drawn control mutant; no edit route met DRT-1231",+19.4 spc / +19.2 spc_b / +13.0 spc_compact / +12.5 spc_compact_b / +22.5 spc_fast / +13.8 spc_fast_b (sign-off func at SS),0,+8.4 / +8.3 / +7.0 / +6.4 / +8.0 / +7.7 (sign-off at FF),0,"0 router markers; signoff drc, lvs and routing pass on each",5775 / 5780 / 5800 / 5804 / 5789 / 5792 cells + 6001 SRAM
b_wait_working,2026-12-25,"a384c11 (patch a181354, ECO a384c11) in the working build: the three bases rebuilt from RTL, make CONFIG=... eco views-all, then signoff run --record of each B level (spc_fast_b's configuration of 0afc8d8)","6_final of spc_b, spc_compact_b and spc_fast_b with the wait counted from acceptance; SIGNOFF PASS each (29 passed; spc_fast_b's first run failed frozen on two spares moved inside the region); own checks pass; no edit route met DRT-1231",+19.0 spc_b / +11.5 spc_compact_b / +14.3 spc_fast_b (sign-off func at SS),0,+8.3 / +6.4 / +7.7 (sign-off at FF),0,"0 router markers; signoff drc, lvs and routing pass on each",5781 / 5805 / 5793 cells + 6001 SRAM
release_1_3,2026-12-25,"7e254f0, fresh clone, one uninterrupted make signoff SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=1 (4 h 23 min)","6_final, B ECO (wait counted from acceptance) and views of the three layouts; full sign-off of the six levels (SIGNOFF PASS each: spc and spc_b with --release, record 18 of 18 each; the compact and fast levels with --record, then --release PASS each, record 18 of 18); 42 of 42 own checks; every figure equal to the working build's runs except the RTL simulator's run time; no edit route met DRT-1231",+19.4 spc / +19.0 spc_b / +13.0 spc_compact / +11.5 spc_compact_b / +22.5 spc_fast / +14.3 spc_fast_b (sign-off func at SS),0,+8.4 / +8.3 / +7.0 / +6.4 / +8.0 / +7.7 (sign-off at FF),0,"0 router markers; signoff drc, lvs and routing pass on each",5775 / 5781 / 5800 / 5805 / 5789 / 5793 cells + 6001 SRAM
