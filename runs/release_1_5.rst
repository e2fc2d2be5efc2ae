Release 1.5
===========

Release 1.5 carries two RTL fixes into both speed grades (design review, rows
F1 and F2):

- The register file's answer word (``ack_rdata``, ``ack_error``) has no reset
  now. A core reset that fell after the bridge's first acknowledge flop had
  taken ``ack`` and before the bridge copied the word cleared it, so a
  ``SLOTS`` read answered 0 and a refused ``SLOTS`` write answered OKAY.
- The framer's ``a_replay_latency`` counter starts again at every decoded
  REPLAY and clears at REPLAY(next). It had fired on REPLAY(n - 1) followed
  two flits later by REPLAY(n), which a working partner sends.

The bench gained a test for each, which failed on the RTL before the fixes
(``core_reset``: 10 of 25 reads and 9 of 25 refused writes answered outside
the allowed outcomes; ``long_link``: the assertion failed 8 times on each
port) and passes now. Every level was laid out once again from the fixed
RTL: the partitions (whose netlists are unchanged, 22,834 and 22,932 cells,
since the framer changed in an assertion only), both 1.125 GHz tops and the
1.2 GHz top.

Layout runs
-----------

The 1.125 GHz top ``tmx_top`` closed with the released flow. Functional ECO 1
runs again on its new routed database, and three faults of the ECO's scripts
showed there, each fixed and rerun:

- The old cones now hold 15 of the layout's repair buffers besides 24 gates.
  The layout script removed each old cell and checked its output net at
  once, so a buffer whose load was a later old buffer stopped the run. All
  old cells now go first.
- New cells went to the mean of their nets' pins, which put the hold-path
  gate of a ``queue_limit`` register 30 um from the register's own SDFHx1
  output, on its path into a partition: setup -17.8 ps after the ECO, against
  +16.3 ps before it. Targets are now the median of the pins in x and y,
  weighted by the inverse square of each pin's slack in the routed top, and
  spots under three or more frozen M2 wires are skipped (the router had left
  2 to 4 shorts at pin access there). Setup after the ECO +17.1 ps.
- Placed beside the registers, the new cones read decode nets and
  ``access_wdata`` outputs found by function up to 155 um away, and the
  sign-off failed ``electrical`` on 44 pins over the 320 ps slew limit at SS
  (worst 699 ps at ``eco1_12/A1``). Each routed net read more than 40 um from
  its driver now gets a BUFx4f beside the driver: 6 buffers.

The ECO now adds 35 cells, removes 39 and changes 121 nets, against 24, 24
and 93 on the release 1.2 top; the frozen table and goals of
``tmx_top_eco1`` follow.

The 1.2 GHz top left global route at +31.5 ps after repair to a 10 ps margin
and read -21.1 ps after detailed routing, on ``net_bus`` paths from the top's
registers into partitions 0 and 3, launched from a leaf 54 ps later than the
partitions' registers. The ECO's repair reached -16.9 ps and its final
functional pass stopped on 9 routing violations and an extraction fault.
With 50 ps at global route (``TOP_GRT_SETUP_MARGIN``) the routed design still
read -21.1 ps, but the later passes closed: the final functional pass took
-60.2 ps to +11.4 ps with no routing violation.

Sign-off runs
-------------

Both grades were built in one fresh clone of commit 7f6f150 with an empty
build link under /var/cache, one whole sign-off at a time::

    make signoff        4,360 s, exit 2 (tmx_top_eco1 FAIL; own checks 17 of 17 pass)
    make signoff-1200   2,922 s, exit 0 (own checks 10 of 10 pass)

