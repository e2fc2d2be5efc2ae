Babusar-TMX integration notes
=============================

Babusar-TMX is the block ``tmx_top``, placed six times on the interconnect
chip. Each copy carries four time-multiplexed SerDes links, each to a port of
another Babusar-TMX block, and exchanges one slot of nets with the emulation
array in every core cycle. It is built in ASAP7 at 1.125 GHz as two levels.
The partition ``tmx_port`` (122.688 x 82.08 um, 22,834 cells after synthesis)
is hardened once and placed four times in a row on the south edge
(``u_port0`` to ``u_port3``). The top (637.848 x 182.250 um, 3,779 cells after
synthesis) holds the eight SRAMs (``fakeram_256x128``), the sequencer, the
freeze stage and the AHB register port north of them. The block routes M1 to
M7 and leaves M8 and above to the chip.

The ports, registers and link rules are specified in the Babusar-TMX
interface document, and sizes, clocking and floorplan are derived in the
Babusar-TMX plan. Here we collect what the chip must provide and what it
receives. The RTL is that of commit 3585e8c, which has four changes since
the freeze at commit 173a326, each with its reason (71e677d, 9680e9d with the
34-entry receive payload buffer, 7c7d46e, and 3585e8c, which keeps the
register file's answer word through a core reset and mends the
replay-latency assertion). Functional ECO 1 then resets ``queue_limit`` to 29
in place of 34, because a run started at the old reset value overflows the
partner's receive payload buffer in the two-block bench (run record
Functional ECO 1). It is a patch in ``eco/`` on a copy of the RTL, and a
scripted stage on the routed top ``tmx_top`` that adds 35 cells, removes 24
gates and 15 repair buffers and routes 121 nets again. Its top,
``tmx_top_eco1``, is the one that ships.

Release 1.5 is built in a fresh clone (run record Release 1.5). It ships the
partition and the ECO's top, ``tmx_top_eco1``. The partition is signed off
(SIGNOFF PASS). The whole sign-off of the ECO's top, like that of the top it
is made from, reads SIGNOFF OPEN, with every other check passed and two
open.
Both open checks stop at the partition's edge: the rx ports count from the
bare rx_clk edge because the registers that they reach are inside the
hardened partition (``make eco1-check-rx`` times them from those registers),
and the lane, rx clock and rx reset ports have their buffers inside the
partition (``make check-port-buffers CHECK_TOP=tmx_top_eco1``). Every figure below comes from that
run and the own checks on its layouts unless it names another run.


Speed grades
------------

The block comes in two speed grades from one RTL and one floorplan. The
1.125 GHz grade is ``tmx_port`` and ``tmx_top_eco1``. The
1.2 GHz grade (``tmx_port_1200``, ``tmx_top_1200``) is the same function, ECO
1 included, with core_clk and rx_clk at 832 ps, and keeps release 1.3's die,
pins and pin order at both levels, so either grade drops into the same chip
floorplan. Module, instance, clock and port names are the same in both.
Release 1.5 ships both grades, and the figures below come from its runs in
a clean checkout (run record Release 1.5). Each grade has its own hand-off:
``make handoff`` for the 1.125 GHz grade into ``build/handoff``, ``make
handoff-1200`` for the 1.2 GHz grade into ``build/handoff_1200``, each with a
manifest whose first line names its top and grade.

