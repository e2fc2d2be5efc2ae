Babusar-TMX plan
================

Babusar-TMX moves emulated nets between the chips of a hardware emulator on
four time-multiplexed ports. Each core cycle is one slot, and in every slot
each port sends 12 gathered bytes of the array's net bus to its link partner
as one 128-bit flit and scatters the 12 bytes it receives into its share of
the return bus. At 1.125 GHz that is 96 bits per cycle, or 108 Gb/s of nets
per port. Damaged flits are replayed by go-back-N from a history of 256 flits
while the emulated clock is held.

The block is built in ASAP7 as two levels. The partition ``tmx_port`` holds
everything that belongs to one port and is hardened once and placed four
times. The top ``tmx_top`` holds the four partitions, eight 256 x 128 SRAMs,
the sequencer, the freeze controller and the register port. Everything seen at
the pins and registers is specified in the Babusar-TMX interface document. This
plan gives the units, the sizes and margins with their derivation, the clocking
and the floorplan. Figures not yet measured are estimates and are marked so.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 11 20 15 54

   * - Level
     - Unit
     - Clock
     - Contents
   * - tmx_port
     - ``tmx_deskew``
     - rx_clk
     - four lanes, a shift register of ``DESKEW_DEPTH`` words and a tap each
   * - tmx_port
     - ``tmx_elastic``
     - rx_clk, core_clk
     - 8-flit asynchronous FIFO, Gray pointers through ``tmx_sync``
   * - tmx_port
     - ``tmx_checker``
     - core_clk
     - CRC-16 and sequence check, type decode, link state, replay timer
   * - tmx_port
     - ``tmx_scatter``
     - core_clk
     - scatter queue (40 x 60), receive payload buffer (34 x 96), 12:1 byte
       crossbar with enables, local freeze cause
   * - tmx_port
     - ``tmx_gather``
     - core_clk
     - 32:1 byte crossbar for 12 bytes, TX payload FIFO (8 x 96)
   * - tmx_port
     - ``tmx_framer``
     - core_clk
     - payload staging register, header, sequence number, CRC-16, history
       write, replay walk, TX lane registers
   * - tmx_top
     - ``tmx_sequencer``
     - core_clk
     - slot counter, one token per cycle, schedule reads, ``net_slot``
   * - tmx_top
     - ``tmx_freeze``
     - core_clk
     - combine-and-gate of the freeze causes in one register stage, aborted
   * - tmx_top
     - ``tmx_ahb``
     - hclk
     - AHB-Lite subordinate and the hclk side of the register bridge
   * - tmx_top
     - ``tmx_regs``
     - core_clk
     - register file, schedule staging and SRAM access
   * - tmx_top
     - ``tmx_sram_256x128`` x 8
     - core_clk
     - wrapper of ``fakeram_256x128``, four schedule and four history SRAMs

Library cells stand only in wrappers: ``tmx_sram_256x128``,
``tmx_clock_gate``, ``tmx_sync``, ``tmx_reset_sync`` and ``tmx_clock_mux``.


Queue and buffer depths
-----------------------

We write L for the one-way link latency, from a token to its flit in the
partner's checker, and δ for the number of tokens by which one block is ahead
of its partner. The chip team's figures are L ≤ 24 and δ ≤ 8.

Scatter queue
~~~~~~~~~~~~~

A token pushes its scatter fields at T+3, and the matching payload arrives at
T+L. With both blocks in step the queue therefore holds L - 3 entries, and
each token of lead adds one. The local freeze cause fires when the count
reaches ``queue_limit``. It is registered at the partition boundary one edge
later, sets the freeze register one edge after that, and the token loaded at
that same edge is still valid. Counting from the push that reached the limit,
the tokens loaded at the two edges before, at that edge and at the two after
still push, so the count can reach ``queue_limit`` + 5.

* With ``queue_limit`` = L + 5 the cause fires at L - 3 + 8, when the block is
  8 tokens ahead, which matches the chip's skew of 8. The queue peaks at
  L + 10, which is 34 for L = 24.
* The reset value peaks at 34 too since ECO 1 (29); the reset value 34 of
  release 1.2 and earlier peaks at 39.
* 40 entries hold both, with one to spare. Settings above 35 can overflow the
  queue and are not supported.

A fixed limit of 34 is too loose for short links (case S3 of the design
review). With L = 12, a partner may lead by 34 - 9 + 5 = 30 tokens
before it stops, and the other end's receive payload buffer must then hold
30 - 9 = 21 payloads. That is why the limit is a register per port.

Receive payload buffer
~~~~~~~~~~~~~~~~~~~~~~

A payload waits when it arrives before its scatter fields, which happens only
while the partner has issued more tokens than this port. The first plan
bounded that lead by the partner's local cause alone: with the partner's limit
at L + 5 its lead stops at 8 + 5 = 13, and 16 entries left 3 spare. That
bound misses the global freezes (finding P4 of the protocol models). A global
freeze stops the block that raised it at once, but its partner only once the
hold has crossed the chip network, and both resume together. With d register
stages in the network, each freeze raised on one side adds d + 2 tokens to
the partner's lead, and the partner's local cause takes that lead back only
once its queue has filled again, which needs the partner's payloads of a
whole link latency. Freezes that follow each other faster than that build the
lead up to the partner's ``queue_limit``.

The two-block bench (``make bench-pair``, ports of two blocks linked to each
other, six network stages on the late side, twelve bursts of eight errors on
one direction) overflowed the 16 entries at both latencies that it runs. B's
buffer needed 17 entries with A 27 tokens ahead after 3 errors at L = 24,
and with A 22 tokens ahead after 4 errors at L = 12 (run record Receive
payload buffer against a late partner).

The buffer is therefore sized from the partner's scatter queue, which counts
at least the lead that the buffer holds. With latency L both ways, this
port's buffer at edge t holds the partner's payloads of tokens issued before
t - L, less this port's tokens issued before t - 3, and the partner's queue
at edge t - L + 3 holds the same partner tokens less this port's tokens
issued before t - 2L + 3, which are fewer. The partner's queue never holds
more than ``queue_limit`` + 5, so the buffer never holds more than that
either. With ``queue_limit`` at most 29 (L at most 24, the limit of the
emulated-cycle rule) 34 entries always suffice. The bench then peaks at 32
entries at L = 24 and at 22 at L = 12, which is exactly the bound
(``queue_limit`` + 5 = 22). The reset value 34 of ``queue_limit`` in release
1.2 and earlier could reach 39, and the bench then overflows the buffer at 35
entries at both latencies. ECO 1 resets it to 29, which the bound covers, so
a run is safe before software writes L + 5.

The 18 extra entries of 96 bits cost about 1,750 flip-flops and clock gates
in each partition, which raise its starting utilization on the outline that
was fixed at the RTL freeze (section Partition outline).

TX payload FIFO
~~~~~~~~~~~~~~~

The framer stops taking payloads at the edge that decodes a REPLAY (edge 1 of
the replay table below). The resend cause is registered at that edge and stops
the tokens at edge 2, whose gather is written at edge 5. The payloads that wait
are those of the tokens loaded at edges -3 to 2, which is 6. A REPLAY flit of
the port's own can hold one more payload back by a cycle, giving 7 at worst.
8 entries cover this, and the resend cause keeps the tokens stopped until the
FIFO is empty again. The framer holds one more payload in a staging register
in front of its CRC, because the FIFO's read mux settles late. The stage is
counted with the FIFO when the resend cause clears, and it adds one edge to
the DATA flit's path, which leaves at T+5 at the earliest.

Elastic buffer
~~~~~~~~~~~~~~

The reader sees a write after the Gray register and two synchronizer flops,
at most 3 core cycles, so the buffer runs about 3 to 4 deep. The clocks are
frequency-locked and only their phase wanders, so 8 entries leave the same
again as margin. The buffer is read in every cycle and never stalls.

Deskew depth
~~~~~~~~~~~~

