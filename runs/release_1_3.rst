Release 1.3
===========

Release 1.3 ships the partition of release 1.2 and the top of functional
ECO 1, ``tmx_top_eco1``, which resets ``queue_limit`` to 29 (run record
Functional ECO 1). It was built in a fresh clone of commit b9ee879 with an
empty build link under /var/cache::

    make signoff        9,178 s, exit 0 (own checks of b9ee879, frozen top: 7 of 7 pass)

That run rebuilt the partition, the frozen top of release 1.2 and the ECO's
top, and signed off all three. Its own checks were still those of commit
b9ee879, which judge the frozen top alone and pick their sources by file
date. The own checks of commit 638441d, which judge both tops on the
sign-off's netlists and parasitics and say which files they read, and the
hand-off then ran in a checkout of that commit on the same build folder.
The commits between change only the own checks, the hand-off script,
documents, run records and the wording of one pending row, none of which a
layout or a sign-off run reads. The frozen top's own checks ran while the
ECO's top was being signed off::

    make own-checks OWN_CHECK_TOPS=tmx_top         1,277 s, 10 of 10 pass
    make own-checks OWN_CHECK_TOPS=tmx_top_eco1      969 s, 10 of 10 pass
    make handoff                                     271 s, exit 0 (29 files)

Verdicts
--------