.. list-table:: Figures that differ by grade
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.125 GHz
     - 1.2 GHz
   * - core_clk and rx_clk period
     - 888 ps
     - 832 ps
   * - SerDes, channel and lane skew within the supported one-way link
       latency of 24 cycles
     - 13 cycles, 11.5 ns
     - 13 cycles, 10.8 ns
   * - nets per port and cycle, workload
     - 108.11 Gb/s
     - 115.38 Gb/s
   * - power per SRAM counted for IR
     - 5.0 mW
     - 5.4 mW
   * - top, worst setup and shift-mode hold at sign-off, rx ports aside
     - +22.0 ps, +11.9 ps
     - +7.7 ps, +5.0 ps
   * - flat across the hierarchy, setup and hold
     - +21.5 ps, +8.5 ps
     - +5.5 ps, +5.8 ps
   * - top power on the workload, static drop
     - 107.14 mW, 1.84%
     - 115.42 mW, 1.80%
   * - top M6 straps of the supply grid
     - 0.544 um at a 5.4 um pitch
     - 0.608 um at a 4.6 um pitch
   * - top hold buffers, SLVT share
     - 4.26% of cell area, 11.18% of cells
     - 4.72% of cell area, 19.56% of cells
   * - partition, worst setup and hold at sign-off
     - +35.1 ps, +9.6 ps
     - +53.9 ps, +10.6 ps
   * - partition power on the workload, static drop
     - 7.94 mW, 0.57%
     - 8.29 mW, 0.60%
   * - partition input budgets changed
     - ``scan_in`` 400 ps, outputs into top registers 400 ps
     - ``scan_in`` 300 ps, ``net_out``, ``frz_req``, ``sts_*`` and
       ``scan_out`` 380 ps
   * - scheduled offsets
     - SRAM clocks 60 ps early, freeze register 60 ps late
     - the same, and ``u_regs.ack_rdata`` 60 ps late

A link must be qualified in cycles of the grade that it runs with. For
example, 11 ns of SerDes, channel and lane skew is 12.4 cycles at 1.125 GHz,
within the 13 cycles left to them at L = 24 (section Operation), and 13.2
cycles, outside the supported range, at 1.2 GHz. The two-block bench runs at
each grade's clock (``make eco1-hazard``, ``make hazard-1200``).

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/<level>/`` and lists
them with their checksums in ``build/handoff/manifest.txt``, whose first line
names the top that it holds (``tmx_top_eco1``, built from the routed top
``tmx_top`` by functional ECO 1). It checks each file against the sign-off
report of its level, and adds the offset table and the hold buffers of the
ECO's top, timed on the sign-off's netlists and parasitics. The top's cells
keep the module name ``tmx_top``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 18 20 22

   * - Level
     - View
     - Corner or mode
     - Make target
     - Run that made it
   * - tmx_port
     - GDS, LEF
     -
     - ``port-layout`` (``port-views``)
     - release run (run record Release 1.5)
   * - tmx_port
     - Liberty
     - slow, typical, fast (func)
     - ``port-layout`` (``port-views``)
     - release run (run record Release 1.5)
   * - tmx_port
     - shift-mode latency
     - slow, fast
     - ``port-layout`` (``port-views``)
     - release run (run record Release 1.5)
   * - tmx_port
     - netlist, power-pin netlist
     -
     - ``signoff``
     - release run (run record Release 1.5)
   * - tmx_port
     - SPEF
     - SS, TT, FF
     - ``signoff``
     - release run (run record Release 1.5)
   * - tmx_port
     - SDC
     - func, shift
     - none, kept in ``constraints/``
     - release run (run record Release 1.5)
   * - tmx_top_eco1
     - GDS (tmx_port merged, SRAMs as black boxes)
     -
     - ``eco1-gds``
     - release run (run record Release 1.5)
   * - tmx_top_eco1
     - LEF, Liberty
     - slow, typical, fast (func), on the sign-off's parasitics
     - ``views-top`` (run by ``handoff``)
     - release run (run record Release 1.5)
   * - tmx_top_eco1
     - netlist, power-pin netlist
     -
     - ``signoff``
     - release run (run record Release 1.5)
   * - tmx_top_eco1
     - SPEF
     - SS, TT, FF
     - ``signoff``
     - release run (run record Release 1.5)
   * - tmx_top_eco1
     - SDC
     - func, shift
     - none, kept in ``constraints/``
     - release run (run record Release 1.5)

