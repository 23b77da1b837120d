run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
place-1,2e5b80e,detailed placement,-65,,,,,,,"synthesis built a 17-bit pair add as a slow chain; ideal clocks, SS"
place-2,2e5b80e,detailed placement,35.7,0,,,,,53.3,"synthesis late derate 5% above the constraints; ideal clocks, SS"
route-1,2e5b80e,ECO on routed design,6.9,0,7.5,0,1434,6767.8,55.8,"sign-off slack and clocks pass; routing fails at banks 0 and 3 and at the coefficient macro"
signoff-1,fc4678e,sign-off (whole),13.8,0,4.7,0,674,6718.7,55.5,"22 passed; gatesim, crossings, electrical, routing, drc, lvs, record failed"
signoff-2,1209479,sign-off (whole),61.2,0,7.2,0,688,6736.9,55.6,"25 passed; routing, drc, lvs failed, almost all at the rotated coefficient macro"
vt-1,88677a6,Vt recovery on the routed design,35.0,0,24.4,0,522,6736.9,55.6,"flow's own timing on global routes; leakage at TT 0.0704 to 0.0279 mW, RVT 72.7% to 91.9%"
signoff-3,88677a6,sign-off (whole),9.6,0,8.3,0,688,6736.9,55.6,"SIGNOFF OPEN: 25 passed; routing, drc, lvs open, almost all at the rotated coefficient macro"
route-2a,07accda,ECO on routed design,9.5,0,5.8,0,6,6686.9,29.1,"coefficient macro upright in a 442.8 x 88.56 um die; 3 router markers at bank 3, 3 DRC markers V0.M1.AUX.3; LVS clean"
route-2b,21e2cc3,ECO on routed design,,0,,0,0,6686.9,29.1,"router from M2 and marker nets rerouted with their neighbours; routing, DRC (two draws) and LVS clean"
signoff-4,21e2cc3,sign-off (whole),9.8,0,5.3,0,0,6686.9,29.1,"SIGNOFF PASS: 28 passed; ADC pins still over 0.625 to 0.995"
signoff-5,917e716,sign-off (whole),8.7,0,6.7,0,0,6691.3,29.1,"SIGNOFF PASS: 28 passed; ADC pins over 0.635 to 0.715; placed utilization 28.0% against 53%"
hold-1,1274d64,global route,23.2,0,10.0,0,,,30.1,"M = 5, upright; hold buffers 3,585 to 2,506 after chains restitched leaf by leaf; flow's own timing"
route-3,be081d3,sign-off routing drc lvs,35.0,0,9.1,0,848,,53.4,"outline trial, coefficient macro on its side, router's own access: 719 markers at its pin edge; LVS 3 shorts"
route-4,83e81f4,sign-off routing drc lvs,35.0,0,9.2,0,4,,53.4,"outline trial, drawn access via in each pin: routing 4 markers, DRC M4.W.5 at every pin, LVS 1 short at bank 0"
route-5,83e81f4,sign-off routing drc lvs,35.0,0,9.2,0,4158,,53.4,"outline trial, M4 pad outside the macro meeting each pin: 4,128 markers at the pin edge"
signoff-6,6b772ba,sign-off (whole),2.0,0,7.1,0,0,7443.0,30.6,"SIGNOFF FAIL: 27 passed, record stale, goals open (die 39,214 um2 against 22,800); M = 5, upright, unit columns and MAC lanes"
vt-2,6b772ba,Vt recovery on the routed design,2.0,0,7.1,0,0,7443.0,30.6,"sign-off slack before 30.9 ps; SLVT 11.6% to 3.5%, RVT 75.7% to 93.4%, leakage at TT 0.0728 to 0.0374 mW"
closure-1,6b772ba,path groups on the final layout,2.0,0,7.1,0,0,7443.0,30.6,"worst setup by group at SS: configuration to NCO lane offset +2.0 ps, ports +6.3, envelope +9.7, halfbands +9.8, mixers +10.3, MAC accumulate +10.6"
release-1,5b38b40,sign-off (whole),2.0,0,7.1,0,0,7443.0,30.6,"clean clone: SIGNOFF OPEN, 27 passed, goals open (die 39,214 um2 against 22,800); figures equal to signoff-6"
lanes-1,9c33fc5,ECO on routed design,23.1,0,4.3,0,0,,30.1,"MAC lanes fenced west of their banks: global overflow 2 tracks to 0 and ECO markers on 28 nets to 0"
closure-b1,f60623a,sign-off (whole),-5.5,-13.6,9.0,0,0,7295.6,53.4,"variant b, first layout: SIGNOFF FAIL, 25 passed; setup miss on the configuration copy into the NCO lane offset across the die; power and ir stop on the locked 256x128 charge (tool)"
place-b2,ae11c3b,detailed placement,34.8,0,,,,,53.8,"variant b: NCO configuration copies beside the NCO (+26.6 to +34.8 ps after placement repair), equal lane boxes, trigger port box kept, mirrored macro on the record macros' grid"
hold-b1,ae11c3b,global route,9.9,0,10.1,0,,,,"variant b hold buffers 1,860 (macro 346, functional 1,058, shift 456) with macro clock buffers three levels up; 2,403 at two levels, 2,142 at four; release 1.0 2,351"
closure-a1,ae11c3b,sign-off (whole),2.0,0,7.1,0,0,7443.0,30.6,"variant a rebuilt from the variant build: SIGNOFF OPEN, 27 passed, goals open; every figure equal to release-1"
closure-b2,ae11c3b,sign-off (whole),7.4,0,9.1,0,0,7262.3,54.2,"variant b: SIGNOFF OPEN, 26 passed, power and ir open on tool rows; die 22,418 um2; setup +17.0 ps before Vt recovery"
vt-b,ae11c3b,Vt recovery on the routed design,7.4,0,9.1,0,0,7262.3,54.2,"variant b: SLVT 7.2% to 2.9%, RVT 82.5% to 93.0%, leakage at TT 0.0504 to 0.0318 mW; sign-off setup +17.0 to +7.4 ps"
drc-b,ae11c3b,sign-off drc at seeds 1 to 6,,,,,0,,,"variant b: 0 markers at every seed; seeds 1 to 3 covered 106 of 238 windows, seeds 1 to 6 155; both coefficient pin faces reached"
ir-b,ae11c3b,own IR estimate at TT,,,,,,,,"variant b: worst drop 18.18 mV (2.60%) VDD, 18.09 mV VSS, power 92.9 mW; on variant a 2.60% against sign-off's 1.95%"
handoff-b,ae11c3b,hand-off views,,,,,,,,"variant b: every model port path within 1.71 ps of flat timing at SS and FF"
release-a2,f7ee6b3,sign-off (whole),2.0,0,7.1,0,0,7443.0,30.6,"release 1.1, variant a, clean clone: SIGNOFF OPEN, 28 passed, goals open; final DEF identical to release-1"
release-b1,f7ee6b3,sign-off (whole),7.4,0,9.1,0,0,7262.3,54.2,"release 1.1, variant b, clean clone: SIGNOFF OPEN, 27 passed, power and ir open on tool rows; die 22,418 um2; IR estimate 2.60%"
power-r11,9b06701,sign-off power and ir on release 1.1 layouts,,,,,,,,"per-variant charges: a 84.69 mW, VDD 1.947% (13.6 mV), VSS 1.772%; b 86.27 mW, VDD 1.913%, VSS 1.962% (13.7 mV); both pass"
vt-floor-1,dbd997d,Vt recovery (whole sign-off),17.2,0,7.1,0,0,,,"floor 17.8 ps in the stage's timing: a +17.2 ps at sign-off, floor check fails at lane_offset[104]; b +18.3 ps"
vt-floor-2,4488069,Vt recovery (whole sign-off),16.9,0,7.1,0,0,,,"floor plus 4 ps guard: a +16.9 ps at sign-off, floor check fails at lane_offset[108] and [104]; b +18.1 ps, SIGNOFF PASS"
vt-floor-3,982184f,Vt recovery (whole sign-off),25.5,0,7.1,0,0,7443.0,31.9,"floor plus 8 ps guard: a +25.5 ps, SLVT 4.1%, leakage 0.0409 mW; b +18.1 ps, hold +9.3 ps, SLVT 3.4%, 0.0338 mW, SIGNOFF PASS; floor check passes on both"
drc-r12,982184f,sign-off drc at seeds 1 to 3,,,,,0,,,"a: 0 markers at each seed, 174 of 405 windows; b: 0 markers, 106 of 238; every coefficient pin face reached"
handoff-r12,982184f,hand-off views,,,,,,,,"a: models within 2.11 ps of flat timing; b: within 1.71 ps"
release-b2,ce49c99,sign-off (whole),18.1,0,9.3,0,0,7262.3,54.2,"release 1.2, variant b, clean clone: SIGNOFF PASS, 29 passed, every project step passed; final DEF identical to vt-floor-3"
release-a3,ce49c99,sign-off (whole),25.5,0,7.1,0,0,7443.0,30.6,"release 1.2, variant a, clean clone: SIGNOFF OPEN, 28 passed, goals open; utilization fails as listed; final DEF identical to vt-floor-3"
spares-b,cd1f734,spares to Vt recovery (whole sign-off),30.1,0,6.4,0,0,7306.1,55.1,"649 spares in 46 clusters, farthest cell 15.5 um; placed 55.12%; hold buffers after global route 1,083 (macro 243); clock tree cells 6.29 mW; spare check fails on a bad DEF"
vt-floor-r13,cd1f734,Vt recovery (sign-off timing before and after),30.1,0,6.4,0,,,,"stage over sign-off at most 3.8 ps in a (8 ps guard) and 10.7 ps in b, over 8 ps, so b's guard is 12 ps; closest endpoints 7.7 ps (a) and 12.3 ps (b) above the floor"
release-b3,cd1f734,sign-off (whole),30.1,0,6.4,0,0,7306.1,55.1,"release 1.3, variant b with spares, clean clone: SIGNOFF PASS, 29 passed, every project step passed, spare check among them"
release-a4,cd1f734,sign-off (whole),25.5,0,7.1,0,0,7443.0,30.6,"release 1.3, variant a, clean clone: SIGNOFF OPEN, 28 passed, goals open; utilization fails as listed; final DEF identical to release 1.2"
handoff-r13,cd1f734,hand-off views,,,,,,,,"a: models within 2.11 ps of flat timing; b with spares: within 1.70 ps"
drc-r13,cd1f734,sign-off drc at seeds 1 to 3,,,,,0,,,"a: 0 markers at each seed, 174 of 405 windows, as release 1.2; b with spares: 0 markers, 105 of 238; every coefficient pin face reached"
eco-trial,cd1f734,metal-only ECO (whole sign-off),30.1,0,6.4,,0,7306.1,56.1,"release 1.3 layout of b; 5 spares clone 3 gates and 2 registers: SIGNOFF PASS, cells_added 0, nets_rerouted 22, frozen and equiv pass; 7 windows crossed; scan shift passes"
eco-single,fce3785,metal-only ECO (whole sign-off),30.8,0,6.4,,0,7306.1,56.1,"release 1.3 layout of b; 11 control-column spares give CTRL.SINGLE: SIGNOFF PASS, cells_added 0, nets_rerouted 26, equiv and rtl prove all 8,330 registers; 18 windows crossed"
release-a5,cee02ab,sign-off (whole),25.5,0,7.1,0,0,7443.0,30.6,"release 1.4, variant a, clean clone: SIGNOFF OPEN, 28 passed, goals open; utilization fails as listed; final DEF identical to release 1.2"
release-b4,cee02ab,sign-off (whole),30.8,0,6.4,0,0,7306.1,56.1,"release 1.4, variant b, clean clone: base SIGNOFF PASS 29 (DEF = release 1.3), ECO single SIGNOFF PASS 30; every project step passed but eco-drc: seeds 1 to 20 clean, 3 of 18 windows undrawn, seed 21 stopped on a full disk"
retime-b800,308d5d8,variant b's release layout timed at 800 ps,-64.0,,6.5,,,,,"flow's extraction; sign-off -58.9 ps, 1,279 of 17,635 endpoints miss; out_ready 65 of 68 fail, register groups -49 to -62 ps"
c-1,308d5d8,ECO on routed design,2.5,0,8.4,0,16,,,"C with b's flow at 800 ps, own columns: placement +27.9 ps; router markers at banks 0 and 1 left on 16 nets, no extraction (estimate)"
c-2,308d5d8,global route,,,,1,,,,"b's columns: one track over on M6 at bank 0's west edge"
c-3,308d5d8,global route,12.2,0,10.0,0,,,,"RVT cells within 80 ps swapped to LVT before placement repair; repair stops near its own aim"
c-4,308d5d8,global route,,,,1,,,,"repair aimed 30 ps past the period: placement +51.8, tree +21.6 ps; M6 at bank 0's edge over by one track again"
c-5,308d5d8,sign-off (whole),27.6,0,7.7,0,0,7493.9,55.2,"no held tracks on M5 to M7, marker nets routed alone first: clean; Vt recovery on the router's extraction; 29 passed, record missing"
c-6,2ce3bb8,sign-off (whole),17.3,0,7.7,0,0,7493.9,55.2,"Vt stage on OpenRCX parasitics read ahead of the constraints, 3 ps guard: SIGNOFF PASS 29; RVT 87.9%, SLVT 3.3%; leakage 0.0611 to 0.0257 mW"
agreement-c,2ce3bb8,Vt recovery (flow against sign-off timing),17.3,0,7.7,,,,,"router's extraction -46.7 to +5.3 ps of sign-off's; OpenRCX read before the constraints: -23.9 to +2.0 ps, the slow side from the router's timer; 3 ps guard; floor check PASS"
drc-c,2ce3bb8,sign-off drc at seeds 1 to 3,,,,,0,,,"C: 0 markers judged at each seed, 104 of 238 windows together"
release-c1,e09b32b,sign-off (whole),17.3,0,7.7,0,0,7493.9,55.2,"release 1.5, derivative C, clean clone: SIGNOFF PASS 30, every project step passed; final DEF = run c-6's"
release-a6,e09b32b,sign-off (whole),25.5,0,7.1,0,0,7443.0,30.6,"release 1.5, variant a, clean clone: SIGNOFF OPEN, 28 passed, goals open; utilization fails as listed; final DEF = release 1.2's"
release-b5,e09b32b,sign-off (whole),30.8,0,6.4,0,0,7306.1,56.1,"release 1.5, variant b, clean clone: base SIGNOFF PASS 29, ECO SIGNOFF PASS 30, DEFs = release 1.4's; every step passed but eco-drc: 32 seeds each PASS, c3r3 and c3r4 never drawn"
power-c,e09b32b,sign-off power taken apart (release 1.5's layout),17.3,0,7.7,,,7493.9,,"C before the gates: 95.68 mW, macros 48.31 + 16.71 fixed, clock pins 47.07; access counts from the workload run; expected 65.05 mW gated; power step fails on it"
leakage-bc,e09b32b,leakage by flavor and group (release 1.5's layouts),,,,,,,,"C 0.0257 against B 0.0333 mW: B's 365 SLVT scan flops hold 15.5 uW; the timer reads logic at about half its Liberty leakage"
gate-faults,0f38ffe,bench on C's sources with one gate enable tied,,,,,,,,"banks' write gate tied high: 12 of 12 runs fail on write_clock_edges; upper record gate tied low: 9 of 12 fail on macro_high_edges"
g1,1f723f3,sign-off (whole),19.0,0,9.1,0,0,,,"macro clocks gated, gate-buffer-pin one level higher: 64.76 mW, every macro within 0.005 mW; hold buffers after global route 1289 (macro 115); drc and lvs read a stale GDS"
g3,9111943,sign-off (whole),19.0,0,5.4,0,0,7340.8,,"g1 with BUFx6f leaf buffers and registers first in Vt recovery: 63.07 mW; hold buffers 1287; only record failed (figures moved)"
g3r,9111943,sign-off power (g3's routed layout),,,,,,,,"g3 with release 1.5's Vt recovery order: 63.17 mW, registers 11.85 mW against g3's 11.72"
g4,9111943,sign-off (whole),19.0,0,8.3,0,0,7338.0,56.3,"g3 with BUFx4f leaf buffers: 62.64 mW, clock tree buffers 4.55 mW (g1 6.59); hold buffers 1429; only record failed (figures moved); handoff models within 1.58 ps of flat timing"
agreement-c16,013e778,Vt recovery (flow against sign-off timing) on g7,19.0,0,4.8,,,,,"the stage reads at most +0.24 ps above sign-off; 146 endpoints over 3 ps, all slow; floor check PASS, closest +3.03 ps; 3 ps guard kept (g4 and g6r alike)"
drc-c16,013e778,sign-off drc at seeds 1 to 3 (run g7),,,,,0,,,"C, release 1.6: 0 markers judged at each seed, 105 of 238 windows together; g4 passed the same seeds"
release-c2,308fadf,sign-off (whole),19.0,0,8.3,0,0,7338.0,55.1,"release 1.6 candidate, derivative C, clean clone: SIGNOFF PASS 30, every project step passed, power 62.64 mW within 72; final DEF = run g4's; CI's flow check of C then failed (trigger register 17.4 um from its pin)"
release-a7,308fadf,sign-off (whole),25.5,0,7.1,0,0,7443.0,30.6,"release 1.6, variant a, clean clone: SIGNOFF OPEN, 28 passed, goals open; utilization fails as listed; final DEF = release 1.2's"
g5,9111943,routed (Vt stage),-4.3,-4.3,,,,,,"trigger box at 4 um: the whole placement moved; sign-off adder tree -20.6 ps; not signed off"
g6,709a88a,routed (Vt stage),-0.8,-0.8,,,,,,"trigger chain drawn within 12 um after global placement: spares and chains moved; sign-off -0.1 ps on out_ready"
g6r,d54f9a0,sign-off (whole),15.5,0,7.1,0,0,,,"g6 with the Vt stage lifting paths under 3 ps (6 cells): SIGNOFF PASS; hold buffers 1893, skew 65 ps at SS"
g7,013e778,sign-off (whole),19.0,0,4.8,0,0,7321.3,56.2,"release layout: g4's placement with the trigger chain drawn after stitching; SIGNOFF PASS, 62.55 mW; hold buffers 1227; models within 1.54 ps of flat timing"
release-b6,308fadf,sign-off (whole),30.8,0,6.4,0,0,7306.1,56.1,"release 1.6, variant b, clean clone: base SIGNOFF PASS 29, ECO SIGNOFF PASS 30, DEFs = release 1.4's; every step passed but eco-drc: 32 seeds each PASS, c3r3 and c3r4 never drawn"
release-c3,b08228f,sign-off (whole),19.0,0,4.8,0,0,7321.3,55.1,"release 1.6, derivative C, clean clone: SIGNOFF PASS 30, every project step passed, power 62.55 mW within 72; final DEF = run g7's; CI 13 passed"
release-a8,b08228f,sign-off (whole),25.5,0,7.1,0,0,7443.0,30.6,"release 1.6, variant a, clean clone: SIGNOFF OPEN, 28 passed, goals open; utilization fails as listed; final DEF = release 1.2's"
status-a1,3fab4ba,sign-off (whole),20.0,0,7.5,0,0,7270.7,31.5,"status mend, variant a laid out anew from its patched copy: all checks pass but lock (derivative D's limits then missing), record (cell area, wire length) and the listed outline goal; vt floor PASS +2.19 ps"
status-b1,3fab4ba,sign-off (whole),13.6,0,6.8,0,0,7287.8,56.0,"status mend, variant b laid out anew from its patched copy with the single-shot trigger synthesized, 664 spares intact: all pass but record (excepted endpoints, wire length); vt floor PASS +0.26 ps"
status-c1,3fab4ba,sign-off (whole),19.1,0,8.2,0,0,7359.5,56.4,"status mend, derivative C laid out anew: all pass but lock (D's limits then missing); power 62.45 mW; hold buffers after groute 1,916 (functional 1,196); vt floor PASS +3.08 ps"
status-a2,3fab4ba,sign-off (whole),20.0,0,7.5,0,0,7270.7,31.5,"the same layout with --record: SIGNOFF OPEN 27 passed, outline goal open; runs/signoff.csv renewed for a"
status-b2,3fab4ba,sign-off (whole),13.6,0,6.8,0,0,7287.8,56.0,"the same layout with --record: SIGNOFF PASS 28 passed; runs/signoff.csv renewed for b"
status-b3,957fae3,sign-off (whole),30.8,0,8.3,0,0,7360.4,56.4,"variant b laid out again with its trigger port register drawn within 12 um of trig_out, signed off with --record: SIGNOFF PASS 28 passed; runs/signoff.csv renewed for b; vt floor PASS +12.98 ps"
release-a9,3d3551a,sign-off (whole),20.0,0,7.5,0,0,7270.7,31.5,"release 1.7 candidate, variant a, clean clone: SIGNOFF OPEN 28 passed, outline goal open; utilization fails as listed; final DEF = run status-a1's"
release-b7,3d3551a,sign-off (whole),13.6,0,6.8,0,0,7287.8,56.0,"release 1.7 candidate, variant b, clean clone: SIGNOFF PASS 29, every step passed; superseded, CI's floorplan check failed on its placement (trig_out register 17.4 um)"
release-c4,3fab4ba,sign-off (whole),19.1,0,8.2,0,0,7359.5,56.4,"release 1.7 candidate, derivative C, clean clone: SIGNOFF PASS 30, every step passed; base-b held b's status-b1 layout"
release-a10,99831a6,sign-off (whole),20.0,0,7.5,0,0,7270.7,31.5,"release 1.7, variant a, clean clone: SIGNOFF OPEN 28 passed, outline goal open; utilization fails as listed; final DEF = run status-a1's"
release-c5,99831a6,sign-off (whole),19.1,0,8.2,0,0,7359.5,56.4,"release 1.7, derivative C, clean clone: SIGNOFF PASS 30, every step passed, power 62.45 mW; base-b held b's status-b3 layout; final DEF = run status-c1's; CI at ffc994f 15 passed"
release-b8,ffc994f,sign-off (whole),30.8,0,8.3,0,0,7360.4,56.4,"release 1.7, variant b, clean clone: SIGNOFF PASS 29, every step passed; final DEF = run status-b3's; CI at ffc994f 15 passed, 0 failed, 1349 s"