A depth of D words removes up to min(D - 1, P / 2 - 1) words of lane-to-lane
skew, where P is the TRAIN period. A skew of half the period or more would
alias with the next marker and look like a negative one. Each word of depth
costs 128 flops and a wider tap mux, about 130 to 350 cells (run record
Partition size against DESKEW_DEPTH).

The depth was to be the accepted one (6 to 12) that brings the partition
nearest its planned 26,000 cells. None comes near. The first synthesis of the
whole partition gave 18,050 cells at D = 6 and 20,091 at D = 12, with TRAIN
every 16 cycles. At that period the taps reach only 7 words, so words 8 and up
would have been padding. We therefore took D = 12 and moved TRAIN to every 32
cycles (``TRAIN_PERIOD`` in ``tmx_pkg``, commit 4f186d2). The taps then reach
min(11, 15) = 11 words, every word of the line can be used, and the extra
four words buy four more words of skew tolerance. The chip team is given a
skew limit of 11 words. The tap code is 4 bits wide, and codes 11 to 15, which
are never measured, select the last word (commit 173a326), so that every code
selects a defined word.

Since commit 7690123 every bench run sets lane skews of 0 to 11 words,
chosen per run so that over the runs every lane uses every tap of the line.


Freeze and replay latency
-------------------------

Both loops count from cycle 0, the edge at which the errored or REPLAY flit is
in the elastic buffer's output register. A REPLAY flit's own trip through the
lanes, deskew and synchronizers (4 to 5 cycles, plus the deskew tap) is not
counted. The bench's ``long_link`` run measured 7 cycles for it at commit
55d426d.

.. list-table:: Freeze, bound 6 cycles to every gather
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - errored flit in the elastic output register, checked in this cycle
   * - 1
     - WAIT and ``frz_req[0]`` registered at the partition boundary
   * - 2
     - freeze register and ``hold_out`` set in ``tmx_freeze``; the token
       register loads the last valid token
   * - 3
     - no token; the schedule SRAMs read the last token's word
   * - 4
     - its schedule word registered in each partition and its nets in
       ``net_bus_q``
   * - 5
     - its gather written into the TX payload FIFO, the last one

The freeze takes 5 cycles against a bound of 6. A local cause or ``hold_in``
follows the same table from the edge at which it is registered (edge 1).
Since commit f0401ca each stage has an assertion beside its logic, so the
bound is checked edge by edge in every bench run:

* checker: a CRC or sequence error in DATA leaves the checker in WAIT or out
  of DATA at the next edge;
* framer: a REPLAY that starts a walk sets the resend cause at the next edge;
* partition: ``frz_req[0]`` loads at the same edge as the WAIT, training and
  resend states that it reports, and a gather is pushed only for a schedule
  word registered at the edge before;
* ``tmx_freeze``: any cause at an edge sets the freeze register at the next;
* sequencer: a set freeze register leaves the next edge without a token;
* top: after a ``frz_req`` registered at edge 1, no token loads at edge 3 and
  no schedule read is registered at edge 4.

With a fault put by hand into each stage in turn, the matching assertion fired
in ``errors_one`` or ``hold_echo``.

.. list-table:: Replay at the transmitter, bound 9 cycles to the first flit on the lanes
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - REPLAY(s) in the elastic output register
   * - 1
     - REPLAY decoded; ``hist_addr`` = s and ``hist_ce`` registered at the
       partition boundary; no new payload is taken; the resend cause is
       registered
   * - 2
     - the history SRAM reads word s (218 ps access, typical-only model)
   * - 3
     - read data registered in the partition
   * - 4
     - flit s in the TX lane registers, then one flit per cycle

The replay takes 4 cycles against a bound of 9. The SRAM read pipeline cannot
stall, so when the port's own REPLAY flit takes the lane at edge 4 (its
request registered at edge 3), flit s would be lost (finding P1). The walk
then rewinds instead:

.. list-table:: Replay with the port's own REPLAY flit at edge 4
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 4
     - the port's own REPLAY flit in the TX lane registers; flit s and the
       reads behind it are dropped; ``hist_addr`` = s registered again
   * - 5
     - the history SRAM reads word s
   * - 6
     - read data registered in the partition
   * - 7
     - flit s in the TX lane registers, then one flit per cycle

The first flit then leaves at edge 7, inside the bound with 2 cycles to spare.
A second own REPLAY request at edge 7, which needs errors on both receive
paths while the port resends, would rewind the walk once more and hold flit s
back to edge 10. Since commit d8100e0 a request that meets the first flit of a
rewound walk waits one cycle instead. Flit s leaves at edge 7, the REPLAY flit
follows at edge 8 and rewinds the walk to s+1, and the walk is held open for
that cycle so that no new DATA takes the slot. The first replayed flit
therefore leaves at edge 7 at worst and at edge 4 in the normal case.

The bound is checked by an RTL assertion in the framer, counted from the
decode, and a second assertion checks that no new request meets a waiting
one. The bench's ``long_link`` run measured 4 cycles at commit 55d426d. A
directed test of the framer alone, outside the project's bench, with the
partner's REPLAY at edge 1 and the port's own requests in up to three of
cycles 0 to 13 (1,252 cases), failed the assertion in 36 cases before the
change and passed all after it, with the first flit at edge 4 in 1,020 cases
and at edge 7 in 232. Since commit 15390fb the bench's ``long_link`` run
sends two own REPLAY requests three cycles apart during a resend, at six
offsets, which reaches the waiting request. It checks that the resend starts
after 4 or 7 cycles, that the counts are as expected and that no flit is
lost.

A rewind that hits a flit of the walk after the first, and the walk rewound by
a waiting request, leave two IDLE flits on the lanes. The partner takes the
first as a sequence error and sends one extra REPLAY. Nothing is lost, and we
make no fix (Babusar-TMX design review, case A5). The same ``long_link`` cases
produce these gaps and find every flit delivered.

A receiver that waits repeats its REPLAY every 128 cycles. The timer must
exceed the round trip from the error to the first replayed flit, and that
includes the REPLAY flit's own trip (finding M3): 2 edges to the REPLAY flit
on the lanes, at most L = 24 to the partner's checker, 9 to the partner's
first replayed flit and at most 24 back, 59 cycles in all. In the same way
the 64-cycle restart guard, during which a port that enters TRAIN ignores
every flit it receives, must exceed twice the one-way latency, 48 cycles
(findings M1 and M2).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 22 14 17 32

   * - Clock
     - Source
     - Period
     - Insertion target
     - Domain
   * - core_clk
     - chip PLL, top north pin
     - 888 ps
     - 595 ps, top pin to partition flops
     - top logic, SRAMs, partition core side, TX lanes
   * - rx_clk0 to rx_clk3
     - SerDes, partition south pin
     - 888 ps, any phase
     - 350 ps
     - deskew, elastic buffer write side
   * - hclk
     - fabric, top north pin
     - 2.5 ns
     - 350 ps
     - ``tmx_ahb``
   * - scan_clk
     - tester, top north pin
     - 10 ns
     - none
     - every register, shift mode only

Setup uncertainty is 3% of the period (27 ps at 888 ps) and hold uncertainty
10 ps. In shift mode one scan_clk runs through every tree: the core_clk and
hclk trees from their muxes at the top pins, and each partition's rx tree
from its own mux behind its scan_clk pin. The port budgets of shift mode
count from the mean over all of these registers, so they must shift
together. An hclk tree at 350 ps shifted 250 ps ahead of core_clk's, and the
register bridge, the AHB outputs and ``net_bus`` then missed hold by up to
309 ps (run record Top clock tree, routing, ECO and GDS, run 6). The top's
clock-tree step therefore puts delay cells on scan_clk's own branches, in
front of the hclk mux's scan input and in front of each partition's scan_clk
pin, until the hclk registers and the rx registers reach the partitions'
core_clk registers in shift mode, and its ECO does so again on the routed
tree. These cells carry no functional clock, so hclk keeps its 350 ps
in functional mode. The rx registers' latency behind the scan_clk pin is
measured in the partition's views step (293.5 ps at SS), because its timing
views are functional.

