run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
grade_route_1,eco,17.2,0.0,5.9,,0,,released top settings at 832 ps; pins left to the pin placer; the flow's own timing of the top alone
grade_route_2,eco,,,,,,,stopped at once: the ECO's rules for the released top took the released DEF as one of their own targets
grade_route_3,eco,22.2,0.0,0.5,,0,,release 1.3's pins fixed; hold network registers beside their pins; flat func setup -9.1 ps at u_freeze.hold_in_q after the final shift pass made a hold cell of a buffer on its path; flat shift passes
grade_route_4,eco,,,,,0,,partition views from its sign-off; final functional route needed three rounds for 19 violations around u_regs after repairing -21.3 ps at u_regs.ack_rdata
grade_route_5,eco,,,,,,,functional setup guard for the final shift pass and ack_rdata clocked 60 ps late; stopped by the guard's script on a port
grade_route_6,eco,,,,,,,final shift pass answered 16 net_out ports 2.6 ps short of hold with 1391 hold buffers: hold buffers 9.71% of cell area
grade_route_7,eco,11.0,0.0,4.0,,0,1637.2,delay cells in front of the 141 outputs under the 5 ps margin instead; hold buffers 5.81%; SLVT 14.54%; flat func setup +4.0 ps and hold +7.1 ps; flat shift +35.9 and +10.6 ps; rebuilt by make to the same DEF
