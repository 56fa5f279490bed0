date,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
2026-12-20,outline-180,place,-104.8,-12418.7,20.3,0.099,not run,23240,50614,cd72d38 (outline 225 x 180)
2026-12-20,outline-195,place,-76.1,-8259.3,20.4,0.099,not run,23248,50614,cd72d38
2026-12-20,idle-power,place,,,,,not run,23248,50614,7ef76bb (idle 26.3% of full load)
2026-12-20,rtl-bc3325b,place,0.0,0.0,20.5,0.100,not run,23268,50094,f77fd0c
2026-12-20,rtl-4e5fa29,place,-35.6,-169.3,20.7,0.099,not run,23080,48169,4e5fa29
2026-12-20,idle-power-4e5fa29,place,-35.6,-169.3,20.7,0.099,not run,23080,48169,a796ad3 (idle 3.5% of full load)
2026-12-20,rtl-6b6e4e8,place,-32.3,-32.3,22.4,0.099,not run,23050,48032,2fccd77
2026-12-20,clock-tree,cts,23.1,0.0,5.9,,not run,23654,59589,3717012 (estimated wires; RAM trees try 4)
2026-12-20,route,route,15.1,0.0,6.0,0,0,23817,61418,3717012 (extracted in the flow; drc = router violations)
2026-12-20,ci-slice-85219b9,place,0.0,0.0,22.7,0.099,not run,22851,46024,c17e73f (ci-flow 4 min 54 s)
2026-12-20,idle-power-85219b9,place,0.0,0.0,22.7,0.099,not run,22851,46024,c17e73f (idle 3.3% of full load)
2026-12-20,signoff-full,signoff,24.3,0.0,7.1,0,155 M6.W.2 in 92/460 windows,23817,61418,3717012 (SIGNOFF FAIL; clocks not judged)
2026-12-20,ci-slice-8cf05ee,place,0.0,0.0,20.5,0.099,not run,23010,47898,0a9458f (ci-flow 5 min 39 s)
2026-12-20,route-e80e899,route,45.0,0.0,6.4,0,not run,23900,62246,e80e899 (clean export; sign-off slack electrical equiv routing rtl passed)
2026-12-20,ram-trees,route,20.3,0.0,6.8,0,not run,23834,61623,63e2802 (stronger RAM tree buffers; sign-off slack and electrical passed)
2026-12-20,signoff-1cef185,signoff,54.7,0.0,6.8,8 (0 after detailed routing),0 judged,23906,47802,"1cef185 (SIGNOFF FAIL: electrical slew 7 pins, VDD drop 3.16%, mutants 24/30; clocks, sdc, constrained, exceptions passed)"
2026-12-20,slew-repair,signoff,54.7,0.0,6.8,,0 router violations,,47802,2e132ff + slew repair in flow/route.tcl (sign-off slack and electrical passed)
2026-12-20,grid-10.8,signoff,,,,,0 judged,,47802,"2e132ff + slew repair + M8/M9 pitch 10.8 um (ir 1.60%/1.65%, drc, lvs, grid, routing, power passed)"
2026-12-20,ram-clock-lead,signoff,53.9,0.0,4.6,,not run,,47898,16095cc + RAM clock leaves (sign-off slack electrical clocks passed; port skew 22.1 ps; 5 hold buffers at RAM inputs)
2026-12-20,signoff-f6da2ee,signoff,53.9,0.0,4.6,0,0 judged (92/460 windows),23470,47802,f6da2ee (SIGNOFF PASS from a clean clone by make signoff; 67 min)
2026-12-20,signoff-ac64b8b,signoff,53.9,0.0,4.6,0,0 judged (92/460 windows),23470,47802,"ac64b8b (SIGNOFF PASS, 29 passed with record; make signoff from a clean clone, 52 min)"
2026-12-20,mutants-f0da66e,bench,,,,,,,,f0da66e (signoff --only lock design bench coverage mutants: all 27 of 30 and control 17 of 20; FAIL only because the pending mutants row then covered nothing; row removed in 577d3b4)
2026-12-20,signoff-2960e5b,signoff,,,,,,,,2960e5b (make signoff on a clean clone; stopped after 15 checks had passed because the bench had since caught two more mutants and the pending row would have failed; rerun as signoff-f6da2ee)
2026-12-20,drc-seeds,signoff,,,,,0 judged in two more draws of 92/460 windows,,,f6da2ee layout (signoff --only drc --seed 2 and --seed 3: both passed)
2026-12-21,idle-power-routed,route,,,,,not run,,,f418735 on the 963bcc6 routed DEF (TT; idle 3.0% of full load with held buses; 18.9% with random buses; std cells 10.759 mW full load vs 11.099 mW in signoff --only power)
2026-12-21,eco-stage,eco,53.9,0.0,12.1,,0,23754,,"b51e6fc on the 963bcc6 routed database (1,570 hold buffers added; signoff --only slack before and after)"
2026-12-21,scan-order-taps,route,57.3,0.0,9.9,0,0,,,"5207d4f in a trial tree (signoff --only slack,electrical; 2,940 hold buffers; no ECO stage)"
2026-12-21,taps-overshoot-15,route,51.2,0.0,10.2,0,0,,,"adbf7a2 in a trial tree (signoff --only slack,electrical; 3,147 hold buffers; no ECO stage)"
2026-12-21,signoff-build-2f5356e,signoff,,,,,0 judged (92/460 windows),,47802,"layout of 2f5356e with the ECO stage in the shared build (3,255 hold buffers); every check passed but faults: the clock-gate fault's message also came from make's echo of its recipe (fixed in c55badb)"
2026-12-21,hold-missed-only,eco,58.8,0.0,12.0,0,0,,,"cf5d62a in a trial tree (signoff --only slack,electrical; 2,575 hold buffers after the ECO stage)"
2026-12-21,signoff-61b65d9,signoff,,,,,,,,"61b65d9 (make signoff --record on a clean clone; stopped in the faults check because the model check then judged single ports and failed on core_req1_addr[4] in the clean copy; the check now judges port groups, bf05dbd)"
2026-12-21,signoff-bf05dbd,signoff,58.8,0.0,12.0,0,0 judged (92/460 windows),8687,47802,"bf05dbd (SIGNOFF PASS from a clean clone by make signoff --record; 30 passed; own checks passed; 99 min; 2,575 hold buffers)"
2026-12-21,drc-seeds,signoff,,,,,0 judged in 23 more draws (--seed 2 to 24),,,layout of bf05dbd (315 of 460 windows checked in 24 draws; runs/2026-12-21-drc-windows.txt)
2026-12-21,release-b4005f3,signoff,58.8,0.0,12.0,0,0 judged (92/460 windows),8687,47802,"b4005f3, release 1.0 (SIGNOFF PASS with --release from a clean clone by make signoff; 31 passed; record compared; own checks passed; 81 min)"
2026-12-21,clocks-e0c966a,signoff,,,,,,,,e0c966a on the rebuilt v1.0 layout (signoff --only clocks without patience: the func SS audit timed out at 60 minutes in its second census; runs/2026-12-21-audit-time.rst)
2026-12-21,eco1-layout,eco,43.9,0.0,12.6,,0,,,51efc89 on the v1.0 routed database (layout timer; 365 AND gates and 35 buffers added; none moved; idle 4.8% of full load with random buses)
2026-12-21,signoff-v10-c926cd2,signoff,58.8,0.0,12.0,0,0 judged (92/460 windows),8687,47802,c926cd2 on the rebuilt v1.0 layout (SIGNOFF PASS with patience = 3; 31 passed; record compared; audits 101 and 90 min; 146 min)
2026-12-21,signoff-eco1-c926cd2,signoff,53.7,0.0,11.0,0,0 judged (92/460 windows),8723,47802,c926cd2 on the ECO 1 layout of 51efc89 (SIGNOFF PASS with --record; 31 passed; frozen passed; 157 min at -j 4)
2026-12-21,model-timers,views,,,,,,,,99c0767 on the ECO 1 and v1.0 layouts (make model-derate-probe; the models follow the layout tool within 0.01 ps; the layout tool and the open timer differ by 3.3 to 12.6 ps on 6 of 774 input hold arcs; runs/2026-12-21-model-timers.rst)
2026-12-21,release-271d8f0,signoff,58.8,0.0,12.0,0,0 judged (92/460 windows),8687,47802,271d8f0 v1.0 level (SIGNOFF PASS with --release from a clean clone by make signoff; 31 passed; record compared; GDS 0f21ed3d as release 1.0; runs/2026-12-21-release-1.1-attempt.rst)
2026-12-21,release-eco1-271d8f0,signoff,53.7,0.0,11.0,0,0 judged (92/460 windows),8723,47802,271d8f0 ECO 1 level (SIGNOFF FAIL with --release from a clean clone: 19 passed; design and synthesis files of the patch not built by make signoff; fixed in 0650e0e)
2026-12-21,eco1-drc-seeds,signoff,,,,,0 judged in 8 more draws (--seed 2 to 9),,,"ECO 1 layout of 51efc89 (238 of 460 windows checked in 9 draws; 18 of the 25 windows with ECO cells; runs/2026-12-21-eco1-drc-windows.txt; seeds 6 and 7 at -j 2 beside the release run of 271d8f0, 8 and 9 at -j 6 after it)"
2026-12-21,model-joint-inputs,views,,,,,,,,"be478cb on the ECO 1 layout (make eco1-views wrote the models with gate inputs timed one by one; make eco1-check-model PASS, every port within 4.1 ps; the layout tool and the open timer within 0.22 ps on all 774 input hold arcs; DEF and GDS unchanged; runs/2026-12-21-model-joint-inputs.rst)"
2026-12-21,release-5a585d1,signoff,,,,,,,,5a585d1 (make signoff SIGNOFF_ARGS=--release from a clean clone; stopped by hand after 27 min in ECO 1's idle-power step when the ECO 1 models were to be written again (be478cb); no verdict)
2026-12-21,ci-b1d2057,ci,,,,,,,,b1d2057 (make ci through .ci/run on a clean clone with an empty HOME: passed in 15.3 min beside the release run of the same commit)
2026-12-22,eco1-drc-seeds-10-12,signoff,,,,,0 judged in 3 more draws (--seed 10 to 12),,,ECO 1 layout of 51efc89 (260 of 460 windows checked in 12 draws; 20 of the 25 windows with ECO cells; runs/2026-12-21-eco1-drc-windows.txt; at -j 4 beside the release run of b1d2057)
2026-12-22,release-b1d2057,signoff,58.8,0.0,12.0,0,0 judged (92/460 windows),8687,47802,b1d2057 v1.0 level (SIGNOFF PASS with --release from a clean clone by make signoff; 31 passed; record compared; GDS 0f21ed3d as release 1.0; release 1.1; runs/2026-12-22-release-1.1.rst)
2026-12-22,release-eco1-b1d2057,signoff,53.7,0.0,11.0,0,0 judged (92/460 windows),8723,47802,"b1d2057 ECO 1 level (SIGNOFF PASS with --release from a clean clone by make signoff; 32 passed; record compared; frozen passed; every own check passed, model check included; GDS 2e75ed8b; release 1.1; runs/2026-12-22-release-1.1.rst)"
2026-12-22,eco1-drc-seeds-13-15,signoff,,,,,0 judged in 3 more draws (--seed 13 to 15),,,"ECO 1 layout of 51efc89 (277 of 460 windows checked in 15 draws; 21 of the 25 windows with ECO cells, 353 of its 400 cells; runs/2026-12-21-eco1-drc-windows.txt; three draws side by side at -j 4)"
2026-12-22,ci-da0fb2a,ci,,,,,,,,da0fb2a (make ci through .ci/run on a clean clone with an empty HOME: passed in 18.5 min beside three DRC draws)
2026-12-22,eco1-drc-seeds-16-18,signoff,,,,,0 judged in 3 more draws (--seed 16 to 18),,,"ECO 1 layout of 51efc89 (295 of 460 windows checked in 18 draws; 23 of the 25 windows with ECO cells, 384 of its 400 cells; runs/2026-12-21-eco1-drc-windows.txt; three draws side by side at -j 4)"
2026-12-22,rebuild-d79cf12,final,,,,,,,,d79cf12 (make views eco1-views in a clean clone after the stages took the build folder and settings: v1.0 and ECO 1 GDS DEF netlists SPEF equal to release 1.1; runs/2026-12-22-release-rebuilds.rst)
2026-12-22,compact-first,place,44.8,0.0,20.6,0,,23009,,d79cf12 compact floorplan 608 rows x 3908 sites (die 35611.6 um2; content 65.18%; placed at SS; runs/2026-12-22-compact-first-layout.rst)
2026-12-22,compact-first,eco,32.8,0.0,13.1,0,0,,,"d79cf12 compact route (GRT usage 19.0% no overflow) and ECO aiming 13 ps hold in the layout tool's extraction: 242 cells; 1,860 hold buffers"
2026-12-22,compact-timing-first,signoff,35.8,0.0,9.3,,,,,d79cf12 compact (signoff --only slack and timing groups: hold at FF 9.3 ps under the +10 guard on a scan link; extraction gap 5.8 ps; runs/2026-12-22-compact-first-layout.rst)
2026-12-22,compact-hold-aim-16,eco,32.8,0.0,16.1,0,0,,,"working tree (hold aimed 16 ps in the layout tool's extraction: 1,784 cells; rejected)"
2026-12-22,compact-reference,eco,33.2,0.0,12.1,0,0,,,"82fae71 compact ECO timed with the open tool's extraction (hold aim 12 setup aim 34: 146 cells added; setup aim missed by 0.84 ps; 1,764 hold buffers)"
2026-12-22,rebuild-2c73d60,final,,,,,,,,2c73d60 (make views eco1-views in a clean clone: v1.0 and ECO 1 GDS DEF netlists SPEF equal to release 1.1; views equal below their first line and committed again)
2026-12-22,ci-f227137,ci,,,,,,,,"f227137 (make ci through .ci/run on a clean clone with an empty HOME: passed in 22.7 min with the compact slice in sequence, beside the compact sign-off and a DRC draw)"
2026-12-22,rebuild-84b8208,final,,,,,,,,84b8208 (make views eco1-views in a clean clone after the port buffer repair: v1.0 and ECO 1 GDS DEF netlists SPEF equal to release 1.1; views equal below their first line and committed again)
2026-12-22,release-5bf57e5,signoff,,,,,,,,5bf57e5 (make signoff SIGNOFF_ARGS=--release from a clean clone with an empty home folder: layouts in 20.9 min with v1.0 and ECO 1 GDS as release 1.1; three sign-offs side by side ran the machine out of memory at 45.7 GB and ECO 1's was killed; v1.0's stopped by hand; no release; runs/2026-12-22-release-2.0-attempt.rst)
2026-12-22,release-compact-5bf57e5,signoff,38.1,0.0,12.2,0,0 judged (75/374 windows),8587,47906,5bf57e5 compact level on the layout of 84b8208 rebuilt (SIGNOFF FAIL with --release: 29 passed; faults failed 2 of 5 because make rebuilt the layout over the planted views; record 24 of 24; 57 min; runs/2026-12-22-compact-signoff.rst)
2026-12-22,compact-drc-seeds-2-16,signoff,,,,,0 judged in 15 more draws (--seed 2 to 16),,,compact layout of 84b8208 (225 of 374 windows checked in 16 draws; 34 unchecked windows hold 980 logic cells; runs/2026-12-22-compact-drc-windows.txt; two draws side by side at -j 4)
2026-12-22,compact-faults-e7b5a1f,signoff,,,,,,,,e7b5a1f on the compact layout of 84b8208 rebuilt (signoff --only faults: 5 of 5 faults caught once make no longer rebuilt the planted views; 607 s)
2026-12-22,compact-checks-e7b5a1f,checks,,,,,,,,e7b5a1f on the compact layout of 84b8208 rebuilt (make compact-outline compact-checks: all passed; 65.18% at the floorplan; SLVT 3.1%; 1764 hold buffers; 4 RAM hold buffers; models within 3.7 ps)
2026-12-22,ci-dd7e33c,ci,,,,,,,,dd7e33c (make ci through .ci/run on a clean clone with an empty HOME: passed in 8.6 min with the v1.0 and compact flow slices side by side; beside the compact sign-off of e7b5a1f)
2026-12-22,signoff-compact-e7b5a1f,signoff,38.1,0.0,12.2,0,0 judged (75/374 windows),8587,47906,e7b5a1f on the compact layout of 84b8208 rebuilt in the release attempt of 5bf57e5 (SIGNOFF PASS: 30 passed; faults 5 of 5; record 24 of 24; rebuilt 5 of 5; 50 min at -j 4)
2026-12-22,record-compact-85715c6,signoff,38.1,0.0,12.2,,,8587,,85715c6 on the compact layout of 84b8208 rebuilt (signoff --only bench size placement routing power slack constrained exceptions goals --record -j 6: 9 passed; 22 figures written; cell area wire and power rows renewed)
2026-12-22,release-f1015ea,signoff,58.8,0.0,12.0,0,0 judged (92/460 windows),8687,47802,f1015ea v1.0 level (SIGNOFF PASS with --release from a clean clone by make signoff; 30 passed; lock not applicable in the clone and passed alone; record compared; GDS 0f21ed3d as release 1.0; 67 min; release 2.0; runs/2026-12-22-release-2.0.rst)
2026-12-22,release-eco1-f1015ea,signoff,53.7,0.0,11.0,0,0 judged (92/460 windows),8723,47802,f1015ea ECO 1 level (SIGNOFF PASS with --release from a clean clone by make signoff; 31 passed; lock not applicable in the clone and passed alone; record compared; frozen passed; GDS 2e75ed8b as release 1.1; 66 min; release 2.0; runs/2026-12-22-release-2.0.rst)
2026-12-22,release-compact-f1015ea,signoff,38.1,0.0,12.2,0,0 judged (75/374 windows),8587,47906,f1015ea compact level (SIGNOFF PASS with --release from a clean clone by make signoff; 30 passed; lock not applicable in the clone and passed alone; record 24 of 24; faults 5 of 5; rebuilt 5 of 5; goals 5 of 5; GDS 2feba674; 58 min; release 2.0; runs/2026-12-22-release-2.0.rst)
2026-12-22,release-2.0-f1015ea,release,,,,,,,,f1015ea (make signoff SIGNOFF_ARGS=--release from a clean clone with an empty build and home folder: exit 0 in 150 min; two sign-offs at a time; every own check of the three levels passed; memory peak 36.5 GB of 47 with a DRC draw beside it; runs/2026-12-22-release-2.0.rst)
2026-12-22,lock-f1015ea,signoff,,,,,,,,f1015ea (signoff run --only lock for the three levels from a clone beside the locked limits: 3 of 3 items passed on each)
2026-12-22,ci-ce44b99,ci,,,,,,,,ce44b99 (make ci through .ci/run on a clean clone with an empty HOME: passed in 10.9 min; beside two DRC draws)
2026-12-22,compact-drc-seeds-17-43,signoff,,,,,0 judged (24 draws of 75/374 windows),,,f1015ea on the compact GDS 2feba674 of the release run (signoff --only drc --seed 17 to 33 and 37 to 43 at -j 4: all passed; with the earlier 16 draws 282 of 374 windows checked; 13 unchecked windows hold 23 logic cells)
2026-12-22,ci-374819a,ci,,,,,,,,374819a (make ci through .ci/run on a clean clone with an empty HOME: passed in 9.5 min)
2026-12-22,ci-eabe30d,ci,,,,,,,,eabe30d (make ci through .ci/run on a clean clone with an empty HOME: passed in 10.4 min)
2026-12-23,model-check-ports,signoff,,,,,,,,"5e1f363 layouts rebuilt with release checksums (per-port model check: v1.0 fails on core_req1_addr[4] and l2_fill_valid on the safe side; ECO 1 and compact pass; runs/2026-12-23-model-check-ports.rst)"
2026-12-23,compact-fixes-layout,eco,51.5,0.0,12.3,0,0,,48831,"f2fc90d compact with the fixes (make compact-views; 141 ECO cells; every aim met; runs/2026-12-23-port-fixes.rst)"
2026-12-23,signoff-compact-71abe24,signoff,55.6,0.0,12.3,0,0 judged (75/374 windows),8674,48744,"71abe24 compact with the fixes (SIGNOFF PASS with --record; 30 passed; scan_en timed in shift; GDS cc68b947)"
2026-12-23,compact-checks-71abe24,signoff,,,,,,,,"71abe24 compact own checks all passed (SLVT 1.5%; 1,760 hold buffers; idle 3.5% held and 7.8% random; model check within 3.5 ps)"
2026-12-23,signoff-compact-bench-eb84263,signoff,,,,,,,,"eb84263 compact bench extended (--only lock design bench coverage mutants gatesim power goals rebuilt with --record: all passed but the die-area goal which had no figure without the placement check; mutants 27/30 and 17/20)"
2026-12-23,signoff-v10-f51eeb7,signoff,58.8,0.0,12.0,0,0 judged (92/460 windows),8687,47802,"f51eeb7 v1.0 with scan_en timed in shift (--record; 29 passed; faults failed on three faults whose checks fail without them, now pending; run signoff-v10-faults-f51eeb7 left them open)"
2026-12-23,signoff-eco1-f51eeb7,signoff,53.7,0.0,11.0,0,0 judged (92/460 windows),8723,47802,"f51eeb7 ECO 1 with scan_en timed in shift (SIGNOFF PASS with --record; 31 passed; frozen passed)"
2026-12-23,ci-71abe24,ci,,,,,,,,71abe24 (make ci through .ci/run on a clean clone with an empty HOME: passed in 14.6 min)
2026-12-23,ci-b17627f,ci,,,,,,,,b17627f (make ci through .ci/run on a clean clone with an empty HOME: passed in 12.7 min)
2026-12-23,compact-integration-6b22c47,signoff,,,,,,,,"6b22c47 compact layout rebuilt byte for byte (GDS cc68b947; views equal to views/compact); make compact-check-abstract compact-clock-report compact-check-model passed (every port within 3.5 ps) for the integration notes"
2026-12-23,ci-07581dd,ci,,,,,,,,07581dd (make ci through .ci/run on a clean clone with an empty HOME: passed in 18.0 min beside two DRC draws)
2026-12-23,compact-drc-seeds-1ba8bec,drc,,,,,0 judged (259/374 windows in 26 draws),,,"1ba8bec compact layout with the fixes (GDS cc68b947): signoff run --only drc --seed 2 to 26, all passed; windows in runs/2026-12-23-compact-fixes-drc-windows.txt"
2026-12-23,ci-e1c4c3b,ci,,,,,,,,e1c4c3b (make ci through .ci/run on a clean clone with an empty HOME: passed in 14.7 min)
2026-12-23,ci-d13546a,ci,,,,,,,,d13546a (make ci through .ci/run on a clean clone with an empty HOME: passed in 15 min)
