run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
grade_place_1,eco,28.5,0.0,9.9,,,,released settings and the grade's constraints at 832 ps; synthesis within 0.2% of the released area; sign-off slack passes but frozen pins fail (870 pins moved) and the rx reset has no port buffer
grade_place_2,placement,,,,,,,release 1.3's pins fixed ahead of the pin placer; stopped at once by a variable out of scope in the pin script
grade_place_3,eco,-1.6,0.0,8.7,,,,every input's pin net held after the tree: shift-mode hold delay went onto the lane inputs and func setup fell from -146.6 to -1.6 ps after repair
grade_place_4,eco,1.9,0.0,7.3,,,,only the rx reset held and given a port buffer; lane inputs still carry shift-mode hold delay
grade_place_5,eco,1.2,0.0,9.0,,,,scan clock wire to the rx mux held too; rx registers spread 88 ps in shift mode; dropped
grade_place_6,eco,1.9,0.0,7.3,,,,run 4 again; the rx registers' shift-mode latency spreads 95 ps behind 21 copies of the rx clock mux
grade_place_7,eco,30.0,0.0,7.7,,,5741.8,one rx clock mux (no gate copies); shift-mode spread 6 ps; nothing to repair in func mode
grade_signoff_1,signoff,42.9,0.0,8.3,,0,5741.8,layout of grade_place_7; SIGNOFF PASS (28 passed); IR 0.62%; power 8.39 mW on the workload
grade_place_8,eco,39.2,0.0,10.7,,,,"net_bus, sched_valid, cfg and core reset budgets back at 400 ps, as measured on release 1.3's top"
grade_signoff_2,signoff,51.5,0.0,10.7,,0,5721.1,"layout of grade_place_8; SIGNOFF PASS; rx_clk arrives at 366.7 ps, outside 350 +- 15, behind 6 delay buffers"
grade_place_9,eco,53.4,0.0,10.7,,,,"rx delay buffers stop at the count nearest 350 ps: 5 buffers, estimate 349.6 ps"
release_1_5,signoff,53.9,0.0,10.6,,0,5736.9,release 1.5 from a fresh clone; the same netlist and layout as release 1.4; SIGNOFF PASS
