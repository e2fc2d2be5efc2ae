Partition size against DESKEW_DEPTH
===================================

The whole partition was synthesized at the accepted deskew depths with the
flow's own synthesis settings (slow corner, three thresholds, registers kept
under their names). The area with scan flops counts each flop as the scan flop
that replaces it after the floorplan.

First synthesis of all twelve units (TRAIN every 16 cycles):

=====  =======  =========  ==========  ==========================
depth  cells    registers  area (um2)  area with scan flops (um2)
=====  =======  =========  ==========  ==========================
6      18,050   7,867      3,468.9     4,042.3
7      18,381   7,995      3,514.0     4,096.7
8      19,117   8,127      3,612.4     4,204.7
9      19,327   8,260      3,649.6     4,251.6
10     19,526   8,388      3,693.1     4,304.4
11     19,904   8,516      3,748.0     4,368.6
12     20,091   8,644      3,782.2     4,412.2
=====  =======  =========  ==========  ==========================

No accepted depth comes near the planned 26,000 cells. Each word of depth adds
128 flops and a wider tap mux, so 12 is the nearest. With TRAIN every 16
cycles the taps could only reach 7 words, and words 8 and up would have served
nothing. The RTL then moved TRAIN to every 32 cycles, which lets the taps
reach 11 words, and set the depth to 12. On that RTL:

=====  =======  =========  ==========  ==========================  ===============
depth  cells    registers  area (um2)  area with scan flops (um2)  outline (um)
=====  =======  =========  ==========  ==========================  ===============
6      18,361   7,965      3,518.4     4,098.9                     111.456 x 71.28
8      19,065   8,225      3,623.9     4,223.4                     111.456 x 73.44
10     19,681   8,486      3,728.3     4,346.8                     111.456 x 75.60
12     20,378   8,742      3,830.3     4,467.4                     114.480 x 75.60
=====  =======  =========  ==========  ==========================  ===============

The partition is therefore 20,378 cells, not 26,000. It is flop-heavy (43% of
its cells are flops), so the area is larger than the cell count suggests:
3,830 um2 before scan and 4,467 um2 with scan flops, against the 3,650 um2
planned with scan. At 54% the core is 8,280 um2, and the outline is
114.48 x 75.60 um instead of 101 x 67 um.

Note that at depth 12 the tap read ``line[k][tap[k]]`` in the deskew can pass
the end of the 12-word line for tap values 12 to 15, which the measurement
never writes (synthesis warning SV-276). The reference for the equivalence
check carries an x there.
