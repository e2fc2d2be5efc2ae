Partition placement, whole design
=================================

The first placement of the whole partition, at DESKEW_DEPTH 8: 18,837 cells
from synthesis, outline 111.024 x 73.440 um (core 109.296 x 71.280 um at 54.0%
with scan flops), slow corner, 888 ps clock with 27 ps setup uncertainty and
5% derates, ideal clocks. Floorplan, power grid, scan swap, chain stitching,
pins and placement took under a minute on 8 threads.

Result
------

===============================  =========
figure                           value
===============================  =========
worst setup slack                +73.0 ps
total negative slack             0
worst hold slack (ideal clocks)  +14.0 ps
cells after placement            20,995
cell area after placement        4,374 um2
placed utilization               56.5%
SLVT share                       1.1%
scan flops                       8,193
chains (core_clk, rx_clk)        4 x 1,490, 2 x 1,117
===============================  =========

The worst paths all end in the framer's resend walk register. They start at
the elastic buffer's output register and run through the checker's CRC-16
check and REPLAY decode, which loads the history read pointer::

    u_elastic.read_flit[32]/QN (SDFHx1)           77.5
    _19619_/SN (FAx1)                             212.6
    _19620_/SN (FAx1)                             300.8
    ...                                           (XOR and AND tree)
    _20655_/Y (AO21x1)                            747.5
    u_framer.walk[7]/D (SDFHx1)    required 820.5, slack 73.0

The next group runs from the scatter's buffer count and head to
``head_fields`` and ``net_out`` (81 to 87 ps). Crossing paths are bounded at
888 ps and leave over 500 ps.

The placement gate, the floorplan check (25 items) and the crossings check of
sign-off (6 items) pass on this layout. The layout has not been through clock
tree synthesis or routing, so hold and congestion are not judged here.
