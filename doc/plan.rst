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
     - scatter queue (40 x 60), receive payload buffer (16 x 96), 12:1 byte
       crossbar with enables, local freeze cause
   * - tmx_port
     - ``tmx_gather``
     - core_clk
     - 32:1 byte crossbar for 12 bytes, TX payload FIFO (8 x 96)
   * - tmx_port
     - ``tmx_framer``
     - core_clk
     - header, sequence number, CRC-16, history write, replay walk, TX lane
       registers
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
partner's checker, and δ for the number of tokens by which one block leads its
partner. The chip team's figures are L ≤ 24 and δ ≤ 8.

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
* The reset value 34 peaks at 39.
* 40 entries hold both, with one to spare. Settings above 35 can overflow the
  queue and are not supported.

A fixed limit of 34 is too loose for short links (case S3 of the design
review). With L = 12, a partner may lead by 34 - 9 + 5 = 30 tokens
before it stops, and the other end's receive payload buffer must then hold
30 - 9 = 21 payloads. That is why the limit is a register per port.

Receive payload buffer
~~~~~~~~~~~~~~~~~~~~~~

A payload waits when it arrives before its scatter fields, which happens only
while the partner leads by more than L - 3 tokens. With the partner's limit at
L + 5 its lead stops at 8 + 5 = 13, so at most 13 - (L - 3) payloads wait.
Even a link as short as the 3-cycle push delay gives 13, so 16 entries leave 3
spare. The start of a run is covered by the same bound, because the chip's
skew between blocks is at most 8.

TX payload FIFO
~~~~~~~~~~~~~~~

The framer stops taking payloads at the edge that decodes a REPLAY (edge 1 of
the replay table below). The resend cause is registered at that edge and stops
the tokens at edge 2, whose gather is written at edge 5. The payloads that wait
are those of the tokens loaded at edges -3 to 2, which is 6. A REPLAY flit of
the port's own can hold one more payload back by a cycle, giving 7 at worst.
8 entries cover this, and the resend cause keeps the tokens stopped until the
FIFO is empty again.

Elastic buffer
~~~~~~~~~~~~~~

The reader sees a write after the Gray register and two synchronizer flops,
at most 3 core cycles, so the buffer runs about 3 to 4 deep. The clocks are
frequency-locked and only their phase wanders, so 8 entries leave the same
again as margin. The buffer is read in every cycle and never stalls.

Deskew depth
~~~~~~~~~~~~

A depth of D words removes D - 1 words of lane-to-lane skew. We plan D = 8,
which removes 7. Each word of depth costs 128 flops and 128 mux inputs, about
260 cells or 1% of the partition (estimate). The depth is set from the first
synthesis count of the complete partition. 8 stays if the partition is within
its 26,000-cell estimate, and otherwise it drops by one word for each 260 cells
to save, down to 6. The skew limit stated for the chip team follows the depth
chosen. Any depth from 6 to 12 is accepted.


Freeze and replay latency
-------------------------

Both loops count from cycle 0, the edge at which the errored or REPLAY flit is
in the elastic buffer's output register. A REPLAY flit's own trip through the
lanes, deskew and synchronizers (4 to 5 cycles) is not counted.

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

The replay takes 4 cycles against a bound of 9, or 5 when the port's own
REPLAY flit takes edge 4. Both bounds are checked by RTL assertions.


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
10 ps. Of the 595 ps on core_clk we give the partition's own tree about
250 ps from its pin to its flops and the top about 345 ps from its pin to the
partition pins (estimate, to be set from the first partition clock tree). The
top's own core_clk sinks are balanced to the same 595 ps. rx_clk enters the
partition 2 um from the top pin, so the partition's rx_clk tree takes the
whole 350 ps.

Skew targets, offsets excluded, are 80 ps within each partition domain and
100 ps for core_clk across the hierarchy, between any two sinks of the top and
the four partitions.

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
     - not yet built
   * - the freeze register in ``tmx_freeze``
     - 60 ps late
     - Its inputs come from all four partitions and route around the
       keep-out. Its output goes to the sequencer beside it.
     - about 60 ps more on its scan neighbour and on ``hold_in_q`` to it
     - not yet built


Modes and resets
----------------

There are two timed modes, ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``test_mode`` = 1, ``scan_en`` = 1). Clock muxes (``tmx_clock_mux``)
sit at each root: core_clk and hclk at the top pins, rx_clk in each partition
at its pin. In shift mode every register runs on scan_clk. Capture with
``test_mode`` = 1 and ``scan_en`` = 0 also runs on scan_clk and is not timed as
a mode of its own. Clock gates on each port's datapath are ``tmx_clock_gate``
with the test enable on ``scan_en``.

Chains never mix functional domains, so no lockup latch is needed. The
partition has six chains (four core_clk, two rx_clk) and the top three of its
own (two core_clk, one hclk), 27 at the top pins in all.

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
utilization. With 26,000 cells taking 3,650 um2 including scan flops
(estimate), the core is 3,650 / 0.54 = 6,760 um2, and at 1.5:1 it is about
101 x 67 um. These figures are estimates to be corrected from the first
synthesis of the complete partition. For a cell area A the outline is
W = sqrt(1.5 A / 0.54) and H = W / 1.5, and the top below follows from H.

