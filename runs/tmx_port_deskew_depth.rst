Partition size against DESKEW_DEPTH
===================================

The whole partition was synthesized at every accepted deskew depth with the
flow's own synthesis settings (slow corner, three thresholds, registers kept
under their names). The area with scan flops counts each flop as the scan flop
that replaces it after the floorplan.

=====  =======  =========  ===============  ==========================
depth  cells    registers  area (um2)       area with scan flops (um2)
=====  =======  =========  ===============  ==========================
6      18,050   7,867      3,468.9          4,042.3
7      18,381   7,995      3,514.0          4,096.7
8      19,117   8,127      3,612.4          4,204.7
9      19,327   8,260      3,649.6          4,251.6
10     19,526   8,388      3,693.1          4,304.4
11     19,904   8,516      3,748.0          4,368.6
12     20,091   8,644      3,782.2          4,412.2
=====  =======  =========  ===============  ==========================

No accepted depth comes near the planned 26,000 cells. Each word of depth adds
128 flops and a wider tap mux, about 150 to 380 cells, so 12 is the nearest at
20,091. Depths above 8 buy no skew tolerance, though: the deskew measures taps
only up to 7 words, because the TRAIN marker repeats every 16 cycles, so words
8 and up of each line can never be tapped. We keep the depth at 8 and correct
the size instead. A flop-heavy partition (43% of the cells are flops) makes
fewer but larger cells than the plan assumed: 3,612 um2 before scan and
4,205 um2 with scan flops, against 3,650 um2 planned with scan. At 54% that is
a core of 7,790 um2, and the outline becomes 111.0 x 73.4 um instead of
101 x 67 um.

The figures above come from the RTL as it stood when all twelve units first
synthesized; the last synthesis of the flow, on the RTL of that day, gave
18,837 cells and 3,598 um2 at depth 8.