Of the 595 ps on core_clk we give the partition's own tree about
250 ps from its pin to its flops and the top about 345 ps from its pin to the
partition pins (estimate). The top's own core_clk sinks are balanced to the
same 595 ps. rx_clk enters the partition 2 um from the top pin, so the
partition's rx_clk tree may take the whole 350 ps.

The partition's trees in release 1.2 reach its registers from its pins at a
mean of 228.4 to 231.6 ps on core_clk and 351.4 ps on rx_clk at the slow
corner, timed flat at the top, where each copy's core_clk tree spans 28.6 ps
and its rx_clk tree 9.6 ps (run record Release 1.2).

The rx tree alone comes to about 200 ps, so six delay buffers stand ahead of
the partition's rx clock mux to bring it to its 350 ps target.

Skew targets, offsets excluded, are 80 ps within each partition domain and
100 ps for core_clk across the hierarchy, between any two sinks of the top and
the four partitions.

Each insertion target is met within 15 ps on the domain's mean at the slow
corner. The chip balances its own clock network to these targets, so an
error in the block's insertion shifts every register of the block against the
chip's registers on the paths through the block's ports. To the chip it acts
as an unplanned offset of the whole block, and we hold it to the tolerance
within which every planned offset must be achieved (section Scheduled
offsets). The rx clocks come with their lanes from the SerDes, and an error
in their insertion moves the lanes' capture window against the data by the
same amount, so the same tolerance applies.

Scheduled offsets
~~~~~~~~~~~~~~~~~

Two offsets take time from short paths and give it to the two loops named as
risks, the replay read and the freeze stage. Each is held within 100 ps of
balanced latency and must be achieved within 15 ps of its target. Port
registers, ``hold_out`` included, stay at balanced latency because the pin
budgets count from the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 18 12 36 22 12

   * - Sinks
     - Target
     - Reason
     - Hold cost at FF
     - Achieved
   * - clock pins of the eight SRAMs
     - 60 ps early
     - The read data leaves 218 ps after the clock, plus 10% for the
       typical-only view, and crosses the channel into a partition on the
       replay and schedule paths. The address side is one register and a
       short wire.
     - none at the SRAM inputs, where early capture eases the 50 ps hold
     - -49.4 to -59.3 ps, passes
   * - the freeze register in ``tmx_freeze``
     - 60 ps late
     - Its inputs come from all four partitions and route around the
       keep-out. Its output goes to the sequencer beside it.
     - about 60 ps more on its scan neighbour and on ``hold_in_q`` to it
     - +61.9 ps, passes

The achieved offsets come from the flat clock check on the sign-off's
netlists and parasitics of the partition and the ECO's top of release 1.3
(run record Release 1.3), at the slow corner, each against the
mean of every core_clk register of the hierarchy. The top's flow tunes them
against the partitions' registers, whose mean stands for that of the
hierarchy.


Modes and resets
----------------

There are two timed modes, ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``test_mode`` = 1, ``scan_en`` = 1). Clock muxes (``tmx_clock_mux``)
sit at each root: core_clk and hclk at the top pins, rx_clk in each partition
at its pin. In shift mode every register runs on scan_clk. Capture with
``test_mode`` = 1 and ``scan_en`` = 0 also runs on scan_clk and is not timed as
a mode of its own. The bench's ``rx_reset`` run ends in that state, with
scan_clk at 10 ns and the rx_clk pins parked high, and the links must train and
carry tokens on scan_clk alone. Clock gates on each port's datapath are ``tmx_clock_gate``
with the test enable on ``scan_en``.

Chains never mix functional domains, so no lockup latch is needed. The
partition has six chains (four core_clk, two rx_clk) and the top three of its
own (two core_clk, one hclk), 27 at the top pins in all. The partition's
chains are stitched after its global placement and keep each clock gate's
flops together. A first order by location alone cut the gated groups apart
and cost hold buffers on the scan inputs (run record Partition routed, first
sign-off). The signed-off partition has these chains:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chain
     - Domain
     - Flops
   * - 0, 1, 2
     - core_clk
     - 1,498 each
   * - 3
     - core_clk
     - 1,499
   * - 4
     - rx_clk
     - 1,375
   * - 5
     - rx_clk
     - 1,376

The scan shift check traces and shifts all six on the signed-off netlist. The
top's own flops become scan flops after its floorplan, except the two stages
of the core reset synchronizer, which have an asynchronous reset and are
bypassed in test mode. They are stitched by location after global placement:
chains 24 and 25 hold the west and east halves of the top's core_clk flops,
498 each, and chain 26 the 106 hclk flops. No chain ends on a synchronizer's
first stage. In shift mode the top's ECO repairs hold in a session of its own
before the functional one.

Each domain has its own reset. ``core_rst_n`` and ``rx_rst_n*`` pass through
``tmx_reset_sync`` at their roots (the top for core_clk, the partition pin for
rx_clk), and ``ahb_hresetn`` is used as it arrives. Scan flops have no
asynchronous reset, so every other register resets synchronously. What each
reset does alone is given in the interface document, section Resets.


Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is wire-bound by its two crossbars, so it starts at 54%
utilization. For a cell area A, scan flops included, the core is
W = sqrt(1.5 A / 0.54) wide and H = W / 1.5 tall. Both edges are then snapped
to the grids on which every copy lands its pins and rows on the top's tracks
(0.432 um across, 2.16 um up). The height takes the grid step nearest H, which
keeps the outline nearest 1.5:1, and the width the step below or above
A / (0.54 H) whose utilization comes nearer 54%. A margin of 0.864 um at the
sides and 1.08 um at the top and bottom lies between core and die. The
floorplan generator applies this rule to the synthesized netlist, so the
outline follows the netlist.

The first plan estimated 26,000 cells of 3,650 um2, which gave a core of
about 101 x 67 um. The synthesized partition is smaller in count but larger in
area, because flops make up 43% of its cells and are larger than the estimate
allowed for. We correct the planned size to the measured one. The outline was
sized at commit ad81509 from the depth-12 synthesis (run record Partition
placement at deskew depth 12):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First plan (estimate)
     - Synthesis at D = 12
   * - cells
     - 26,000
     - 20,378
   * - registers
     -
     - 8,742
   * - cell area before scan
     -
     - 3,830 um2
   * - cell area with scan flops
     - 3,650 um2
     - 4,467 um2
   * - core
     - about 101 x 67 um
     - 112.752 x 73.44 um (8,280 um2)
   * - die
     -
     - 114.48 x 75.60 um
   * - utilization
     - 54%
     - 53.95%

The framer's waiting request (commit d8100e0) added 51 cells. The floorplan
input now holds 20,429 cells and 4,475 um2 with scan flops, 54.0% of the same
core, and the outline is unchanged (commit 8cc5fbc). Every figure below that
depends on the outline uses 114.48 x 75.60 um.

We therefore take 20,429 cells and 4,475 um2 as the partition's planned size
at the freeze, in place of the first plan's 26,000 cells and 3,650 um2. The
deskew depth is at its largest accepted value (12), and nothing was added to
reach the estimate. After the freeze the receive payload buffer grew from 16
to 34 entries (section Receive payload buffer), which brought the partition to
22,834 cells and 5,229 um2 with scan flops, 63.15% of the freeze-time core.
The outline was then sized again by the same rule. W = 120.52 um and
H = 80.35 um give a core of 120.96 x 79.92 um (9,667 um2, 54.09%) and a die of
122.688 x 82.08 um (10,070 um2), on which both levels were laid out again.
Every figure below that depends on the outline uses it.

Both levels were routed on the outlines at 54%, which are goals of the
locked limits. The figures are those of release 1.2 (run record Release
1.2).

