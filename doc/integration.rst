Babusar-TMX integration notes
=============================

Babusar-TMX is the block ``tmx_top``, placed six times on the interconnect
chip. Each copy carries four time-multiplexed SerDes links, each to a port of
another Babusar-TMX block, and exchanges one slot of nets with the emulation
array in every core cycle. It is built in ASAP7 at 1.125 GHz as two levels.
The partition ``tmx_port`` is hardened once and placed four times in a row on
the south edge, and the top holds the eight SRAMs and the shared control north
of them. The partition's outline is 114.48 x 75.60 um and the die 615.222 x
175.770 um. The partition is routed and signed off (run record Partition
routed, third sign-off). The top is routed on that die and through its ECO,
and its whole sign-off is open only on three rows that the sign-off command
cannot judge (run record Top routed, second pass). The RTL was frozen at
commit 173a326 and has one change with its reason since, at commit 71e677d.
The block routes M1 to M7 and leaves M8 and above to the chip.

The ports, registers and link rules are specified in the Babusar-TMX interface
document, and sizes, clocking and floorplan are derived in the Babusar-TMX
plan. Here we collect what the chip must provide and what it receives.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 15 15 14 16

   * - Clock
     - Source
     - Period
     - Pin
     - Insertion in the block
     - Drives
   * - ``core_clk``
     - chip PLL
     - 888 ps
     - north
     - 595 ps to the partition flops
     - top, SRAMs, partition core side, TX lanes
   * - ``rx_clk0`` to ``rx_clk3``
     - SerDes of port p, recovered, at the frequency of ``core_clk`` and of
       any phase
     - 888 ps
     - south, under partition p
     - 350 ps
     - deskew, elastic buffer write side
   * - ``hclk``
     - fabric, asynchronous to the others
     - 2.5 ns
     - north
     - core_clk's, about 590 ps
     - ``tmx_ahb``
   * - ``scan_clk``
     - tester
     - 10 ns
     - north
     - not balanced
     - every register, shift mode only

The insertion figures are the block's targets. hclk follows core_clk because
one scan_clk runs through both trees in shift mode. On the top's routed layout
(run record Top routed, second pass), at the slow corner, core_clk reaches the
registers of the hierarchy at a mean of 595 ps, rx_clk at 343 ps and hclk at
593 ps. Every pin budget counts from the mean clock arrival at the registers
behind the pins, so the chip's clock to the block must be timed with that
insertion. The scheduled offsets inside the block (the SRAM clocks 60 ps
early, the freeze register 60 ps late) leave every port register at balanced
latency and are not seen at the pins. The top's Liberty views carry these
latencies.

Power
-----

The top's supply pins are its M7 straps, 0.544 um wide, which run north to
south over the whole height, VDD at x = 5 + 10k um and VSS at x = 10k um in
the block's coordinates. We assume that the chip's grid drops onto them every
40 um in each direction. The IR analysis places its sources at these points:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Net
     - Drop points (um)
     - Strap
   * - VDD
     - (25 + 40i, 20 + 40j)
     - x = 5 + 10k
   * - VSS
     - (40 + 40i, 40 + 40j)
     - x = 10k

Here i and j count from 0 within the die, and x and y give the strap
centers. The keep-out at x = 359.133 to 379.133 um, y = 77.76 to 97.76 um is
an obstruction on every layer of the top, so the VSS point at (360, 80) um
cannot land there. We ask the chip grid to drop that point at (350, 80) um
instead, on the nearest VSS strap clear of the keep-out, and the analysis
places it there. On the current die this gives 60 VDD and 60 VSS points, and
the top's flow checks after each floorplan that every point lands on an M7
strap of its own net. The static IR limit of 3% per rail is counted from these
points and shared as 2% at the top and 1% in each partition, with 5 mW for
each SRAM (an estimate). The chip's own drop above M7 is not part of it.

