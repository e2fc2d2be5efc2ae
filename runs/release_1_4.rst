Release 1.4
===========

Release 1.4 ships both speed grades of the block: the 1.125 GHz grade of
release 1.3 (``tmx_port`` and the ECO's top ``tmx_top_eco1``, with the
frozen top ``tmx_top`` beside it) and the 1.2 GHz grade (``tmx_port_1200``
and ``tmx_top_1200``). Each grade was built in a fresh clone of commit
ee1df70 with an empty build link under /var/cache, the two clones side by
side on the machine's 15 cores::

    clone A:  make signoff                              3,433 s, exit 0 (own checks 17 of 17 pass)
    clone B:  make signoff-1200 SIGNOFF_JOBS=6          3,231 s, exit 0 (own checks 10 of 10 pass)

``make signoff-1200`` built release 1.3's partition and ECO top in its own
clone first, since the grade's frozen tables and fixed pins read them, then
the grade's two levels. The released layouts of the two clones are
byte-identical (``tmx_port/def/6_final.def`` and ``tmx_top_eco1/eco/eco.def``
have the same SHA-256 in both), and so are the grade's layouts with those of
the working build's route_11 (run record Speed grade 1.2 GHz).

The grade's hand-off first stopped on its offset table, which names the
partition by its module, ``tmx_port``, where the hand-off looked for
``tmx_port_1200``. Commit 56873e8 changes only ``flow/release/handoff.py``
to read blocks by their module, and both clones were brought to it before
the hand-offs, the DRC seeds and the release bars below; nothing that a
layout, a sign-off or an own check reads changed.

Verdicts
--------

::

    SIGNOFF PASS tmx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tmx_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN tmx_top_eco1 (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS tmx_port_1200: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tmx_top_1200 (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

Every top is open on the three rows of ``signoff/pending`` that the command
cannot judge, and on nothing else. The 1.125 GHz tops repeat release 1.3's
lines exactly; the grade's top gives its own::

    tmx_top_eco1  fail output_setup/func/SS: -0.19861 ns, u_port1/scan_out[5] to scan_out[11]; 8 of 971 endpoints miss
    tmx_top_eco1  fail hold/func/FF: -0.089232 ns, lane_rx0[11] to u_port0/lane_rx[11]; 520 of 5899 endpoints miss
    tmx_top_1200  fail output_setup/func/SS: -0.16384 ns, u_port0/scan_out[4] to scan_out[4]; 8 of 971 endpoints miss
    tmx_top_1200  fail hold/func/SS: -0.225 ns, lane_rx0[121] to u_port0/lane_rx[121]; 520 of 5899 endpoints miss
    tmx_top_1200  fail hold/func/FF: -0.13432 ns, lane_rx0[69] to u_port0/lane_rx[69]; 520 of 5899 endpoints miss
    both          fail port_buffers: 1028 ports meet logic with no buffer or pad between: lane_rx0[0], ...

The stand-ins pass on each top: ``make eco1-check-rx`` and ``make GRADE=1200
check-rx-top`` time the rx ports from the partitions' registers (the grade:
input hold +48.7 ps at FF, output setup +173.9 ps at SS), and ``make
check-port-buffers`` passes as one of the own checks. These rows were tried
again with this session's command (signoff 1.6d) and fail as before.

Frozen tables: the ECO's top 7 of 7 (ports, pins, pin order, outline, clock
tree, placement, listed changes); the grade's partition and top 4 of 4 each
(ports, pins, pin order and outline against release 1.3's partition and ECO
top). DRC on each sign-off's sample found no marker, and each GDS's wires,
vias and cells match its database.

Own checks
----------

Each check read the sign-off's netlists and parasitics of the level that it
judged and printed their paths. Clone A ran 17 of 17 (the partition's three
and seven on each top), clone B 10 of 10 (the grade's partition's three and
seven on its top); every one passed. Release 1.3's figures repeat on both
1.125 GHz tops to the tenth of a picosecond: flat functional setup +21.3 ps
and hold +11.2 ps on the ECO's top (+20.4 and +11.2 on the frozen top),
core_clk 595.7 ps, rx_clk 351.4 ps, hclk 356.2 ps, freeze register
+61.9 ps, SLVT 20.21%, hold buffers 7.05%. The grade's are in the table
below.