.. list-table:: Outlines as routed
   :header-rows: 1
   :widths: 14 10 14 14 16 32

   * - Level
     - Box
     - Width (um)
     - Height (um)
     - Area (um2)
     - Source
   * - tmx_port
     - die
     - 122.688
     - 82.08
     - 10,070.23
     - release 1.2
   * - tmx_port
     - core
     - 120.96
     - 79.92
     - 9,667.12
     - same
   * - tmx_top
     - die
     - 637.848
     - 182.25
     - 116,247.80
     - release 1.2
   * - tmx_top
     - core
     - 637.848
     - 179.01
     - 114,181.17
     - same, rows from y = 2.16 to 181.17 um

In release 1.2 the partition holds 28,043 placed cells of 5,745.9 um2,
59.4% of its core, against 22,834 cells after synthesis, and it starts at
54.09%. On the freeze-time outline the same netlist started at 63.15% and
routed at 68.8% (release 1.1). The top's core starts at the
partitions' south edge, because the strip below carries only lane wires, and
its rows stop four rows short of the north edge. The floorplan geometry at
commit f542b73 ran the core to the die's north edge (173.61 um tall).

Partition pins
~~~~~~~~~~~~~~

The TX path runs north to south, from the ``net_bus`` and ``sched_*`` pins to
``lane_tx``, and the RX path south to north, from ``lane_rx`` to ``net_out``.
The spans below are in partition coordinates and come from the pin
constraints generated for the 122.688 x 82.08 um outline.

* South edge: ``lane_tx`` on the west half (x 0.5 to 60.3), ``rx_clk`` and
  ``rx_rst_n`` in the middle (60.6 to 62.1) and ``lane_rx`` on the east half
  (62.3 to 122.2).
* North edge, west 38 um: ``sched_*`` under the schedule SRAM (0.5 to 18.7)
  and ``hist_*`` under the history SRAM (19.2 to 38.0).
* North edge, x 44.845 to 70.845: no pins on any copy. This is the shadow of
  the keep-out on partition 2, widened by 3 um on each side (derived below).
  The partition is hardened once, so every copy keeps it free.
* North edge, east of the shadow: ``net_bus`` (71.3 to 102.0), then the clock,
  reset, ``cfg_*``, ``sts_*``, ``frz_req`` and scan pins (102.5 to 110.1), then
  ``net_out`` and its valid (110.6 to 122.2).
* East and west edges: no pins.

Pins on the north and south edges stand on the vertical layers M3 (pitch
0.036 um) and M5 (pitch 0.048 um).

.. list-table::
   :header-rows: 1
   :widths: 20 14 9 9 9 39

   * - Edge span
     - Length
     - Pins
     - M3 tracks
     - M5 tracks
     - Fit
   * - south, all
     - 122.688 um
     - 258
     - 3,408
     - 2,556
     - M5 alone at every fourth track gives 639 places (40% used)
   * - north, x 0 to 19
     - 19 um
     - 121
     - 527
     - 395
     - M5 alone at every second track gives 197 places (61% used)
   * - north, x 19 to 38
     - 19 um
     - 266
     - 527
     - 395
     - M3 and M5 each at every second track give 460 places (58% used)
   * - north, x 38 to 70.8
     - 32.8 um
     - 0
     -
     -
     - keep-out shadow from 44.8, and 6.8 um west of it
   * - north, x 70.8 to 122.688
     - 51.8 um
     - 416
     - 1,439
     - 1,080
     - M3 and M5 each at every second track give 1,259 places (33% used)

The counts come from the port list: 258 on the south edge (128 + 128 + 2),
121 for ``sched_word`` and ``sched_valid``, 266 for ``hist_*``
(8 + 1 + 1 + 128 + 128), and 416 for the rest (``net_bus`` 256, ``net_out``
and its valid 97, ``sts_*`` 36, ``cfg_*`` 8, ``frz_req`` 2, ``core_clk`` and
``core_rst_n`` 2, scan and test 15), 1,061 in all. Every span fits with pins
no closer than every second track.

No pins stand on the east and west edges at either level, so the horizontal
layers M4 (0.048 um) and M6 (0.064 um) carry none. At the top the south edge
repeats each partition's 258 lane pins directly under it, on the layer of the
partition pin, so each wire is a straight drop. The north edge carries the
other 806 pins (``net_bus`` 256, ``net_out`` and its valid 388, ``net_slot``
and its valid 9, AHB 90, scan and test 57, ``hold_*`` 2, clocks and resets
4). Its 615.2 um hold 12,817 M5 tracks, so M5 alone at every fourth track
gives 3,204 places (25% used). ``net_bus`` enters over the middle 56 um of the
die, because it fans out to all four partitions, and there 256 pins take 44%
of M5 at every second track. The top's north pins stand on M5 and M7, placed
after the power grid so that none lands on an M7 strap (run record Top
placement, first runs, run 3). The count of 1,061 partition pins (north 803,
south 258) is that of the placed partition.

Top outline
~~~~~~~~~~~

The SRAM's height sets the top's. From south to north the top holds a margin
of 2.16 um (2 um on the row grid) for the lane pins' wires, 82.08 um of
partition, an 11.976 um channel, 84 um of SRAM row and about 2 um above,
which is 182.25 um, 675 rows. The channel is 12 um less the step that
puts the SRAM pins on M4 tracks. The 3.5:1 ratio makes the die 637.848 um
wide (116,248 um2), half a site short of 3.5 times the height. The
floorplan generator derives these figures from the partition's outline and
the SRAM's size. The freeze-time partition gave 615.222 x 175.77 um (run
record Top placement on the partition's 114.48 x 75.60 um outline).

The four partitions form a row on the south edge. Their pitch is the
partition width plus 12 um, rounded down to the 0.432 um grid, 134.352 um, so
the gaps are 11.664 um. The row is 3 x 134.352 + 122.688 = 525.744 um wide and
centered, so the partitions start at x = 56.16, 190.512, 324.864 and
459.216 um, at y = 2.16 um.

``fakeram_256x128`` is 16.72 x 84 um with its pins on M4 along its west edge
(read data at the south end, then write data, then address, enables and clock
at the north end) and obstructions on M1 to M4 only. M4 is horizontal, so the
macro is placed R0, MY, MX or R180 and never turned by 90 degrees. Each
partition's pair stands back to back directly north of its ``sched_*`` and
``hist_*`` pins, at the same offset in all four, centered on the west 38 um
(2.268 um in from the partition's west edge). The schedule SRAM is placed MX
with its pins on the west, the history SRAM R180 with its pins on the east.
Both flips bring address, enables and clock to the south end, nearest the
partition. Their wires drop over the macros on M5 and above and through the
channel to the partition pins. The SRAM row runs from y = 96.216 to
180.216 um.

The top's own logic fills the SRAM row between the pairs and the two side
margins: the ``net_bus`` and ``net_out`` pin registers near the north pins,
``tmx_ahb`` at the north edge, and ``tmx_sequencer`` and ``tmx_freeze`` in the
channel near the row's center. The first plan estimated 17,000 cells (about
2,400 um2) for it. Synthesis of the top with the partition as a black box
gave 3,756 cells, 1,104 of them registers (run record Top placement, first
runs), and 3,762 at commit f542b73. The estimate had counted far more top logic than the RTL holds, which
is the sequencer, the freeze stage, the bridge, the register file and the pin
registers. After placement at commit f542b73 the top held 14,139 standard cells of
1,492 um2 (estimate with ideal clocks), most of them port buffers and the
buffer trees of the 256 ``net_bus`` wires. The outline is set by the SRAMs
and the partitions, not by cells, so the smaller count changes nothing in it.
With the 34-entry receive payload buffer and the answer word of release 1.5
the whole block comes to 4 x 22,834 + 3,767 = 95,103 cells after synthesis
and 125,234 placed cells,
where the first estimate was about 121,000 placed cells (section Targets
gives which count is which).

Keep-out
~~~~~~~~

The 20 x 20 um keep-out for the chip's thermal and process monitor is
centered at 60% of the width, x = 382.709 um, so it covers x = 372.709 to
392.709 um. It runs from the partitions' north edge (y = 84.24 um) through the
channel and 8 um into the SRAM row (y = 104.24 um), where no SRAM stands. The
nearest SRAMs are the history SRAM of partition 2, whose east edge is at
x = 360.572 um, and the schedule SRAM of partition 3 at x = 461.484 um. The
keep-out is a placement blockage and an obstruction on M1 to M7.

