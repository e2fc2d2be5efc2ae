Release 1.2
===========

Release 1.2 is commit 4e31ed1. Both levels are laid out on the outlines that
the 54% starting utilization gives for the current netlist (run records
Partition on the outline at 54% and Top on the partition of 122.688 x
82.08 um). The RTL is that of release 1.1. The bench of this release checks
what an rx reset does to traffic in flight and when the history SRAM is
enabled (run record Bench checks for surviving mutants). The release was
built in a fresh clone with an empty build link under /var/cache, one
command after the other::

    make signoff        3,251 s, exit 0 (own checks: 7 of 7 pass)
    make handoff           61 s, exit 0 (28 files)

A partition DRC seed shared the machine during the last minutes of the
top's sign-off and the own checks. Later commits change documents, run
records, one bad-input generator and one pass message of the floorplan check,
none of which a layout or a sign-off run reads.

Verdicts
--------

::

    SIGNOFF PASS tmx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tmx_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is open only on the three rows of ``signoff/pending`` that the
command cannot judge, each with a stand-in that passes::

    fail output_setup/func/SS: -0.19862 ns (at least 0), u_port1/scan_out[5] to scan_out[11]; 8 of 971 endpoints miss
    fail hold/func/SS: -0.14871 ns (at least 0), lane_rx0[11] to u_port0/lane_rx[11]; 517 of 5899 endpoints miss
    fail hold/func/FF: -0.089232 ns (at least 0), lane_rx0[11] to u_port0/lane_rx[11]; 520 of 5899 endpoints miss
    fail port_buffers: 1028 ports meet logic with no buffer or pad between: lane_rx0[0], ...

``make check-rx-top`` times the rx ports from the partitions' registers,
355.2 ps after the pin at SS: input setup at least +86.0 ps and input hold
+206.5 ps at SS, input hold +92.6 ps at FF, output setup at least +152.7 ps
at SS. ``make check-port-buffers`` passes on all 1,028 lane and rx ports and
on the 804 other ports.

========================================  ==============  ==============
figure                                    tmx_port        tmx_top
========================================  ==============  ==============
die (um)                                  122.688 x       637.848 x
                                          82.08           182.25
die area (um2), goal                      10,070.2,       116,247.8,
                                          at most         at most
                                          10,070.3        116,600
setup, functional, SS (ps)                +35.1           +21.9
hold, worst of both modes (ps)            +9.6            +11.6 (shift, FF)
cells after synthesis                     22,834          3,750
placed cells                              28,043          14,610
cell area (um2)                           5,745.9         1,685.7
static drop                               0.57%           1.84%
power on the workload (mW)                7.94            107.89
line and branch coverage                  99.6%, 99.5%    99.7%, 99.7%
mutants caught, drawn and control         30/30, 19/20    30/30, 18/20
========================================  ==============  ==============

The layout figures equal those of the runs in the working tree (run records
above). The final DEF of each level is byte for byte the working tree's, and
the GDS files differ in their date stamps. ``runs/signoff.csv`` holds this
run's figures.

Own checks
----------

::

    pass     121 s  flat-timing
    pass     291 s  scan-shift
    pass       4 s  check-targets
    pass      78 s  check-clocks
    pass       7 s  check-port-buffers
    pass       1 s  four-state
    pass      15 s  check-floorplan

- Flat timing: functional setup +8.3 ps (SS), hold +11.2 ps (FF); shift-mode
  hold +11.2 ps (FF). These and the clock figures below were not those of the
  release run; see Correction below.
- Scan shift: all 6 chains of the partition and all 27 of the top.
- Clocks: core_clk 590.1 ps over the hierarchy (skew 41.9 ps), rx_clk
  351.4 ps, hclk 352.4 ps, each within 15 ps of its target, and every offset
  within 15 ps.
- Targets: the partition starts at 54.09% (5,229.1 of 9,667.1 um2 of rows).
  SLVT cells 0.40% and 20.21%, hold buffers 2.96% and 7.05% of the cell area,
  gaps 11.664 um and channel 11.976 um.

Against release 1.1
-------------------

=====================================  ===============  ===============
figure                                 release 1.1      release 1.2
=====================================  ===============  ===============
partition die (um)                     114.48 x 75.60   122.688 x 82.08
partition starting utilization         63.15%           54.09%
partition routed utilization           68.8%            59.4%
top die (um)                           615.222 x        637.848 x
                                       175.77           182.25
partition setup / hold (ps)            +73.1 / +8.5     +35.1 / +9.6
top setup / shift hold (ps)            +20.0 / +7.0     +21.9 / +11.6
flat setup / hold (ps)                 +22.3 / +11.1    +8.3 / +11.2
core_clk / rx_clk / hclk insertion     601.2 / 344.0 /  590.1 / 351.4 /
(ps)                                   350.5            352.4
core_clk skew across (ps)              63.2             41.9
drop, partition / top                  0.66% / 1.87%    0.57% / 1.84%
hold buffers, partition / top          2.27% / 6.68%    2.96% / 7.05%
SLVT cells, partition / top            1.69% / 14.68%   0.40% / 20.21%
placed cells over the block            124,847          126,782
partition mutants, drawn / control     29/30, 18/20     30/30, 19/20
own checks passing                     6 of 7           7 of 7
=====================================  ===============  ===============