::

    SIGNOFF PASS tmx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tmx_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN tmx_top_eco1 (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

Both tops are open only on the three rows of ``signoff/pending`` that the
command cannot judge, with the same lines::

    fail output_setup/func/SS: -0.19861 ns (at least 0), u_port1/scan_out[5] to scan_out[11]; 8 of 971 endpoints miss
    fail hold/func/SS: -0.14871 ns (at least 0), lane_rx0[11] to u_port0/lane_rx[11]; 517 of 5899 endpoints miss
    fail hold/func/FF: -0.089232 ns (at least 0), lane_rx0[11] to u_port0/lane_rx[11]; 520 of 5899 endpoints miss
    fail port_buffers: 1028 ports meet logic with no buffer or pad between: lane_rx0[0], ...

``make eco1-check-rx`` on the ECO's layout gives input hold +92.6 ps at FF
and +206.5 ps at SS, and output setup at least +152.7 ps at SS, as on the
frozen top. ``make check-port-buffers`` passes on both tops.

The ECO's frozen table and goals::

    PASS  frozen       7 of 7 items passed, 250 s
            note: placement: frozen.except allows 24 changes
    PASS  goals        6 of 6 items passed, 0 s
    pass ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes, placement 0 changes
    cells_added 24 (at most 24), cells_removed 24 (at most 24), cells_moved 0 (at most 0), nets_rerouted 93 (at most 93)
    equiv: 1104 of 1104 registers' next states proved equal to the synthesised netlist
    rtl: 1104 of 1104 registers' next states proved equal to the RTL

The ECO's bench passes all 21 items, the workload at 108.11 Gb/s with
``queue_limit`` at its reset value and no write of ``PORTp_CFG``. Its
mutation run catches 30 of 30 drawn mutants and 18 of 20 in control logic
(105 and 107, as on the frozen top), and its coverage is 99.74% of lines and
99.68% of branches. DRC on 244 of 1,216 windows found no marker, and the
GDS's wires, vias and cells match the database.

Release bars
------------

``signoff run signoff/tmx_top_eco1.toml --release`` ran on the release's
build after its own checks (2,519 s). It fails on the three ``tool:`` rows
alone, as the bars allow nothing open, and compares the recorded figures::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL tmx_top_eco1 (not signed off): 29 passed; failed: slack, electrical; not applicable: antenna, rebuilt, faults

Own checks
----------

Each check timed or read the sign-off's netlists and parasitics of the
partition and of the top that it judged, and printed their paths. On the
ECO's top:

- Flat timing: functional setup +21.3 ps (SS), hold +11.2 ps (FF); shift
  setup +33.5 ps (SS), hold +11.2 ps (FF).
- Scan shift: all 6 chains of the partition and all 27 of the top.
- Clocks: core_clk 595.7 ps over 32,029 registers (skew 43.0 ps across the
  hierarchy, 28.6 ps in each partition), rx_clk 351.4 ps (skew 9.6 ps), hclk
  356.2 ps, each within 15 ps of its target. Offsets at the SRAM clock pins
  -49.4 to -59.3 ps against -60, at the freeze register +61.9 ps against +60.
- Targets: SLVT 20.21% (partition 0.40%), hold buffers 7.05% of 1,685.9 um2
  (partition 2.96%), channels 11.664 and 11.976 um, the partition's starting
  utilization 54.09%.
- Port buffers, the four-state run on the patched RTL, and the floorplan
  check pass.

On the frozen top the same checks give flat setup +20.4 ps and hold
+11.2 ps, core_clk 595.6 ps, hclk 356.2 ps, offsets -49.3 to -59.4 ps and
+60.8 ps, and the same targets, scan and floorplan results. Every clock and
offset figure of the ECO's top is within 1.1 ps of the frozen top's, since
its tree is unchanged.

Hand-off
--------

The manifest's first line names the top that it holds::

    # tmx_top_eco1: built from the routed tmx_top of release 1.2 by functional ECO 1, in which queue_limit resets to 29

The top's LEF and its Liberty of each corner were written from the ECO's DEF
that sign-off judged and the sign-off's parasitics of that corner, one
corner a session. The offset table and the hold buffers are those of the
ECO's top: 1,651 hold buffers, 7.05% of 1,685.9 um2 (partition 2.96%).

Before and after
----------------

The ECO's top against the frozen top of release 1.2, both from this run:

==========================================  ===============  ===============
figure                                      tmx_top          tmx_top_eco1
==========================================  ===============  ===============
verdict                                     OPEN             OPEN
cells after synthesis                       3,750            3,756
placed cells                                14,610           14,610
cell area (um2)                             1,685.7          1,685.9
setup, functional, SS (ps)                  +21.9            +22.7
hold, shift, FF (ps)                        +11.6            +11.5
static drop, VDD / VSS                      1.54% / 1.84%    1.54% / 1.84%
power on the workload (mW)                  107.89           107.89
flat setup / hold (ps)                      +20.4 / +11.2    +21.3 / +11.2
core_clk insertion over the hierarchy       595.6 ps         595.7 ps
core_clk skew across the hierarchy          43.0 ps          43.0 ps
hclk insertion                              356.2 ps         356.2 ps
SRAM offsets (ps)                           -49.3 to -59.4   -49.4 to -59.3
freeze register offset (ps)                 +60.8            +61.9
hold buffers                                7.05%            7.05%
SLVT cells                                  20.21%           20.21%
``queue_limit`` reset value                 34               29
mutants caught, drawn and control           30/30, 18/20     30/30, 18/20
==========================================  ===============  ===============

The partition's figures repeat release 1.2's to the last digit: setup
+35.1 ps, hold +9.6 ps, drop 0.46% and 0.57%, 28,043 placed cells, mutants
30 of 30 and 19 of 20.

Not run
-------

- Further DRC seeds on the ECO's top: seeds 1 and 2 ran (``make drc-seeds``,
  244 windows each, no marker). They ran on the working build of this
  session, whose ECO DEF is byte-identical to the release clone's and whose
  GDS differs only in the date fields of its headers. Seeds 3 and 4 were
  stopped twice to free the machine for the release's sign-off and its bars,
  and did not run.
- Release bars of the partition and the frozen top: not run for this
  release. Their layouts and every sign-off figure are those of release 1.2,
  whose bars gave SIGNOFF PASS for the partition and SIGNOFF FAIL for the
  top on the three rows alone.