Hand-offs
---------

::

    clone A:  make handoff        78 s, exit 0: 29 files, 442,305,027 bytes, build/handoff/manifest.txt
    clone B:  make handoff-1200   78 s, exit 0: 29 files, 459,776,674 bytes, build/handoff_1200/manifest.txt

Each manifest's first line names its top and grade::

    # tmx_top_eco1: built from the routed tmx_top of release 1.2 by functional ECO 1, in which queue_limit resets to 29
    # tmx_top_1200: the 1.2 GHz grade, release 1.3's function with core_clk and rx_clk at 832 ps

Each holds both levels' GDS, LEF, Liberty of three corners, netlists (with
and without supplies), SPEF, both modes' constraints and sign-off reports,
and the top's offset table. The top's views were written from the DEF that
sign-off judged and the sign-off's parasitics of each corner, one corner a
session, from constraints without driving cells. The sign-off writes one
SPEF for all three corners of each level, so the three SPEF files of a level
are the same file. Hold buffers in the grade's manifest: partition 1,499
cells, 2.23% of cell area; top 1,092 cells, 4.26%.

The two grades side by side
---------------------------

Worst slack of each path class, flat across the hierarchy on each grade's
sign-off netlists and parasitics (``make baseline-1200 BASELINE_RUNS="flat_func
flat_shift"``, at 888 ps on clone A's build and at 832 ps on clone B's; 83 s
each). The classes are those of the plan's section Speed grade 1.2 GHz. The
run takes the released constraints at the given period; they differ from
the grade's own only in the top's functional-mode budget for ``scan_in``
(250 ps released, 150 ps in the grade), so the grade's ``scan ports`` row
is 100 ps pessimistic. No endpoint of either grade fails.

=================================  ==========  ==========  ==========  ==========
class (functional mode)            setup SS    setup SS    hold FF     hold FF
                                   1.125 GHz   1.2 GHz     1.125 GHz   1.2 GHz
=================================  ==========  ==========  ==========  ==========
deskew and elastic write (rx_clk)  +193.5      +214.4      +12.3       +10.9
elastic read (core_clk)            +146.9      +126.6      +15.5       +15.5
checker CRC                        +54.5       +102.2      +14.3       +13.8
scatter crossbar and queue         +63.6       +68.4       +11.2       +10.6
gather crossbar                    +104.9      +135.1      +11.6       +14.1
framer CRC and history write       +49.8       +78.1       +13.3       +12.7
SRAM reads (schedule, history)     +35.6       +24.3       +178.1      +198.1
SRAM writes                        +93.9       +61.8       +26.2       +29.6
hold network                       +21.3       +39.0       +28.6       +20.1
lanes                              +72.1       +147.5      +16.0       +22.6
net bus in                         +75.0       +28.6       +12.8       +13.7
net out                            +123.2      +61.3       +13.4       +14.1
freeze register                    +124.8      +144.9      +16.7       +17.5
freeze request registers           +52.0       +101.2      +27.9       +24.6
register bridge                    +45.5       +35.8       +12.4       +8.9
sequencer                          +179.4      +144.2      +14.4       +18.7
resets                             +166.5      +189.3      +15.5       +23.2
resets and synchronizers           +536.6      +570.4      +14.7       +18.9
scan ports                         +62.0       +92.4       +57.8       +61.6
scan shift (shift mode)            +4975.4     +5054.1     +12.4       +8.9
resets (shift mode, setup)         +33.5       +196.2
=================================  ==========  ==========  ==========  ==========

The rest, from each level's sign-off and own checks in the release clones:

===================================  ====================  ====================
figure                               1.125 GHz             1.2 GHz
===================================  ====================  ====================
core_clk and rx_clk period           888 ps                832 ps
partition setup, hold at sign-off    +35.1 ps, +9.6 ps     +53.9 ps, +10.6 ps
top setup, shift hold at sign-off    +22.7 ps, +11.5 ps    +23.4 ps, +8.9 ps
flat setup, hold (functional)        +21.3 ps, +11.2 ps    +24.3 ps, +8.9 ps
SLVT share, partition and top        0.40%, 20.21%         1.69%, 16.19%
hold buffers, partition and top      2.96%, 7.05%          2.23%, 4.26%
cells after synthesis                22,834 and 3,756      22,932 and 3,753
cells placed, partition and top      28,043 and 14,610     27,708 and 13,688
cell area, partition and top         5,745.9, 1,685.9 um2  5,736.9, 1,629.4 um2
power on the workload                7.94 mW, 107.88 mW    8.29 mW, 114.43 mW
static drop, partition and top       0.57%, 1.84%          0.60%, 1.81%
top M6 straps                        0.544 um at 5.4 um    0.608 um at 4.6 um
core_clk insertion, skew across      595.7 ps, 43.0 ps     594.0 ps, 37.1 ps
rx_clk insertion, skew               351.4 ps, 9.6 ps      341.2 ps, 18.7 ps
hclk insertion                       356.2 ps              352.3 ps
SRAM clock offsets (target -60 ps)   -49.4 to -59.3 ps     -51.6 to -61.3 ps
freeze register offset (target +60)  +61.9 ps              +54.7 ps
read-back register offsets (+60)     none                  +57.2 to +61.7 ps
throughput, workload                 108.11 Gb/s           115.38 Gb/s
supported link latency, 24 cycles    21.3 ns               20.0 ns
===================================  ====================  ====================

DRC over further seeds
----------------------

Sign-off's DRC runs the deck on a sample of each die's windows, and each
seed draws another sample. ``make drc-seeds`` ran four further seeds on each
shipped top, the four of a top side by side on two threads each: on the
ECO's top seeds 3 and 4, which did not run for release 1.3, and 5 and 6
(clone A, 2,598 s), on the grade's top seeds 1 to 4 (clone B, 2,746 s)::

    pass build/drc_seeds/tmx_top_eco1/seed3/report.json: drc pass, windows 244 of 1216, 0 markers, 142884 stock markers not judged
    pass build/drc_seeds/tmx_top_eco1/seed4/report.json: drc pass, windows 244 of 1216, 0 markers, 139673 stock markers not judged
    pass build/drc_seeds/tmx_top_eco1/seed5/report.json: drc pass, windows 244 of 1216, 0 markers, 146145 stock markers not judged
    pass build/drc_seeds/tmx_top_eco1/seed6/report.json: drc pass, windows 244 of 1216, 0 markers, 138050 stock markers not judged
    pass build/drc_seeds/tmx_top_1200/seed1/report.json: drc pass, windows 244 of 1216, 0 markers, 163413 stock markers not judged
    pass build/drc_seeds/tmx_top_1200/seed2/report.json: drc pass, windows 244 of 1216, 0 markers, 162509 stock markers not judged
    pass build/drc_seeds/tmx_top_1200/seed3/report.json: drc pass, windows 244 of 1216, 0 markers, 161640 stock markers not judged
    pass build/drc_seeds/tmx_top_1200/seed4/report.json: drc pass, windows 244 of 1216, 0 markers, 155129 stock markers not judged

With the sign-off's own sample, the ECO's top has now had seven samples
(seeds 1 and 2 in release 1.3) and the grade's top five, none with a marker.
How far the samples overlap is not reported, so neither top is checked
whole.

Release bars
------------

``make release-check`` ran ``signoff run --release`` on each configuration,
one after the other in each clone (clone B: 1,982 s for both grade levels,
six threads; clone A: 2,920 s for the three 1.125 GHz configurations, seven threads)::

    SIGNOFF PASS tmx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tmx_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL tmx_top_eco1 (not signed off): 29 passed; failed: slack, electrical; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmx_port_1200: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tmx_top_1200 (not signed off): 29 passed; failed: slack, electrical; not applicable: antenna, rebuilt, faults

The release bars allow nothing open, so each top fails on exactly its three
``tool:`` rows (the rx ports' output setup and hold counted from the bare
rx_clk edge, and the port buffers inside the hardened partition) and on
nothing else; the failing items of each report are those rows' items alone.
Each level's ``record`` check compared the run's figures with
``runs/signoff.csv`` and passed.

CI
--

``.ci/run`` in a fresh clone of ee1df70 with an empty HOME passed 13 of 13
in 456 s, the grade's bench (``ci-function-1200``) and its two-block bench
(``hazard-1200``) among them, and again in a fresh clone of c6c1640, the
commit that added this record, 13 of 13 in 476 s.
