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
