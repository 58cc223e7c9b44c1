run,date,commit,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells
tile_synth_1,2026-12-20,uncommitted,dfc_tile,synth,,,,,,1295.9,10438
core_synth_1,2026-12-20,uncommitted,dfc_core,synth,,,,,,6803.6,41524
tile_place_1,2026-12-20,uncommitted,dfc_tile,place,10.7,0.0,-10.0,,,1365.2,10152
core_floorplan_1,2026-12-20,uncommitted,dfc_core,floorplan,,,,,,7857.8,41524
tile_cts_1,2026-12-20,uncommitted,dfc_tile,cts,-22.7,-22.7,9.9,,,1490.3,11063
tile_cts_2,2026-12-20,uncommitted,dfc_tile,cts,-14.0,-14.0,9.9,,,1484.7,10974
tile_place_2,2026-12-20,747f575+,dfc_tile,place,0.5,0.0,-10.0,,,1374.7,10082
tile_cts_3,2026-12-20,747f575+,dfc_tile,cts,-8.7,-8.7,10.0,,,1498.0,10948
tile_place_3,2026-12-20,ce2aa98,dfc_tile,place,5.7,0.0,-9.3,,,1354.9,9876
tile_cts_4,2026-12-20,ce2aa98,dfc_tile,cts,1.9,0.0,9.8,,,1478.1,10742
tile_place_4,2026-12-20,ce2aa98,dfc_tile,place,3.5,0.0,-10.0,,,1347.6,9811
tile_cts_5,2026-12-20,ce2aa98,dfc_tile,cts,0.3,0.0,9.7,,,1466.5,10650
core_place_2,2026-12-20,ce2aa98+,dfc_core,place,-257,-31161,,0,,8283,44919
tile_final_1,2026-12-20,ce2aa98,dfc_tile,final,4.6,0.0,9.0,0,0,1467.8,10668
core_place_3,2026-12-20,02c8b4c+,dfc_core,global place (stopped),,,,,,,
tile_final_2,2026-12-20,ce2aa98,dfc_tile,final,27.1,0.0,8.6,0,0,1472.0,10727
core_place_4,2026-12-20,02c8b4c+,dfc_core,place,-158,-6995,,,,8375.5,45805
core_place_5,2026-12-20,02c8b4c+,dfc_core,place,-6.5,-7.7,,0,,8379.2,45837
core_place_6,2026-12-20,4cfdc9c,dfc_core,place,-15.3,-20.6,,0,,8385.6,45931
core_place_7,2026-12-20,6624e87,dfc_core,place,-8.4,-8.4,,,,8373.9,45867
tile_signoff_1,2026-12-20,4cfdc9c,dfc_tile,signoff,26.2,0.0,9.3,0,0,1472.0,10727
tile_signoff_2,2026-12-20,09c04c0,dfc_tile,signoff,18.6,0.0,5.7,0,0,1490.7,10875
core_place_10,2026-12-21,11df307,dfc_core,place,27.8,0.0,,,,8604.1,46993
core_cts_4,2026-12-21,0dd29cd,dfc_core,cts,0.1,0.0,-19.6,,,11285.2,68218
core_grt_1,2026-12-21,0dd29cd,dfc_core,global route (stopped),,,,did not settle,,,
tile_signoff_3,2026-12-21,ec3d665,dfc_tile,signoff,18.6,0.0,5.7,0,0,1490.7,10875
core_grt_3,2026-12-21,ae35d60,dfc_core,global route (repair not finished),0.7,0.0,-117.2,0,,,
tile_checks_1,2026-12-21,ae35d60,dfc_tile,own checks on final,,,,,,,10875
core_gate_checks_1,2026-12-21,ec3d665,dfc_core,own gate checks on core_place_7 netlist,,,,,,,
ci_fc7139d,2026-12-21,fc7139d,both,CI from a clean clone,,,,,,,
core_grt_4,2026-12-21,uncommitted,dfc_core,global route (stopped in repair),-608.4,-27181.2,-131.7,0,,,
core_grt_5,2026-12-21,uncommitted,dfc_core,global route (two rounds; stopped by the flow),,,,525,,,
core_grt_6,2026-12-21,uncommitted,dfc_core,global route (stopped after ten rounds),,,,,,,
core_grt_7,2026-12-21,ac5c860,dfc_core,global route and repair,-89.3,-89.3,-1.7,0,,,
core_gate_checks_2,2026-12-21,ac5c860,dfc_core,own gate checks on core_grt_7 netlist,,,,,,,
core_route_1,2026-12-21,ac5c860,dfc_core,detailed route,,,,,6,,
ci_f183b12,2026-12-21,f183b12,both,CI from a clean clone,,,,,,,
ci_8639d2f,2026-12-21,8639d2f,both,CI from a clean clone,,,,,,,
core_final_1,2026-12-21,ac5c860,dfc_core,final report and GDS (flow figures),-72.5,-1011.8,-25.1,,6,,
core_signoff_1,2026-12-21,3e1a77e,dfc_core,sign-off checks (partial),-72.5,-904.4,-20.7,0,,,
tile_signoff_4,2026-12-21,bf2c358,dfc_tile,signoff,18.6,0.0,5.7,0,0,1490.7,10875
power_activity_1,2026-12-21,dddade9,dfc_core,gate-level activity on the synthesized netlist,,,,,,,
ci_9e203fe,2026-12-21,9e203fe,both,CI from a clean clone,,,,,,,
core_grt_8,2026-12-21,901a4af,dfc_core,global route (stopped: hold repair stalled),-275.3,-24387.9,-118.3,0,,,
core_grt_9,2026-12-21,901a4af+,dfc_core,global route (stopped: hold repair stalled),-275.3,-24387.9,-118.3,0,,,
core_grt_10,2026-12-21,9e203fe,dfc_core,global route (stopped: hold repair stalled),-275.3,-24387.9,-118.3,0,,,
core_grt_11,2026-12-21,e974610+,dfc_core,global route (stopped after the first hold pass),-638.3,-85777.9,-255.8,0,,,
core_grt_12,2026-12-21,e974610+,dfc_core,global route and repair,-476.5,-18845.4,-13.6,0,,,
core_grt_checks_1,2026-12-21,be5dde5,dfc_core,sign-off netlist checks on the globally routed netlist (partial),,,,,,,
power_activity_2,2026-12-21,be5dde5,dfc_core,gate-level activity on the globally routed netlist,,,,,,,
core_route_2,2026-12-21,be5dde5,dfc_core,detailed route,,,,,0,,
core_final_2,2026-12-21,be5dde5,dfc_core,final report and GDS (flow figures),-494.5,-23122.6,-15.5,,0,80249.2,97394
flat_timing_1,2026-12-21,be5dde5,both,flat timing across the hierarchy (SS and FF),-495.9,-23104.4,-12.4,,,,
power_loads_1,2026-12-21,be5dde5,dfc_core,standard-cell power of three loads at TT,,,,,,,
clock_report_1,2026-12-21,be5dde5,dfc_core,clock insertion and spread (SS TT FF),,,,,,,
core_signoff_2,2026-12-21,be5dde5,dfc_core,sign-off run (SIGNOFF FAIL on pending rows since removed),-494.5,-23050,-12.4,,,,
ci_4da5fcb,2026-12-21,4da5fcb,both,CI from a clean clone,,,,,,,
ir_levels_1,2026-12-21,98dc1c0+,both,IR drop of both levels added,,,,,,,
ci_b2b2af7,2026-12-22,b2b2af7,both,CI from a clean clone,,,,,,,
core_signoff_3,2026-12-22,b2b2af7,dfc_core,whole sign-off run with --record (SIGNOFF FAIL on the record row only),-494.5,,-12.4,,0,12516.8,
ci_46e8f87,2026-12-22,46e8f87,both,CI from a clean clone (28 min 32 s),,,,,,,
core_eco_1,2026-12-22,46e8f87+,dfc_core,ECO trial: repair inside the router's incremental mode stopped by GRT-0703,-100.0,,,,,,
core_eco_2,2026-12-22,46e8f87+,dfc_core,ECO trial: supply vias and repair (placement estimates for changed nets); stopped in detailed routing,-99.97,-405.16,8.21,,,,
core_eco_3,2026-12-22,46e8f87+,dfc_core,ECO trial: detailed routing beside the kept wires stopped at 1382034 violations,-99.97,-405.16,8.21,,,,
core_eco_4,2026-12-22,46e8f87+,dfc_core,ECO with clock leaves: whole route 0 violations but unrouted nets; no database written,-99.91,-354.40,8.18,,0,,
ci_69f42d0,2026-12-22,69f42d0,both,CI from a clean clone (29 min 25 s),,,,,,,
core_eco_5,2026-12-22,69f42d0,dfc_core,ECO as core_eco_4: whole route 0 violations; 83 nets left without guides and unrouted,-99.91,-354.40,8.18,,0,,
ci_779586b,2026-12-22,779586b,both,CI from a clean clone (28 min 41 s),,,,,,,
core_grt_13,2026-12-22,b2082b1+,dfc_core,global route and repair with halo vias; leaf split; locked legalization,-11.89,-41.80,20.03,0,,,
tile_signoff_5,2026-12-22,27e7777,dfc_tile,sign-off run (SIGNOFF PASS),18.61,,5.71,,,1490.7,
ci_27e7777,2026-12-22,27e7777,both,CI at the end of the session (1107 s),,,,,,,
ci_fa71d24,2026-12-22,fa71d24,both,CI from a clean clone (30 min 57 s),,,,,,,
tile_signoff_6,2026-12-22,fa71d24,dfc_tile,sign-off run from an empty build folder (SIGNOFF PASS),18.61,,5.71,,,1490.7,
core_route_3,2026-12-22,fa71d24,dfc_core,detailed route from core_grt_13's repeat: 0 violations (2 h 9 min),,,,,0,,
core_final_3,2026-12-23,fa71d24,dfc_core,final stages and GDS (flow's report),-69.21,-4247.28,-0.12,,,80418.3,
core_signoff_4,2026-12-23,4fa3d60,dfc_core,sign-off run (SIGNOFF OPEN; open: slack clocks electrical),-69.21,-4336,,,0,,
flat_timing_2,2026-12-23,4fa3d60,both,flat timing across the hierarchy (SS and FF),-69.2,-4297.9,-2.5,,,,
power_activity_3,2026-12-23,4fa3d60,dfc_core,gate-level activity on the final netlist,,,,,,,
power_loads_2,2026-12-23,4fa3d60,dfc_core,standard-cell power of three loads at TT (ratios met),,,,,,,
clock_report_2,2026-12-23,4fa3d60,dfc_core,clock insertion and spread (SS TT FF),,,,,,,
ir_levels_2,2026-12-23,4fa3d60,both,IR drop of both levels added (met),,,,,,,
ci_2058427,2026-12-23,2058427,both,CI from a clean clone at the end of the session (26 min 38 s),,,,,,,
core_eco_vt_1,2026-12-23,e6a7ab2,dfc_core,probe: threshold-voltage swaps without hold guard on core_final_3 (hold -18.6 ps),5.6,,-18.6,,,,
core_eco_vt_2,2026-12-23,c0d7edf+,dfc_core,threshold-voltage ECO without clock gates (fresh session -19.6 ps),-19.6,-34.4,1.8,,,,
core_eco_vt_3,2026-12-23,c0d7edf,dfc_core,threshold-voltage ECO at a 5 ps target (1501 swaps),5.1,0,1.8,,,,
core_final_4,2026-12-23,c0d7edf,dfc_core,final and GDS on core_eco_vt_3 (flow report),5.1,0,2.5,,,80418.3,
core_signoff_5,2026-12-23,c0d7edf,dfc_core,slack and electrical checks only: setup -0.08 ps on upd_in_addr[11],-0.1,-0.1,1.8,,,,
core_eco_vt_4,2026-12-23,289a1f7,dfc_core,threshold-voltage ECO at a 10 ps target (1755 swaps),11.0,0,1.8,,,,
core_final_5,2026-12-23,289a1f7,dfc_core,final and GDS on core_eco_vt_4 (GDS lost nine M2 segments),11.0,0,2.5,,,80418.3,
core_signoff_6,2026-12-23,289a1f7,dfc_core,slack and electrical checks only: slack met (pending row to remove),4.9,0,1.8,,,,
core_signoff_7,2026-12-23,289a1f7,dfc_core,whole sign-off run stopped after lvs failed (gds/wires),4.9,0,1.8,,,,
core_eco_vt_5,2026-12-23,5211652,dfc_core,threshold-voltage ECO with swaps made on the untouched routed database,11.0,0,1.8,,,,
core_final_6,2026-12-23,5211652,dfc_core,final and GDS on core_eco_vt_5 (final top of this build),11.0,0,2.5,,,80418.3,
core_signoff_8,2026-12-23,5211652,dfc_core,whole sign-off run with --record: SIGNOFF OPEN (28 passed; clocks and electrical open),4.9,0,1.8,,0,12685.9,80214
core_reports_3,2026-12-23,5211652,dfc_core,own checks on core_final_6 pass (floorplan 234/234; SLVT 5.1%; gating 97.0%; scan flush; reset),,,,,,,
flat_timing_3,2026-12-23,5211652,dfc_core,flat timing across the hierarchy: setup -2.5 ps SS (R1 path into a tile); hold -2.5 ps FF,-2.5,-4.4,-2.5,,,,
power_activity_4,2026-12-23,5211652,dfc_core,gate-level activity on the final netlist,,,,,,,
power_loads_3,2026-12-23,5211652,dfc_core,standard-cell power of three loads at TT (ratios met: 12.6% and 56.9%),,,,,,,
clock_report_3,2026-12-23,5211652,dfc_core,clock insertion and spread (SS TT FF),,,,,,,
ir_levels_3,2026-12-23,5211652,both,IR drop of both levels added (met: 2.31% and 2.04%),,,,,,,
ci_8b60631,2026-12-23,8b60631,both,CI from a clean clone late in the session (29 min 31 s; f5e3aae also passed in 29 min 25 s),,,,,,,
core_eco_6,2026-12-23,490dba3,dfc_core,ECO routed every net (0 violations; 1 h 45 min) but timing after routing -221.8 setup / -130.2 hold; not used,-221.8,-12162.9,-130.2,,0,,
ci_490dba3,2026-12-23,490dba3,both,CI from a clean clone beside the ECO run (36 min 11 s),,,,,,,
make_signoff_1,2026-12-23,490dba3,both,make signoff with the physical ECO feeding the final stage: stopped after core_eco_6 lost timing,,,,,,,
tile_signoff_7,2026-12-23,fc56799,dfc_tile,sign-off in make_signoff_2: SIGNOFF PASS (28 passed),18.61,,5.71,,,1490.7,
core_signoff_9,2026-12-23,fc56799,dfc_core,sign-off in make_signoff_2: SIGNOFF OPEN (29 passed; clocks and electrical open); figures as core_signoff_8,4.9,0,1.8,,0,12685.9,80214
make_signoff_2,2026-12-23,fc56799,both,make signoff as one command (1 h 57 min; no stage rebuilt; own checks and faults ran; flat timing step failed),,,,,,,
ci_aa3e1ed,2026-12-23,aa3e1ed,both,CI from a clean clone of the head after make_signoff_2 (27 min 27 s),,,,,,,
ci_99e7713,2026-12-23,99e7713,both,CI from a clean clone of the head (26 min 50 s),,,,,,,
core_eco_7,2026-12-23,99e7713+,dfc_core,slew repair keeping untouched routes (repair_design and hold): stopped in detailed routing to add the drivers pass,-69.21,-4029.87,4.01,,,,
core_eco_8,2026-12-23,99e7713+,dfc_core,slew repair with the drivers pass: stopped by DRT-1231 at 40% of the first routing iteration,-69.21,-3848.63,4.01,,,,
core_eco_9,2026-12-23,72db027,dfc_core,slew repair keeping untouched routes: 0 violations (1 h 9 min); after routing -73.15 setup / +4.02 hold and 5 slew pins over (before the Vt ECO),-73.15,-4136.13,4.02,,0,,
core_eco_vt_6,2026-12-23,72db027,dfc_core,threshold-voltage ECO on core_eco_9 (1651 swaps; 1 slew pin over),10.25,0,4.02,,,,
core_final_7,2026-12-23,72db027,dfc_core,final and GDS on core_eco_vt_6 (final top of this build; flow report 1 slew pin over),10.25,0,2.5,,,80436,
ci_72db027,2026-12-23,72db027,both,CI from a clean clone beside the final stages (27 min 25 s),,,,,,,
core_signoff_10,2026-12-23,72db027,dfc_core,sign-off of core_final_7: SIGNOFF OPEN (29 passed; clocks and electrical open; 1 slew pin at SS),2.9,0,4.0,,0,12703.7,80318
core_reports_4,2026-12-23,72db027,dfc_core,own checks on core_final_7 pass (floorplan 234/234; SLVT 5.0%; gating 97.0%; scan flush; reset),,,,,,,
power_activity_5,2026-12-23,72db027,dfc_core,gate-level activity on the final netlist,,,,,,,
flat_timing_4,2026-12-23,72db027,both,flat timing across the hierarchy: -3.1 setup at SS and -2.5 hold at FF (missed),-3.1,-5.6,-2.5,,,,
power_loads_4,2026-12-23,72db027,dfc_core,standard-cell power of three loads at TT (ratios met: 12.6% and 56.9%),,,,,,,
clock_report_4,2026-12-23,72db027,dfc_core,clock insertion and spread (SS TT FF),,,,,,,
ir_levels_4,2026-12-23,72db027,both,IR drop of both levels added (met: 2.31% and 2.04%),,,,,,,
ci_1ece424,2026-12-23,1ece424,both,CI from a clean clone of the head (23 min 10 s),,,,,,,
tile_signoff_8,2026-12-24,bb18b18,dfc_tile,sign-off in make_signoff_3 from an empty build folder: SIGNOFF PASS (28 passed),18.61,,5.71,,,1490.7,
core_grt_14,2026-12-24,bb18b18,dfc_core,synthesis to global route in make_signoff_3 from an empty build folder (core_grt_13's figures),-11.89,-41.80,20.03,0,,,
core_route_4,2026-12-24,bb18b18,dfc_core,detailed route in make_signoff_3: 0 violations in 50 min 50 s (core_route_3's counts and wire),,,,,0,,
core_eco_10,2026-12-24,bb18b18,dfc_core,slew repair first round in make_signoff_3 (core_eco_9's figures; 36 min),-73.15,-4136.13,4.02,,0,,
core_eco2_1,2026-12-24,bb18b18,dfc_core,slew repair second round: 13 driver buffers; 75 router violations left after 64 iterations; not used,-73.05,-3941.13,4.02,,75,,
core_eco_vt_7,2026-12-24,bb18b18,dfc_core,threshold-voltage ECO on core_eco2_1 (1593 swaps); not used,10.06,0,4.02,,75,,
core_final_8,2026-12-24,bb18b18,dfc_core,final stage and views on core_eco_vt_7; not used (router violations),,,,,75,,
make_signoff_3,2026-12-24,bb18b18,both,make signoff from an empty build folder: stopped at the top's sign-off step after core_eco2_1 left router violations,,,,,,,
core_grt_15,2026-12-24,bb18b18+,dfc_core,trial: far clock leaves split behind a buffer at their flops; 10 flop clock pins over 60 ps at SS by global-route parasitics (1131 in core_grt_14),-66.95,-648.56,15.67,0,,79386,
core_grt_16,2026-12-24,bb18b18+,dfc_core,trial: far clock leaf buffers moved to their loads; 28 flop clock pins over 60 ps at SS by global-route parasitics,-48.21,-367.06,20.02,0,,79309,
ci_c66bec3,2026-12-24,c66bec3,both,CI from a clean clone of the head with an empty HOME (28 min 8 s),,,,,,,
tile_signoff_9,2026-12-24,b55c5a4,dfc_tile,sign-off in make_signoff_4: SIGNOFF PASS (28 passed),18.61,,5.71,,,1490.7,
core_eco_vt_8,2026-12-24,b55c5a4,dfc_core,threshold-voltage ECO on core_eco_10 in make_signoff_4 (1651 swaps; core_eco_vt_6's figures),10.25,0,4.02,,0,,
core_final_9,2026-12-24,b55c5a4,dfc_core,final and GDS in make_signoff_4 (core_final_7's figures; flow report 1 slew pin over),10.25,0,2.5,,,80436,
core_signoff_11,2026-12-24,b55c5a4,dfc_core,sign-off of core_final_9 in make_signoff_4: SIGNOFF OPEN (29 passed; clocks and electrical open; core_signoff_10's figures),2.9,0,4.0,,0,12703.7,80318
core_reports_5,2026-12-24,b55c5a4,both,own checks on the final databases in make_signoff_4 pass (floorplan; SLVT; gating; scan flush; reset; power ratios; IR; clock report),,,,,,,
flat_timing_5,2026-12-24,b55c5a4,both,flat timing in make_signoff_4: -3.1 setup at SS and -2.5 hold at FF (missed),-3.1,-5.6,-2.5,,,,
make_signoff_4,2026-12-24,b55c5a4,both,make signoff on make_signoff_3's build folder (83 min 49 s): tile SIGNOFF PASS; top SIGNOFF OPEN; flat timing step failed,,,,,,,
core_eco2_2,2026-12-24,09e67c3+,dfc_core,second slew round with the halo step off (13 BUFx12f); router 1394 then 75 and DRT-1231; stopped,-73.15,,4.02,,75,,
core_eco2_3,2026-12-24,09e67c3+,dfc_core,second slew round with BUFx6f (13 buffers); router 1553 then 84 and DRT-1231; stopped,-73.15,,3.63,,84,,
core_eco2_4,2026-12-24,7b3f10b,dfc_core,second slew round on nets over 320 ps (5 BUFx6f); router clean in 6 iterations; no slew or capacitance violator by its extraction,-72.92,-3953.63,4.02,,0,,
core_grt_17,2026-12-24,09e67c3+,dfc_core,trial: port-register taps at the tree stage (6 taps; tree stage -20.32/+10.00); global route's first hold pass put 7319 buffers; stopped,-1195.88,-60938.33,-77.26,,,,
core_grt_18,2026-12-24,09e67c3+,dfc_core,trial: as core_grt_17 with the first hold pass off; second hold pass at -31.6 ps after 751 buffers; stopped,-271.09,,-85.64,,,,
ci_7b3f10b,2026-12-24,7b3f10b,both,CI from a clean clone of the head with an empty HOME (21 min 0 s),,,,,,,
tile_signoff_10,2026-12-24,7b3f10b,dfc_tile,sign-off in make_signoff_5: SIGNOFF PASS (tile_signoff_9's figures),18.61,0,5.71,,0,,
core_eco_vt_9,2026-12-24,7b3f10b,dfc_core,threshold-voltage ECO on core_eco2_4 (1641 swaps; no slew driver left),10.42,0,4.02,,,,
core_final_10,2026-12-24,7b3f10b,dfc_core,final and GDS in make_signoff_5 (flow report: no slew or capacitance violation),10.42,0,,,,80437,
core_signoff_12,2026-12-24,7b3f10b,dfc_core,sign-off of core_final_10 (make signoff-core after make_signoff_5's step was killed for memory): SIGNOFF OPEN (30 passed; clocks open; electrical passes),6.2,0,4.0,,0,12704.4,80323
core_reports_6,2026-12-24,7b3f10b,both,own checks on the final databases in make_signoff_5 pass (floorplan; SLVT; gating; scan flush; reset; power ratios; IR; clock report),,,,,,,
flat_timing_6,2026-12-24,7b3f10b,both,flat timing on core_final_10: -2.9 setup at SS and -2.5 hold at FF (missed),-2.9,-5.3,-2.5,,,,
ir_levels_6,2026-12-24,7b3f10b,both,IR drop of both levels added: 2.31% VDD and 2.04% VSS against 3%,,,,,,,
make_signoff_5,2026-12-24,7b3f10b,both,make signoff from the threshold-voltage ECO on; top sign-off step killed for memory and run again by hand with the last step,,,,,,,
ci_dbd61a1,2026-12-24,dbd61a1,both,CI from a clean clone of the head with an empty HOME (20 min 38 s),,,,,,,
ci_6af7ae4,2026-12-24,6af7ae4,both,CI from a clean clone of the head with an empty HOME (32 min 6 s): failed at the top's early sign-off (sdc: the SRAM hold-time derate of 0.72 shortens a check),,,,,,,
ci_5cc5d88,2026-12-24,5cc5d88,both,CI from a clean clone of the head with an empty HOME (27 min 41 s),,,,,,,
tile_signoff_11,2026-12-24,5cc5d88,dfc_tile,sign-off in make_signoff_6 from an empty build folder: SIGNOFF PASS (28 passed; tile_signoff_10's figures),18.61,0,5.71,,0,1490.7,
core_cts_5,2026-12-24,5cc5d88,dfc_core,tree stage in make_signoff_6 with the SRAM checks derated: 11451 hold buffers; hold stuck at -50.33 on a scan input (placement parasitics),0.16,,-50.33,,,,
core_grt_19,2026-12-24,5cc5d88,dfc_core,global route in make_signoff_6: first hold pass (25 ps margin; placement parasitics) put 9110 hold buffers and setup fell to -1229.68; stopped,-1229.68,-22396.61,-84.53,,,,
core_grt_20,2026-12-24,5cc5d88+,dfc_core,global route with hold margins 10 ps (placement parasitics) and 5 ps (given on the command line; committed in b9ff6c3): 75 and 476 hold buffers; no overflow,-1.32,-1.32,-1.55,0,,,
core_route_5,2026-12-24,b9ff6c3,dfc_core,detailed route of core_grt_20 on twelve threads: 21705 violations after the first iteration; stopped in the second,,,,,,,
make_signoff_6,2026-12-24,5cc5d88,both,make signoff from an empty build folder with the SRAM checks derated: tile SIGNOFF PASS; top stopped at global route (core_grt_19); carried on by make core-final at b9ff6c3 and stopped in detailed routing,,,,,,,
ci_18c195a,2026-12-25,18c195a,both,CI from a clean clone of the head with an empty HOME (35 min 25 s, beside the detailed router until its stop),,,,,,,
tile_signoff_12,2026-12-25,cc4403b,dfc_tile,sign-off in make_signoff_7: SIGNOFF PASS (28 passed; tile_signoff_11's figures),18.61,0,5.71,,0,1490.7,
core_route_6,2026-12-25,cc4403b,dfc_core,detailed route of core_grt_20 in make_signoff_7 on twelve threads: 0 violations after 11 iterations (1 h 39 min 48 s),,,,,0,,
core_sram_checks_2,2026-12-25,cc4403b,dfc_core,SRAM checks before and after on core_route_6 with its extracted parasitics: worst SRAM pin at SS setup -8.13 -> -30.63 and hold +65.80 -> +43.30 (scratch probe),-30.63,,,,,,
core_eco_11,2026-12-25,cc4403b,dfc_core,first slew-repair round in make_signoff_7: router clean after 7 iterations; after routing setup -197.59 and hold -5.26 (extracted),-197.59,-3286.81,-5.26,,0,,
core_eco2_5,2026-12-25,cc4403b,dfc_core,second slew-repair round in make_signoff_7: two router stops (DRT-1231) and the third attempt stalled at 760 violations for 64 iterations; stage failed its router check,-55.78,-868.55,-5.26,,760,,
make_signoff_7,2026-12-25,cc4403b,both,make signoff on make_signoff_6's build folder: tile SIGNOFF PASS (tile_signoff_12); top routed clean (core_route_6) and through the first ECO round; stopped after the second round failed (core_eco2_5),,,,,,,
core_eco2_6,2026-12-25,5737641,dfc_core,second slew-repair round again on core_eco_11 with a retry that takes the stopped attempt's wires off (its own command line with the stage settings): the retry found wires on 1 net only; change reverted in ea550a3; stopped in its second attempt,,,,,,,
core_eco2_7,2026-12-25,a4e7b51,dfc_core,second slew-repair round on core_eco_11 with the DRT-1231 retry in a new session (the rule's recipe run outside make): sessions 1 and 2 stopped on DRT-1231; session 3 lost with the build folder when the machine was replaced (1,211 violations at 60% of its first iteration); result not known,,,,,,,
ci_ac71cba,2026-12-25,ac71cba,both,CI from a clean clone with an empty HOME: passed (29 min 0 s; beside the second ECO round's trial),,,,,,,
ci_a271c83,2026-12-25,a271c83,both,CI from a clean clone with an empty HOME: passed (28 min 48 s; beside the second ECO round's trial),,,,,,,
ci_2a7abef,2026-12-25,2a7abef,both,CI from a clean clone with an empty HOME: passed (20 min 55 s; beside the top's global route),,,,,,,
tile_signoff_13,2026-12-25,2a7abef,dfc_tile,sign-off in make_stages_1 from an empty build folder: SIGNOFF PASS (28 passed; tile_signoff_12's figures),18.61,0,5.71,,0,1490.7,
core_cts_6,2026-12-25,2a7abef,dfc_core,tree stage in make_stages_1 from an empty build folder: 11442 and 9 hold buffers; hold stuck at -50.33 (core_cts_5's figures),0.16,,-50.33,,,,
core_grt_21,2026-12-25,2a7abef,dfc_core,global route in make_stages_1 (36 min): core_grt_20's figures; no overflow,-1.32,-1.32,-1.55,0,,,
core_route_7,2026-12-25,2a7abef,dfc_core,detailed route of core_grt_21 in make_stages_1 on twelve threads: 0 violations after 11 iterations as core_route_6 (48 min 0 s),,,,,0,,
core_eco_12,2026-12-25,5e5112c,dfc_core,first slew-repair round in make_stages_1 (45 min): core_eco_11's figures; router clean after 7 iterations,-197.59,-3286.81,-5.26,,0,,
core_eco2_8,2026-12-25,5e5112c,dfc_core,second round with the leaf split (ECO_CLOCK_SLEW 300); wires over new cells taken off; hold pass allowed to take setup: hold +3.00 but setup -165.16 (reverted in ebe4241); router stopped twice on DRT-1231 as core_eco2_7 (850 violations at 40%); stopped,-165.16,-1706.91,3.00,,,,
core_eco2_9,2026-12-25,ebe4241,dfc_core,scratch copy of the second round (committed settings; core_eco2_8's two nets off from the start; two router iterations): hold -3.74 after 5 buffers; router 3026 after the first iteration and 115 after the second,-93.48,-761.53,-3.74,,115,,
ci_95ed2b3,2026-12-25,95ed2b3,both,CI from a clean clone with an empty HOME: passed (20 min 2 s; beside the first ECO round),,,,,,,
core_eco_13,2026-12-25,ebe4241,dfc_core,first slew-repair round again (make core-eco2 after the revert changed eco.tcl; 39 min): core_eco_11's figures; router clean after 7 iterations,-197.59,-3286.81,-5.26,,0,,
core_eco2_10,2026-12-25,ebe4241,dfc_core,second slew-repair round as committed (leaf split; wires over new cells off): sessions 1 and 2 stopped on DRT-1231; session 3 routed clean in 6 iterations; after routing setup -106.38 and hold -5.26 (extracted); one net over 320 ps (hold39035/Y 368.64),-106.38,-808.79,-5.26,,0,,
core_eco_vt_10,2026-12-25,ebe4241,dfc_core,threshold-voltage ECO on core_eco2_10 (504 swaps; 33 refused by the hold guard; SLVT 3.68%),10.07,0,-4.20,,,,
core_final_11,2026-12-25,ebe4241,dfc_core,final and GDS of core_eco_vt_10 (flow report: no slew or capacitance violator; hold -7.03 at the fast corner into an SRAM chip enable),10.07,0,-7.03,,,,
core_signoff_13,2026-12-25,ebe4241,dfc_core,sign-off of core_final_11 (make signoff-core alone; 50 min 10 s): SIGNOFF FAIL (28 passed; failed slack and record; clocks open); record: cell area 11785 um2 against 12686 recorded from the layout of commit 7b3f10b (runs/signoff.csv now holds this run's figures),-5.29,-44.87,-7.24,,0,11785.1,71511
ci_7ae212e,2026-12-25,7ae212e,both,CI from a clean clone with an empty HOME: passed (18 min 4 s),,,,,,,
core_eco_vt_11,2026-12-25,2e52448,dfc_core,threshold-voltage ECO on core_eco2_10 with port paths judged as sign-off reads them and a hold pass of slower swaps (851 swaps; 170 slower; 37 refused; SLVT 3.93%); slacks as the stage reads sign-off's port budgets,9.69,0,2.01,,,,
core_final_12,2026-12-25,2e52448,dfc_core,final and GDS of core_eco_vt_11 (flow report with the flow's port budgets: setup -3.34 on one output port and hold -1.49 on one endpoint; no slew or capacitance violator),-3.34,-3.34,-1.49,,,,
core_signoff_14,2026-12-25,2e52448,dfc_core,sign-off of core_final_12 (make signoff-core beside the own checks; 44 min 44 s): SIGNOFF FAIL (29 passed; slack failed only on its pending row; clocks open); setup +8.382 at SS; hold +3.545 and output hold +2.475 at FF,8.38,0,2.48,,0,11785.1,71511
core_reports_7,2026-12-25,2e52448,both,own checks on the final databases (floorplan 234 of 234; SLVT 3.9%; gating 97.0%; scan flush 41 chains; reset four-state; each fault run fails as it must),,,,,,,
power_loads_5,2026-12-25,2e52448,dfc_core,standard-cell power of three loads at TT on core_final_12 (workload 155.752 mW; idle 12.6% and half rate 56.9%),,,,,,,
ir_levels_7,2026-12-25,2e52448,both,IR drop of both levels added on core_signoff_14: 2.378% VDD and 2.039% VSS against 3%,,,,,,,
clock_report_5,2026-12-25,2e52448,dfc_core,clock insertion and spread on core_signoff_14 (top registers 487.5 to 861.6 ps at SS; tile registers 40.7 ps before the top's),,,,,,,
flat_timing_7,2026-12-25,2e52448,both,flat timing on core_final_12: setup -13.7 at SS on update output ports (sign-off +12.03) and hold -6.5 at FF into tiles (missed),-13.7,-34.5,-6.5,,,,
core_signoff_15,2026-12-25,8a710ed,dfc_core,sign-off of core_final_12 with the slack pending row removed (make signoff-core; started on the working tree that became 8a710ed before its README and document changes; 45 min 31 s beside CI): SIGNOFF OPEN (30 passed; clocks open),8.38,0,2.48,,0,11785.1,71511
ci_8a710ed,2026-12-25,8a710ed,both,CI from a clean clone with an empty HOME: passed (17 min 45 s; beside core_signoff_15),,,,,,,
core_eco_vt_12,2026-12-25,631d5f5,dfc_core,threshold-voltage ECO again after its procedures were merged (run on the flow files committed in 631d5f5): the same 851 swaps as core_eco_vt_11,9.69,0,2.01,,,,
core_final_13,2026-12-25,631d5f5,dfc_core,final of core_eco_vt_12: DEF and netlist identical to core_final_12; GDS differs only in date stamps,-3.34,-3.34,-1.49,,,,
ci_c98acbd,2026-12-25,c98acbd,both,CI from a clean clone with an empty HOME: passed (17 min 20 s),,,,,,,
bench_rounding_1,2026-12-26,ce8e52b,both,bench: third case file rounding.hex; all eleven runs pass; make function passes at both levels (mutants 28/30 19/20 tile; 30/30 18/20 top); the two CI-surviving rounding faults fail the numerics run,,,,,,,
ci_a6e3aa2,2026-12-26,a6e3aa2,both,CI from a clean clone with an empty HOME: passed (20 min 11 s),,,,,,,