The Liberty views are functional only, and their clock paths carry the
insertion delays given under Clocks. The chip team times shift mode flat, as
``make flat-timing`` does:

* link ``tmx_top.v`` with ``tmx_port.v`` behind ``u_port0`` to ``u_port3``;
* read each level's SPEF, the partition's once for each copy with
  ``read_spef -path u_portN``;
* apply ``tmx_top.shift.sdc``, with the exceptions of ``tmx_port.shift.sdc``
  mapped onto the registers and pins of each copy (that file holds none at
  present, while the functional one holds six);
* disable the D checks of the scan flops, which ``scan_en`` = 1 holds on SI.

In shift mode each partition's rx registers take scan_clk through the
partition's rx clock mux, which its functional views do not time. The
partition's views step measures their latency behind its scan_clk pin and
writes it to ``tmx_port_shift_slow.latency`` and
``tmx_port_shift_fast.latency``. The top balances its scan_clk branches
against these figures, so that every tree shifts together. The files of the
release layout (``make port-layout``) give:

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Registers behind the partition's pins
     - Count
     - Mean latency at SS (range)
     - Mean latency at FF (range)
   * - rx registers, from ``scan_clk``
     - 2,753
     - 373.5 ps (366.0 to 380.2)
     - 182.3 ps (179.1 to 185.9)
   * - core registers, from ``core_clk``
     - 7,758
     - 263.5 ps (246.2 to 274.0)
     - 137.6 ps (127.1 to 145.7)


Clocks
------

Every pin budget counts from the mean clock arrival at the registers behind
the pins, so the chip must time its clocks to the block with the insertion
below. The figures are means at SS over every register of the domain in the
whole hierarchy (``make check-clocks`` on the release layouts).

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 26 20

   * - Clock
     - The chip supplies
     - Pin
     - Insertion in the block, SS
     - Drives
   * - ``core_clk``
     - chip PLL, 888 ps
     - north, x = 374.4 um
     - 595.7 ps over 32,029 registers, target 595 ps
     - top, SRAMs, partition core side, TX lanes
   * - ``rx_clk0`` to ``rx_clk3``
     - SerDes of port p, recovered, at core_clk's frequency and any phase
     - south, under partition p
     - 351.4 ps over 2,753 registers each (skew 9.6 ps), target 350 ps
     - deskew, elastic buffer write side
   * - ``hclk``
     - fabric, 2.5 ns, asynchronous to the others
     - north, x = 373.5 um
     - 356.2 ps over 106 registers (skew 5.8 ps), target 350 ps
     - ``tmx_ahb``
   * - ``scan_clk``
     - tester, 10 ns, shift mode only
     - north, x = 376.3 um
     - no target
     - every register in shift mode

The core_clk skew across the hierarchy is 43.0 ps. The partitions' core_clk
registers reach a mean of 589.0 to 601.0 ps, each partition's own tree
taking 228.5 to 231.6 ps from its pin. These figures come from the
sign-off's netlists and parasitics of both levels. Each domain's insertion must be met
within 15 ps (Babusar-TMX plan, section Clocks). hclk has its
own 350 ps in functional mode. In shift mode scan_clk runs through the
core_clk and hclk muxes at the top and through each partition's rx clock mux,
and delay cells on scan_clk's own branches in front of the hclk mux and each
partition's scan_clk pin bring the hclk and rx registers to the core_clk
registers, so every tree shifts together. These cells carry no functional
clock.

The scheduled offsets inside the block leave every port register at balanced
latency, so they are not seen at the pins.


Scheduled offsets and hold repair
---------------------------------

Two offsets take time from short paths and give it to the replay read and the
freeze stage. Each is measured against the balanced core_clk latency, the
mean over every core_clk register of the hierarchy with clock gates and the
offset sinks left out: 593.3 ps at SS and 324.8 ps at FF over 32,029
registers. An offset must be met within 15 ps at SS. The hold cost is the
worst hold slack at FF of the paths that the offset tightens, which are the
paths launched at an early sink and the paths captured at a late one, and
the offset at FF is the part of it that the offset takes.

