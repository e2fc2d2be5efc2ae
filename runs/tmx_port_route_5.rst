Partition on the outline at 54%
===============================

The locked die-area goal of the partition moved to 10,070.3 um2, the outline
that the plan's rule gives for the netlist with the 34-entry receive payload
buffer (5,229.1 um2 with scan flops). The floorplan generator now applies the
rule as the plan states it: the height takes the grid step nearest
H = W / 1.5, and the width the step around A / (0.54 H) whose utilization
comes nearer 54%. Its earlier form searched heights with the margins in,
which gives 119.664 x 84.24 um (54.02%, 10,080.5 um2), over the goal. The
generator runs from the synthesized netlist in make, and ``outline.json`` is
rewritten only when its content changes.

============================  ======================  ======================
figure                        release 1.1             this run
============================  ======================  ======================
die                           114.48 x 75.60 um       122.688 x 82.08 um
core                          112.752 x 73.44 um      120.96 x 79.92 um
starting utilization          63.15%                  54.09%
routed utilization            68.8%                   59.4%
north pins east of shadow     46.0 um                 51.8 um
keep-out shadow (local x)     42.501 to 68.501 um     44.845 to 70.845 um
============================  ======================  ======================

Both runs below used the flow of the partition unchanged but for the outline
and the rx tree, on 8 threads (``make port-layout``, about 3 minutes to the
views).

Run 5, first layout on the new outline
--------------------------------------

Placement, the tree and global routing closed at once: global routing used
29% of the tracks and ended with no overflow, and setup was +37.1 ps at
global route. The layout checks of the sign-off (``--only
lock,gatesim,logic,layout,timing,goals,decks``) passed, with setup +56.1 ps,
hold +11.0 ps and a drop of 0.47% (VDD) and 0.57% (VSS). The flat clock
check at the top then read::

    check-clocks: FAIL rx_clk0 insertion 327.8 ps over 2753 sinks, target 350 +- 15 ps

The tree step adds delay buffers ahead of the rx clock mux until the
placement estimate of the rx tree reaches 340 ps. It stopped at five buffers
and 342.2 ps, and the routed tree came out 14 ps under the estimate. On the
freeze-time outline six buffers had been needed and the routed tree reached
344.0 ps.

Run 6, rx tree to its target
----------------------------

The estimate is now taken up to the 350 ps target itself. Six buffers gave
365.0 ps estimated and 351.4 ps routed. The whole sign-off on this layout
(``signoff run signoff/tmx_port.toml --out build/tmx_port/signoff -j 8``,
the bench of commit 9d27236) passed every check but ``record``, whose
figures are those of release 1.1::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       13 of 16 items passed
    figures: die_area_um2=10070 core_area_um2=9667.1 cell_area_um2=5745.9 setup_slack_ns=0.035125 hold_slack_ns=0.009572

======================  ===========  ===========
figure                  run 5        run 6
======================  ===========  ===========
rx delay buffers        5            6
rx insertion, SS        327.8 ps     351.4 ps
setup, SS               +56.1 ps     +35.1 ps
hold, FF                +11.0 ps     +9.6 ps
drop VDD / VSS          0.47/0.57%   0.46/0.57%
cell area               5,737.1 um2  5,745.9 um2
placed cells            27,820       28,043
======================  ===========  ===========

The later rx clock costs setup on the paths from the rx registers into the
core side, and the worst setup path is now the functional timing of a scan
input (``scan_in[5]`` to a deskew flop's SI). Hold buffers are 2.69% of the
cell area and SLVT cells 0.39% (``make check-targets``).

Not checked here
----------------

The release run repeats the whole sign-off with the bench of the release
and records it. DRC ran on the sign-off's sample of 36 of 117 windows.
