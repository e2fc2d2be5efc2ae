Top placement, first runs
=========================

The top was synthesized with the partition as a black box and taken through
floorplan, power grid and placement at the real clock (888 ps), with the 5%
derates and 3% setup uncertainty of the functional constraints, at the slow
corner. The top RTL is the committed one. For runs 1 to 4 the partition had no
views yet, so its LEF and Liberty were stand-ins made from the shared
geometry: the partition's own outline (117.504 x 79.92 um), its pins on the
north and south edges, and fixed setup times (450 ps for ``net_bus``, 300 ps
for ``sched_word`` and ``hist_rdata``) and 100 ps clock-to-output. Run 5 used
the partition's own views.

Floorplan
---------

The die is 630.342 x 180.090 um (3.5:1). The partitions stand on the south
edge, the SRAM pairs north of them, as the geometry places them.

============  ============  ===========  ===========
instance      x (um)        y (um)       orientation
============  ============  ===========  ===========
u_port0       62.640        2.160        R0
u_port1       191.808       2.160        R0
u_port2       320.976       2.160        R0
u_port3       450.144       2.160        R0
u_sched0      64.908        94.056       MX
u_hist0       81.628        94.056       R180
u_sched1      194.076       94.056       MX
u_hist1       210.796       94.056       R180
u_sched2      323.244       94.056       MX
u_hist2       339.964       94.056       R180
u_sched3      452.412       94.056       MX
u_hist3       469.132       94.056       R180
============  ============  ===========  ===========

- The gaps between partitions are 11.664 um and the channel above them
  11.976 um, both under the 12 um limit.
- The keep-out is the box (368.205, 82.080) to (388.205, 102.080). It runs
  from the partitions' north edge 8 um into the SRAM row, clear of every SRAM,
  and is both a placement blockage and an obstruction on M1 to M7. Its shadow
  on the partition's north edge, 3 um wider on each side, is x = 44.229 to
  70.229 um in partition coordinates.
- The grid's VDD straps on M7 run at x = 5 + 10k um and VSS straps at
  x = 10k um, so every 40 um drop point lands on a strap of its net. Points
  that fall inside the keep-out are left out of the sources.

The geometry's own check was seen to fail on a bad outline: a 150 um wide
partition gives "the partition row does not fit the die".

Synthesis
---------

The top's own logic came to 3,756 cells with 1,104 registers, against the
17,000 that the plan estimated. The estimate counted far more top logic than
the RTL holds. Placement adds 794 port buffers and the repair buffers, for
6,512 standard cells (776 um2, taps aside) with 5.5% SLVT in run 4.

Cause and fix
-------------

The first placement missed setup by 46 ps (run 1). Every worst path ran from a
``net_bus_q`` register to a far partition::

    net_bus_q[16]$_SDFF_PP0_/QN     71.7   71.7 v
    rebuffer250/Y (BUFx6f)          40.0  136.6 ^
    u_port3/net_bus[16]            320.8  457.4 ^   slew 720 ps, 70.5 fF
    library setup time            -450.0  411.0
    slack                                   -46.4

Each ``net_bus`` bit leaves one register at the middle of the die and reaches
all four partitions, about 400 um end to end, and the single buffer drove the
whole tree. We split wires over 200 um in ``repair_design`` and added a
``repair_timing`` pass after legalization (run 2).

A check of the floorplan DEF then found 157 signal pins on top of supply
straps: 338 north pins had been placed on M7 before the grid existed, and
every lane pin under a partition sat on the stubs of the M5 straps in the
2 um strip below it. We now build the grid before placing pins, so the pin
placer avoids the straps, and we start the core at the partitions' south
edge, so the strip under them holds only the lanes' straight wires. The lane
and rx reset nets are kept out of port buffering, because they drop straight
onto partition pins that have port buffers of their own. Afterwards no pin
overlaps a strap (run 3).

Run 4 took the partition's LEF from an abstract of its first placed DEF, so
the partition pins stand where the partition's floorplan put them (lanes and
north pins on M3 and M5). The Liberty stayed the stand-in. Nothing else
changed. Run 5 read the partition's own views, written from its placed
layout, with its real setup times (349 ps at ``net_bus``). Timing-driven
placement and repair then built deeper buffer trees on the 256 ``net_bus``
nets, which roughly doubled the top's cell count.

==================================  ========  ========  ========  ========  ========
figure                              run 1     run 2     run 3     run 4     run 5
==================================  ========  ========  ========  ========  ========
setup WNS, slow corner (ps)         -46.4     +93.0     +99.0     +103.2    +62.5
setup TNS (ps)                      -240.0    0         0         0         0
pins on a supply strap              not run   157       0         0         0
standard cells, taps aside          not run   7,286     6,637     6,512     13,866
SLVT share of those cells           not run   0.6%      1.3%      5.5%      2.6%
==================================  ========  ========  ========  ========  ========

Worst paths of run 5, functional mode:

===========================  ======================  =======  ==========================
start                        end                     slack    RTL
===========================  ======================  =======  ==========================
net_bus_q[135]               u_port3/net_bus[135]    62.5     tmx_top, net bus register
u_sched3.u_ram               u_regs.ack_rdata[21]    63.3     tmx_regs, schedule read
net_bus_q[138]               u_port3/net_bus[138]    63.4     tmx_top, net bus register
ahb_haddr[11]                u_ahb.hrdata[19]        479.7    tmx_ahb, read data
u_port0 (chain 5 end)        scan_out[5]             97.7     tmx_port, rx scan chain end
===========================  ======================  =======  ==========================

The ``net_bus`` path to the far partition spends 360 ps in six buffers
between the register and the partition pin, against a setup time of 349 ps
inside the partition.

Run times on four threads: synthesis 4 s, floorplan and grid 3 s, placement
about 25 s (global placement 11 s, timing repair 4 s).

Not checked
-----------

- Hold, clock tree, routing and IR drop were not run; these figures use ideal
  clocks and wire estimates.
- Runs 1 to 4 rest on the stand-in Liberty. Run 5 uses the partition's views
  from its placed layout, before its clock tree, so the partition side of
  every path crossing its edge is an estimate.
- The early sign-off passed on the run 5 DEF with the partition's views, but
  only in a scratch copy with stubs for the partition RTL that had not landed.
- The crossings check fails on ``core_rst_n``: the reset synchronizer's test
  bypass is synthesized as an OA222 with a consensus term, so the raw reset
  still reaches every synchronously reset register and the partitions'
  ``core_rst_n`` pins in functional mode.
- The scan chains are not stitched; ``scan_out`` is still tied low.
