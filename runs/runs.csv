run,commit,stage,n_lanes,instances,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,utilization_pct,record
place-n6-r1,d6edc9a,global placement,6,36790,123.3,0,-9.1,not run,not run,19394,56.3,place-n6-r1.rst
place-n7-r1,3266c24,global placement,7,42256,113.6,0,-9.5,not run,not run,20950,56.3,lane-count.rst
place-n8-r1,3266c24,global placement,8,46845,80.9,0,-8.5,not run,not run,22415,56.2,lane-count.rst
cts-n8-r1,29c3f4f,clock tree,8,54696,42.2,0,1.6,not run,not run,22415,59.3,cts-n8-r1.rst
grt-n8-r1,29c3f4f,global route,8,54836,34.0,0,20.0,0,not run,22415,59.3,route-n8-r1.rst
hold-cells,ffa88fb,clock tree (trial),8,52729,not read,not read,not read,not run,not run,22415,not read,hold-cells.rst
route-n8-r1,29c3f4f,detailed route (stopped),8,54836,not read,not read,not read,0,4428 markers after pass 3,22415,59.3,route-n8-r1.rst
grt-n8-r2,3b809a8,global route,8,52599,2.0,0,18.7,0,not run,23781,55.8,grt-n8-r2.rst
route-n8-r2,3b809a8,detailed route and GDS,8,52599,9.1,0,11.3,0,6,23781,55.7,route-n8-r2.rst
signoff-r2,3b809a8,full sign-off,8,52599,24.9,0,-15.5,0,6,23781,55.7,signoff-r2.rst
closure-r2,3b809a8,repair on the routed database (stopped),8,52619,9.1,0,11.3,0,not read,23781,not read,closure-r2.rst
route-n8-r3,5819f52,detailed route and GDS,8,52646,not read,not read,not read,0,0,23781,55.8,route-n8-r3.rst
signoff-r3,5819f52,full sign-off,8,52646,30.2,0,5.6,0,0,23781,55.8,signoff-r3.rst
grt-n8-r4,1d483da,global route,8,52727,0.3,0,20.0,0,not run,23781,55.8,grt-n8-r4.rst
grid-r1,eed6d06,power grid study on route-n8-r3,8,52646,not read,not read,not read,not run,not run,23781,55.8,grid-r1.rst
route-n8-r4,1d483da,detailed route and GDS,8,52727,-9.7,-141.3,13.3,0,0,23781,55.8,route-n8-r4.rst
closure-r3,ceb6b1e,closure on route-n8-r4,8,52727,15.7,0,13.3,not run,not run,23781,55.8,route-n8-r4.rst
eco-r1,d9433da,freeze ECO on route-n8-r5 (stopped in routing),8,not read,not read,not read,not read,not run,128,23781,not read,eco-r1.rst
route-n8-r5,05fb7e9,detailed route and GDS (clean checkout),8,not read,-9.9,not read,14.8,0,0,23781,55.8,signoff-r4.rst
signoff-r4,7197142,full sign-off (SIGNOFF PASS),8,not read,28.2,0,11.5,0,0,23781,55.8,signoff-r4.rst
signoff-r5,8a51d42,clean rebuild to GDS and full sign-off (SIGNOFF PASS),8,52783,28.2,0,11.5,0,0,23781,55.8,signoff-r5.rst
eco-r2,c7dd7b0,freeze ECO on signoff-r5 (stopped in routing),8,not read,not read,not read,not read,not run,22,23781,not read,eco-r2.rst
release-r1,8a51d42,release bars on the base (SIGNOFF PASS),8,52783,28.2,0,11.5,0,0,23781,55.8,release-r1.rst
eco-r3,988310d and 4230304,freeze ECO on signoff-r5 (first round and repair round; stopped),8,not read,not read,not read,not read,not run,22,23781,not read,eco-r3.rst
eco-r4,4230304 and 151fcae,sign-off of the ECO first routing round (SIGNOFF FAIL: design; routing; slack; electrical; record),8,not read,-1.8,-3.8,15.0,not run,3,23781,55.9,eco-r4.rst
signoff-r6,a0e9565,base in make signoff of both revisions (SIGNOFF PASS),8,52783,28.2,0,11.5,0,0,23781,55.8,signoff-r6.rst
eco-r5,a0e9565,freeze ECO rebuilt on the base by make signoff (SIGNOFF PASS),8,52924,0.3,0,15.0,0,0,23781,55.9,eco-r5.rst
release-r2,a0e9565,release bars on both revisions (SIGNOFF PASS; SIGNOFF PASS),8,52783 and 52924,28.2 and 0.3,0,11.5 and 15.0,0,0,23781,55.8 and 55.9,release-r2.rst
eco-r6,3d7892f,freeze ECO rebuilt again with the fixed scan shift check (SIGNOFF PASS; record compared),8,52924,0.3,0,15.0,0,0,23781,55.9,eco-r6.rst
signoff-r7,77ba65b,base rebuilt from an empty build folder by make signoff of both revisions (SIGNOFF PASS; figures equal),8,52783,28.2,0,11.5,0,0,23781,55.8,signoff-r7.rst
eco-r7,77ba65b,freeze ECO rebuilt on signoff-r7 in the same make signoff (SIGNOFF PASS; figures equal),8,52924,0.3,0,15.0,0,0,23781,55.9,eco-r7.rst
release-r3,77ba65b,release bars on both revisions of the clean rebuild (SIGNOFF PASS; SIGNOFF PASS),8,52783 and 52924,28.2 and 0.3,0,11.5 and 15.0,0,0,23781,55.8 and 55.9,release-r3.rst
eco-r8,2fe4583,freeze ECO with the lanes-active decode from QN on the base of signoff-r7 (SIGNOFF PASS),8,52924,29.0,0,14.9,0,0,23781,55.9,eco-r8.rst
release-r4,c37d7a9,release bars on both revisions (ECO SIGNOFF PASS; base verdict lost with the machine),8,52924,29.0,0,14.9,0,0,23781,55.9,release-r4.rst
signoff-r8,b649b79,base rebuilt from an empty build folder by make signoff of both revisions on a new machine (SIGNOFF PASS; figures equal),8,52783,28.2,0,11.5,0,0,23781,55.8,signoff-r8.rst
eco-r9,b649b79,freeze ECO rebuilt on signoff-r8 in the same make signoff (SIGNOFF PASS; figures equal to eco-r8),8,52924,29.0,0,14.9,0,0,23781,55.9,eco-r9.rst
release-r5,b649b79,release bars on both revisions of the clean rebuild (SIGNOFF PASS; SIGNOFF PASS),8,52783 and 52924,28.2 and 29.0,0,11.5 and 14.9,0,0,23781,55.8 and 55.9,release-r5.rst
route-n8-r6,cea9a63,detailed route of the base with the mended axi_regs (closure routing round stopped with markers),8,not counted,17.8,0,13.3,0,0 after detailed route,23781,not counted,route-n8-r6.rst
grid-r2,9391db7,power and drop at full load on route-n8-r6 before closure (FAIL ir 2.82% VDD 2.76% VSS),8,not counted,not run,not run,not run,0,not run,23781,not counted,grid-r2.rst
signoff-r9,f050924,base with the mended axi_regs rebuilt from an empty build folder by make signoff on a new machine (SIGNOFF OPEN; ir at full load open),8,51887,30.4,0,13.3,0,0,23781,55.6,signoff-r9.rst
eco-r10,f050924,freeze ECO on signoff-r9 in the same make signoff (SIGNOFF FAIL: equiv rtl routing lvs electrical; ir open),8,52029,4.3,0,6.5,0,2 router shorts,23781,55.7,eco-r10.rst
signoff-r10,f1d3731,base in the make signoff of both revisions (SIGNOFF OPEN; ir at full load open; figures equal to signoff-r9),8,51887,30.4,0,13.3,0,0,23781,55.6,signoff-r10.rst
eco-r11,f1d3731,freeze ECO on signoff-r10 in the same make signoff (SIGNOFF OPEN; ir at full load open),8,52036,4.3,0,6.5,0,0,23781,55.7,eco-r11.rst
edges-r1,1d88957,edge rules on the floorplans of b649b79 5ab1a95 and 1d88957 and on the final GDS of signoff-r11 (M8.L.1 176 edges before the change and none after; M3 3 and M1 13346 short-edge gaps open),8,not counted,not run,not run,not run,0,edge rules: M3 3 M1 13346,23781,not counted,edges-r1.rst
signoff-r11,676cc0a,base with the M8 rails over the stack pads built from an empty build folder on a new machine (SIGNOFF OPEN; ir at full load open; figures equal to signoff-r9; edge rules M3 3 M1 13346 open),8,51887,30.4,0,13.3,0,0,23781,55.6,signoff-r11.rst
eco-r12,676cc0a,freeze ECO on signoff-r11 in the same make signoff from an empty ECO folder (SIGNOFF OPEN; ir at full load open; figures equal to eco-r11; edge rules M3 3 M1 13376 open),8,52036,4.3,0,6.5,0,0,23781,55.7,eco-r12.rst