It shadows the north edge of partition 2 (x = 324.864 to 447.552 um) at local
x = 47.845 to 67.845 um, and with 3 um on each side the pin-free span is
44.845 to 70.845 um. Partition 2 starts at about Wt / 2 + g / 2 for a top
width Wt and a gap g, so the shadow's center lies near local x = 0.1 Wt - g / 2
whatever the partition's width. It stays clear of the west 38 um while
Wt ≥ 510 + 5 g, which is 568.3 um for g = 11.664 um. The top is 637.8 um wide,
which leaves 6.8 um. Wt follows the partition's height, and the rule holds for
partitions at least about 62 um tall. Should a later synthesis give a shorter
partition, the top is kept at 570 um wide and the spare height goes to the
margin above the SRAM row.

Power grid
~~~~~~~~~~

The partition's grid has M1 and M2 rails along the rows, M5 straps running
north to south and M6 straps running east to west, both at a 5.4 um pitch.
The M6 straps are 0.576 um wide, twice what the partition's own drop needs,
because at the top its current runs sideways along them to the M7 straps
that carry drop points (run record Partition routed, third sign-off).
The M6 straps are its supply pins, and the top lands on them from M7.

The top's grid ends at M7, because the chip owns the layers above. It has the
same rails and M5 and M6 straps in its own logic and over the SRAMs, whose M4
rails connect up through M5. The M7 straps run north to south over the whole
height, 0.544 um wide, centered at x = 5 + 10k um for VDD and 10 + 10k um for
VSS, and carry the top's supply pins. We assume the chip grid's drop points every 40 um in
each direction, at places that land each on a strap of its own net. The IR
analysis feeds VDD at (25 + 40i, 20 + 40j) um and VSS at (40 + 40i, 40 + 40j)
um, with 5 mW for each SRAM. The keep-out is an obstruction on every layer of
the top, so the chip grid's VDD point at (385, 100) um cannot land there. We
take it at the nearest VDD strap clear of the keep-out, (395, 100) um, and the
integration notes ask this of the chip grid. On the freeze-time die it was the
VSS point at (360, 80) um that fell in the keep-out. The strap centers and the
sign-off's list of points come from the floorplan geometry, 80 VDD and 60 VSS
points on the current die (VDD has a fifth row at y = 180 um). A check after
each floorplan finds all 140 on an M7 strap of their own net in the DEF, and
no supply shape on the lane layers in the strip under the partitions. The early sign-off fails when the list and
the geometry differ.

Over the partitions the top has M7 alone, and each partition's current
spreads along its own M6 straps to the M7 straps that carry a drop point. Each
M7 strap over a partition therefore has three more straps of its net on
either side, 0.64 um apart, joined to every partition pin that they cross.
M7 carries no signal over the partitions, so these bundles cost no tracks.

The static IR limit of 3% per rail is shared between the levels because their
drops add, 1% in each partition and 2% at the top. In release 1.2 the
partition's sign-off finds a static drop of 0.46% on VDD and 0.57% on VSS.
The top's whole sign-off, which counts the partitions' current through their
own grids, finds 1.54% on VDD and 1.84% on VSS, the worst beside the keep-out
and at the history SRAM of partition 2 (run record Release 1.2).


Partition layout settings
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's layout settings follow from its outline, its cell density
and the top's grid, and were worked out again for the 120.96 x 79.92 um core.

* Power grid. The cells draw the same current per unit of core area as on
  the freeze-time outline, because both start at 54%. The M5 straps (0.12 um)
  and the M1 and M2 rails therefore keep the partition's own drop near 0.5%,
  half of its 1% share. The M6 straps carry the partition's current sideways
  to the M7 straps at the top that hold a drop point. Drop points stand every
  40 um, so no point of a partition is more than 20 um from such a strap
  whatever the outline, and the M6 straps stay 0.576 um wide. The 5.4 um pitch
  is 20 rows, so every strap lies on the same rows in each copy. On the new
  core this gives 15 M6 straps of each net.
* Placement density. The placer spreads the cells to a target density of
  0.62, the 54% start plus room for what the tree, the repairs and the hold
  buffers add. On the new outline they add 5.3 points (59.4% in the routed
  layout), and a target below that would pack the crossbars' wires.
* Clock tree. Leaf clusters of at most 24 sinks within 30 um keep a BUFx4f
  leaf's load within the slew limit. They depend on the register density,
  which the 54% start keeps as before. The skew bound of 40 ps leaves half of
  the 80 ps domain target to routing. Delay buffers ahead of the rx clock
  mux are added until the placement estimate of the rx tree reaches 350 ps,
  because the routed tree comes out about 15 ps faster than that estimate.
  On the new outline six buffers give 351.4 ps routed. Stopping the
  estimate at 340 ps gave five buffers and 327.8 ps, outside the tolerance.
* Routing. Signals use M2 to M6, with clocks from M4 up. The global route
  of the new outline uses 29% of the tracks and ends with no overflow, so no
  layer needs an adjustment beyond the stock one.

Port budgets of the partition
-----------------------------

The partition's budgets come from the top's paths to and from its pins. They
count from the mean clock arrival at the registers, like the top's own. The
figures use 50 ps clock to output and 30 ps setup for a flop, 218 ps access
and 50 ps setup for the SRAM with 10% added for its typical-only view, and
about 0.9 ps/um for a repeated wire on M5 and M6 at the slow corner. The
partition keeps the period less 27 ps of uncertainty and the top's share.

The top placements met every path across the partition's edge at the slow
corner with ideal clocks. On the outline at 54% the top is 22.6 um wider and
the far ``net_bus`` wires longer, so the ``net_bus`` pins stand midway
between the outer partitions' ``net_bus`` pins, which leaves up to about
340 um of wire to the far partition (run record Top on the partition of
122.688 x 82.08 um). The partition meets its side of every budget at its
sign-off (setup +35.1 ps). Timed flat on the top's routed layout with the
partition behind each copy, every functional path meets setup at SS with at
least +21.3 ps and hold at FF with at least +11.2 ps (the ECO's top of
release 1.3, run record Release 1.3). The constraint file of the partition holds the figures below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 42 13 15

   * - Ports
     - Dir
     - Top's path
     - Budget
     - Left to the partition
   * - ``net_bus``
     - in
     - ``net_bus_q`` beside the north pins (50), up to 340 um of wire to the
       far partition (306), margin 44
     - 400 ps
     - 461 ps
   * - ``sched_word``, ``hist_rdata``
     - in
     - SRAM access with 10% (240), read-data pins up to 84 um up the macro plus
       the 12 um channel (86); the early SRAM clock counts only in the
       earliest arrival
     - 330 ps, earliest 130 ps
     - 531 ps
   * - ``sched_valid``, ``cfg_*``, ``core_rst_n``
     - in
     - top register near the row's center, up to about 250 um away
     - 400 ps
     - 461 ps
   * - ``hist_addr``, ``hist_ce``, ``hist_we``, ``hist_wdata``
     - out
     - wire to the SRAM pins, at most 57 um (51), SRAM setup with 10% (55),
       early SRAM clock (60)
     - 200 ps
     - 661 ps
   * - ``net_out``, ``net_out_valid``
     - out
     - about 200 um to the top's pin registers at the north edge (180),
       setup (30)
     - 400 ps
     - 461 ps
   * - ``frz_req``, ``sts_*``
     - out
     - up to about 240 um around the keep-out (216), OR of 11 causes (40),
       setup (30), less the freeze register's 60 ps late offset
     - 400 ps
     - 461 ps
   * - ``lane_rx``, ``lane_tx``
     - in, out
     - 2 um from the top's pins, so the top's 355 ps passes unchanged
     - 355 ps
     - 506 ps
   * - ``rx_rst_n``
     - in
     - asynchronous, synchronized in the partition
     - one period
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - shift mode, as at the top (40% of the scan period)
     - 4 ns
     - 5.7 ns
   * - ``scan_in``
     - in
     - functional mode, where the chains idle but SI is still timed: 250 ps
       outside the top, and up to 140 ps of wire from the north pin down to
       the partition
     - 400 ps
     - 461 ps

