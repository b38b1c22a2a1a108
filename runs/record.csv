run,kind,layout,date,time_utc,commit,file,sha256,note
slots-and-size,synthesis,none,2026-12-20,unrecorded,3eed9ab,unrecorded,unrecorded,five decoder slots
function-first,function,none,2026-12-20,unrecorded,3eed9ab,unrecorded,unrecorded,function checks of the sign-off on the first full RTL
slots-and-size,synthesis,none,2026-12-20,unrecorded,71b7c0e,unrecorded,unrecorded,four decoder slots
place-first,place,base,2026-12-20,unrecorded,b4e906c,unrecorded,unrecorded,2.80 mm die
function-survivors,function,none,2026-12-20,unrecorded,763ab42,unrecorded,unrecorded,new bench cases for the mutant survivors
place-53pct,place,base,2026-12-20,unrecorded,aa2d08c,unrecorded,unrecorded,3.108 mm die
cts-first,cts,base,2026-12-20,unrecorded,unrecorded,unrecorded,unrecorded,commit not given in its record
scan-and-reset,check,base,2026-12-20,unrecorded,3bf9108,unrecorded,unrecorded,first scan shift run on the placement
place-ci,place,base,2026-12-20,unrecorded,c0f51dd,unrecorded,unrecorded,clean checkout
cts-balanced,cts,base,2026-12-20,unrecorded,376f1aa,unrecorded,unrecorded,global route overflowed
global-route,route,base,2026-12-20,unrecorded,fbf300f-dirty,unrecorded,unrecorded,on the tree after fbf300f
global-route,signoff-partial,base,2026-12-20,unrecorded,fbf300f-dirty,unrecorded,unrecorded,on the tree after fbf300f
function-survivors,function,none,2026-12-20,unrecorded,1114661,unrecorded,unrecorded,threshold run
place-ci,place,base,2026-12-20,unrecorded,940a133,unrecorded,unrecorded,band-ordered chains from a clean checkout
scan-and-reset,check,base,2026-12-20,unrecorded,940a133,unrecorded,unrecorded,clean checkout
route-modes,route,base,2026-12-20,unrecorded,30b917e-dirty,unrecorded,unrecorded,on the tree after 30b917e
route-modes,signoff-partial,base,2026-12-20,unrecorded,30b917e-dirty,unrecorded,unrecorded,on the tree after 30b917e
first-full-pass,route,base,2026-12-20,unrecorded,80e3bef,unrecorded,unrecorded,full pass to GDS in a copy of the layout folder
first-full-pass,signoff-partial,base,2026-12-20,unrecorded,80e3bef,unrecorded,unrecorded,whole run stopped after the deck checks
freeze,route,base,2026-12-20,unrecorded,418380d,unrecorded,unrecorded,first layout on the frozen outline
freeze,signoff,base,2026-12-20,unrecorded,418380d,unrecorded,unrecorded,SIGNOFF FAIL on antenna and drc
freeze,route,base,2026-12-20,unrecorded,3b2857d,build/layout/6_final.def,e7cfca03590a982b5f5ad2308e3bbfc78e1576f310b76402bedf484d34f44457,rebuilt from the floorplan with the fixes of the first run; hash taken from the kept DEF
freeze,check,base,2026-12-20,unrecorded,3b2857d,build/layout/6_final.def,e7cfca03590a982b5f5ad2308e3bbfc78e1576f310b76402bedf484d34f44457,routed layout checks and the scan shift and reset checks
freeze,signoff,base,2026-12-20,unrecorded,3b2857d,build/layout/6_final.def,e7cfca03590a982b5f5ad2308e3bbfc78e1576f310b76402bedf484d34f44457,SIGNOFF FAIL on drc; a clean clone rebuilt the same DEF dates aside
freeze,fill,base,2026-12-20,unrecorded,52a59c1,build/layout/6_final.gds,unrecorded,GDS written again with the Metal1 fill on the grid; DEF unchanged
freeze,signoff,base,2026-12-20,unrecorded,52a59c1,build/layout/6_final.def,e7cfca03590a982b5f5ad2308e3bbfc78e1576f310b76402bedf484d34f44457,SIGNOFF OPEN on mutants
closure,route,base,2026-12-20,2026-12-20T18:57:55Z,7c3909e-dirty,build/layout/6_final.def,11f4830ab61cffddb6b266fc28309e05593e22a939b40ed4542ddd1efa880674,rebuilt base after the output hold and the PPS fix (RTL 26141fe); DEF written 17:23 UTC and recorded later
eco,eco-route,eco,2026-12-20,2026-12-20T18:57:56Z,7c3909e-dirty,build/eco/6_final.def,bd852b2c660225c7820a18d6a24608ecad3746efa734bd2a6bb701d1f5b80f79,"queue-overflow ECO on the closure base: 10 spare cells, 0 cells added, removed or moved; DEF written 18:24 UTC and recorded later"
closure,signoff,base,2026-12-20,2026-12-20T18:57:56Z,7c3909e-dirty,build/layout/6_final.def,11f4830ab61cffddb6b266fc28309e05593e22a939b40ed4542ddd1efa880674,"SIGNOFF FAIL: mutants (listed), record (renewed); build/signoff-closure2 from a clone at d874303, ended 18:27 UTC"
layout-review,check,base,2026-12-20,2026-12-20T18:57:56Z,7c3909e-dirty,build/layout/6_final.def,11f4830ab61cffddb6b266fc28309e05593e22a939b40ed4542ddd1efa880674,"make layout-review on the closure layout with build/signoff-closure2, ended 18:29 UTC"
ir-full-duty,check,base,2026-12-20,2026-12-20T18:57:57Z,7c3909e-dirty,build/layout/6_final.def,11f4830ab61cffddb6b266fc28309e05593e22a939b40ed4542ddd1efa880674,"make ir-bound on the closure layout: VDD 1.78%, VSS 2.00% at 1.25 times, limit 2%; ended 18:32 UTC"
closure,signoff-partial,base,2026-12-20,2026-12-20T18:57:57Z,7c3909e-dirty,build/layout/6_final.def,11f4830ab61cffddb6b266fc28309e05593e22a939b40ed4542ddd1efa880674,"figures recorded again with --only parasitics,slack,exceptions,record --record (build/signoff-record), ended 18:39 UTC"
eco,check,eco,2026-12-20,2026-12-20T18:57:57Z,7c3909e-dirty,build/eco/6_final.def,bd852b2c660225c7820a18d6a24608ecad3746efa734bd2a6bb701d1f5b80f79,"make eco-check eco-dft: layout check 0 failed, scan shift 8 chains; ended 18:39 UTC"
eco,extraction,eco,2026-12-20,2026-12-20T18:57:58Z,7c3909e-dirty,build/eco/6_final.def,bd852b2c660225c7820a18d6a24608ecad3746efa734bd2a6bb701d1f5b80f79,make eco-timing: OpenRCX extraction of 95451 nets and timing of the new paths; ended 18:42 UTC; whole sign-off pending
eco,signoff,eco,2026-12-20,2026-12-20T19:52:14Z,5c7ed8c-dirty,build/eco/6_final.def,bd852b2c660225c7820a18d6a24608ecad3746efa734bd2a6bb701d1f5b80f79,"SIGNOFF OPEN (mutants listed), 29 passed; build/signoff-eco2, ended 19:51 UTC"
release,signoff,base,2026-12-20,2026-12-20T21:47:40Z,6fdab4b,/var/cache/mlat/release/build/layout/6_final.def,11f4830ab61cffddb6b266fc28309e05593e22a939b40ed4542ddd1efa880674,"make signoff on a clean clone: base SIGNOFF OPEN (mutants listed), 28 passed; ended 20:40 UTC"
release,signoff,eco,2026-12-20,2026-12-20T21:47:40Z,6fdab4b-dirty,/var/cache/mlat/release/build/eco/6_final.def,bd852b2c660225c7820a18d6a24608ecad3746efa734bd2a6bb701d1f5b80f79,"make signoff on a clean clone: ECO with release bars SIGNOFF FAIL (mutants), 29 passed; ended 21:45 UTC"
grid,route,base,2026-12-21,2026-12-21T01:47:05Z,8ebefff,build/layout/6_final.def,6639b5d3eb1b196c04b81903310276d3575e0220bbf1f07bb8a54fdb4cfe3663,"make gds with the wider grid: global route without overflow, 0 router markers; ended 01:46 UTC"
grid-eco,eco-route,eco,2026-12-21,2026-12-21T01:47:07Z,8ebefff-dirty,build/eco/6_final.def,870ac070eaf68134aaf466bb403fb38ccee70680d86c72b115637b5f785edd29,"make eco-gds on the grid base: 10 spare cells reconnected, 23 nets routed again, 0 markers"
grid-eco,check,eco,2026-12-21,2026-12-21T01:54:26Z,8ebefff-dirty,build/eco/6_final.def,870ac070eaf68134aaf466bb403fb38ccee70680d86c72b115637b5f785edd29,"make eco-check eco-dft: layout check 0 failed, scan shift 8 chains"
grid-eco,extraction,eco,2026-12-21,2026-12-21T01:54:27Z,8ebefff-dirty,build/eco/6_final.def,870ac070eaf68134aaf466bb403fb38ccee70680d86c72b115637b5f785edd29,"make eco-timing: OpenRCX extraction and timing of the new paths, setup +3.380 ns, hold +0.130 ns; whole sign-off pending"
grid,signoff,base,2026-12-21,2026-12-21T03:02:59Z,8ebefff-dirty,build/layout/6_final.def,6639b5d3eb1b196c04b81903310276d3575e0220bbf1f07bb8a54fdb4cfe3663,"SIGNOFF OPEN (mutants listed), 28 passed; build/signoff-grid, ended 03:02 UTC"
grid-eco,signoff-partial,eco,2026-12-21,2026-12-21T03:13:25Z,f6e8e62-dirty,build/eco/6_final.def,870ac070eaf68134aaf466bb403fb38ccee70680d86c72b115637b5f785edd29,"signoff --only lock,design,frozen,equiv,placement,antenna,grid,parasitics,slack,corners,electrical,clocks,sdc,constrained,exceptions,power,goals,record --record: 16 passed, goals not judged without the bench; build/signoff-grid-eco-partial, ended 03:13 UTC"
grid-eco,antenna,eco,2026-12-21,2026-12-21T03:13:25Z,f6e8e62-dirty,build/eco/6_final.def,870ac070eaf68134aaf466bb403fb38ccee70680d86c72b115637b5f785edd29,"the antenna check of that partial sign-off, 1 of 1"
grid,check,base,2026-12-21,2026-12-21T03:30:28Z,6442b45-dirty,build/layout/6_final.def,6639b5d3eb1b196c04b81903310276d3575e0220bbf1f07bb8a54fdb4cfe3663,"make layout-check-routed with the supply slit check: FAIL supply slits, 12 of 101689 supply wires wider than 30 um (listed, feed-slits)"
grid-eco,check,eco,2026-12-21,2026-12-21T03:30:29Z,6442b45-dirty,build/eco/6_final.def,870ac070eaf68134aaf466bb403fb38ccee70680d86c72b115637b5f785edd29,"the routed layout check with the supply slit check: FAIL supply slits, the same 12 wires (listed, feed-slits)"
release-1-1,signoff,base,2026-12-21,2026-12-21T05:53:44Z,8bead54-dirty,/var/cache/mlat/release11/build/layout/6_final.def,6639b5d3eb1b196c04b81903310276d3575e0220bbf1f07bb8a54fdb4cfe3663,"make signoff on a clean clone of 85e4b62: base SIGNOFF OPEN (mutants listed), 28 passed; ended 04:28 UTC"
release-1-1,signoff,eco,2026-12-21,2026-12-21T05:53:45Z,8bead54-dirty,/var/cache/mlat/release11/build/eco/6_final.def,870ac070eaf68134aaf466bb403fb38ccee70680d86c72b115637b5f785edd29,"make signoff on a clean clone of 85e4b62: ECO with release bars SIGNOFF FAIL (mutants), 29 passed; ended 05:48 UTC"
extra-deck-1-1,signoff-partial,eco,2026-12-21,2026-12-21T08:42:00Z,1a87a41,build/eco/6_final.def,870ac070eaf68134aaf466bb403fb38ccee70680d86c72b115637b5f785edd29,"drc alone, from commit 0691d63, 06:42 to 08:32 UTC, with the kit's extra rules on release 1.1's ECO GDS, 6592 s with -j 4: SIGNOFF FAIL, 301 markers (M2Fil.b 200, M3Fil.b 53, M4Fil.b 33, M5Fil.b 3, Slt.c 12); 1096 Pad.fR markers not counted"
feeds,route,base,2026-12-21,2026-12-21T10:29:24Z,1af9624-dirty,build/slits/6_final.def,b65612820d8152a64cb356ab5823dc6a94ac75248bd3070b6383e8049bfaaf23,"layout from the grid stage with fingered feeds, NUM_CORES=8, ended 07:29 UTC at commit bc929e3 (work tree): 0 router markers, placement equal to run grid's"
feeds,check,base,2026-12-21,2026-12-21T10:29:25Z,1af9624-dirty,build/slits/6_final.def,b65612820d8152a64cb356ab5823dc6a94ac75248bd3070b6383e8049bfaaf23,"make layout-check-routed, 07:38 UTC: 0 checks failed, utilization 53.2%, farthest flop 185 um from a whole group"
feeds,check,base,2026-12-21,2026-12-21T10:29:25Z,1af9624-dirty,build/slits/6_final.def,b65612820d8152a64cb356ab5823dc6a94ac75248bd3070b6383e8049bfaaf23,"make dft on the routed netlist, 07:40 UTC: 8 chains shift, every control output known after reset"
feeds-eco,eco-route,eco,2026-12-21,2026-12-21T10:29:26Z,1af9624-dirty,build/eco-slits/6_final.def,c3fb0089a530308d240c8849bc6c7006be5e201584e9d9f704ba7c8b65c4baff,"the queue-overflow ECO on run feeds, 07:50 UTC: the same 10 spare cells, 23 nets routed again, 0 markers"
feeds,check,base,2026-12-21,2026-12-21T10:29:26Z,1af9624-dirty,build/slits/6_final.def,b65612820d8152a64cb356ab5823dc6a94ac75248bd3070b6383e8049bfaaf23,"make ir-bound, 07:53 UTC: PASS, VDD 0.68% and VSS 0.59% at 1.25 times 133.4 mW, current density within the kit's limits"
feeds,fill,base,2026-12-21,2026-12-21T10:29:27Z,1af9624-dirty,build/slits/6_final.gds,14f8c8f5a0acab81443ba1d912d9124ea799d9e4cbc420a094ea272b9cb4df36,"GDS written again at commit 03c809a (work tree), 08:23 UTC: fill pairs closer than its space removed (906, 130, 116 and 6 shapes on Metal2 to Metal5), none left"
feeds-eco,fill,eco,2026-12-21,2026-12-21T10:29:27Z,1af9624-dirty,build/eco-slits/6_final.gds,a40aee8bde3adcf3f110a2c9d2203c721d869ac731bb289793e6f4c04f72779c,"ECO GDS written again with the same fill script, 08:46 UTC"
feeds-eco,check,eco,2026-12-21,2026-12-21T10:29:27Z,1af9624-dirty,build/eco-slits/6_final.def,c3fb0089a530308d240c8849bc6c7006be5e201584e9d9f704ba7c8b65c4baff,"make eco-check, 08:47 UTC: 0 checks failed, 14,071 scan flops, one through the ECO's scan mux, 84 whole groups left, farthest flop 185 um"
feeds-eco,check,eco,2026-12-21,2026-12-21T10:29:28Z,1af9624-dirty,build/eco-slits/6_final.def,c3fb0089a530308d240c8849bc6c7006be5e201584e9d9f704ba7c8b65c4baff,"make eco-dft, 09:00 UTC: 8 chains shift, chain 6 one flop longer"
feeds-eco,extraction,eco,2026-12-21,2026-12-21T10:29:28Z,1af9624-dirty,build/eco-slits/6_final.def,c3fb0089a530308d240c8849bc6c7006be5e201584e9d9f704ba7c8b65c4baff,"make eco-timing, 09:02 UTC: new paths setup +3.372 ns, hold +0.130 ns"
feeds-eco,signoff-partial,eco,2026-12-21,2026-12-21T10:29:29Z,1af9624-dirty,build/eco-slits/6_final.def,c3fb0089a530308d240c8849bc6c7006be5e201584e9d9f704ba7c8b65c4baff,"make eco-signoff-partial, 09:49 UTC: lock, design, frozen 11 of 11 and equiv 6 of 6 pass"
feeds-eco,antenna,eco,2026-12-21,2026-12-21T10:29:29Z,1af9624-dirty,build/eco-slits/6_final.def,c3fb0089a530308d240c8849bc6c7006be5e201584e9d9f704ba7c8b65c4baff,"sign-off's antenna, parasitics and slack alone, 10:12 UTC: antenna 1 of 1, slack 84 of 84, setup +1.874 ns, hold +0.104 ns"
feeds,signoff,base,2026-12-21,2026-12-21T10:29:29Z,1af9624-dirty,build/slits/6_final.def,b65612820d8152a64cb356ab5823dc6a94ac75248bd3070b6383e8049bfaaf23,"whole sign-off with the kit's extra rules, 08:30 to 10:28 UTC at commit 1a87a41: SIGNOFF OPEN (mutants listed), 29 passed, drc 3 of 3 in 6,858 s, record 19 of 19"
extra-deck-1-1,signoff-partial,base,2026-12-21,2026-12-21T12:11:58Z,50b75ad-dirty,build/layout/6_final.def,6639b5d3eb1b196c04b81903310276d3575e0220bbf1f07bb8a54fdb4cfe3663,"drc alone with the kit's extra rules on release 1.1's base GDS, 10:29 to 12:11 UTC, 6128 s with -j 4: SIGNOFF FAIL, the same 301 markers as on its ECO GDS, place by place; 1096 Pad.fR markers not counted"
release-1-2,signoff,base,2026-12-21,2026-12-21T18:43:00Z,d29dee2-dirty,/var/cache/mlat/release12/build/layout/6_final.def,b65612820d8152a64cb356ab5823dc6a94ac75248bd3070b6383e8049bfaaf23,"make signoff on a clean clone of d29dee2: base SIGNOFF OPEN (mutants listed), 28 passed, drc with the kit's whole deck 3 of 3 in 6037 s; ended 15:56 UTC"
release-1-2,signoff,eco,2026-12-21,2026-12-21T18:43:01Z,d29dee2-dirty,/var/cache/mlat/release12/build/eco/6_final.def,c3fb0089a530308d240c8849bc6c7006be5e201584e9d9f704ba7c8b65c4baff,"make signoff on a clean clone of d29dee2: ECO with release bars SIGNOFF FAIL (mutants), 29 passed, ended 17:01 UTC; make eco-drc with the kit's whole deck drc 3 of 3 in 5815 s, ended 18:38 UTC"
base-1-3,route,base,2026-12-22,2026-12-22T19:57:52Z,c47046a,build/layout/6_final.def,a35a4173521c1287c2353db9c9975db5a46af6bdd636eba8c9b2648805655798,"make gds with 6 threads, RTL of 3e0815d, 16:58 to 17:11 UTC: 0 router markers, global route without overflow, setup +1.485 ns at global route"
base-1-3,check,base,2026-12-22,2026-12-22T19:57:52Z,c47046a-dirty,build/layout/6_final.def,a35a4173521c1287c2353db9c9975db5a46af6bdd636eba8c9b2648805655798,"make layout-check-routed, make dft and make ir-bound: 0 checks failed, 8 chains shift, every control output known after reset, full-duty bound VDD 0.661% and VSS 0.575% at 1.25 times"
base-1-3,signoff,base,2026-12-22,2026-12-22T19:57:52Z,c47046a-dirty,build/layout/6_final.def,a35a4173521c1287c2353db9c9975db5a46af6bdd636eba8c9b2648805655798,"whole sign-off with the kit's extra rules, 17:43 to 19:13 UTC, RTL of 3e0815d: SIGNOFF FAIL on record (release 1.2's figures), mutants open on the old bench, 28 passed, drc 3 of 3 in 5418 s; figures recorded afterwards by --only ... --record"
base-1-3,eco-route,eco,2026-12-22,2026-12-22T21:15:07Z,5ae6ad2-dirty,build/eco/6_final.def,b8bc774904ea581dd52260c9d3223441dbd2eef5839cbad63af0d6f89c13bae5,"make eco-gds on the base-1-3 layout, 17:22 to 17:27 UTC: the reserve groups' spares reconnected, 23 nets routed again, 0 router markers"
base-1-3,check,eco,2026-12-22,2026-12-22T21:15:07Z,5ae6ad2-dirty,build/eco/6_final.def,b8bc774904ea581dd52260c9d3223441dbd2eef5839cbad63af0d6f89c13bae5,"make eco-check and make eco-dft: 0 checks failed, 84 whole groups, farthest flop 183 um, 8 chains shift"
base-1-3,signoff,eco,2026-12-22,2026-12-22T21:15:08Z,5ae6ad2-dirty,build/eco/6_final.def,b8bc774904ea581dd52260c9d3223441dbd2eef5839cbad63af0d6f89c13bae5,"sign-off with the release bars, 20:00 to 21:03 UTC: SIGNOFF FAIL, 29 passed, equiv undecided on 96 registers, mutants 24 of 30 on cases older than f474782 (26 of 30 on the new cases, 21:04 to 21:12 UTC); drc main rules and density 3 of 3 in 3803 s"
eco-like,signoff-partial,eco,2026-12-22,2026-12-22T21:57:35Z,39c6f5a-dirty,build/try-like/ecoset/6_final.def,b8bc774904ea581dd52260c9d3223441dbd2eef5839cbad63af0d6f89c13bae5,"entered afterwards from the run's log: signoff --only lock,design,equiv on a copy of the base-1-3 ECO layout against the patched copy synthesized like the base, 21:57 UTC: every register proved, equiv 6 of 7 with the seventh only the pending row left with nothing to cover"
base-1-3,check,eco,2026-12-22,2026-12-22T22:02:13Z,70fcb8a,build/eco/6_final.def,b8bc774904ea581dd52260c9d3223441dbd2eef5839cbad63af0d6f89c13bae5,"entered afterwards from the run's report: make eco-timing, new paths +3.172 ns setup and +0.097 ns hold at worst"
release-1-3,route,base,2026-12-22,2026-12-22T22:13:06Z,298a0eb,/var/cache/mlat/release-1-3/build/layout/6_final.def,a35a4173521c1287c2353db9c9975db5a46af6bdd636eba8c9b2648805655798,"make signoff on a clean clone of 298a0eb, 22:00 to 22:13 UTC: synthesis to GDS, 0 router markers, the DEF of base-1-3"
release-1-3,signoff,base,2026-12-22,2026-12-22T23:52:15Z,298a0eb-dirty,/var/cache/mlat/release-1-3/build/layout/6_final.def,a35a4173521c1287c2353db9c9975db5a46af6bdd636eba8c9b2648805655798,"make signoff on a clean clone of 298a0eb: base whole sign-off with the kit's whole deck SIGNOFF PASS, 29 passed, drc 3 of 3 in 5716 s; 22:17 to 23:52 UTC"
release-1-3,eco-route,eco,2026-12-23,2026-12-23T00:01:36Z,298a0eb-dirty,/var/cache/mlat/release-1-3/build/eco/6_final.def,b8bc774904ea581dd52260c9d3223441dbd2eef5839cbad63af0d6f89c13bae5,"make signoff on a clean clone of 298a0eb: the ECO laid on the rebuilt base, 23 nets routed again, 0 router markers, the DEF of base-1-3's ECO"
release-1-3,signoff,eco,2026-12-23,2026-12-23T01:00:15Z,298a0eb-dirty,/var/cache/mlat/release-1-3/build/eco/6_final.def,b8bc774904ea581dd52260c9d3223441dbd2eef5839cbad63af0d6f89c13bae5,"make signoff on a clean clone of 298a0eb: ECO whole sign-off with the release bars SIGNOFF PASS, 30 passed, frozen 11 of 11, equiv 6 of 6, drc main rules and density 3 of 3 in 2790 s; 00:03 to 01:00 UTC (the time of this row is the end of that sign-off; make eco-drc followed)"
release-1-3,signoff-partial,eco,2026-12-23,2026-12-23T02:22:48Z,298a0eb-dirty,/var/cache/mlat/release-1-3/build/eco/6_final.def,b8bc774904ea581dd52260c9d3223441dbd2eef5839cbad63af0d6f89c13bae5,"make signoff on a clean clone of 298a0eb: make eco-drc with the kit's whole deck, drc 3 of 3 in 4937 s, no counted marker (SIGNOFF PARTIAL, drc alone); 01:00 to 02:22 UTC; hand-off views and checklist followed, make signoff exited 0 at 02:23 UTC"