.. list-table::
   :header-rows: 1
   :widths: 24 10 42 24

   * - Sinks
     - Target
     - Reason
     - Hold cost at FF
   * - clock pins of the eight SRAMs (``u_schedp.u_ram``, ``u_histp.u_ram``)
     - 60 ps early
     - The read data leaves 218 ps after the clock, plus 10% for the
       typical-only view, and crosses the channel into a partition on the
       replay and schedule paths. The address side is one register and a
       short wire.
     - worst +170.2 ps, on read data into the partitions and the register
       file, of which the offset takes 33.6 to 47.5 ps
   * - the freeze register ``u_freeze.freeze$_SDFF_PP1_``
     - 60 ps late
     - Its inputs come from all four partitions and route around the
       keep-out. Its output goes to the sequencer beside it.
     - +15.3 ps, on its scan input from ``u_freeze.hold_out``, of which the
       offset takes 25.1 ps

The figures per sink come from ``make offset-table`` on the release layouts,
in ps:

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 11 10 22

   * - Sink
     - Target
     - SS
     - FF
     - Hold at FF
     - Offset part
     - Worst hold path at FF
   * - ``u_sched0.u_ram/clk``
     - -60
     - -56.8
     - -37.4
     - +187.8
     - 37.4
     - to ``u_port0`` ``sched_q``
   * - ``u_sched1.u_ram/clk``
     - -60
     - -70.7
     - -44.2
     - +188.4
     - 44.2
     - to ``u_port1`` ``sched_q``
   * - ``u_sched2.u_ram/clk``
     - -60
     - -49.5
     - -34.2
     - +170.2
     - 34.2
     - to ``u_regs.ack_rdata``
   * - ``u_sched3.u_ram/clk``
     - -60
     - -67.3
     - -47.5
     - +182.7
     - 47.5
     - to ``u_port3`` ``sched_q``
   * - ``u_hist0.u_ram/clk``
     - -60
     - -56.6
     - -37.2
     - +183.6
     - 37.2
     - to ``u_port0`` ``read_flit``
   * - ``u_hist1.u_ram/clk``
     - -60
     - -60.0
     - -33.6
     - +194.3
     - 33.6
     - to ``u_port1`` ``read_flit``
   * - ``u_hist2.u_ram/clk``
     - -60
     - -51.3
     - -36.1
     - +189.5
     - 36.1
     - to ``u_port2`` ``read_flit``
   * - ``u_hist3.u_ram/clk``
     - -60
     - -67.3
     - -47.5
     - +176.3
     - 47.5
     - to ``u_port3`` ``read_flit``
   * - ``u_freeze.freeze$_SDFF_PP1_/CLK``
     - +60
     - +64.3
     - +25.1
     - +15.3
     - 25.1
     - from ``u_freeze.hold_out`` at SI

Every offset is met at SS, the furthest from its target being ``u_sched1``,
10.7 ps early, and ``u_sched2``, 10.5 ps short. At FF the offsets shrink with the cell
delays that make them, and no target applies there.

Hold buffers are the cells that the hold repair names ``hold<N>``. Each
level must keep them under 8% of its standard-cell area. The partition's are
counted in one copy (``make offset-table`` on the release layouts):

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 26 24

   * - Level
     - Hold buffers
     - Area
     - Share of standard-cell area
     - Standard cells
   * - tmx_port
     - 2,010
     - 170.0 um2
     - 2.96% of 5,745.9 um2
     - 28,043
   * - tmx_top_eco1
     - 1,020
     - 67.2 um2
     - 4.26% of 1,578.3 um2
     - 13,058


Pins
----