Every partition output comes straight from a register, so the outputs need
far less than what is left. The SRAM's 50 ps input hold is covered by its
early clock, so we expect no hold buffers on ``hist_*``.

At 832 ps the partition keeps 807 ps less the top's share, 54 ps less than
at 888 ps, and the top's share is the same wire in picoseconds. The inputs
from top registers keep the top's share as measured on release 1.3's top,
with the registers' clock to output of about 100 ps at SS rather than the
50 ps estimated above: ``net_bus`` took 392 ps and ``sched_valid`` 396 ps
from the mean arrival, so both stay at 400 ps. The outputs into top
registers take far less than 380 ps, and the functional scan inputs are
idle, so those budgets give the partition the time back. The SRAM, lane,
shift-mode and history-output budgets are physical or the requirements',
and they stay.

.. list-table:: Partition budgets of the 1.2 GHz grade
   :header-rows: 1
   :widths: 30 14 30 26

   * - Ports
     - Budget
     - Top's path and margin
     - Left to the partition
   * - ``net_bus``
     - 400 ps
     - 392 ps measured on release 1.3's top, to the far partition
     - 407 ps
   * - ``sched_valid``, ``cfg_*``, ``core_rst_n``
     - 400 ps
     - 396 ps measured for ``sched_valid``
     - 407 ps
   * - ``net_out``, ``frz_req``, ``sts_*``, ``scan_out`` (func)
     - 380 ps
     - at most about 230 ps of wire, gate and setup (above)
     - 427 ps
   * - ``scan_in`` (func)
     - 300 ps
     - 140 ps of wire from the north pin, 150 ps outside the top (250 at
       888 ps), since the chains idle in this mode
     - 507 ps
   * - ``sched_word``, ``hist_rdata``
     - 330 ps, earliest 130 ps
     - unchanged
     - 477 ps
   * - ``hist_*`` outputs
     - 200 ps
     - unchanged
     - 607 ps
   * - ``lane_rx``, ``lane_tx``
     - 355 ps
     - the requirement's
     - 452 ps
   * - every port, shift mode
     - 4 ns
     - the requirement's
     - 5.7 ns


Targets
-------

Timing is signed off at SS, 0.63 V, 100 C with OCV, and hold also at FF. The
figures come from the whole sign-off of the partition and of the ECO's top
in release 1.5 and from the project's own checks on the sign-off's netlists
and parasitics of the same layouts (run record Release 1.5). The top
``tmx_top``, from which the ECO's top is made, gives the same figures
within 3 ps. The flat figures hold the partition's signed-off netlist and
parasitics behind each copy.

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - Target
     - Limit
     - tmx_port, signed off
     - tmx_top_eco1, which ships
   * - clock
     - 1.125 GHz (888 ps), both modes closed
     - setup +35.1 ps (func, SS), hold +9.6 ps (worst of both modes, shift
       at FF)
     - setup +22.0 ps (func, SS) and shift-mode hold +11.9 ps (FF) at
       sign-off; the rx ports count from the bare clock edge there and are
       timed from the partitions' registers by ``make eco1-check-rx``
       (passes). Flat: setup +21.5 ps, hold +8.5 ps (func, FF) and
       +11.2 ps (shift)
   * - SLVT cells
     - at most 28% of cells, per level
     - 0.40%
     - 11.18%
   * - hold buffers
     - under 8% of standard-cell area, per level
     - 2.96% (2,010 buffers, 170.0 um2)
     - 4.26% (1,020 buffers, 67.2 of 1,578.3 um2)
   * - partition starting utilization
     - 54%
     - 54.09% (section Partition outline)
     -
   * - top channels
     - at most 12 um
     -
     - gaps 11.664 um, channel 11.976 um
   * - insertion delay
     - core_clk 595 ps top pin to partition flops, rx_clk 350 ps, hclk 350 ps,
       each within 15 ps
     - own trees from the partition pins: core_clk mean 228.5 to 231.6 ps,
       rx_clk mean 351.4 ps
     - core_clk mean 593.3 ps over the hierarchy; rx_clk 351.4 ps; hclk
       348.0 ps
   * - skew, offsets excluded
     - 80 ps per partition domain, 100 ps core_clk across the hierarchy
     - core_clk 28.6 ps and rx_clk 9.6 ps in each copy, flat
     - core_clk 50.9 ps across the hierarchy
   * - scheduled offsets
     - as listed, each within 15 ps of its target
     - none in the partition
     - all pass: SRAM pins -49.5 to -70.7 ps, freeze register +64.3 ps
   * - static IR drop
     - 1% in the partition, 2% at the top
     - 0.46% (VDD), 0.57% (VSS)
     - 1.52% (VDD), 1.84% (VSS, at the history SRAM of partition 2)
   * - throughput
     - 108 Gb/s on the lowest port, from the workload run
     - 108.11 Gb/s (``workload``, recorded at sign-off) at the bench's 888 ps
       clock, which is 108.0 Gb/s at 888.9 ps (1.125 GHz)
     - same bench run
   * - freeze and replay
     - 6 and 9 cycles
     - freeze 5, asserted stage by stage; replay 4 in ``long_link``, 7 at
       worst with the own REPLAY cases of ``long_link``; all bench runs pass
     - the same RTL; all bench runs pass at the top

Cell counts come in three kinds. The sign-off's ``size`` check and its
``all_levels_cells`` figure count each level's cells after synthesis, buffers
and ties aside, the partition four times: 4 x 22,826 + 3,762 = 95,066. The
synthesis reports count the buffers and ties too (22,834 and 3,767). The
placed counts add the clock trees, the repair and hold buffers and the port
buffers of each layout: 28,043 in the partition and 13,062 at the top, so
125,234 placed cells over the block, where the first plan expected about
121,000 (release 1.5). The ECO's patched top synthesizes to 3,779 cells
(3,774 without buffers and ties, so 95,078 over the block), and its layout
holds 13,058 placed cells, since it adds 35 cells and removes 24 gates and
15 repair buffers. The first plan's 26,000 cells for the partition and 17,000 for the
top's own logic are corrected in sections Partition outline and Top outline:
the partition's flops are larger than the estimate allowed for, and the top's
own logic is control around its SRAMs.

The clock check holds each domain's mean insertion within 15 ps of its
target (section Clocks).


RTL freeze
----------

The RTL is frozen at commit 173a326, the last change to ``rtl/``. The
partition was signed off on it, and both levels pass their function checks
on it with the bench of commit 15390fb:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - Mutants caught
     - Control mutants caught
     - Coverage
   * - tmx_port
     - 26 of 30
     - 17 of 20
     - lines 434 of 436, branches 174 of 175
   * - tmx_top
     - 26 of 30
     - 18 of 20
     - lines 745 of 747, branches 298 of 299

The partition's figures come from its sign-off run and the top's from its
function checks as ``make ci`` runs them. At both levels the uncovered lines
are ``tmx_checker.sv`` 304 and 305, the carry into the upper byte of the
REPLAY counter, which no run reaches because it needs 256 counted REPLAY
flits on one port.

From now on a change to the RTL needs a reason from a run record, a review or
a failing test, and its commit names that reason. The bench, the flows and
the documents can change without such a reason.

One change has followed the freeze. The top's gate simulation failed at the
first edge from every random start, because the partition's assertions were
disabled only by a registered copy of the reset, which starts random too.
Commit 71e677d gives each module with assertions a simulation flag that is
set once its reset has been seen asserted. Synthesis drops it with the
assertions, and the partition's netlist is unchanged at 20,427 cells.

Two more changes followed, each with a failing run as its reason:

