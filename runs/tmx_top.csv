run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
place_1_run1,placement,-46.4,-240.0,,,,,partition stand-in views; no wire split or timing repair
place_1_run2,placement,93.0,0.0,,,,835.2,wires split at 200 um and timing repair; 157 pins on supply straps
place_1_run3,placement,99.0,0.0,,,,782.7,grid before pins; core starts at the partitions; lanes unbuffered
place_1_run4,placement,103.2,0.0,,,,776.1,partition LEF from an abstract of its placed DEF; stand-in Liberty
place_1_run5,placement,62.5,0.0,,,,1481.4,partition views from its placed layout
place_2,placement,73.9,0.0,,,,1492.2,outline 114.48 x 75.60; die 615.222 x 175.770; grid and power sources from the geometry
route_1_place,placement,54.3,0.0,,,,1549.6,final flow; ideal clocks
route_1_cts,clock tree,59.3,0.0,-70.1,,,1248.7,setup repair only; hold left to the routed layout
route_1_grt,global route,44.4,0.0,0.1,0,,1502.4,rx clocks' ports out of repair
route_1_route,detailed route,59.6,0.0,-2.4,,0,1502.4,extracted; 188620 fill and decap cells
route_1_eco,eco,60.5,0.0,5.6,,0,1534.7,984 hold buffers (5.5%); sign-off figures in the run record
route_2_place,placement,69.4,0.0,,,,,scan flops swapped and stitched into chains 24 to 26; wire repair with the mode pins free
route_2_cts,clock tree,46.3,0.0,-46.9,,,,insertion counted to the partitions' registers; scan_clk branch to each partition
route_2_grt,global route,31.7,0.0,-0.3,0,,,
route_2_route,detailed route,38.4,0.0,14.1,,0,,route's own extraction
route_2_eco,eco,24.1,0.0,10.6,,0,1579.1,shift session then functional; final pass in each mode on extracted wires; sign-off figures (SIGNOFF OPEN on three tool rows)
route_3_eco,eco,20.0,0.0,7.0,,0,1709.5,hclk at 350 ps with every tree balanced in shift mode; neighbours of changed cells rerouted; hold repair with the kit hold buffers; sign-off figures (SIGNOFF OPEN on three tool rows)
bench_mutant_survivors,signoff,20.0,0.0,7.0,,0,1709.5,bench with a capture phase in test mode and two more mutant checks on the layout of route_3_eco; SIGNOFF OPEN on three tool rows
route_4,eco,--,--,--,75,0,1556.3,first top on the 637.848 x 182.25 um die; partition rx tree 22 ps short; power and IR need the partition's whole sign-off
route_5,eco,24.0,0.0,12.4,98,0,1611.0,two AHB inputs lost their only buffers to the setup repair after buffer_ports; port-buffer stand-in widened to every port
route_6,eco,-29.3,-29.3,12.6,--,0,1603.8,input nets closed once buffered; scan_in[25] at the west end misses functional setup through 200 um and hold cells
route_7,eco,9.8,0.0,13.9,98,0,1583.1,scan pins where chains 24 and 25 end; check-rx-top misses rx scan input setup by 25.3 ps against the partition's 400 ps
route_8,eco,--,--,--,65,0,--,scan inputs at 250 ps in functional mode; flat setup -6.2 ps on net_bus to partition 3
route_9,eco,21.9,0.0,11.6,633,0,1685.7,net_bus pins midway between the outer partitions; flat setup +8.3 ps; open only on the three tool rows; layout of release 1.2
release_1_2,signoff,21.9,0.0,11.6,633,0,1685.7,release 1.2 at commit 4e31ed1 from a fresh clone; layout of route_9; SIGNOFF OPEN on the three tool rows alone; own checks 7 of 7
release_1_3,signoff,21.9,0.0,11.6,633,0,1685.7,frozen top rebuilt in the release 1.3 clone; the same layout and figures as release 1.2; SIGNOFF OPEN on the three tool rows alone
release_1_5,signoff,22.4,0.0,10.9,322,0,1578.5,laid out again from the RTL with the answer word kept through a core reset; 13062 placed cells; SIGNOFF OPEN on the three tool rows alone