Partition pins
~~~~~~~~~~~~~~

The TX path runs north to south, from the ``net_bus`` and ``sched_*`` pins to
``lane_tx``, and the RX path south to north, from ``lane_rx`` to ``net_out``.

* South edge: ``lane_rx``, ``lane_tx``, ``rx_clk`` and ``rx_rst_n``.
* North edge, west 38 um (local x 0 to 38): ``sched_*`` and ``hist_*``, under
  the partition's SRAM pair. ``sched_*`` take the western half under the
  schedule SRAM and ``hist_*`` the eastern half under the history SRAM.
* North edge, local x 39.5 to 65.5: no pins on any copy. This is the shadow of
  the keep-out on partition 2, widened by 3 um on each side (derived below).
  The partition is hardened once, so every copy keeps it free.
* North edge, east of 65.5 um: every other top-facing pin.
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
     - 101 um
     - 258
     - 2,805
     - 2,104
     - M5 alone at every fourth track gives 526 places (49% used)
   * - north, x 0 to 19
     - 19 um
     - 129
     - 527
     - 395
     - M5 alone at every second track gives 197 places (65% used)
   * - north, x 19 to 38
     - 19 um
     - 266
     - 527
     - 395
     - M3 and M5 each at every second track give 460 places (58% used)
   * - north, x 39.5 to 65.5
     - 26 um
     - 0
     -
     -
     - keep-out shadow
   * - north, x 65.5 to 101
     - 35.5 um
     - 416
     - 986
     - 739
     - M3 and M5 each at every second track give 862 places (48% used)

The counts come from the port list: 258 on the south edge (128 + 128 + 2),
129 for ``sched_word`` and ``sched_valid``, 266 for ``hist_*``
(8 + 1 + 1 + 128 + 128), and 416 for the rest (``net_bus`` 256, ``net_out``
and its valid 97, ``sts_*`` 36, ``cfg_*`` 8, ``frz_req`` 2, ``core_clk`` and
``core_rst_n`` 2, scan and test 15), 1,069 in all. Every span fits with pins
no closer than every second track.

No pins stand on the east and west edges at either level, so the horizontal
layers M4 (0.048 um) and M6 (0.064 um) carry none. At the top the south edge
repeats each partition's 258 lane pins directly under it, and the north edge
carries the other 806 pins (``net_bus`` 256, ``net_out`` and its valid 388,
``net_slot`` and its valid 9, AHB 90, scan and test 57, ``hold_*`` 2, clocks
and resets 4). Its 585.9 um hold 12,206 M5 tracks, so M5 alone at every fourth
track gives 3,051 places (26% used). M7 (0.064 um) is left to the supply
straps.

Top outline
~~~~~~~~~~~

The SRAM's height sets the top's. From south to north the top holds a 2 um
margin for the lane pins' wires, 67 um of partition, a 12 um channel, 84 um of
SRAM row and 2 um above, which is 167 um. The 3.5:1 ratio makes it about
585 um wide. After snapping to the row and site grids the floorplan uses
585.9 x 167.4 um.

The four partitions form a row on the south edge, 12 um apart and centered.
The row is 4 x 101 + 3 x 12 = 440 um wide, leaving 72.5 um on each side, so
the partitions start at x = 72.5, 185.5, 298.5 and 411.5 um, at y = 2 um.