The partition's supplies are its M6 straps, 0.576 um wide, which the top
joins to M7. Over the partitions the top's M7 straps come in bundles of
seven, 0.64 um apart, so that the partitions' current reaches the straps with
drop points. The partition's own static drop is 0.45% at its sign-off.
The top's whole sign-off finds a static drop of 1.83% on VDD and 1.61% on VSS,
the worst at the SRAMs, counted through the partitions' own grids.

Pins
----

Every pin stands on the north or the south edge, at both levels. The
partition's pins, in its own coordinates, come from its pin constraints for
the 114.48 x 75.60 um outline, 1,061 in all (north 803, south 258):

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Edge
     - x (um)
     - Pins
   * - south
     - 0.5 to 56.2
     - ``lane_tx``
   * - south
     - 56.5 to 58.0
     - ``rx_clk``, ``rx_rst_n``
   * - south
     - 58.2 to 114.0
     - ``lane_rx``
   * - north
     - 0.5 to 18.7
     - ``sched_word``, ``sched_valid`` (under the schedule SRAM)
   * - north
     - 19.2 to 38.0
     - ``hist_*`` (under the history SRAM)
   * - north
     - 42.501 to 68.501
     - none on any copy, the keep-out's shadow on partition 2 plus 3 um
   * - north
     - 69.0 to 96.1
     - ``net_bus``
   * - north
     - 96.6 to 103.2
     - ``core_clk``, ``core_rst_n``, ``cfg_*``, ``sts_*``, ``frz_req``, scan
       and test
   * - north
     - 103.7 to 114.0
     - ``net_out``, ``net_out_valid``

The partition's signal pins are on M3 and M5. At the top each lane, ``rx_clk``
and ``rx_rst_n`` pin stands on the south edge directly under the partition pin
that it feeds, on the same layer. The north pins of the top stand on M5 and
M7, between the supply straps, in these spans of the floorplan generator at
commit f542b73:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - x (um)
     - Pins
   * - 5.0 to 64.6
     - AHB, ``hclk``, ``ahb_hresetn``, ``scan_clk``, ``test_mode``,
       ``scan_en``, top chains 24 to 26
   * - 102.1 to 187.3
     - ``net_out[95:0]``, ``net_out_valid[0]``, chains 0 to 5
   * - 224.8 to 274.8
     - ``net_out[191:96]``, ``net_out_valid[1]``, chains 6 to 11
   * - 275.8 to 331.8
     - ``net_bus``, over the middle of the die because it reaches all four
       partitions
   * - 332.8 to 347.8
     - ``core_clk``, ``core_rst_n``, ``net_slot``, ``net_slot_valid``,
       ``hold_in``, ``hold_out``
   * - 348.8 to 432.7
     - ``net_out[287:192]``, ``net_out_valid[2]``, chains 12 to 17
   * - 470.1 to 600.6
     - ``net_out[383:288]``, ``net_out_valid[3]``, chains 18 to 23


Scan
----

The block has 27 chains at the top pins. No chain mixes functional clock
domains, so none has a lockup latch, and in shift mode every chain runs on
``scan_clk`` with 4 ns outside each scan pin. Each partition chain keeps the
flops behind one clock gate together.

.. list-table::
   :header-rows: 1
   :widths: 18 18 24 40

   * - Top chain
     - Level
     - Functional domain
     - Flops
   * - 6p to 6p + 2
     - partition p
     - ``core_clk``
     - 1,498 each
   * - 6p + 3
     - partition p
     - ``core_clk``
     - 1,499
   * - 6p + 4
     - partition p
     - ``rx_clk`` of port p
     - 1,375
   * - 6p + 5
     - partition p
     - ``rx_clk`` of port p
     - 1,376
   * - 24, 25
     - top
     - ``core_clk``
     - 498 each
   * - 26
     - top
     - ``hclk``
     - 106

The lengths are those of the routed layouts. Chains 6p + 3 and 6p + 4 shift
out inverted and the others true, because every ``SDFH`` flop has only QN.
The RTL ties ``scan_out[26:24]`` low, and the top's flow stitches its own
flops between those pins after placement. In shift mode each partition's rx
chains run on its scan_clk pin, which the top feeds through a branch of its
own. The rx registers of ``u_port1`` and ``u_port2`` then shift with every
other register, and those of ``u_port0`` and ``u_port3`` about 70 ps later.