The ECO's top failed ``electrical`` on slew (above). The clone was brought to
commit 082a7fc, which changes only the ECO's scripts, its configuration and
two hand-off texts, and the ECO's top was built again (``make eco1-gds``,
60 s) and signed off with the command line of ``make signoff`` (1,199 s),
followed by its seven own checks, all passing. The grade's stand-in ``make
GRADE=1200 check-rx-top`` then laid the grade's top out again, since its
fixed pins depend on the ECO's DEF by date; the new DEF is byte-identical to
the one signed off, and so are every level's DEFs with those of the working
build. Verdicts::

    SIGNOFF PASS tmx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tmx_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL tmx_top_eco1 (not signed off): 28 passed; failed: electrical; open: slack; ...   (at 7f6f150)
    SIGNOFF OPEN tmx_top_eco1 (not signed off): 28 passed; open: slack, electrical; ...           (at 082a7fc)
    SIGNOFF PASS tmx_port_1200: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tmx_top_1200 (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

Every top is open on the three rows of ``signoff/pending`` and on nothing
else::

    tmx_top, tmx_top_eco1  fail output_setup/func/SS: -0.12848 ns, u_port2/scan_out[5] to scan_out[17]; 8 of 971 endpoints miss
    tmx_top, tmx_top_eco1  fail hold/func/SS: -0.14871 ns, lane_rx0[11] to u_port0/lane_rx[11]; 520 of 5899 endpoints miss
    tmx_top_1200           fail output_setup/func/SS: -0.20157 ns, u_port0/scan_out[4] to scan_out[4]; 8 of 971 endpoints miss
    tmx_top_1200           fail hold/func/SS: -0.225 ns, lane_rx0[121] to u_port0/lane_rx[121]; 520 of 5899 endpoints miss
    every top              fail port_buffers: 1028 ports meet logic with no buffer or pad between: lane_rx0[0], ...

The stand-ins pass: ``make check-rx-top`` and ``make eco1-check-rx`` give
input hold +92.6 ps at FF and output setup +226.7 ps at SS, ``make
GRADE=1200 check-rx-top`` +48.7 ps and +134.8 ps, and ``make
check-port-buffers`` passes among the own checks. These rows were tried again
with this session's command (signoff 1.6d) and fail as before.

The partitions' netlists and layouts are those of release 1.4, and their
figures repeat. The size check at the planned cell counts passes on every
level: 22,826 and 22,924 partition cells and 3,762 to 3,774 top cells
(buffers and ties aside) against 39,000 and 25,500.

Figures
-------

===================================  =====================  =====================
figure                               1.125 GHz              1.2 GHz
===================================  =====================  =====================
top setup, shift hold at sign-off    +22.0 ps, +11.9 ps     +7.7 ps, +5.0 ps
worst top setup path                 net_bus_q to u_port0   hold_in to hold_in_q
flat setup, hold (functional)        +21.5 ps, +8.5 ps      +5.5 ps, +5.8 ps
flat shift-mode hold                 +11.2 ps               +5.8 ps
SLVT share, partition and top        0.40%, 11.18%          1.69%, 19.56%
hold buffers, partition and top      2.96%, 4.26%           2.23%, 4.72%
cells placed, partition and top      28,043 and 13,058      27,708 and 13,394
top cell area                        1,578.3 um2            1,730.1 um2
power on the workload, top           107.14 mW              115.42 mW
static drop, top (VDD, VSS)          1.52%, 1.84%           1.56%, 1.80%
core_clk insertion, skew across      593.3 ps, 50.9 ps      590.0 ps, 37.6 ps
hclk insertion                       348.0 ps               348.5 ps
SRAM clock offsets (target -60 ps)   -49.5 to -70.7 ps      -50.4 to -62.1 ps
freeze register offset (target +60)  +64.3 ps               +61.6 ps
read-back register offsets (+60)     none                   +56.9 to +63.7 ps
global-route overflow edges          322                    301
===================================  =====================  =====================

The 1.125 GHz figures are the ECO's top's; the top it is made from reads
setup +22.4 ps, shift hold +10.9 ps and flat setup +21.8 ps. The grade's
margins are well below release 1.4's (+23.4 ps setup, +8.9 ps shift hold),
and its flat hold is into ``u_regs.ack_rdata[3]`` at SI.

Hand-offs
---------

::

    make handoff        97 s, exit 0: 29 files, 449,416,201 bytes, build/handoff/manifest.txt
    make handoff-1200   81 s, exit 0: 29 files, 460,004,272 bytes, build/handoff_1200/manifest.txt

    # tmx_top_eco1: built from the routed tmx_top by functional ECO 1, in which queue_limit resets to 29
    # tmx_top_1200: the 1.2 GHz grade, the function of tmx_top_eco1 with core_clk and rx_clk at 832 ps

Hold buffers in the manifests: the ECO's top 1,020 cells, 4.26% of cell
area; the grade's top 1,189 cells, 4.72%. The offset table of the ECO's top
is in the integration notes.

Not run
-------

No further DRC seeds and no release bars (``--release``) ran for this
release. The pictures ``tmx_top_routed.png`` and ``tmx_top_1200_routed.png``
were drawn from the working build's DEFs, which are byte-identical to the
clone's.

CI
--

``.ci/run`` in a fresh clone of 7f6f150 with an empty HOME passed 13 of 13
in 562 s, and in a fresh clone of a7c37d5, the commit that added this
record, 13 of 13 in 549 s.
