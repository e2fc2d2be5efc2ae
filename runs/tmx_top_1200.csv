run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
grade_route_1,eco,17.2,0.0,5.9,,0,,released top settings at 832 ps; pins left to the pin placer; the flow's own timing of the top alone
grade_route_2,eco,,,,,,,stopped at once: the ECO's rules for the released top took the released DEF as one of their own targets
grade_route_3,eco,22.2,0.0,0.5,,0,,release 1.3's pins fixed; hold network registers beside their pins; flat func setup -9.1 ps at u_freeze.hold_in_q after the final shift pass made a hold cell of a buffer on its path; flat shift passes
grade_route_4,eco,,,,,0,,partition views from its sign-off; final functional route needed three rounds for 19 violations around u_regs after repairing -21.3 ps at u_regs.ack_rdata
grade_route_5,eco,,,,,,,functional setup guard for the final shift pass and ack_rdata clocked 60 ps late; stopped by the guard's script on a port
grade_route_6,eco,,,,,,,final shift pass answered 16 net_out ports 2.6 ps short of hold with 1391 hold buffers: hold buffers 9.71% of cell area
grade_route_7,eco,11.0,0.0,4.0,,0,1637.2,delay cells in front of the 141 outputs under the 5 ps margin instead; hold buffers 5.81%; SLVT 14.54%; flat func setup +4.0 ps and hold +7.1 ps; flat shift +35.9 and +10.6 ps; rebuilt by make to the same DEF; sign-off fails ir alone beside the tool rows (VSS 2.018%)
grade_route_8,eco,26.2,0.0,0.9,,0,1646.7,M6 straps 0.800 um: drop 1.714%; sign-off setup -13.0 ps at u_freeze.hold_in_q after the final shift pass added hold cells there
grade_route_8_trim,eco,14.3,0.0,11.6,,0,,scripted trim takes one HB1 off the hold_in path; 56 nets routed again
grade_route_9,eco,,,,,0,,M6 straps 0.608 um at a 4.6 um pitch (0.800 um broke the deck's 640 nm M6 width limit); sign-off OPEN on the three tool rows alone; drop 1.81%; own clock check fails on eight read-back registers 20 ps early
grade_route_10,eco,,,,,,,delay cells of the two faster thresholds among the offset cells; sign-off clocks fails on 68.3 ps of clock slew at TT behind an SLVT HB1; stopped
grade_route_10b,cts,,,,,,,45 ps slew bound on the offset buffers alone; the large late groups 17 to 24 ps early at the tree step; stopped
grade_route_11,eco,19.9,0.0,8.5,,0,1629.4,delay cell ahead of each late group's offset buffer; sign-off OPEN on the three tool rows alone; setup +23.4 ps; drop 1.81%; late offsets +57.2 to +61.7 ps; hold buffers 4.26%; SLVT 16.19%
grade_route_12,eco,,,,,9,,laid out again with the answer-word fix at route_11's settings: -21.1 ps after detailed routing; the final functional pass stopped on 9 routing violations and an extraction fault
release_1_5,signoff,7.7,0.0,5.0,301,0,1730.1,repair on global routes to 50 ps; SIGNOFF OPEN on the three tool rows alone; flat setup +5.5 ps and hold +5.8 ps