Every pin stands on the north or the south edge, at both levels. The
partition's pins, in its own coordinates, come from its pin constraints for
the 122.688 x 82.08 um outline, 1,061 in all (north 803, south 258), on M3 and
M5:

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Edge
     - x (um)
     - Pins
   * - south
     - 0.5 to 60.3
     - ``lane_tx``
   * - south
     - 60.6 to 62.1
     - ``rx_clk``, ``rx_rst_n``
   * - south
     - 62.3 to 122.2
     - ``lane_rx``
   * - north
     - 0.5 to 18.7
     - ``sched_word``, ``sched_valid`` (under the schedule SRAM)
   * - north
     - 19.2 to 38.0
     - ``hist_*`` (under the history SRAM)
   * - north
     - 44.845 to 70.845
     - none on any copy, the keep-out's shadow on partition 2 plus 3 um
   * - north
     - 71.3 to 102.0
     - ``net_bus``
   * - north
     - 102.5 to 110.1
     - ``core_clk``, ``core_rst_n``, ``cfg_*``, ``sts_*``, ``frz_req``, scan
       and test
   * - north
     - 110.6 to 122.2
     - ``net_out``, ``net_out_valid``

The keep-out for the chip's thermal and process monitor covers x = 372.709 to
392.709 um and y = 84.24 to 104.24 um of the top, from the partitions' north
edge through the channel into the SRAM row. It is a placement blockage and an
obstruction on M1 to M7. Its shadow falls on the north edge of partition 2,
and because the partition is hardened once, every copy keeps the same span
free of pins.

The top's south edge carries 1,032 pins. Each lane, ``rx_clk`` and
``rx_rst_n`` pin stands directly under the partition pin that it feeds, on
the same layer, and has no cell of the top. The 806 north pins stand on M5
and M7 between the supply straps, in these spans of the top's pin
constraints:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - x (um)
     - Pins
   * - 5.0 to 56.4
     - AHB, ``test_mode``, ``scan_en``, ``scan_in[24]``, chain 26
   * - 93.9 to 190.8
     - ``net_out[95:0]``, ``net_out_valid[0]``, chains 0 to 5
   * - 228.2 to 315.4
     - ``net_out[191:96]``, ``net_out_valid[1]``, chains 6 to 11
   * - 316.4 to 372.4
     - ``net_bus``, midway between partition 0's first and partition 3's last
       ``net_bus`` pin, because it reaches all four partitions
   * - 373.4 to 388.4
     - ``core_clk``, ``hclk``, ``scan_clk``, ``core_rst_n``, ``net_slot``,
       ``net_slot_valid``, ``hold_in``, ``hold_out``, ``scan_out[24]``,
       ``scan_in[25]``
   * - 389.4 to 459.5
     - ``net_out[287:192]``, ``net_out_valid[2]``, chains 12 to 17
   * - 496.9 to 630.8
     - ``net_out[383:288]``, ``net_out_valid[3]``, chains 18 to 23,
       ``scan_out[25]``

The clock pins stand together because both clock muxes stand under them, so
that in shift mode scan_clk reaches the core_clk and hclk trees together.
Chain 24 runs from the west end to the middle of the die and chain 25 from
there to the east end, and their scan pins stand where the chains begin and
end.


Power
-----

The top's supply pins are its M7 straps, 0.544 um wide, which run north to
south over the whole height, VDD at x = 5 + 10k um and VSS at x = 10 + 10k um
in the block's coordinates. We assume that the chip's grid drops onto them
every 40 um in each direction. The IR analysis places its sources at these
points, 80 for VDD and 60 for VSS on the current die:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Net
     - Drop points (um)
     - Strap
   * - VDD
     - (25 + 40i, 20 + 40j), except (395, 100) for (385, 100)
     - x = 5 + 10k
   * - VSS
     - (40 + 40i, 40 + 40j)
     - x = 10 + 10k