``fakeram_256x128`` is 16.72 x 84 um with its pins on M4 along its west edge
(read data at the south end, then write data, then address, enables and clock
at the north end) and obstructions on M1 to M4 only. M4 is horizontal, so the
macro is placed R0, MY, MX or R180 and never turned by 90 degrees. Each
partition's pair stands back to back directly north of its ``sched_*`` and
``hist_*`` pins, at the same offset in all four, centered on the west 38 um
(2.28 um in from the partition's west edge). The schedule SRAM is placed MX
with its pins on the west, the history SRAM R180 with its pins on the east.
Both flips bring address, enables and clock to the south end, nearest the
partition. Their wires drop over the macros on M5 and above and through the
channel to the partition pins. The SRAM row runs from y = 81 to 165 um.

The top's own logic fills the SRAM row between the pairs and the two side
margins: the ``net_bus`` and ``net_out`` pin registers near the north pins,
``tmx_ahb`` at the north edge, and ``tmx_sequencer`` and ``tmx_freeze`` in the
channel near the row's center. At 17,000 cells (about 2,400 um2, estimate) the
top's logic uses a small part of the free area, because the outline is set by
the SRAMs and the partitions rather than by cells.

Keep-out
~~~~~~~~

The 20 x 20 um keep-out for the chip's thermal and process monitor is
centered at 60% of the width, x = 351 um, so it covers x = 341 to 361 um. It
runs from the partitions' north edge (y = 69 um) through the 12 um channel and
8 um into the SRAM row (y = 89 um), where no SRAM stands. The nearest SRAMs
are the history SRAM of partition 2, whose east edge is at x = 334.2 um, and
the schedule SRAM of partition 3 at x = 413.8 um.

It shadows the north edge of partition 2 (x = 298.5 to 399.5 um) at local
x = 42.5 to 62.5 um, and with 3 um on each side the pin-free span is 39.5 to
65.5 um. In general partition 2 starts at Wt / 2 + g / 2 for a top width Wt
and a gap g, so the shadow's center lies at local x = 0.1 Wt - g / 2 whatever
the partition's width. It stays clear of the west 38 um while
Wt ≥ 570 um, that is for partitions at least 94.3 um wide. Should synthesis
give a narrower partition, the top is kept at 570 x 163 um and the spare height
goes to the margin above the SRAM row. After snapping, the floorplan places
the shadow at 39.6 to 65.6 um.

Power grid
~~~~~~~~~~

The partition's grid has M1 and M2 rails along the rows, M5 straps running
north to south and M6 straps running east to west. The M6 straps are its
supply pins, and the top lands on them from M7.

The top's grid ends at M7, because the chip owns the layers above. It has the
same rails and M5 and M6 straps in its own logic and over the SRAMs, whose
M4 rails connect up through M5. The M7 straps stand under the chip grid's drop
points, which we assume every 40 um in each direction, and carry the top's
supply pins. The IR analysis feeds the grid at those points only, with 5 mW
for each SRAM.

The static IR limit of 3% per rail is shared between the levels because their
drops add: 1% in each partition and 2% at the top.


Port budgets of the partition
-----------------------------

The partition's budgets come from the top's paths to and from its pins. They
count from the mean clock arrival at the registers, like the top's own. The
figures use 50 ps clock to output and 30 ps setup for a flop, 218 ps access
and 50 ps setup for the SRAM with 10% added for its typical-only view, and
about 0.9 ps/um for a repeated wire on M5 and M6 at the slow corner. All of
these are estimates until the first top placement. The partition keeps the
period less 27 ps of uncertainty and the top's share.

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
     - ``net_bus_q`` beside the north pins (50), up to 290 um of wire to the
       far partition (260), margin 90
     - 400 ps
     - 461 ps
   * - ``sched_word``, ``hist_rdata``
     - in
     - SRAM access with 10% (240), read-data pins up to 84 um up the macro plus
       the 12 um channel (86); the early SRAM clock is not counted
     - 330 ps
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
   * - ``frz_req``
     - out
     - up to about 240 um around the keep-out (216), OR of 11 causes (40),
       setup (30), less the freeze register's 60 ps late offset
     - 400 ps
     - 461 ps
   * - ``sts_*``
     - out
     - to ``tmx_regs`` near the row's center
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

Every partition output comes straight from a register, so the outputs need
far less than what is left. The SRAM's 50 ps input hold is covered by its
early clock, so we expect no hold buffers on ``hist_*``.


Targets
-------

Timing is signed off at SS, 0.63 V, 100 C with OCV, and hold also at FF. The
measured column is filled in from the routed runs.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Limit
     - Measured
   * - clock
     - 1.125 GHz (888 ps), both modes closed
     - not yet built
   * - SLVT cells
     - at most 28% of cells, per level
     - not yet built
   * - hold buffers
     - under 8% of standard-cell area, per level
     - not yet built
   * - partition starting utilization
     - 54%
     - not yet built
   * - top channels
     - at most 12 um
     - not yet built
   * - insertion delay
     - core_clk 595 ps top pin to partition flops, rx_clk and hclk 350 ps
     - not yet built
   * - skew, offsets excluded
     - 80 ps per partition domain, 100 ps core_clk across the hierarchy
     - not yet built
   * - scheduled offsets
     - as listed, each within 15 ps of its target
     - not yet built
   * - static IR drop
     - 1% in the partition, 2% at the top
     - not yet built
   * - throughput
     - 108 Gb/s on the lowest port, from the workload run
     - not yet run
   * - freeze and replay
     - 6 and 9 cycles
     - not yet run


Changes from the first plan
---------------------------

The plan review and a second review of the interface changed these points.
The review table is in the Babusar-TMX design review.

* The ``net_slot`` pin register loads with the token at T. The array
  registers it at T+1 and its nets are captured at T+2, so the nets meet the
  schedule word of their own slot.
* There is no ``frz_hold`` wire. The hold reaches the partitions as missing
  tokens, and nothing in the partition needs it.
* ``frz_req`` has two bits, global and local, so that the queue cause never
  reaches ``hold_out``.
* The scatter-queue threshold is a register per port, reset 34, set by
  software to L + 5, so a short link cannot overflow the receive payload
  buffer.
* A link restart during a run aborts the run. Aborted holds ``hold_out`` until
  software writes run = 0, training also empties the TX payload FIFO, and the
  slot counter restarts at 0 when run is set. Without this, a restart in mid
  run paired every later payload with another slot's scatter fields and
  reported nothing.
* The emulated-cycle rule is stated for the chip team. A slot's ``net_out``
  appears at most 40 tokens after its token, so nets needed at the next
  emulated edge must be scheduled at least 40 slots before the wrap.
* The first plan counted about 880 pins for the rest of the north edge. The
  final port list puts 416 there and 395 in the west 38 um.