* Commit 9680e9d gives the receive payload buffer 34 entries instead of 16.
  The two-block bench (``make bench-pair``) overflowed the 16 entries at
  both link latencies it runs, with the partner 27 tokens ahead after three
  errors at L = 24 (review finding P4, section Receive payload buffer). The
  partition grew to 22,834 cells.
* Commit 7c7d46e adds an RTL assertion that a measured deskew tap never
  passes the line's last word. The same check in the bench failed the
  sign-off's design check, which refuses a bench that reaches inside the
  design. Synthesis drops it.

The frozen RTL in ``rtl/`` is that of commit 7c7d46e, and release 1.2 was
built and signed off on it.

Functional ECO 1 follows release 1.2. Its reason is a failing run: the
two-block bench with ``queue_limit`` left at its reset value of 34 overflows
the partner's receive payload buffer, with 35 entries against 34, at both
link latencies that it runs (``make eco1-hazard``, run record Functional
ECO 1). The specification supports at most 29. ECO 1 sets the reset value to
29 on every port and changes nothing else. The change is a patch in ``eco/``,
which make applies to a copy of ``rtl/`` and ``tb/`` in the ECO's build
folder, so ``rtl/`` keeps the reset value of 34 and make builds the routed
top ``tmx_top`` from it. The ECO's top, ``tmx_top_eco1``, is made from that
routed top by a scripted stage (``flow/tmx_top_eco1``). On release 1.5's top
it adds 35 cells (29 of the new cones and 6 buffers that drive routed nets
read far from their drivers), removes 39 (24 gates and 15 of the layout's
repair buffers inside the old cones) and routes 121 nets again, with every
other cell, wire and the clock tree as in ``tmx_top``. It has a sign-off configuration of its own with the top's
limits, and it is the top that ships from release 1.3 on.


Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade is release 1.3's block with core_clk and rx_clk at 832 ps,
built beside the 1.125 GHz grade. Its configurations are ``tmx_port_1200``
and ``tmx_top_1200``, with design files, constraints, settings and build
folders of their own (``make GRADE=1200`` runs any layout or check target on
them, and ``make signoff-1200`` builds and signs off both levels). The top's
design file names ECO 1's patched copy of the RTL and bench. Modules,
instances, clocks and ports keep the released names, and each level keeps
release 1.3's die, pins and pin order, which the sign-off's frozen table
holds against the released layouts.

Starting point
~~~~~~~~~~~~~~

``make baseline-1200`` times release 1.3's partition and ECO top at 832 ps
and 25 ps of setup uncertainty, on their sign-off netlists and parasitics,
with the released constraints otherwise unchanged (run record Speed grade
1.2 GHz, baseline). At 888 ps the same run gives the released flat figures,
+21.3 ps setup and +11.2 ps hold. Setup is at SS, hold at SS and FF; times
are in ps and each row gives the worst path of its class. Hold passes in
every class at both corners and in both modes, at least +10.0 ps at FF, so
the table shows setup.

.. list-table:: Partition at 832 ps, functional mode, per copy
   :header-rows: 1
   :widths: 20 10 8 40 22

   * - Class
     - Setup
     - Failing
     - Worst path
     - Fix
   * - deskew and elastic write (rx_clk)
     - +139.5
     - 0
     - rx reset synchronizer to ``u_deskew.flit``, 11 cells
     - none needed
   * - elastic read
     - +92.9
     - 0
     - ``read_bin`` to ``read_flit``, 10 cells
     - none needed
   * - checker CRC
     - +0.5
     - 0
     - ``u_elastic.read_flit`` to ``u_checker.tries``, 19 cells, 752 ps of
       cells and 3 of wire
     - repair at 832 ps (sizing, threshold)
   * - scatter crossbar and queue
     - +9.6
     - 0
     - ``buffer_head`` to ``u_scatter.net_out``, 12 cells
     - repair at 832 ps
   * - gather crossbar
     - +51.0
     - 0
     - ``u_checker.link_data`` to a gather entry's clock-gate enable
     - none needed
   * - framer CRC and history write
     - -4.2
     - 6
     - ``u_elastic.read_flit`` to ``u_framer.walk``, 16 cells, 765 ps of
       cells and 4 of wire
     - repair at 832 ps
   * - freeze request registers
     - -2.0
     - 1
     - ``u_elastic.read_flit`` to ``frz_req``, 17 cells
     - repair at 832 ps
   * - replay read (``hist_rdata``)
     - +233.4
     - 0
     - budget 330 and 5 cells, 4 of them hold buffers
     - none needed
   * - ``lane_rx`` in
     - +18.6
     - 0
     - budget 355, then 10 buffers, 9 of them hold buffers
     - none, the budget is the requirement's
   * - ``net_bus`` in
     - -1.4
     - 2
     - budget 400, 6 cells into a gather entry
     - repair at 832 ps; the budget stays 400 (section Port budgets of the
       partition)
   * - ``cfg_*`` in
     - -5.4
     - 1
     - budget 400, ``cfg_queue_limit`` through 8 cells to ``frz_req``
     - repair at 832 ps
   * - ``scan_in`` in
     - -17.5
     - 2
     - budget 400, 10 buffers, 9 of them for shift-mode hold, into a deskew
       register's scan input
     - budget derived again (300)
   * - other inputs (``sched_*``, ``core_rst_n``, ``rx_rst_n``)
     - +110.6
     - 0
     - ``sched_valid``, budget 400
     - none needed, budgets unchanged
   * - outputs (``lane_tx``, ``net_out``, ``hist_*``, ``frz_req``,
       ``sts_*``, ``scan_out``)
     - +79.6
     - 0
     - ``sts_*``, budget 400, 3 cells
     - ``net_out``, ``frz_req``, ``sts_*`` and ``scan_out`` at 380 ps,
       the rest unchanged

Shift mode passes in the partition, with setup above +5.3 ns and hold at
least +10.0 ps at FF.

.. list-table:: Top at 832 ps, flat with the partition behind each copy
   :header-rows: 1
   :widths: 20 10 8 40 22

   * - Class
     - Setup
     - Failing
     - Worst path
     - Fix
   * - hold network in and out
     - -32.7
     - 1
     - ``hold_in`` to ``u_freeze.hold_in_q``: budget 480, the reference
       clock at 643.5 late and the capture clock at 566.8 early (77 ps of
       derates), then 249 ps of cells (three repeaters, since the register
       stands far from its pin, and three hold buffers) and 12 of wire
     - the two port registers placed beside their pins, with the gates
       between
   * - net bus in and out
     - +21.0
     - 0
     - ``net_bus_q`` to a gather entry in ``u_port0``, 13 cells, 8 of them
       repeaters
     - none needed
   * - schedule and history reads
     - -18.4
     - 1
     - ``u_sched3`` read data to ``u_regs.ack_rdata``, 12 cells, 7 of them
       repeaters, 47 ps of wire; the reads into the partitions pass with
       their 330 ps budget inside the partition (+248.5 and +233.4)
     - repair at 832 ps, and ``u_regs`` is placed by the flow
   * - register bridge
     - -8.5
     - 1
     - a partition's CRC error count to ``u_regs.ack_rdata``, 15 cells
     - repair at 832 ps
   * - freeze register
     - +70.8
     - 0
     - a partition's ``frz_req`` to ``u_freeze.freeze``, with its 60 ps late
       offset
     - none needed
   * - SRAM writes, sequencer, resets
     - +39.9
     - 0
     - ``u_regs.sched_wdata`` to ``u_sched3``
     - none needed
   * - lanes and scan ports
     - +8.0
     - 0
     - ``scan_in`` to a deskew register's scan input
     - budget derived again (top 150, partition 300)
   * - resets and synchronizers
     - +112.5
     - 0
     - the synchronized core reset into the top's registers; the
       partitions' crossings, bounded at one period, keep +480.6
     - none needed
   * - scan shift (shift mode)
     - hold +12.4 at FF
     - 0
     - every chain, at 10 ns
     - none needed
   * - shift-mode resets
     - -22.5
     - 5
     - ``core_rst_n`` to ``net_bus_q`` in shift mode, 783 ps through 21
       cells against the reset's one-period bound, now 832
     - placement and repair at 832 ps, since no pass repairs setup in shift
       mode; judged flat and at sign-off

