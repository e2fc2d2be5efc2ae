Release 1.0
===========

Release 1.0 is commit dd716f1. It was built in a fresh clone with an empty
build link under /var/cache, with ``make signoff`` and then ``make handoff``,
one after the other::

    make signoff        4,016 s, exit 2 (own checks: 6 of 7 pass)
    make handoff           69 s, exit 0

``make signoff`` built the partition to GDS and its views (about 3 minutes,
the tools' results replayed for unchanged inputs), signed it off whole, built
the top to GDS and its views, signed it off whole, and ran the own checks.
It exits 2 because one own check fails, on a listed miss. A DRC run with
another seed shared the machine during the first half.

Verdicts
--------

::

    SIGNOFF PASS tmx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tmx_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is open only on the three rows of ``signoff/pending`` that the
command cannot judge (rx ports' hold and output setup from the bare rx_clk
edge, and port buffers inside the hardened partition), each with a stand-in
that passes: ``make check-rx-top`` (input hold +44.0 ps at FF, output setup
+138.6 ps at SS) and ``make check-port-buffers``.

========================================  ==============  ==============
figure                                    tmx_port        tmx_top
========================================  ==============  ==============
setup, functional, SS (ps)                +73.1           +20.0
hold, worst of both modes (ps)            +8.5            +7.0 (shift, FF)
cells after synthesis                     22,834          3,750
placed cells                              27,645          14,267
cell area (um2)                           5,697.5         1,709.5
static drop                               0.66%           1.87%
power on the workload (mW)                7.88            107.27
line and branch coverage                  99.6%, 99.5%    99.7%, 99.7%
mutants caught                            86.7%           86.7% (control 90%)
========================================  ==============  ==============

The figures equal those of the runs in the working tree (run records Receive
payload buffer against a late partner and Top routed, third pass), and the
recorded ``runs/signoff.csv`` came out identical.

Own checks
----------

::

    pass     121 s  flat-timing
    pass     351 s  scan-shift
    FAIL       3 s  check-targets
    pass     100 s  check-clocks
    pass       5 s  check-port-buffers
    pass       1 s  four-state
    pass      22 s  check-floorplan

- Flat timing: functional setup +22.3 ps (SS), hold +11.1 ps (FF); shift-mode
  setup +59.0 ps (SS), hold +11.1 ps (FF).
- Scan shift: all 6 chains of the partition and all 27 of the top.
- Clocks: core_clk 601.2 ps over the hierarchy (skew 63.2 ps), rx_clk
  344.0 ps, hclk 350.5 ps, every offset within 15 ps.
- Targets: ``FAIL tmx_port starting utilization 63.15% (5229.1 of 8280.5 um2
  of rows)``, against 54%, listed in ``signoff/pending``. SLVT, hold buffers
  and channels pass at both levels.

Views
-----

``make handoff`` wrote 28 files into ``build/handoff`` with a manifest, each
checked against the sign-off reports: for each level the GDS (the top's with
the partition merged in four places and the SRAMs as black boxes), the LEF,
Liberty at slow, typical and fast in functional mode, the netlist with and
without supply pins, SPEF at SS, TT and FF, both modes' SDC and the sign-off
report, and the partition's shift-mode latency at slow and fast. The three
SPEF corners of a level are one file, because one set of RC rules serves
them. No shift-mode Liberty is given; the integration notes say how shift
mode is timed.

DRC over further seeds
----------------------

Sign-off's DRC runs the deck on a sample of windows. ``make drc-seeds`` ran it
again with other seeds on the release layouts:

==========  =====  ===================  =======
level       seed   windows              markers
==========  =====  ===================  =======
tmx_port    0      36 of 96 (sign-off)  0
tmx_port    1      36 of 96             0
tmx_port    2      36 of 96             0
tmx_port    3      36 of 96             0
tmx_port    4      36 of 96             0
tmx_top     0      224 of 1116          0
tmx_top     1      224 of 1116          0
tmx_top     2      224 of 1116          0
tmx_top     3      224 of 1116          0
tmx_top     4      224 of 1116          0
==========  =====  ===================  =======

Seeds 3 and 4 of the top ran after the release had landed, on the same
layouts (every input's hash equal to the release run's), side by side on
seven threads each, in 1,447 s and 1,407 s::

    pass build/drc_seeds/tmx_top/seed3/report.json: drc pass, windows 224 of 1116, 0 markers, 140563 stock markers not judged
    pass build/drc_seeds/tmx_top/seed4/report.json: drc pass, windows 224 of 1116, 0 markers, 138336 stock markers not judged

How far the samples overlap is not reported: the partition's five samples
draw 180 windows of its 96, and the top's five draw at most 1,120 of its
1,116, so neither level is checked whole.

Release bars
------------

``make release-check`` ran ``signoff run --release`` at each level on the
release layouts, one after the other::

    tmx_port: SIGNOFF PASS (build/release/tmx_port/report.json)
        28 passed, the recorded figures compared (record: 16 of 16 items passed)
    tmx_top: SIGNOFF FAIL (build/release/tmx_top/report.json)
        FAIL  slack
            fail output_setup/func/SS: -0.20556 ns, u_port0/scan_out[4] to scan_out[4]; 8 of 971 endpoints miss
            fail hold/func/SS: -0.24902 ns, lane_rx0[96] to u_port0/lane_rx[96]; 520 of 5899 endpoints miss
        FAIL  electrical
            fail port_buffers: 1028 ports meet logic with no buffer or pad between

The release bars allow nothing open, so the top fails them on exactly its
three ``tool:`` rows, and on nothing else (28 checks passed). It cannot pass
them while the command leaves the registers of a hardened block out of its
mean clock arrival and its port-buffer count.

After the release
-----------------

Commit acfbe7f adds bench checks for two surviving mutants of the top's
mutation run (the bridge's size check and the elastic buffer's start flag).
The framer's survivors 105 and 107 were shown equivalent by k-induction on a
copy of the framer with its clock gates as enabled flops and one assumption
from the checker. Commits 70f2798 and 02a888a add a capture phase in test
mode and checks for two of the partition's survivors. None of these is part
of release 1.0. Their mutation runs and the whole sign-off of both levels at
02a888a are in run record Bench checks for surviving mutants.
