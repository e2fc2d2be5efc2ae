Top placement on the partition's 114.48 x 75.60 um outline
===========================================================

The partition was sized again at deskew depth 12 to 114.480 x 75.600 um. We
took the top from the floorplan geometry to placement on that outline, at the
real clock (888 ps) with the 5% derates and 3% setup uncertainty of the
functional constraints, at the slow corner with ideal clocks. The partition's
LEF and slow Liberty are its views from its placed layout, before its clock
tree, so every figure on a path that crosses its edge is an estimate.

Floorplan
---------

The die is 615.222 x 175.770 um. The partition row keeps 11.664 um gaps and
the channel under the SRAM row is 11.976 um.

============  ============  ===========  ===========
instance      x (um)        y (um)       orientation
============  ============  ===========  ===========
u_port0       61.344        2.160        R0
u_port1       187.488       2.160        R0
u_port2       313.632       2.160        R0
u_port3       439.776       2.160        R0
u_sched0      63.612        89.736       MX
u_hist0       80.332        89.736       R180
u_sched1      189.756       89.736       MX
u_hist1       206.476       89.736       R180
u_sched2      315.900       89.736       MX
u_hist2       332.620       89.736       R180
u_sched3      442.044       89.736       MX
u_hist3       458.764       89.736       R180
============  ============  ===========  ===========

The keep-out is the box (359.133, 77.760) to (379.133, 97.760). Its shadow on
the partition's north edge, 3 um wider on each side, is local x 42.501 to
68.501 um, clear of the SRAM pins' 38 um.

Supply straps and drop points
-----------------------------

The grid's M7 straps were meant to carry VDD at x = 5 + 10k um and VSS at
x = 10k um. The router takes a strap's offset as the position of its centre
and starts each set with ground, so the old setting drew VSS centred at
x = 4.728 + 10k um and VDD at 9.728 + 10k um. Every VDD drop point of the
sign-off's list sat on the east edge of a VSS strap, and every VSS point on
the edge of a VDD strap. The list also held four VDD points at x = 625 um, off
the new die, and the VSS point (360, 80) um, inside the new keep-out.

The strap centres and the drop points now come from the floorplan geometry.
The grid starts each set with VDD at the generated offset, and
``flow/tmx_top/power_sources.py`` writes the sign-off's sources from the same
geometry. After each floorplan it finds every point on an M7 strap of its own
net in the DEF. On the old grid it failed all 119 points; on the new one all
119 pass. The early sign-off target also fails when the configuration's list
and the geometry differ.

Results
-------

=================================  =====================  =====================
figure                             place_1 run 5          place_2
=================================  =====================  =====================
partition outline (um)             117.504 x 79.920       114.480 x 75.600
die (um)                           630.342 x 180.090      615.222 x 175.770
setup WNS, slow corner             +62.5 ps               +73.9 ps
setup TNS                          0                      0
standard cells, taps aside         13,866                 14,139
their area                         1,481 um2              1,492 um2
SLVT share of those cells          2.6%                   11.0%
utilization, macros included       not recorded           44.6%
drop points, VDD and VSS           63 and 60              60 and 59
drop points on a strap of its net  0                      119
=================================  =====================  =====================

The worst path is still a ``net_bus`` bit to the far partition, now with a
setup of 328 ps inside the partition::

    net_bus_q[119]$_SDFF_PP0_/QN (DFFHQNx1)      71.0
    rebuffer7329 .. rebuffer7328 (6 buffers)   451.3
    u_port3/net_bus[119]                       459.2
    library setup time                        -328.0   required 533.0
    slack                                               73.9

The scan chain ends of the partitions to the north ``scan_out`` pins follow at
+83.6 ps and the schedule read into ``u_regs`` at +91.1 ps. The placer's
routing estimate puts the top 1% of the horizontal edges at 1.6 times their
target, around the ``net_bus`` pins over the middle of the die. Global routing
will tell whether that holds.

Synthesis gave 3,762 cells with 1,104 registers. Floorplan, grid and pins took
3 s and placement 24 s on four threads. ``make early-top`` on the synthesized
netlist passed lock, sdc, constrained and exceptions (SIGNOFF PARTIAL), and it
also passed from a fresh clone, where it places the partition for its views
first. On the placed DEF it passed the taps as well.

Not checked
-----------

- Hold, clock tree, routing and IR drop were not run. The figures use ideal
  clocks and wire estimates.
- The partition views come from its placement, before its clock tree.