These are flat figures. Timed alone, the top also fails its lane and rx scan
ports (lanes -148.7 ps hold at SS), because there the rx clocks reach no
register and the budgets count from the bare clock edge. They are the
sign-off's three tool rows of the released grade, and the grade's top keeps
them as pending rows of its own with this layout's figures, each with its
stand-in.

Every failing class is a path of logic or wire that the repair at the
grade's clock can size or move, an offset can pay for, or a budget that the
top no longer needs.
None needs the RTL to change. The hold network is the one path that the
repair cannot reach, because at 832 ps it keeps only 832 - 480 - 25 = 327 ps,
about 250 ps once the derates between the reference and the capture clock
are counted, and the hold delay that its zero minimum budget needs costs
about 110 ps of that. So its two registers and the gates between them and
their pins are moved beside the pins after global placement.

The register file's read-back was planned for repair at 832 ps. On the
grade's first layouts the top's flow still left the reads from the farthest
schedule SRAM and from the partitions' status 20 to 40 ps short at
``u_regs.ack_rdata``, after the final repair had crowded the cells around
the register file (19 routing violations left for two rounds). Those 32
registers are therefore clocked late, a third scheduled offset of the grade:

.. list-table:: Scheduled offset of the 1.2 GHz grade
   :header-rows: 1
   :widths: 18 12 36 22 12

   * - Sinks
     - Target
     - Reason
     - Hold cost at FF
     - Achieved
   * - ``u_regs.ack_rdata``, 32 registers
     - 60 ps late
     - Their data comes through the read mux from SRAMs and partitions up to
       300 um away. They send on only into hclk, under a bound that ignores
       clock latency, with more than 200 ps to spare.
     - on the register file's own reads into them, which hold repair pays
     - +56.9 to +63.7 ps

Each leaf net of the tree that carries some of them gets one offset buffer
for its share, so they keep their places on the tree, with a delay cell
ahead of it: the delay cell makes the delay and the buffer drives the
registers, since a delay cell driving eight clock pins left them over the
clock slew limit. The flow, the clock check and the offset table count them
as offset sinks. The achieved offsets are the flat clock check's on the
sign-off's parasitics of the grade's top (run record Release 1.5).

Headroom at the top
~~~~~~~~~~~~~~~~~~~

Three top targets have the least headroom, and we budget them before
closure:

* Hold buffers, 7.05% of the cell area against 8%. The grade adds no hold
  budget, and the hold network's registers beside their pins need the same
  delay as before, so we allow 7.5%.
* SLVT, 20.21% of the cells against 28%. The repair at 832 ps swaps
  thresholds first on the failing classes above, a few hundred cells, so we
  allow 24%.
* Static drop, 1.84% against 2%. The worst point is at a history SRAM,
  where the SRAMs' current dominates, and each SRAM counts 5.4 mW instead
  of 5.0 (8% more) while the logic switches 7% faster, so the worst drop
  grows to about 1.84 x 1.08 = 1.99%, before any leakage that more SLVT
  adds. The M7 straps are the top's supply pins, which the grade keeps, so
  the grid is kept as released and the grade's sign-off judges the drop. If
  it reads more than 2%, the reinforcement goes below M7, in straps that
  are not pins.

Achieved on the grade's top (release 1.5): hold buffers 4.72% of the cell
area, SLVT 19.56% of the cells, static drop 1.80%. The kept grid read
2.018% (route_7), so the M6 straps were made 0.608 um wide at a 4.6 um
pitch in place of 0.544 um at 5.4, the widest that the deck allows.

Link and throughput
~~~~~~~~~~~~~~~~~~~

The queue and receive buffer are sized in cycles, for a one-way link latency
of up to 24 cycles. The SerDes, the channel and the lane skew have 13 of them
(Babusar-TMX integration notes, section Operation), which is 10.8 ns at 832 ps
against 11.5 ns at 888 ps. The two-block bench runs at 832 ps at L = 24 and 12
with ``queue_limit`` at its reset value (``make hazard-1200``). One flit per
port per cycle gives 115.38 Gb/s of nets at 832 ps against the grade's 115.2.

Closure
~~~~~~~

The grade's constraints are the released ones at 832 ps, with 25 ps of setup
uncertainty and every one-period bound at 832 ps. Each exception keeps its
reason, which does not depend on the period. The partition's budgets are
derived again in section Port budgets of the partition. Synthesis at 832 ps
keeps the released partition's area within 0.2% (4,471.8 against
4,463.0 um2 at the floorplan), so the released outline still starts at 54%.


Changes from the first plan
---------------------------

The plan review and a second review of the interface changed these points,
and so did the protocol models and the first RTL. The review table, with the
models' findings, is in the Babusar-TMX design review.

* The ``net_slot`` pin register loads with the token at T. The array
  registers it at T+1 and its nets are captured at T+2, so the nets meet the
  schedule word of their own slot.
* There is no ``frz_hold`` wire. The hold reaches the partitions as missing
  tokens, and nothing in the partition needs it.
* ``frz_req`` has two bits, global and local, so that the queue cause never
  reaches ``hold_out``.
* The scatter-queue threshold is a register per port, set by software to
  L + 5, so a short link cannot overflow the receive payload buffer. It
  reset to 34 up to release 1.2 and resets to 29 from ECO 1 on.
* A link restart during a run aborts the run. Aborted holds ``hold_out`` until
  software writes run = 0, training also empties the TX payload FIFO, and the
  slot counter restarts at 0 when run is set. Without this, a restart in mid
  run paired every later payload with another slot's scatter fields and
  reported nothing.
* The emulated-cycle rule is stated for the chip team. A slot's ``net_out``
  appears at most 40 tokens after its token, so nets needed at the next
  emulated edge must be scheduled at least 40 slots before the wrap.
* The first plan counted about 880 pins for the rest of the north edge. The
  final port list puts 416 there and 387 in the west 38 um.
* The partition's ``sched_word`` is bits 119:0. The flags are read only over
  AHB and stay in the top.
* The deskew depth is 12 and TRAIN goes out every 32 cycles, so the deskew
  removes up to 11 words of skew.
* A port that enters TRAIN ignores every received flit for 64 cycles, more
  than twice the one-way latency (findings M1 and M2). The retry timer of
  128 cycles must exceed the round trip including the REPLAY's own trip
  (finding M3).
* When the port's own REPLAY flit displaces the first resend flit, the walk
  rewinds to that flit, which leaves at edge 7 instead of 4 (finding P1). A
  later own request that meets the first flit of the rewound walk waits one
  cycle, so the first flit never leaves after edge 7 (case A1).
* The receive payload buffer has 34 entries instead of 16, sized from the
  partner's scatter queue, because repeated freezes on one side build a lead
  that 16 entries do not hold (finding P4, the two-block bench).
* The partition's scan chains keep each clock gate's flops together, and six
  delay buffers ahead of its rx clock mux bring the rx tree to 350 ps.
* In shift mode the hclk registers and each partition's rx registers shift
  with the core_clk registers through delay cells on their own scan_clk
  branches, so that hclk keeps its own 350 ps in functional mode.
* The partition's M6 straps are 0.576 um wide instead of 0.288 um, because
  at the top its current runs sideways along them to the M7 straps that
  carry the chip grid's drop points.
* The lane, rx clock and rx reset ports have no buffer at the top, as the
  floorplan places them, and the partition's own port buffer stands behind
  each of their pins. A trial with a row of buffers under the partitions
  could not feed them from the grid.
* The partition is sized from its synthesized design at depth 12,
  114.48 x 75.60 um with about 20,400 cells instead of 26,000, and the top
  from that outline, 615.222 x 175.77 um. The top's own logic came to 3,756
  cells, not 17,000.
