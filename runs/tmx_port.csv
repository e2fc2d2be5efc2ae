run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
place_1,placement,,,,,,,flow bring-up with placeholders for the four units not yet written; scan chains mixed domains and split synchronizers
place_2,placement,73.0,0.0,14.0,,,4374.2,whole partition at DESKEW_DEPTH 8; outline 111.024 x 73.44 um; ideal clocks
place_3,placement,101.3,0.0,18.3,,,4404.5,committed RTL; placed netlist proved equal to the RTL; early sign-off and crossings pass
place_4,placement,95.7,0.0,12.3,,,4657.2,DESKEW_DEPTH 12 and TRAIN every 32 cycles; outline 114.48 x 75.60 um
place_5,placement,86.0,0.0,18.2,,,4664.7,framer waits once for a rewound walk; same outline; worst path now the checker's sequence compare into its retry timer
route_1,signoff,50.6,0.0,-64.0,0,0,5166.1,first route to GDS; chains cut by location; shift-mode hold at the read data inputs and rx_rst_n removal missed; hold buffers 7.25% of area
route_2,signoff,50.0,0.0,10.1,0,0,4902.9,chains kept by clock gate; rx tree at 346 ps; ECO in shift then functional mode; every check passed; signed off (SIGNOFF PASS) once the stale pending rows were removed
route_3,signoff,76.1,0.0,5.8,0,0,4940.4,assertions wait for reset; M6 straps 0.576 um for the top's drop; ECO repairs scan_en's slews with the mode pins free; SIGNOFF PASS
route_4,signoff,73.1,0.0,8.5,0,0,5697.5,receive payload buffer of 34 entries (review P4) and the tap assertion; starting utilization 63.15% on the locked outline; SIGNOFF PASS
bench_mutant_survivors,signoff,73.1,0.0,8.5,0,0,5697.5,bench with a capture phase in test mode and two more mutant checks on the layout of route_4; SIGNOFF PASS
route_5,signoff,56.1,0.0,11.0,0,0,5737.1,outline at 54% (122.688 x 82.08 um) from the plan's rule; layout checks pass; rx tree 327.8 ps from five delay buffers misses its 350 +- 15 ps
route_6,signoff,35.1,0.0,9.6,0,0,5745.9,rx delay buffers until the estimate reaches 350 ps; six buffers and 351.4 ps routed; whole sign-off passes every check but record
release_1_2,signoff,35.1,0.0,9.6,0,0,5745.9,release 1.2 at commit 4e31ed1 from a fresh clone; layout of route_6 with the bench of the release; SIGNOFF PASS
release_1_3,signoff,35.1,0.0,9.6,0,0,5745.9,release 1.3 from a fresh clone; the same layout and figures as release 1.2; SIGNOFF PASS
release_1_5,signoff,35.1,0.0,9.6,0,0,5745.9,release 1.5 from a fresh clone; the framer changed in an assertion only, so the netlist and layout are release 1.4's; SIGNOFF PASS
