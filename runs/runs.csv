run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,rtl,flow,record
engine-synth-0,tdfe_engine,synthesis,,,,,,8523,73064,before 15ec2e0,uncommitted,engine-synth.rst
engine-synth,tdfe_engine,synthesis,,,,,,6784,53045,b422d9b,8c9aeee,engine-synth.rst
engine-gplace-1,tdfe_engine,global placement,-186.3,-8196.4,-10.4,density 0.098; 4.26% tiles over,,6811,55038,b422d9b,8c9aeee,engine-gplace.rst
top-synth,tdfe,synthesis,,,,,,3221,25514,b422d9b,7902bd0,top-synth.rst
engine-gplace-2,tdfe_engine,global placement,-160.9,-6341.7,-11.4,density 0.099; 4.82% tiles over,,6786,54662,f88d805,8616f31,engine-gplace.rst
engine-gplace-3,tdfe_engine,global placement (CI),-5.3,-41.3,-9.7,density 0.099; 4.78% tiles over,,6773,54316,c8f0b00,8616f31,engine-gplace.rst
engine-cts-1,tdfe_engine,clock tree (stopped in hook),,,,,,,,ac7fc7f,19e1911,engine-cts.rst
engine-cts-2,tdfe_engine,clock tree and repair,3.5,,15.0,4.30% tiles over at placement,,6540,52482,17094a0,610526b,engine-cts.rst
top-gplace-1,tdfe,global placement (stopped in routability round 9),,,,48.21% tiles over (estimate),,,,da21da1,before 57cef80,top-place.rst
top-gplace-2,tdfe,global placement,-32.6,-62.2,14.0,,,,,da21da1,57cef80,top-place.rst
top-place-1,tdfe,placement,-25.8,-51.3,13.9,,,3268,25506,da21da1,57cef80,top-place.rst
engine-synth-2,tdfe_engine,synthesis,,,,,,5003,37968,eb1f675,57cef80,engine-synth.rst
engine-place-4,tdfe_engine,placement,108.1,0,11.9,density 0.194; 4.41% tiles over,,4853,36170,eb1f675,67802cf,engine-cts.rst
engine-cts-3,tdfe_engine,clock tree and repair,3.8,0,15.0,,,5435,42531,eb1f675,67802cf,engine-cts.rst
top-place-2,tdfe,placement (pins astray),-5.3,-7.3,14.2,,,3254,25404,eb1f675,uncommitted,top-place.rst
top-place-3,tdfe,placement,-8.3,-14.3,14.1,,,3255,25416,eb1f675,5952b74,top-place.rst
engine-route-1,tdfe_engine,detailed route and sign-off timing,-68.5,,-0.5,0,0,5568,,eb1f675,9d0663b,engine-route-signoff.rst
engine-grt-1,tdfe_engine,global route and repair,0.2,0,4.2,0,,5568,43553,eb1f675,67802cf,engine-route.rst
engine-route-1,tdfe_engine,GDS and full sign-off,-68.5,-591.3,-0.5,0,0,5568,43553,eb1f675,9d0663b,engine-route.rst
top-cts-1,tdfe,clock tree and repair,-99.7,-232.3,15.0,,,3849,31672,93b27aa,9d0663b,top-place.rst
top-cts-2-old,tdfe,clock tree before repair (old hooks),-681.3,-114427.1,-136.1,,,4027,27510,ffa7d58,ffa7d58,top-clock.rst
top-cts-2-tree,tdfe,clock tree before repair,-783.7,-102070.5,-153.3,,,4037,27541,ffa7d58,ac839df,top-clock.rst
top-cts-2,tdfe,clock tree and repair (stopped in hold repair),-319.6,-183005.8,-108.7,,,,,ffa7d58,ac839df,top-clock.rst
engine-cts-4,tdfe_engine,clock tree and repair (scan_en timed),-128.7,-114180.0,,,,,,eb1f675,5269a22,engine-route-2.rst
engine-cts-5,tdfe_engine,clock tree and repair (stopped in hold repair),30.6,,-38.0,,,,,eb1f675,a53b57c,engine-route-2.rst
engine-grt-2,tdfe_engine,global route and repair,32.5,0,20.0,0,,,,eb1f675,ace51b9,engine-route-2.rst
engine-route-2,tdfe_engine,GDS and full sign-off,32.9,0,0.8,0,0,5946.8,44633,eb1f675,ace51b9,engine-route-2.rst
top-cts-3,tdfe,clock tree and repair,37.0,,20.0,,,,,bddd3e2,2b0e398,top-route-1.rst
top-grt-1,tdfe,global route and repair,22.8,,20.0,0,,,,bddd3e2,2b0e398,top-route-1.rst
top-route-1,tdfe,detailed route and GDS,,,,0,0,,34991,bddd3e2,2b0e398,top-route-1.rst
engine-route-3,tdfe_engine,GDS and full sign-off (databases lost with the machine),-48.2,,8.0,0,0,6427.1,50363,a3722d5,80ef6d8,engine-route-3.rst
engine-cts-6,tdfe_engine,clock tree and repair,62.1,,30.0,,,,,a3722d5,3669077,engine-route-4.rst
engine-grt-4,tdfe_engine,global route and repair,60.3,0,30.0,0,,,,a3722d5,3669077,engine-route-4.rst
engine-route-4,tdfe_engine,GDS and full sign-off,41.5,0,15.1,0,0,6388.6,49784,a3722d5,3669077,engine-route-4.rst
engine-eco-1,tdfe_engine,timing ECO (stopped in detailed route: DRT-1231),62.0,,,,,,,a3722d5,d0a0635,engine-route-4.rst
top-cts-4,tdfe,clock tree and repair (tree-stage engine views),3.2,,20.0,,,,,a3722d5,a9eefbb,top-grt-2.rst
top-grt-2,tdfe,global route and repair (tree-stage engine views),-152.2,-152.2,19.6,0,,,,a3722d5,e649e87,top-grt-2.rst
engine-cts-7,tdfe_engine,clock tree and repair (macro clock buffers),62.6,,30.0,,,,,a3722d5,7380018,engine-route-4.rst
engine-grt-5,tdfe_engine,global route and repair (macro clock buffers),60.0,0,30.1,0,,,,a3722d5,7380018,engine-route-4.rst
engine-eco-2,tdfe_engine,timing ECO with neighbours rerouted (stopped in detailed route: DRT-1231),62.0,,,,,,,a3722d5,3669077,engine-route-4.rst
top-cts-5,tdfe,clock tree and repair (fourth engine's routed views),64.4,,20.0,,,,,a3722d5,9214664,top-route-2.rst
top-grt-3,tdfe,global route and repair (fourth engine's routed views),30.0,,15.3,0,,,,a3722d5,9214664,top-route-2.rst
top-route-2,tdfe,detailed route (stopped in its 1st iteration),,,,,,,,a3722d5,9214664,top-route-2.rst
engine-route-5,tdfe_engine,detailed route (stopped in its 53rd iteration at 2 violations),,,,,2,,,a3722d5,9214664,engine-route-5.rst
engine-route-6,tdfe_engine,detailed route to its 15th iteration and GDS (final report rerun after a SPEF name fix),,,,,2,,,a3722d5,0ac0d2c,engine-route-5.rst
engine-eco-3,tdfe_engine,timing ECO with full reroute (stopped in incremental global route),42.6,,18.1,,,,,a3722d5,478e84d,engine-eco.rst
engine-eco-4,tdfe_engine,timing ECO with full reroute and sign-off (stopped after its timing groups),-47.9,-49.5,8.5,0,0,,,a3722d5,c36c414,engine-eco.rst
engine-eco-5,tdfe_engine,timing ECO with full reroute and complete sign-off (OPEN: slack clocks electrical),-19.0,-79.2,8.1,0,0,,,a3722d5,28d7154,engine-eco.rst
top-cts-6,tdfe,clock tree and repair (sixth engine's routed views),60.4,,20.0,,,,,a3722d5,c36c414,top-route-3.rst
top-grt-4,tdfe,global route and repair (sixth engine's routed views),60.2,,19.8,0,,,,a3722d5,c36c414,top-route-3.rst
top-route-3,tdfe,detailed route (stopped in its 4th iteration),,,,,,,,a3722d5,c36c414,top-route-3.rst
top-route-4,tdfe,detailed route and complete sign-off (FAIL: crossings drc slack constrained),,,-25.3,0,0,,,a3722d5,381c649,top-route-4.rst
engine-route-7,tdfe_engine,rebuild from RTL on a new machine to detailed route (15th iteration) and GDS,42.6,,18.1,0,2,,,a3722d5,934ad37,engine-eco.rst
engine-eco-6,tdfe_engine,timing ECO with half-limit repair and full reroute then LVT swap pass (flow STA only),-27.1,,-25.4,0,0,,,a3722d5,4058d8d,engine-eco.rst
engine-eco-8,tdfe_engine,timing ECO with full reroute then LVT pass in its own session and complete sign-off (OPEN: clocks electrical),44.7,0,8.06,0,0,,,a3722d5,440ccd2,engine-eco.rst
engine-eco-7,tdfe_engine,timing ECO with LVT pass after an in-session extraction (wires rewritten; sign-off stopped),44.7,,8.06,0,,,,a3722d5,73c9267,engine-eco.rst
top-cts-7,tdfe,clock tree and repair (engine-eco-7 views equal to engine-eco-8),63.1,,20.0,,,,,a3722d5,73c9267,top-grt-5.rst
top-grt-5,tdfe,global route and repair (engine-eco-8 views),38.3,,6.55,0,,,,a3722d5,440ccd2,top-grt-5.rst
top-route-5,tdfe,detailed route and complete sign-off through make signoff (FAIL: drc),19.7,0,-25.3,0,0,4607.8,35958,a3722d5,9d3e32c,top-route-5.rst
top-grt-6,tdfe,global route and repair (trial in a work folder of its own: engine chains from the clk_fe trunk's end and grouped far sinks and the new grid),35.8,,19.5,0,,,,a3722d5,uncommitted,top-route-6.rst
top-route-6,tdfe,detailed route (trial; held 7 violations and was stopped in its 6th iteration),,,,0,7,,,a3722d5,uncommitted,top-route-6.rst
engine-route-8,tdfe_engine,tree step to detailed route (trial with grouped far sinks; its ECO stopped unfinished),,,,0,,,,a3722d5,uncommitted,engine-eco.rst
engine-eco-9,tdfe_engine,RTL to GDS with timing ECO and views from a clean checkout in one make signoff and complete sign-off (OPEN: clocks electrical),44.7,0,8.06,0,0,6398.8,49900,a3722d5,d992709,make-signoff.rst
top-route-7,tdfe,RTL to GDS on engine-eco-9's views from a clean checkout in one make signoff and complete sign-off (FAIL: two stale pending rows; open: slack clocks electrical levels),19.7,0,-25.3,0,0,4607.8,35958,a3722d5,d992709,make-signoff.rst
engine-ecofix-1,tdfe_engine,second ECO round on engine-eco-8 (trial in a work folder of its own) and complete sign-off (FAIL: stale clocks row; open: electrical),54.5,0,14.8,,0,6403.7,49966,a3722d5,uncommitted,engine-eco.rst
top-ecofix-1,tdfe,second ECO round on top-route-5 (trial; repair done and detailed routing stopped twice to keep memory for make signoff),,,,,,,,a3722d5,uncommitted,top-route-6.rst
engine-ecofix-2,tdfe_engine,second ECO round with halfway buffers on engine-eco-8 (trial in a work folder of its own) and complete sign-off (FAIL: only the two stale engine rows of pending),57.7,0,14.2,,0,6404.4,49973,a3722d5,af402c9,engine-eco.rst
top-route-7-signoff,tdfe,complete sign-off again on top-route-7 after the two stale pending rows were removed (OPEN: slack clocks electrical levels),19.7,0,-25.3,0,0,4607.8,35958,a3722d5,83e5955,make-signoff.rst
engine-route-8,tdfe_engine,RTL to global routing at the 52% outline with the 60.48 um tap column (GRT-0116: 21 overflows),,,,21,,,,a3722d5,b84f545 before the column change,engine-route-8.rst
engine-route-9,tdfe_engine,RTL to GDS at the 52% outline with the 64.8 um tap column,-47.42,,10.66,0,8,,,a3722d5,b84f545,engine-route-8.rst
engine-eco-10,tdfe_engine,timing ECO on engine-route-9; second round stopped in detailed routing (DRT-1231),-3.99,,16.90,0,16,,,a3722d5,b84f545,engine-route-8.rst
top-grt-6,tdfe,trial to global routing at the 54% outline on engine-route-8's tree-step views,0.00,,20.0,0,,,,a3722d5,91a45b0,top-grt-6.rst
engine-eco-11,tdfe_engine,timing ECO on engine-route-9; second round routed in its own sessions (one DRT-1231 retry),-11.66,-12.01,16.48,0,1,6469.34,,a3722d5,5379699,engine-eco-11.rst
engine-eco-12,tdfe_engine,timing ECO third round on engine-eco-11 (10 ps setup margin; violation nets rerouted),-3.56,-3.56,,0,1,,,a3722d5,65ea3d2,engine-eco-11.rst
engine-kitupdate-1,tdfe_engine,kit update on engine-eco-11 (swap empty; scaled rules); stopped in routing,-32.63,,17.48,,,,,a3722d5,48d1743,engine-eco-11.rst
top-grt-7,tdfe,RTL to global routing at the 54% outline on engine-eco-11's views (GRT-0116: 775 overflows inside engine 2),,,,775,,,,a3722d5,5379699,top-route-8.rst
top-route-8,tdfe,floorplan to GDS with scan ports by chain on engine-eco-11's views,37.97,,16.02,0,,,,a3722d5,65ea3d2,top-route-8.rst
engine-route-10,tdfe_engine,RTL to GDS in an empty build folder (repeats engine-route-9 at every iteration),-47.42,,10.66,0,8,,,a3722d5,e6cb7fa,make-order-13.rst
engine-eco-13,tdfe_engine,timing ECO in three make stages on engine-route-10 (rounds 2 and 3 resumed from round 1 in the next session); sign-off OPEN with 27 groups passing,-2.48,-2.48,16.22,0,0,6469.8,50785,a3722d5,12a64d2,make-order-13.rst
top-route-9,tdfe,RTL to global routing on the engine's implementation views beside the engine's ECO; detailed routing stopped at one landing and then by the memory watch in its third pass (13794 and 2078 violations after the first two),47.74,,19.69,0,,,,a3722d5,e6cb7fa,make-order-13.rst
engine-kitupdate-2,tdfe_engine,kit update on engine-eco-13: no swap; repair with the scaled rules to +17.05 ps in its own view (-23.16 before); routing stopped in its 7th pass at 24 violations when round 3 of the timing ECO changed,17.05,,17.22,,24,,,a3722d5,12a64d2,kit-update.rst
engine-route-11,tdfe_engine,RTL to GDS on the repaired RTL in an empty build folder (306 violations left beside the east tap macro),-119.09,,1.43,0,306,,,f2666b9,220c537,make-order-14.rst
top-route-10,tdfe,RTL to GDS on engine-route-11's implementation views and engine-eco-14's final views and GDS; detailed routing 0 violations after 7 passes (3 h 57 min on 7 threads); finish run by hand with the recipe's ORFS targets; hold figure from a partial sign-off (worst -12.14 ps at SS; shift-mode setup -1955.5 ps on scan_en; wns is the functional mode's at SS),46.86,,-12.14,0,0,,,f2666b9,220c537,make-order-14.rst
engine-eco-14,tdfe_engine,timing ECO rounds 1-3 on engine-route-11 (113 router violations after round 3 beside the east tap macro; figures from a partial sign-off: crossings; structure; equiv; timing; routing),-2.32,,16.76,0,111,,,f2666b9,220c537,make-order-14.rst
engine-grt-12,tdfe_engine,tree step and global routing again on engine-route-11's placement with the SRAM clocks one level up and HB2-HB4 delay cells for hold (5494 hold cells against 12235; 373234 um of wire against 450660),60.11,,,0,,,,f2666b9,4cb75d2,make-order-14.rst
engine-route-12,tdfe_engine,RTL to GDS on the final RTL in an empty build folder (detailed routing 0 violations after 8 passes in 25 min on 15 threads); figures are the timing ECO's view of the routed parasitics at its start,54.95,,1.95,0,0,,,028e45e,028e45e,make-order-15.rst
engine-eco-15,tdfe_engine,timing ECO rounds 1-3 on engine-route-12 (0 router violations after each round); signed off: SIGNOFF PASS with 28 groups passing,57.87,,17.92,0,0,6080.73,,028e45e,028e45e,make-order-15.rst
top-route-11,tdfe,RTL to detailed routing on engine-route-12's implementation views with the clustered scan_en tree (0 overflow; 481053 um; wns and hold on the global routes); detailed routing 0 violations after 7 passes in 1 h 32 min on 10 threads; finish not reached,-12.43,,19.15,0,0,,,028e45e,c30f6eb,make-order-15.rst
engine-kitupdate-3,tdfe_engine,kit update on engine-eco-15 (0 banned instances; one repair round with the scaled rules; 0 router violations); sign-off FAIL on the utilization goal alone (50.751%),36.09,,20.52,0,0,6081.87,,028e45e,2a4cb97,make-order-15.rst
engine-route-13,tdfe_engine,RTL to GDS on the core of 442 rows of 4036 sites in the same die (global routing 367702 um; detailed routing 0 violations after 8 passes in 27 min on 15 threads); figures are the timing ECO's view of the routed parasitics at its start,62.07,,17.24,0,0,,,028e45e,5db43c0,make-order-16.rst
engine-eco-16,tdfe_engine,timing ECO rounds 1-3 on engine-route-13 (0 router violations after each round); signed off: SIGNOFF PASS with 28 groups passing; utilization 51.93%,67.47,,15.13,0,0,6059,,028e45e,58db964,make-order-16.rst
top-route-12,tdfe,RTL to GDS on engine-route-13's implementation views and engine-eco-16's final views (global routing 0 overflow; 489106 um; detailed routing 0 violations after 9 passes in 1 h 31 min on 10 threads; finish repair round 147 cells and 0 violations); sign-off FAIL on macros; lvs and drc (implementation abstract in the database; M6.AUX.3 inside the engines); figures are sign-off's,9.08,,4.60,0,0,4593.2,,028e45e,9b0d443,make-order-16.rst
engine-kitupdate-4,tdfe_engine,kit update on engine-eco-16 (0 banned instances; one repair round with the scaled rules; 0 router violations); signed off: SIGNOFF PASS with 29 groups passing,49.86,,15.50,0,0,6059.3,,028e45e,58db964,make-order-16.rst