Here i and j count from 0 within the die and the core (VDD has a fifth row
at y = 180 um). The VDD point at (385, 100) um falls in the keep-out, where
the top has no strap, so we assume the chip grid drops it at (395, 100) um
instead, on the nearest VDD strap clear of the keep-out. The chip team must
confirm this point. On the freeze-time die of release 1.1 the point in the
keep-out was the VSS point at (360, 80) um, so the earlier request no longer
applies. The top's flow checks after
each floorplan that every point lands on an M7 strap of its own net.

The partition's supplies are its M6 straps, 0.576 um wide, which the top
joins to M7. Over the partitions the top's M7 straps come in bundles of
seven, 0.64 um apart, so that the partitions' current reaches the straps
with drop points. The static IR limit of 3% per rail is counted from the drop
points and shared between the levels, because their drops add. The chip's own
drop above M7 is not part of it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Level
     - Share of 3%
     - Static drop found
     - Run
   * - tmx_port
     - 1%
     - 0.46% VDD, 0.57% VSS
     - partition sign-off of release 1.5
   * - tmx_top_eco1
     - 2%
     - 1.52% VDD (at x = 201 um, y = 138 um, at ``u_sched1``), 1.84% VSS
       (at x = 344 um, y = 95 um, at the south-west corner of ``u_hist2``),
       through the partitions' own grids
     - sign-off of the ECO's top, release 1.5

