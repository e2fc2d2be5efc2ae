run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
eco1_1,eco,--,--,--,--,0,--,new cones routed with the router free: 2617 other nets reworked (nets_rerouted 2661 at sign-off); the frozen wiring spliced back broke 78 rules
eco1_2,eco,--,--,--,--,13,--,every other net held as special wiring; new cells on fill cells under other nets' M1 wires; 13 violations after three rounds
eco1_3,eco,26.5,0.0,7.1,--,0,--,spots clear of other nets' M1 wires; 0 violations in one round and on the spliced layout; nets_rerouted 117 with new nets on the registers' D pins
eco1_4,eco,26.5,0.0,7.1,--,0,1685.9,the registers keep their D nets under the new drivers; 24 cells in and out; nets_rerouted 93; frozen table and goals pass; trial sign-off before the bench patch
release_1_3,signoff,22.7,0.0,11.5,--,0,1685.9,release 1.3 from a fresh clone; layout of eco1_4 with the bench patch; SIGNOFF OPEN on the three tool rows alone; frozen table and goals pass
eco1_5,signoff,23.3,0.0,11.9,--,0,1577.6,ECO 1 on release 1.5's routed top with slack-weighted median placement; sign-off electrical fails on 44 pins over the slew limit at the new cells
release_1_5,signoff,22.0,0.0,11.9,--,0,1578.3,a buffer beside the driver of each routed net read more than 40 um away; 35 cells added 39 removed 121 nets; SIGNOFF OPEN on the three tool rows alone
