Partition placement at deskew depth 12
======================================

The RTL moved to DESKEW_DEPTH 12 with TRAIN every 32 cycles. Synthesis gives
20,378 cells, 8,742 of them registers, 3,830 um2 before scan and 4,467 um2 with
scan flops. The outline was sized again from that netlist at 54% and 1.5:1:
114.480 x 75.600 um, core 112.752 x 73.440 um at 53.95%. The keep-out's shadow,
recomputed from the top outline that follows, is local x 42.501 to 68.501 um.

=================================  ============  ============
figure                             place_3       place_4
=================================  ============  ============
deskew depth                       8             12
cells from synthesis               18,946        20,378
outline (um)                       111.0 x 73.4  114.5 x 75.6
worst setup slack                  +101.3 ps     +95.7 ps
worst hold slack (ideal clocks)    +18.3 ps      +12.3 ps
cells after placement              21,124        22,546
cell area after placement          4,405 um2     4,657 um2
placed utilization                 56.9%         56.6%
SLVT share after placement         1.9%          1.1%
chains: core_clk, rx_clk           4 x 1,497,    4 x 1,497,
                                   2 x 1,117     2 x 1,375
=================================  ============  ============

The worst path now builds the outgoing flit's CRC in the framer, from the
staged payload register to a TX lane register, through three full-adder
stages of the parity tree::

    u_framer.staged_payload[63]/QN (SDFHx1)        113.0
    _25266_/SN (FAx1)                              438.7
    _25322_/SN (FAx1)                              562.5
    _25323_/SN (FAx1)                              654.9
    u_framer.lane_tx[14]/D (SDFHx1)   required 820.9, arrival 725.2, slack +95.7

The checker's CRC check into its guard and retry timers follows at +108 ps,
and the scatter's byte crossbar into net_out at +110 ps.

The equivalence proofs first had no answer on this netlist. The tap read in
the deskew can pass the end of the 12-word line, so the reference holds an x
there (finding ``x Index``), which the netlist cannot match for every value.
As the reference's findings advise, an x of the RTL is now a don't-care in the
proof, and the script prints the findings that made it so. Both proofs then
pass in 25 s.