Power on the sign-off's workload run at TT is 7.94 mW for each partition and
107.1 mW for the whole block, the four partitions and eight SRAMs included
(sign-off of the partition and of the ECO's top in release 1.5).


Operation
---------

The array has a one-cycle turnaround on ``net_slot``. The ``net_slot``
register loads with the token at edge T, the array registers it at T+1 and
drives the nets of that slot on ``net_bus`` in the next cycle, and
``net_bus_q`` captures them at T+2. While ``net_slot_valid`` = 0,
``net_slot`` shows the slot of the next token, and the array must not use it.

A slot's ``net_out`` word appears at most 40 tokens after its token. Nets
that the array needs at the next emulated edge must therefore be scheduled in
slots 0 to N - 40 of an emulated cycle of N slots, that is at least 40 slots
before the wrap.

Software writes ``queue_limit`` in each port's ``PORTp_CFG`` before it sets
run. The setting is per link:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - One-way latency L of the port's link
     - ``queue_limit``
   * - up to 24 cycles (SerDes, channel and lane skew within 11.5 ns at
       1.125 GHz, 10.8 ns at 1.2 GHz)
     - L + 5, at most 29 (for example 17 at L = 12, 29 at L = 24)
   * - above 24 cycles
     - not supported

L counts from a token to its flit in the partner's checker, and so it
includes the cycles of both blocks. The sending block loads the flit into its
TX lane register 5 cycles after the token, when no REPLAY or resend flit takes
the lane. The receiving block takes the word of the latest lane from the lane
pins at an rx_clk edge. The word then passes the deskew output register and
the buffer entry in rx_clk, the two synchronizer stages of the write pointer
from the next core_clk edge, one cycle of slack that the read side keeps, and
the elastic buffer's output register, where the flit is checked. This takes
5 cycles plus the part of a cycle up to that core_clk edge, which can be a
whole cycle, because rx_clk is asynchronous. The blocks' own share of L is
therefore up to 11 cycles (9.8 ns at 1.125 GHz, 9.2 ns at 1.2 GHz). The rest,
from the edge that loads the TX lane register to the rx_clk edge that takes
the word of the latest lane, covers the SerDes at both ends, the channel and
the lane skew. At L = 24 it must stay within 13 cycles, which is 11.5 ns at
1.125 GHz and 10.8 ns at 1.2 GHz.

With L + 5 the leading block waits once it is about 8 tokens ahead of its
partner. The limit of 29 comes from the receive payload buffer. It holds 34
payloads, and it never holds more than the partner's scatter queue did, which
never holds more than ``queue_limit`` + 5 (interface document, section
Freeze). A higher setting can overflow the partner's buffer, which fails the
link. The reset value is 29 from ECO 1 on, so a run that starts before
software writes ``PORTp_CFG`` stays within the buffer at every supported
latency. Release 1.2 and earlier reset it to 34, which can overflow it.

``hold_in`` must be the chip hold network's OR of every block's ``hold_out``,
with the same delay to every block. The start procedure is given in the
interface document, section Starting a run.


Resets
------

Each clock domain has its own active-low reset, and each clock must run while
its reset is asserted, for at least 4 edges. ``core_rst_n`` and ``rx_rst_n*``
are released through a two-flop synchronizer at their root, and
``ahb_hresetn`` is used as it arrives. In test mode the synchronizers pass the
pin straight through. Resets asserted together act as the sum of each alone,
and the order of release is free.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Every core_clk register but the register file's answer to a transfer
       resets, with run = 0 and ``hold_out`` = 1.
       All four links train again, and the register file takes no request
       for 15 core cycles after the release. SRAM contents and deskew taps
       are kept.
   * - ``rx_rst_n`` of port p
     - Port p's deskew and elastic write side reset, and its link trains
       again after the release. Other ports carry on. A run in progress is
       aborted. The core side learns of the reset through its synchronizer,
       so flits that the elastic buffer passes on up to the second core edge
       after the first rx_clk edge that follows the fall are still checked
       and counted, and later ones are discarded (interface document,
       section rx reset during traffic). The counters are not cleared.
   * - ``ahb_hresetn``
     - Only the AHB bridge resets. Core registers and the transport are not
       touched. The bridge raises no request for 6 hclk cycles after the
       release.


Scan
----

The block has 27 chains at the top pins, ``scan_in[k]`` to ``scan_out[k]``
at the north edge. No chain mixes functional clock domains, so none has a
lockup latch. In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every chain
runs on ``scan_clk`` with 4 ns outside each scan pin, and the resets are held
steady. In functional mode the chains idle, and each scan input keeps 250 ps
outside the block. The lengths and the polarity come from ``make scan-shift`` on the
release layouts, which shifts a random pattern through every
chain. A bit enters each chain as it is driven on ``scan_in`` and leaves on
``scan_out`` as given below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 18 28

   * - Top chain
     - Level
     - Functional domain
     - Flops
     - At ``scan_out``
   * - 6p, 6p + 2
     - partition p
     - ``core_clk``
     - 1,939 each
     - inverted
   * - 6p + 1, 6p + 3
     - partition p
     - ``core_clk``
     - 1,940 each
     - true
   * - 6p + 4
     - partition p
     - ``rx_clk`` of port p
     - 1,375
     - inverted
   * - 6p + 5
     - partition p
     - ``rx_clk`` of port p
     - 1,376
     - true
   * - 24, 25
     - top
     - ``core_clk``
     - 498 each
     - true
   * - 26
     - top
     - ``hclk``
     - 106
     - true

Each partition chain keeps the flops behind one clock gate together. The top
stitches its own flops between ``scan_in[26:24]`` and ``scan_out[26:24]``
after placement. The two stages of the core reset synchronizer are not on any
chain.


Estimates and unchecked figures
-------------------------------

* The SRAM has a typical-only timing view. Every corner uses it, with 10%
  added to its delays either way, so each path through an SRAM is an
  estimate. Its power is an estimate too (5 mW for each SRAM in the IR
  analysis), and so are the top's drop and power where they count it.
* DRC ran on sampled windows: 36 of the partition's 117 and 244 of the top's
  1,216 at each level's sign-off of release 1.5. Release 1.4 ran four
  further seeds on its tops, which this release's layouts have not had.
  ``make drc-seeds`` draws further samples.
* Sign-off extracts the parasitics with one set of RC rules, so the SS, TT
  and FF SPEF files of each level are the same extraction. The corners differ
  by their cell libraries only.
* The workload's activity comes from a run without cell delays, so glitch
  power is left out.
* The drop points every 40 um and the moved VDD point at (395, 100) um are
  assumptions that the chip team must confirm.
