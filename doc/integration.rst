Babusar-TMX integration notes
=============================

Babusar-TMX is the block ``tmx_top``, placed six times on the interconnect
chip. Each copy carries four time-multiplexed SerDes links, each to a port of
another Babusar-TMX block, and exchanges one slot of nets with the emulation
array in every core cycle. It is built in ASAP7 at 1.125 GHz as two levels.
The partition ``tmx_port`` is hardened once and placed four times in a row on
the south edge, and the top holds the eight SRAMs and the shared control north
of them. The partition's outline is 114.48 x 75.60 um and the die 615.222 x
175.770 um. The partition is routed and signed off (layout built at commit
329b2e6). The top is routed on that die and through its first ECO, but it is
not signed off. The RTL is frozen at commit 173a326. The block routes M1 to
M7 and leaves M8 and above to the chip.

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
     - 350 ps
     - ``tmx_ahb``
   * - ``scan_clk``
     - tester
     - 10 ns
     - north
     - not balanced
     - every register, shift mode only

The insertion figures are the block's targets. The partition's signed-off
trees reach its core_clk registers at a mean of 243 ps and its rx_clk
registers at 346 ps from its pins, at the slow corner. On the top's routed
layout, not signed off, core_clk reaches the registers at a mean of 556 ps,
39 ps short of its target, rx_clk at 346 ps and hclk at 346 ps. No Liberty
model of the top exists yet. Every pin budget counts from the mean
clock arrival at the registers behind the pins, so the chip's clock to the
block must be timed with that insertion. The scheduled offsets inside the
block (the SRAM clocks 60 ps early, the freeze register 60 ps late) leave every
port register at balanced latency and are not seen at the pins.

``rx_clk`` must run at the frequency of ``core_clk``. The elastic buffer is
read in every core cycle and holds 8 flits, so only phase may wander between
the two. Each clock must run while its reset is asserted, because every
register other than the reset synchronizers resets synchronously.


Resets and test pins
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - The chip provides
   * - ``core_rst_n``
     - Active low, asserted at any time, held for at least 4 edges of
       ``core_clk`` with the clock running. It is released through a
       synchronizer in the top.
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - The same, on ``rx_clk`` of port p. The partition synchronizes it.
   * - ``ahb_hresetn``
     - Active low, released by the fabric in step with ``hclk``, because the
       bridge uses it as it arrives. It is timed as an AHB input.
   * - ``test_mode``
     - 0 in functional use, 1 for scan. It selects ``scan_clk`` at every
       clock root and bypasses the reset synchronizers.
   * - ``scan_en``
     - 0 in functional use. In shift mode (``test_mode`` = 1, ``scan_en`` = 1)
       every register shifts on ``scan_clk``.

What each reset does alone, and what a transfer meeting a reset sees, is in
the interface document, section Resets.


Emulation array
---------------

The array and the block meet at the north edge on ``core_clk`` with a budget
of 320 ps outside each pin.

* ``net_slot`` and ``net_slot_valid`` load at the edge T of the token. The
  array registers them at T+1 and drives that slot's nets on ``net_bus``
  during the next cycle, and the block captures them at T+2. This one-cycle
  turnaround is assumed, and a slower array would hand every gather the nets
  of the wrong slot without any error.
* While ``net_slot_valid`` is 0, ``net_slot`` shows the next slot and must not
  be used. What the array drives on ``net_bus`` in those cycles is ignored.
* ``net_out[96p+95:96p]`` with ``net_out_valid[p]`` carries port p's words,
  the i-th word belonging to the i-th token since run was set. The bus holds
  its value while the valid is 0 and reads 0 during a core reset.
* A slot's word appears at most 40 tokens after its token while
  ``queue_limit`` is at most 29. Nets needed at the next emulated edge must
  be scheduled at least 40 slots before the wrap.


Hold network
------------

The chip's hold network must deliver to every block's ``hold_in`` the OR of
the ``hold_out`` of every block that runs the same emulated cycle, which is
the six blocks of this chip and every block that their links reach.
``hold_out`` comes from a register beside its pin and ``hold_in`` goes into
one, each with 480 ps outside the pin, so the network will need registers of
its own to cross the die. The rules are:

* The OR reaches every block with the same number of register stages d.
  The blocks start their sequencers on the fall of ``hold_in`` and resume on
  it after every freeze, and a difference between blocks adds to the lead of
  one over another.
* The chip may add causes of its own to the OR, provided they reach every
  block alike. The block never folds ``hold_in`` into ``hold_out``, so the
  network's echo of a block's own ``hold_out`` cannot hold it.
* ``hold_out`` resets to 1 and stays 1 until run is set and every enabled link
  is up, so the network holds every block until the last one is ready.

A block that raises a global cause loads its last token at the edge that
sets ``hold_out``, and the other blocks load theirs d + 2 edges later. Every
such freeze therefore gives the partners of the freezing block a lead of
d + 2 tokens. The protocol models used d = 1 and 2. Repeated freezes on one
side can add to the lead until only ``queue_limit`` bounds it, and the
receive payload buffer is not shown to hold that lead at full size (plan,
section Receive payload buffer). The network's d should therefore be as small
as the chip allows, and its value is needed to check that buffer.


Links
-----

Each port's lanes go straight from the top's south pins to its partition,
with 355 ps outside the pin (TX on ``core_clk``, RX on ``rx_clk`` of the
port). Lane k carries flit bits ``[32k+31:32k]``. A port's link partner is a
port of another block that runs the same ``SLOTS`` and starts on the same fall
of ``hold_in``, because the scatter pairs payloads with tokens by their count.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Assumption
     - Limit
     - Why
   * - one-way latency L, from a token to its flit in the partner's checker
     - at most 24 cycles
     - sizes the 40-entry scatter queue with ``queue_limit`` = L + 5
   * - lead of one link partner's tokens over the other's
     - at most 8 tokens
     - the leading block waits once it is about 8 tokens ahead
   * - round trip from an error to its replay
     - under 128 flits
     - half the sequence space, and it must stay under the 128-cycle retry
       timer, at most 2 + L + 9 + L = 59 cycles
   * - restart guard
     - 2 L under 64 cycles
     - a restarted port ignores received flits for 64 cycles, so that flits
       from before the restart cannot finish a handshake
   * - lane-to-lane skew at the SerDes
     - at most 11 words
     - ``DESKEW_DEPTH`` is 12 and TRAIN repeats every 32 cycles; every
       bench run sets skews of 0 to 11 words
   * - ``rx_clk`` of port p
     - same frequency as ``core_clk``
     - the elastic buffer only absorbs phase

L counts 5 edges from the token to the DATA flit in the TX lane registers,
then the SerDes and the channel, then 4 to 5 cycles of the partner's deskew
and elastic buffer plus its deskew tap. The bench's ``long_link`` run measured
7 cycles from the lane pins to the elastic buffer's output register (commit
55d426d).


Software
--------

The scatter pairs tokens by their count since the queues were last emptied,
so a run starts with every queue empty in every block. The start sequence is:

#. With run = 0 in every block, restart every enabled link by a core reset or
   by setting and clearing ``soft_reset`` on every enabled port.
#. Wait for ``link_up`` on every enabled port. Read ``PORTp_COUNTS`` and keep
   the value as the base of both counters. A clean training leaves a few CRC
   errors and one REPLAY on each port (17 or 18 and 1 in the bench), from the
   zero lane words that the partner sends until it leaves TRAIN.
#. Write ``SLOTS`` and the schedules, each word in parts 0, 1, 2 and 3.
#. Write ``queue_limit`` = L + 5 for each port. ``PORTp_CFG`` is written
   whole, so the same write carries enable = 1 and ``soft_reset`` = 0.
#. Set run in every block. The blocks start together when ``hold_in`` falls.

A link that restarts during a run, through a reset, a failure or a TRAIN
from its partner, aborts the run. STATUS shows aborted, ``hold_out`` stays 1
and every block stops. The restart sequence after an abort is:

#. Read STATUS and ``PORTp_STATUS`` in every block to find the port
   (``link_failed`` is sticky).
#. Write run = 0 in every block, which clears aborted.
#. Go through steps 1 and 2 above in every block. Setting ``soft_reset`` also
   clears ``link_failed``.
#. After a restart by ``soft_reset``, schedules, ``SLOTS`` and
   ``queue_limit`` are kept. A core reset keeps only the schedules, and
   ``SLOTS`` and ``queue_limit`` are written again.
#. Set run in every block. The run starts again at slot 0, and the emulated
   cycle that the abort cut short is not completed.

Stopping a run by writing run = 0 leaves payloads in the queues, so the next
run also starts at step 1. Schedule accesses get ERROR while run = 1 and for 4
core cycles after it falls. Enable is changed only while run = 0, because a
port disabled during a run drops out of its block's causes and does not abort
that block. A schedule write that meets a core reset is written again in full.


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
an obstruction on every layer of the top, and a point inside it gets no
source. On the current die this gives 60 VDD and 59 VSS points, and the top's
flow checks after each floorplan that every point lands on an M7 strap of
its own net (commit f542b73). The static IR limit of 3% per rail is
counted from these points and shared as 2% at the top and 1% in each
partition, with 5 mW for each SRAM (an estimate). The chip's own drop above M7
is not part of it. The partition's supplies are its M6 straps, which the top
joins to M7. The partition's static drop is 0.43% at its sign-off. The top's
IR analysis has not been run yet.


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
     - not stitched
   * - 26
     - top
     - ``hclk``
     - not stitched

The partition's lengths are those of its signed-off layout. Chains 3 and 4
shift out inverted and the others true, because every ``SDFH`` flop has only
QN. The top's three chains of its own are still tied low in
the RTL and will be stitched by the top's flow.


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
     - from the signed-off layout, one per corner; the core_clk tree path is
       234 ps slow, 165 ps typical and 126 ps fast
   * - netlist and SPEF
     - partition
     - ``port-layout``
     - the flow's final netlist and extraction; sign-off extracts its own
       parasitics per corner
   * - GDS, LEF, Liberty
     - top
     - none yet
     - not built; the top is routed but not signed off
   * - netlist and SPEF
     - top
     - none yet
     - the routed netlist and the ECO's extraction exist in the top's flow
       and are not signed off
   * - SDC, ``func`` and ``shift``
     - both
     - none (kept as written)
     - written, four files, one a mode and level
   * - offset table
     - top
     - ``check-clocks``
     - measured on the top's routed layout; the freeze register passes, the
       SRAM pair of port 0 misses by 1.6 and 1.9 ps

The views of the partition are those that the top's flow reads. Not built
yet: the top's sign-off and every view that follows from it, the top's scan
stitching, the top's IR analysis, and a ``make`` target that collects the
hand-off views.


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
     - Result on the top's routed layout after its first ECO
   * - ``flat-timing``
     - the top's netlist with the partition's behind each copy, with both
       levels' parasitics and the top's constraints, both modes at SS and FF
     - fails: setup -152.4 ps on the rx chains' scan inputs, which both
       levels pad for hold, and hold on the elastic buffers' crossings,
       which the top's constraints leave unbounded
   * - ``scan-shift``
     - traces every chain and shifts a random pattern through all of them
     - fails: 24 of 27 chains shift, the top's own three are not stitched
   * - ``check-targets``
     - SLVT share, hold-buffer area, starting utilization and channels
     - fails: the top's hold buffers take 10.24% of its standard-cell area
       (target under 8%); the partition meets every target
   * - ``check-clocks``
     - insertion, skew and offsets at the slow corner, flat
     - fails: core_clk mean 556.0 ps against 595 ps, and the SRAM pair of
       port 0
   * - ``four-state``
     - the bench's four-state run
     - passes
   * - ``check-floorplan``
     - the floorplan check of CI
     - passes

The run record Own checks, first results gives the figures and the data of
each check. The clock check accepts a domain's mean within 20 ps of its
target, a tolerance of our own.