The partition's setup fell because its rx tree now reaches its 350 ps
target and the worst path is the functional timing of a scan input. The
top's flat setup fell on the longer wires of the wider die, and its hold
buffers and SLVT cells rose with the repairs on them.

Views
-----

``make handoff`` wrote 28 files into ``build/handoff`` with a manifest, each
checked against the sign-off reports: for each level the GDS (the top's with
the partition merged in four places and the SRAMs as black boxes), the LEF,
Liberty at slow, typical and fast in functional mode, the netlist with and
without supply pins, SPEF at SS, TT and FF (one extraction), both modes' SDC
and the sign-off report, and the partition's shift-mode latency at slow and
fast.

DRC over further seeds
----------------------

Sign-off's DRC runs the deck on a sample of windows. ``make drc-seeds`` ran
it again with four other seeds at each level in the release clone, the
partition's one after the other on five threads (1,510 s in all), the top's
as two runs of two seeds side by side on five threads each (4,005 s and
3,899 s)::

    pass build/drc_seeds/tmx_port/seed1/report.json: drc pass, windows 36 of 117, 0 markers, 19237 stock markers not judged
    pass build/drc_seeds/tmx_port/seed2/report.json: drc pass, windows 36 of 117, 0 markers, 18974 stock markers not judged
    pass build/drc_seeds/tmx_port/seed3/report.json: drc pass, windows 36 of 117, 0 markers, 19969 stock markers not judged
    pass build/drc_seeds/tmx_port/seed4/report.json: drc pass, windows 36 of 117, 0 markers, 19527 stock markers not judged
    pass build/drc_seeds/tmx_top/seed1/report.json: drc pass, windows 244 of 1216, 0 markers, 144817 stock markers not judged
    pass build/drc_seeds/tmx_top/seed2/report.json: drc pass, windows 244 of 1216, 0 markers, 145586 stock markers not judged
    pass build/drc_seeds/tmx_top/seed3/report.json: drc pass, windows 244 of 1216, 0 markers, 142866 stock markers not judged
    pass build/drc_seeds/tmx_top/seed4/report.json: drc pass, windows 244 of 1216, 0 markers, 139658 stock markers not judged

With the sign-off's own sample, five samples of each level found no marker.
How far they overlap is not reported: the partition's five draw 180 windows
of its 117 and the top's 1,220 of its 1,216, so neither level is checked
whole.

Release bars
------------

``make release-check`` ran ``signoff run --release`` at each level in the
release clone, the partition's beside the top's DRC seeds (1,367 s) and the
top's after it (2,653 s), five threads each::

    SIGNOFF PASS tmx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tmx_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The release bars allow nothing open, so the top fails on exactly the three
``tool:`` rows (rx ports' output setup and hold from the bare rx_clk edge,
port buffers inside the hardened partition) and on nothing else. Each
level's ``record`` check compared the run's figures with ``runs/signoff.csv``
and passed.

Not checked
-----------

- DRC is sampled, five samples at each level, and not run on the whole die.
- The top's three ``tool:`` rows are judged by their stand-ins alone.
- Gate simulation ran the bench's configured runs on the synthesized and
  final netlists; the scan chains were shifted by ``make scan-shift``, not by
  the bench.


Correction
----------

The flat timing, clock and offset figures above, in the table against
release 1.1 and in the documents of release 1.2 came from a working build,
not from this run. The own checks then picked each level's sources by file
date, and in that build they timed the top on its layout stage's own
extraction (``build/tmx_top/eco/eco.spef``) beside the partition's sign-off
output. The release run timed both levels on the sign-off's parasitics. The
same layouts, rebuilt by ``make signoff`` in an empty build folder at commit
d5137c3 (the flows of release 1.2, unchanged), with the own checks on both
levels' sign-off netlists and parasitics, give:

==========================================  ===============  ===============
figure                                      as given above   release run
==========================================  ===============  ===============
core_clk insertion over the hierarchy       590.1 ps         595.6 ps
core_clk skew across the hierarchy          41.9 ps          43.0 ps
hclk insertion                              352.4 ps         356.2 ps
offsets at the SRAM clock pins              -52.4 to -65.6   -49.3 to -59.4
offset at the freeze register               +57.0 ps         +60.8 ps
flat functional setup (SS)                  +8.3 ps          +20.4 ps
flat functional hold (FF)                   +11.2 ps         +11.2 ps
==========================================  ===============  ===============

The rx_clk figures are the same from both sources. The netlist makes no
difference: the sign-off's netlist with the flow's extraction gives the
figures of the first column exactly. Every figure passes either way. The own
checks now take a level's sign-off output only when its report names the
level and recorded the present content of the level's DEF, say which files
they read, and ``make own-checks`` fails without such an output.

