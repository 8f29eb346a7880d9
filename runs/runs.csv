run,level,commit,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,router DRC,area (um2),note
r01,fe_slice,a7e7d87,synthesis and floorplan,,,,,,626460,24099 cells; 63.0 % after scan in 3061.92 x 461.16 um
r01,maduraite_fe,7a6d2dc,synthesis and floorplan,,,,,,557966,20170 cells (before the VLAN answer epoch report); 64.8 %; die 7.10 mm2
r02,fe_slice,a7e7d87,detailed route,0.010,0.000,0.007,0,0,744751,flow's own timing at slow
r02,fe_slice,a7e7d87,sign-off,-0.247,-14.35,0.042,0,0,744750,SIGNOFF FAIL; 20 checks passed
r04,fe_slice,2354674,detailed route,0.042,0.000,0.024,0,0,752833,flow's own timing at slow with sign-off's capacitance
r04,fe_slice,2354674,sign-off slack electrical clocks sdc constrained structure crossings placement antenna routing,0.023,0.000,0.006,0,0,752830,those checks pass; whole run not yet made
r05,maduraite_fe,cf9dc44,detailed route (own build folder),-0.035,-0.069,0.024,1313 edges over with free tracks,0,,smallest routed die 7.232 mm2 with 122-row slices; 268 um spine
r05,maduraite_fe,cf9dc44,detailed route (own build folder),0.091,0.000,0.034,48 edges over,40,,7.456 mm2 with 120-row slices; 40 off-grid markers fixed in the floorplan afterwards
r06,fe_slice,6c7953d,whole sign-off,0.023,0.000,0.006,0,0,752833,SIGNOFF FAIL: 27 checks pass; mutants (24 of 30 all; 17 of 20 control) and record fail
r07,maduraite_fe,cf9dc44,detailed route,-0.040,-0.925,0.033,0,0,712767,flow's own timing; die 3343.68 x 2230.20 um (7.46 mm2)
r07,maduraite_fe,cf9dc44,whole sign-off,-0.175,-0.654,,0,0,712767,slack electrical crossings lvs fail; 23 checks pass
r08,maduraite_fe,a02afc2,global route,,,,GRT-0116: 520 nets over 22 tracks at the west margin,,,port buffers at the top stop global routing
r09,both,d97afcf,flat timing with extracted parasitics,-0.639,,-0.299,,,,hold -0.199 ns at fast; crossbar requests and output stages
r10,fe_slice,a9d9486,whole sign-off,0.023,0.000,0.006,0,0,752833,SIGNOFF PASS; 28 checks
r15,both,4ce89df with a 16-entry window,detailed route (scratch build),-0.042,-0.097,0.044,145 edges over with free tracks,0,,die 3016.80 x 2014.74 um (6.08 mm2); slices 2699.52 x 423.36 um; top 56.3 % at the floorplan
r16,maduraite_fe,27018d2 (strip 68 um),detailed route stopped,,,,968 edges over; 17 short of free tracks,33542,,die 2926.08 x 1954.26 um (5.718 mm2); 58.8 %
r16,maduraite_fe,27018d2 (MEP at the spine),global route failed,,,,GRT-0116: 714 nets against 388 tracks at the strip's west end,,,die 5.719 mm2
r16,maduraite_fe,27018d2 (strip 80 um),detailed route (scratch build),,,,1660 edges over with free tracks,0,,die 2948.64 x 1969.38 um (5.807 mm2); 53.7 %
r11,maduraite_fe,4009696,GDS merge and kit DRC deck on the r07 layout,,,,,0,,off-grid Metal1 pin markers 16384 to 0 and M1.e 28 to 0 with the kit's deck
r12,both,81d033e,detailed route with designed clock trees (own build folder),0.244,0.000,0.055,,0,783000,slice; top +0.387 ns setup and +0.031 ns hold; slice latency 1.75 ns mean at slow
r14,maduraite_fe,be60cf3,detailed route with the port buffer column (own build folder),,,,0,0,,electrical passes: worst slew 0.919 ns and no port without a buffer
r17,fe_slice,8a428fd,whole sign-off,0.101,0.000,0.035,0,0,527399,SIGNOFF PASS; 28 checks; die 2612.64 x 408.24 um
r17,maduraite_fe,59ae27c,whole sign-off,0.054,0.000,0.079,0,1,712627,SIGNOFF FAIL: 28 checks pass; drc 2 TM1.b markers; routing and antenna open; die 5.81 mm2
r18,maduraite_fe,5a017b8,whole sign-off,0.080,0.000,0.006,0,0,721204,SIGNOFF PASS; 31 checks; 539 buffers at shared slice inputs; net1870 routed again
r18,both,5a017b8,project checks on the signed-off layouts,0.054,,0.035,,,,flat timing met in every mode with sign-off's cell views (was -0.102 ns with the PDK's); floorplan check fails the top's utilization only (52.7 %)
r19,maduraite_fe,b2e5f16,whole sign-off,0.257,0.000,0.077,0,0,718981,SIGNOFF PASS; 31 checks; top clock trunk runs of at most 500 um; worst clock-tree slew 0.228 ns
r19,both,b2e5f16,project checks on the signed-off layouts,0.101,,0.035,,,,flat timing met in every mode; clock slew 0.228 ns worst; scan shift and four-state runs pass; floorplan check fails the top's utilization only (52.7 %)
r19,both,b2e5f16,signoff --release,0.257,0.000,0.077,0,0,,SIGNOFF PASS at both levels with the release bars: slice 29 checks; top 32 checks
r19,both,b2e5f16,clean clone (CI),,,,,0,,make ci 9 passed 0 failed; final DEF and netlists of both levels byte for byte those signed off
r20,maduraite_fe,7b2f2ac,global route at 62 % (16-bit lanes; interleaved records),,,,18826 / 7322 tracks over,,,failed at the strip's west end (637 / 515 nets against 350 tracks); die 5.658 mm2
r20,maduraite_fe,6ca835b,detailed route with the port column blocked during placement,,,,101 tracks over all with free tracks,0,,die 5.697 mm2; 59.3 %
r20,maduraite_fe,38c10c6,detailed route,0.276,0.000,0.067,453 tracks over all with free tracks,0,,die 2911.20 x 1942.92 um (5.656 mm2); top 61.58 %; sign-off electrical fails 9 pins on one tie-high net (1.62 ns)
r20,maduraite_fe,8e2ccfe,detailed route with a tie cell for every constant load,0.273,0.000,0.036,0,0,724916,sign-off electrical slack routing antenna pass; setup +0.076 ns hold +0.058 ns
r21,both,d678066,make signoff from a clean clone,0.101,0.000,0.035,0,0,,SIGNOFF PASS at both levels (27 and 30 checks; lock not compared outside the project folder); flat timing mbist slow -0.050 ns on mbist_en; top utilization 52.7 %
r21,both,5e16a43,make signoff from a clean clone,0.097,0.000,0.035,0,0,,slice SIGNOFF PASS (28); top SIGNOFF FAIL on crossings at the slice pins of mbist_en; flat timing met; top utilization 52.7 %
r21,both,1a4f24f,make signoff from a clean clone,0.097,0.000,0.035,0,0,,SIGNOFF PASS at both levels (28 and 31 checks); every project check passes but the top's utilization (52.7 %); 45.6 min
r21,both,2b52c2c,make signoff from a clean clone,0.076,0.000,0.035,0,0,,SIGNOFF PASS at both levels (28 and 31 checks) on the interleaved top; floorplan check passes (top 61.58 %); clock slew 0.256 ns at a gate copy's leaf buffers fails; 48.5 min
r21,both,8483384,make signoff from a clean clone,0.054,0.000,0.035,0,0,719869,SIGNOFF PASS at both levels (28 and 31 checks) and every project check passes; top 61.58 % in 5.66 mm2; flat timing +0.101 / +0.035 ns; clock slew 0.228 ns; 50.9 min
r21,both,c348851,signoff --release on the fifth run's build,0.054,0.000,0.035,0,0,,SIGNOFF PASS at both levels with the release bars: slice 29 checks and top 32
r21,both,c348851,clean clone (CI),,,,,0,,make ci 9 passed 0 failed in 16.5 min; final DEF and netlists of both levels byte for byte those of the fifth run
r22,maduraite_fe,36a0deb,global route at 32 entries (A: present topology),,,,17837,,,10769 gcell edges over the adjusted capacity by 17837 tracks; 805 and 853 nets across the band's edges over a 197.8 um spine
r22,maduraite_fe,36a0deb,global route at 32 entries (B: crossbar banks in regions beside their slices; uncommitted),,,,,,,failed: 46089 edges short of free tracks
r22,maduraite_fe,36a0deb,global route at 32 entries (C: ports over the slices and VLAN requests through the column; uncommitted),,,,,,,failed: 1991 edges short; 1023 nets across the strip against 634 tracks
r22,maduraite_fe,f48fc6f,global route at 32 entries (D: ports on TopMetal1 over the slices),,,,11445,,,8 edges short; 769 and 828 nets across the band's edges
r22,maduraite_fe,f48fc6f,global route at 32 entries (E: crossbar banks in regions at the spine's east side; uncommitted),,,,,,,failed: 31701 edges short
r22,maduraite_fe,f48fc6f,global route at 32 entries (F: crossbar halves about the band; uncommitted),,,,37844,,,5364 edges short; 801 and 874 nets across the band's edges
r22,maduraite_fe,3ee3661,global route at 32 entries (G: requests without the bucket; branch not merged),,,,10787,,,82 edges short; slice setup -0.381 ns routed on the bank's arrival path
r22,maduraite_fe,e297e02,detailed route at 18 entries (1.0 flow; uncommitted depth),0.059,0.000,0.054,0,0,734591,714 edges over by 829 tracks all free; sign-off +0.096 ns setup
r22,maduraite_fe,e297e02,detailed route at 20 entries (1.0 flow; uncommitted depth),0.025,0.000,0.057,0,0,740760,sign-off setup -0.062 ns on a crossbar answer into slice 0
r22,maduraite_fe,e297e02,detailed route at 20 entries with routed repair 0.1 ns up,0.182,0.000,0.057,0,0,,sign-off setup +0.0006 ns on a VLAN answer into slice 3; hold +0.031 ns
r22,maduraite_fe,7fe48e9,detailed route at 21 entries with routed repair 0.1 ns up,0.133,0.000,0.027,0,0,,sign-off setup -0.111 ns on six VLAN answers into slice 0 and one slice input at 1.006 ns of slew
r22,maduraite_fe,7fe48e9,global route at 22 entries,,,,,,,finished with congestion (1045 tracks over 115 %)
r23,maduraite_fe,95b0ee9,bench and four-state bench at 32 entries,,,,,,,every comparison fails on unknown bits; planted unknown fails the bench (check-cases); absorbed stall 341 at 32 and 181 at 16
r24,both,22b8d92,mutants at 32 entries,,,,,,,slice 29 of 30 and 20 of 20 caught; top 28 of 30 and 19 of 20; survivor 17 caught by a new flush_join check; four survivors left that no port shows
r25,both,0e63def,make signoff from a clean clone,0.0006,0.000,0.031,0,0,,slice 27 of 28 and top 28 of 31: design bench/inside at both levels (tag check bound inside the window) and top gatesim from random starts; every other check passed
r25,both,ec89c5d,make signoff from a clean clone,0.0006,0.000,0.031,0,0,740760,SIGNOFF PASS at both levels (28 and 31 checks) and every project check passes; window 20 entries; top 61.52 % in 5.97 mm2; flat timing +0.072 / +0.031 ns; clock slew 0.181 ns; 67.8 min
r25,both,8922b84,signoff --release on the second run's build,0.0006,0.000,0.031,0,0,,SIGNOFF PASS at both levels with the release bars: slice 29 checks and top 32
r25,both,ec89c5d,clean clone (CI),,,,,0,,make ci 10 passed 0 failed in 32.3 min; final DEF of both levels byte for byte those of the second run
r26,maduraite_fe,ec89c5d,final (release's layout timed again in the flow's and sign-off's settings),0.182,0.000,0.060,,0,740783,the top's 20 worst sign-off setup paths 0.004 to 0.443 ns better at the routed stage than at sign-off (+0.0006 ns); the flow extracted the cuts at 2 ohm against sign-off's 20; with the LEF's cuts the same layout reads them 0.022 to 0.131 ns worse
r26,maduraite_fe,8eaff89,detailed route from the 1.1 clock-tree database and slice views with the LEF's cuts and routed setup margin 0.1 ns (not committed),0.140,0.000,0.034,,0,740135,sign-off timing group passes: setup +0.175 ns and hold +0.069 ns
r26,maduraite_fe,8eaff89,detailed route from the 1.1 clock-tree database and slice views with the LEF's cuts and no routed setup margin,0.040,0.000,0.028,,0,739932,sign-off timing group passes: setup +0.086 ns and hold +0.073 ns; the 20 worst sign-off paths 0.018 to 0.089 ns worse at the routed stage than at sign-off; the rest is the extraction of the clock trunk and of coupling
r26,maduraite_fe,8eaff89,detailed route as above on the 1.1 slice's views written again with the LEF's cuts (not kept),0.022,0.000,0.049,,0,740018,sign-off timing group passes: setup +0.049 ns and hold +0.062 ns; the 20 worst sign-off paths 0.003 to 0.072 ns worse at the routed stage than at sign-off
r27,both,cd7895c,bench in both simulators,,,,,,,hot flush 1158 cycles in the two-state and four-state runs (1180 in the two-state one before) and workload 945; equal stimulus and response digests in all twelve runs; sign-off bench passes at both levels; no RTL change
r28,both,13e4c16,four-state bench and sign-off bench,,,,,,,twelve runs pass in both simulators; latency 12 (11 within a half and 12 across a link); flush 945 and hot 1180; absorbed stall 341; memory test 5127; twelve runs 21.3 s; seven planted faults caught
r28,maduraite_fe,5443c7d,mutants,,,,,,,28 of 30 and 19 of 20 caught; survivors 7 and 27 and 99 as before
r28,maduraite_fe,13e4c16,coverage,,,,,,,lines 99.57 % and branches 99.52 %
r28,fe_slice,5443c7d,mutants,,,,,,,29 of 30 and 20 of 20 caught; survivor 25 as before
r29,fe_slice,f603f6d,detailed route (32 entries),0.110,0.000,0.032,0,0,728235,118 rows; 22817 cells; floorplan check 62.57 %
r29,maduraite_fe,f603f6d,global route (two-level crossbar),0.30,,0.01,1196 gcell edges over the adjusted capacity by 1278 tracks (all with free tracks),,,723 and 787 nets at the band's edges by the guides over a spine of 232.3 um; die 6.952 mm2
r29,maduraite_fe,f603f6d,detailed route,0.201,0.000,0.015,0,0,848568,clean after 12 passes; 634 and 689 routed nets at the band's edges (2.73 and 2.97 a micron)
r29,maduraite_fe,f603f6d,sign-off timing group (corners parasitics slack clocks electrical),0.076,0.000,0.008,0,0,,VLAN answer into slice 0; 0.125 ns below the flow's setup
r29,both,8797e85,detailed route with the LEF's cuts and no routed setup margin,0.006,0.000,0.063,0,0,847457,slice +0.106 / +0.039 ns in its flow; top 604 and 688 routed nets at the band's edges
r29,both,8797e85,sign-off timing group (corners parasitics slack clocks electrical),0.017,0.000,0.070,0,0,,top setup on a crossbar answer into slice 3; slice +0.188 ns setup and +0.031 ns hold
r30,maduraite_fe,199068f,sign-off of the release 1.2 build from a clean clone; its 20 worst setup paths timed again at the routed stage,0.006,0.000,0.063,,0,847457,SIGNOFF PASS at both levels; sign-off setup +0.017 ns and hold +0.070 ns; the 20 worst sign-off setup paths (func and slow) 0.080 ns worse to 0.001 ns better at the routed stage than at sign-off and 11 within 0.03 ns; the rest is the extraction of the clock trunk and of coupling
r31,both,a452321,make signoff from a clean clone,0.017,0.000,0.031,0,0,847457,SIGNOFF PASS at both levels (28 and 31 checks) and every project check passes; window 32 entries; top 61.24 % in 6.95 mm2; flat timing +0.097 / +0.070 ns; clock slew 0.218 ns; 81.4 min
r31,both,a452321,signoff --release on the same build,0.017,0.000,0.031,0,0,,SIGNOFF PASS at both levels with the release bars: slice 29 checks (642 s) and top 32 (1178 s)
r31,maduraite_fe,a452321,drc check alone with the kit's extra rules on (scratch copy of the configuration),,,,,0,,passed in 1429 s; the top's configuration turns them on from cf3c7e5
r31,both,a452321,clean clone (CI),,,,,0,,make ci 10 passed 0 failed in 24.2 min with an empty home folder; final DEF of both levels byte for byte those of the make signoff run
r31,both,a452321,hand-off and its checks on the same build,,,,,,,handoff handoff-check (models within 0.004 and 0.009 ns) mbist-sim (5127 cycles) power-corners (die 130.8 mW slow 158.3 mW typ) integration-tables all passed in 678 s
r31,both,44a1d09,clean clone (CI),,,,,0,,make ci 10 passed 0 failed in 24.1 min with an empty home folder after the top's extra DRC rules were turned on; final DEF of both levels byte for byte those of the release run
r32,fe_slice,4dcfc93,make signoff from a clean clone,0.197,0.000,0.040,,0,740482,SIGNOFF PASS 28 checks with spares (24 groups 408 cells) and the kit's extra DRC rules (2051 s); the slice layout of release 1.3
r32,maduraite_fe,4dcfc93,make signoff from a clean clone,0.049,0.000,0.061,,0,857905,SIGNOFF FAIL on antenna: net706 on Metal3 at u_slice3/res_ready ratio 290 against 200; the layout tool's check found none; 30 other checks pass
r32,maduraite_fe,19abb16,whole sign-off after the block-pin antenna step,0.049,0.000,0.061,,0,857914,SIGNOFF PASS 31 checks; one buffer at u_slice3/res_ready; drc with extra rules 1782 s; 38 spare groups 646 cells
r32,both,19abb16,signoff --release on the same build,0.049,0.000,0.040,,0,,SIGNOFF PASS with the release bars: slice 29 checks (868 s) and top 32 (1631 s)
r32,both,19abb16,project checks and hand-off on the same build,0.109,0.000,0.061,,0,,every project check passes (flat timing +0.109/+0.061 ns; clock slew 0.211 ns; spares within 148.2 um); handoff handoff-check mbist-sim (5127 cycles) power-corners pass; the top's 410 placer-set pins moved from release 1.2
r33,both,working tree before 9006a07,ECO stage trial with all five gates in group 23 (dev build of the release base),0.104,0.000,0.049,,0,740482,flow setup of the slice unchanged but the top's fell from +0.011 to -0.009 ns through u_slice3/xrsp_tag: the da_port[1] branch loads the crossbar answer's worst path; comparison moved to group 14
r33,fe_slice,working tree before 9006a07,ECO stage trial on Metal1 to Metal3 taps (dev build with an earlier draft of the spare ties),-0.154,-0.236,0.020,,0,742658,held Metal5 but loaded the da_port and da_hit gates; res_data[63] and res_data[54] missed; not taken
r33,fe_slice,working tree before 9006a07,ECO stage with the first spare list (the ECO step of CI),,,,,0,,equivalence: not equivalent at res_data[54] frame 532 (suspect spare_14_nor2_1_1): _03200_ carries slice_id[0] after repair; fixed in the spare list; the review found the same fault
r33,both,f837ada,make signoff from a clean clone (base rebuilt and compared with 1.3; metal change; changed layouts signed off),0.049,0.000,0.042,,0,,SIGNOFF PASS fe_slice_eco 29 checks and maduraite_fe_eco 32 (frozen: no cell changed; 17 and 7 nets rerouted; Metal1-Metal5 and Via1-Via4 change); every project check and the mask report pass; 6066 s
r33,both,13d298e,clean clone (CI),,,,,0,,make ci 13 passed 0 failed in 2135 s with an empty home folder; base and changed DEFs byte for byte those of the release run; a first try at f837ada failed only its base step (rule without a recipe)
r33,both,f837ada,eco hand-off targets on the release build (with e5149b8's fix),,,,,,,eco-handoff eco-handoff-check (models within 0.009 ns) eco-mbist-sim (5127 cycles) eco-power-corners eco-integration-tables pass in 612 s; pin and spare tables equal release 1.3's
r33,both,f837ada,signoff --release on the restored layouts of the release build,0.049,0.000,0.042,,0,,SIGNOFF PASS with the release bars: fe_slice_eco 30 checks (895 s) and maduraite_fe_eco 33 (1649 s)
r34,maduraite_fe,working tree,sign-off timing of the top rebuilt with 1.2's pins (before the tie pairs were fixed),0.147,0.000,0.057,,0,,signoff --only timing; pins equal to release 1.2's; the change's trial then failed the frozen check (Via3 and Metal4 on _15032_: its open tie stood 50.3 um from the gate)
r34,maduraite_fe,working tree,sign-off timing with the tie pairs fixed beside their gates,0.186,0.000,0.075,,0,,signoff --only timing; ties within 4.3 um; the change's trial passes the frozen check with 2 nets rerouted on Metal1-Metal3
r34,both,69941aa,clean clone (CI),,,,,0,,make ci 13 passed 0 failed in 2319 s with an empty home folder; base and changed DEFs equal those of the release run
r34,both,69941aa,make signoff from a clean clone (base rebuilt and compared; metal change; changed layouts signed off),0.186,0.000,0.042,,0,,SIGNOFF PASS fe_slice_eco 29 checks and maduraite_fe_eco 32 (frozen: no cell changed; 17 and 2 nets rerouted); every project check and the mask report pass; 7504 s beside CI
r34,maduraite_fe,69941aa,signoff --release of the changed top on the release build,0.186,0.000,0.075,,0,,SIGNOFF PASS with the release bars: maduraite_fe_eco 33 checks (1798 s)
r34,both,69941aa,eco hand-off targets on the release build,,,,,,,eco-handoff eco-handoff-check eco-mbist-sim (5127 cycles) eco-power-corners eco-integration-tables pass in 645 s; pin table equal to the one written from release 1.2's layout
r34,both,69941aa,whole sign-off of release 1.3 on the release build,0.186,0.000,0.040,,0,,SIGNOFF PASS fe_slice 28 checks (2286 s) and maduraite_fe 31 (2834 s)
r34,maduraite_fe,69941aa,signoff --release of release 1.3's top on the release build,0.186,0.000,0.075,,0,,SIGNOFF PASS with the release bars: maduraite_fe 32 checks
r34,both,69941aa,own checks and hand-off of release 1.3 on the release build,,,,,,,every project check of make signoff-base passes (2343 s); handoff handoff-check mbist-sim (5127 cycles) power-corners integration-tables pass in 713 s; pin table equal to 1.2's
r35,both,7c87823,first build of the 1.4 baseline (make signoff from a clean clone),0.044,0.000,0.042,,0,,SIGNOFF PASS 28 / 31 and every project check (137 min); top setup +0.044 ns from a crossbar answer register of drive 1 on 105 fF; slice --release PASS 29
r35,maduraite_fe,7c87823,trial: routed repair with 0.15 ns setup margin from the same clocked database,0.193,0.000,0.061,,0,,routed stage +0.164 ns; sign-off --only slack +0.193 / +0.061 ns
r35,both,d217533,baseline release build (make signoff from a clean clone),0.193,0.000,0.042,,0,,SIGNOFF PASS fe_slice 28 and maduraite_fe 31 and every project check (123 min); flat +0.230 / +0.061 ns; power 27.93 / 161.22 mW at typical
r35,fe_slice,d217533,signoff --release on the baseline release build,0.193,0.000,0.042,,0,,SIGNOFF PASS fe_slice 29 checks with the release bars
r35,both,d217533,CI in a clean clone with an empty HOME,,,,,,,make ci 10 of 10 in 2557 s; final DEFs equal those of the release build
r35,both,d217533,flow against sign-off on the baseline,,,,,,,20 worst setup paths a level: routed stage 0.008 to 0.084 ns worse; 15 (slice) and 9 (top) over 0.03 ns; causes extraction engine and trunk width
r35,both,d217533,pins against release 1.2,,,,,,,slice's 596 signal pins and the top's 520 descriptor pins moved; integration pin table differs in the 12 descriptor rows
r35,fe_slice,e3f4399,slice pins held from release 1.2's list: flow and sign-off slack only,0.212,0.000,0.045,,0,,598 of 598 DEF pins equal release 1.2's; signoff --only slack +0.212 / +0.045 ns
r35,maduraite_fe,d217533,signoff --release on the baseline release build,0.193,0.000,0.061,,0,,SIGNOFF PASS maduraite_fe 32 checks with the release bars
r35,maduraite_fe,e3f4399,pins held at both levels: flow and sign-off slack only,0.194,0.000,0.074,,0,,989 of 989 top DEF pins equal release 1.2's; signoff --only slack +0.194 / +0.074 ns
r35,both,d84ccca,CI in a clean clone with an empty HOME,,,,,,,make ci 10 of 10 in 2169 s; final DEFs equal those of the e3f4399 build
r35,both,e3f4399,whole sign-off with every pin of release 1.2 held,0.194,0.000,0.045,,0,,SIGNOFF PASS fe_slice 28 and maduraite_fe 31 (108 min); slice --release PASS 29; own checks pass but the spare report: revision ties of bits 3 5 7 at 10.5 to 16.1 um (limit 10)
r36,maduraite_fe,3026e24,revision tie gates fixed with their pairs: flow and spare report only,,,,,0,,top flow of the e3f4399 layouts with the read gates fixed; every revision tie pair within 4.1 um of its gate (before 10.5 to 16.1 um); slice final DEF unchanged
r36,both,575d54a,bench checks of dcb2618 and 0b668d5 on the RTL of c73ed6a,,,,,,,core_reset flush_join and stall fail for their faults (flush stations of buckets 254 255 kept; FDB read over 68 and VLAN write over 16 pclk cycles; cut reads OKAY with 0); the other nine runs pass
r36,fe_slice,0b668d5,whole sign-off of the mended RTL,0.199,0.000,0.047,,0,,SIGNOFF PASS 28; power 28.25 mW; IR 0.077 %; bench runs 41 s (note over 40 s)
r36,maduraite_fe,0b668d5,whole sign-off of the mended RTL,0.285,0.000,0.068,,0,,SIGNOFF PASS 31 (make signoff 169 min with own checks; all pass); flat +0.256 / +0.068 ns; power 161.02 mW; revision ties within 4.1 um
r36,both,0b668d5,CI in a clean clone with an empty HOME,,,,,,,make ci 10 of 10 in 3204 s beside the release run; final DEFs equal those of the release run
r36,both,0b668d5,release bars on the release build,,,,,,,SIGNOFF PASS fe_slice 29 (20 min) and maduraite_fe 32 (30 min) with --release
r36,fe_slice,0b668d5,hand-off views and their timing check,,,,,,,make handoff-timing FAIL: slice model's breq input hold 0.054 ns above the block's at slow (0.024 at typ; tolerance 0.020); top model within 0.009; e3f4399 layouts passed (0.006)
r36,both,55906e8,CI in a clean clone with an empty HOME,,,,,,,make ci 10 of 10 in 2439 s; final DEFs equal those of the release run of 0b668d5
r37,fe_slice,c7860eb,input buffers held at their pins: slice flow and hand-off timing,0.127,,0.043,,0,,flow's final report; from r36's synthesis and floorplan; 388 input buffers held (14 added) farthest 25.4 um from its pin; make handoff-timing-fe_slice PASS (breq hold +0.000; largest -0.019 at the ctl inputs)
r37,fe_slice,c7860eb,whole sign-off with the held input buffers,0.202,0.000,0.042,,0,,SIGNOFF PASS 28; power 29.03 mW (clock tree +0.6 mW against r36); IR 0.080 %
r37,maduraite_fe,c7860eb,whole sign-off with the held input buffers,0.222,0.000,0.066,,0,,SIGNOFF PASS 31 (make signoff 143 min with own checks; all pass); flat +0.244 / +0.066 ns; power 163.99 mW; revision ties within 4.1 um
r37,both,c7860eb,hand-off views and their timing check,,,,,,,make handoff handoff-timing PASS: slice model within +0.002 / -0.019 ns of its block and top within +0.002 / -0.008 at slow typ fast (0b668d5: FAIL +0.054)
r37,both,c7860eb,CI in a clean clone with an empty HOME,,,,,,,make ci 10 of 10 in 2245 s beside the release run; final DEFs equal those of the release run
r37,both,c7860eb,release bars and hand-off targets on the release build,,,,,,,SIGNOFF PASS fe_slice 29 (20 min) and maduraite_fe 32 (34 min) with --release; make handoff-check mbist-sim integration-tables PASS (MBIST 5127 cycles; pin table equal to the committed one)
r37,both,9791854,CI in a clean clone with an empty HOME,,,,,,,make ci 10 of 10 in 2075 s; final DEFs equal those of the release run of c7860eb