Hand-off views
--------------

Each view is built by a ``make`` target from a clean checkout. ``make
port-layout`` takes the partition from placement through its clock tree,
routing, the ECO and the GDS, and ends with ``port-views``, which writes the
views from the routed and extracted layout to ``build/tmx_port/views``, one
corner a session. ``make ci`` builds the partition only through placement,
with its equivalence proof, the floorplan check and the early sign-off of
both levels (the top's on its synthesized netlist), after the model self-test
and the bench at both levels with mutants and coverage at the top.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 44

   * - View
     - Level
     - Make target
     - State
   * - GDS (``tmx_port.gds``)
     - partition
     - ``port-layout``
     - from the signed-off layout
   * - LEF (``tmx_port.lef``)
     - partition
     - ``port-layout``
     - from the signed-off layout, supply pins on M6
   * - Liberty (``tmx_port_slow.lib``, ``tmx_port_typical.lib``,
       ``tmx_port_fast.lib``)
     - partition
     - ``port-layout``
     - from the signed-off layout, one per corner; the core_clk tree path
       reaches 235 ps slow, 166 ps typical and 128 ps fast
   * - netlist and SPEF
     - partition
     - ``port-layout``
     - the flow's final netlist and extraction; sign-off extracts its own
       parasitics per corner
   * - GDS (``tmx_top.gds``, the SRAMs as black boxes), LEF
       (``tmx_top.lef``), Liberty (``tmx_top_slow.lib``,
       ``tmx_top_typical.lib``, ``tmx_top_fast.lib``)
     - top
     - ``views-top``
     - from the top's layout after its ECO, one corner a session, written to
       ``build/tmx_top/views``; from a layout whose sign-off is open on
       three rows
   * - netlist and SPEF
     - top
     - ``gds-top``
     - the ECO's final database and extraction; sign-off extracts its own
       parasitics per corner
   * - SDC, ``func`` and ``shift``
     - both
     - none (kept as written)
     - written, four files, one a mode and level
   * - offset table
     - top
     - ``check-clocks``
     - measured on the top's routed layout; every offset passes

The views of the partition are those that the top's flow reads. ``make
signoff`` builds both levels from a clean checkout, with each level's whole
sign-off run, the top's views and the own checks, and fails when either
level's sign-off fails.


Own checks
----------

Sign-off times each level on its own and leaves the chains untraced, so
``make own-checks`` runs checks of our own on the whole block and ends with a
count of passes and failures. Each check takes a level's sign-off output
where it is newer than the level's final layout, and otherwise the newest
stage of its flow. ``make test-own-checks`` runs each check on a bad input
and expects it to fail for its own reason.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Check
     - Result on the top's routed layout (run record Top routed, second pass)
   * - ``flat-timing``
     - the top's netlist with the partition's behind each copy, with both
       levels' parasitics and the top's constraints, both modes at SS and FF
     - functional mode passes; shift mode misses hold at FF by up to 16.0 ps
       on scan inputs' first flops, which the flat run counts from the
       hierarchy's mean clock arrival
   * - ``scan-shift``
     - traces every chain and shifts a random pattern through all of them
     - passes, 27 of 27 chains
   * - ``check-targets``
     - SLVT share, hold-buffer area, starting utilization and channels
     - passes at both levels
   * - ``check-clocks``
     - insertion, skew and offsets at the slow corner, flat
     - passes
   * - ``check-port-buffers``
     - every lane, rx clock and rx reset port reaches one partition pin and
       nothing else, and a buffer alone stands behind that pin
     - passes, 1,032 ports
   * - ``four-state``
     - the bench's four-state run
     - passes
   * - ``check-floorplan``
     - the floorplan check of CI
     - passes

The run record Top routed, second pass gives the figures of each check. The
clock check accepts a domain's mean within 20 ps of its target, a tolerance
of our own.
