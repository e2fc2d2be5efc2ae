Babusar-TMX interface
=====================

Babusar-TMX carries emulated nets between the chips of a hardware emulator.
Each core cycle is one slot. In every slot each of the four ports gathers 12
bytes of the 256-bit net bus from the emulation array, sends them with a
sequence number and a CRC-16 as one 128-bit flit on four 32-bit SerDes lanes,
receives a flit from its link partner and scatters the partner's 12 bytes into
its own 96 bits of the 384-bit return bus. A damaged or lost flit is replayed
from a history of the last 256 flits, and the emulated clock is held through
the chip's hold network until the replay has landed.

The block has two levels. The partition ``tmx_port`` is hardened once and
placed four times (``u_port0`` to ``u_port3``). The top ``tmx_top`` holds the
four partitions, a schedule SRAM and a history SRAM of 256 x 128 bits for each
port, the slot sequencer, the freeze controller and an AHB-Lite register port.
Sizes, clocking and floorplan are derived in the Babusar-TMX plan.


Top-level ports
---------------

Budgets are the delays outside the pin, counted from the mean clock arrival at
the registers behind it. Every functional output except ``lane_tx*`` comes
straight from a register beside its pin. ``net_bus`` and ``hold_in`` are registered
beside their pins (``net_bus_q``, ``hold_in_q``) and the AHB inputs are sampled
by ``tmx_ahb`` at the north edge. The lanes, ``rx_clk*`` and ``rx_rst_n*`` go
straight to the partition's south pins.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 14 18 32

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget, notes
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - 888 ps from the chip PLL
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - north
     - active low, synchronized at the top
   * - ``rx_clk0`` .. ``rx_clk3``
     - 1 each
     - in
     -
     - south, under port p
     - 888 ps from the SerDes, any phase
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - 1 each
     - in
     - asynchronous
     - south, under port p
     - active low, synchronized in the partition
   * - ``hclk``
     - 1
     - in
     -
     - north
     - 2.5 ns, asynchronous to the others
   * - ``ahb_hresetn``
     - 1
     - in
     - hclk
     - north
     - active low, released by the fabric in step with hclk, 1.25 ns
   * - ``lane_rx0`` .. ``lane_rx3``
     - 128 each
     - in
     - rx_clk p
     - south, under port p
     - 355 ps
   * - ``lane_tx0`` .. ``lane_tx3``
     - 128 each
     - out
     - core_clk
     - south, under port p
     - 355 ps
   * - ``net_bus``
     - 256
     - in
     - core_clk
     - north
     - 320 ps
   * - ``net_slot``
     - 8
     - out
     - core_clk
     - north
     - 320 ps
   * - ``net_slot_valid``
     - 1
     - out
     - core_clk
     - north
     - 320 ps
   * - ``net_out``
     - 384
     - out
     - core_clk
     - north
     - 320 ps, port p at ``[96p+95:96p]``
   * - ``net_out_valid``
     - 4
     - out
     - core_clk
     - north
     - 320 ps, bit p for port p
   * - ``hold_in``
     - 1
     - in
     - core_clk
     - north
     - 480 ps
   * - ``hold_out``
     - 1
     - out
     - core_clk
     - north
     - 480 ps
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - 1 each
     - in
     - hclk
     - north
     - 1.25 ns
   * - ``ahb_haddr``
     - 16
     - in
     - hclk
     - north
     - 1.25 ns
   * - ``ahb_htrans``
     - 2
     - in
     - hclk
     - north
     - 1.25 ns
   * - ``ahb_hsize``
     - 3
     - in
     - hclk
     - north
     - 1.25 ns
   * - ``ahb_hwdata``
     - 32
     - in
     - hclk
     - north
     - 1.25 ns
   * - ``ahb_hrdata``
     - 32
     - out
     - hclk
     - north
     - 1.25 ns
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1 each
     - out
     - hclk
     - north
     - 1.25 ns
   * - ``scan_clk``
     - 1
     - in
     -
     - north
     - 10 ns, shift mode only
   * - ``test_mode``
     - 1
     - in
     - static
     - north
     - 0 in functional use
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - north
     - 4 ns in shift mode
   * - ``scan_in``, ``scan_out``
     - 27 each
     - in, out
     - scan_clk
     - north
     - 4 ns in shift mode, chain map below

Scan chains never mix functional clock domains. Top chain ``6p+k`` is chain k
of partition p (k = 0 to 3 on core_clk, 4 and 5 on rx_clk), chains 24 and 25
are the top's core_clk registers and chain 26 its hclk registers.
``scan_out`` is tied low in the RTL and the chains are stitched after
placement.


Partition ports
---------------

Every output of ``tmx_port`` comes straight from a register. ``net_bus`` and
``sched_word`` feed logic in front of registers. The partition's own budgets
are derived in the Babusar-TMX plan, section Port budgets of the partition.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 12 16 36

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Source or use
   * - ``rx_clk``
     - 1
     - in
     -
     - south
     - top pin ``rx_clkp``
   * - ``rx_rst_n``
     - 1
     - in
     - asynchronous
     - south
     - top pin ``rx_rst_np``, synchronized here
   * - ``lane_rx``
     - 128
     - in
     - rx_clk
     - south
     - top pin ``lane_rxp``
   * - ``lane_tx``
     - 128
     - out
     - core_clk
     - south
     - top pin ``lane_txp``
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - top clock tree
   * - ``core_rst_n``
     - 1
     - in
     - core_clk
     - north
     - the top's synchronized reset, registered again here
   * - ``net_bus``
     - 256
     - in
     - core_clk
     - north
     - top register ``net_bus_q``
   * - ``net_out``
     - 96
     - out
     - core_clk
     - north
     - top ``net_out`` pin register, bits ``[96p+95:96p]``
   * - ``net_out_valid``
     - 1
     - out
     - core_clk
     - north
     - top ``net_out_valid[p]`` pin register
   * - ``sched_word``
     - 120
     - in
     - core_clk
     - north, west 38 um
     - bits 119:0 of the schedule SRAM read data (the flags stay in the top)
   * - ``sched_valid``
     - 1
     - in
     - core_clk
     - north, west 38 um
     - top register, valid of the token being read
   * - ``hist_addr``
     - 8
     - out
     - core_clk
     - north, west 38 um
     - history SRAM address
   * - ``hist_ce``, ``hist_we``
     - 1 each
     - out
     - core_clk
     - north, west 38 um
     - history SRAM enable and write enable
   * - ``hist_wdata``
     - 128
     - out
     - core_clk
     - north, west 38 um
     - history SRAM write data
   * - ``hist_rdata``
     - 128
     - in
     - core_clk
     - north, west 38 um
     - history SRAM read data
   * - ``frz_req``
     - 2
     - out
     - core_clk
     - north
     - ``tmx_freeze``, bit 0 global, bit 1 local
   * - ``cfg_enable``, ``cfg_soft_reset``, ``cfg_queue_limit``
     - 1, 1 and 6
     - in
     - core_clk
     - north
     - ``PORTp_CFG``. Sampled at every edge. ``queue_limit``, the enable
       term of ``frz_req`` and the clearing of ``link_failed`` act at the
       sampling edge, and a restart by ``soft_reset`` or enable = 0 at the
       next edge.
   * - ``sts_link_up``, ``sts_link_failed``, ``sts_replay_wait``, ``sts_resend``
     - 1 each
     - out
     - core_clk
     - north
     - ``PORTp_STATUS``, and ``sts_link_up`` to ``tmx_freeze``
   * - ``sts_crc_errors``, ``sts_replays``
     - 16 each
     - out
     - core_clk
     - north
     - ``PORTp_COUNTS``
   * - ``scan_clk``
     - 1
     - in
     -
     - north
     - top pin, shift mode only
   * - ``test_mode``
     - 1
     - in
     - static
     - north
     - top pin
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - north
     - top pin
   * - ``scan_in``, ``scan_out``
     - 6 each
     - in, out
     - scan_clk
     - north
     - chains 0 to 3 core_clk, 4 and 5 rx_clk

The parameter ``DESKEW_DEPTH`` (default 12) sets the deskew shift registers,
and the partition is hardened with 12. No pin stands in the shadow of the
top's keep-out on any copy (see the plan, section Partition pins).


Flits
-----

A flit is 128 bits wide and moves in one core cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - ``[127:120]``
     - type
     - IDLE, DATA, REPLAY or TRAIN
   * - ``[119:112]``
     - seq
     - sequence number, see the types below
   * - ``[111:16]``
     - payload
     - byte k is ``flit[16+8k+7:16+8k]``, k = 0 to 11
   * - ``[15:0]``
     - crc
     - CRC-16 of ``flit[127:16]``

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 26 12

   * - Type
     - Code
     - seq
     - payload
     - History
   * - IDLE
     - 8'h0F
     - the transmitter's next sequence number (newest + 1)
     - 0
     - no
   * - DATA
     - 8'h3C
     - its own sequence number
     - 12 gathered bytes
     - written at seq
   * - REPLAY
     - 8'h5A
     - the receiver's expected sequence number
     - 0
     - no
   * - TRAIN
     - 8'hC3
     - ``{7'b0, aligned}``
     - ``TRAIN_MARKER``
     - no

``TRAIN_MARKER`` is ``96'h5A3C_96E1_0FF0_C3A5_7E81_1EE1``. Any other type code
with a good CRC counts as a CRC error. The receiver checks the payload of
IDLE, REPLAY and TRAIN flits through the CRC only.

The CRC is CRC-16/CCITT with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR, over the 112 bits ``flit[127:16]`` taken from bit
127 down. Its check value over the ASCII string ``123456789`` is 0x29B1. A flit
is good when its crc field equals the CRC of its first 112 bits. Some flits for
testbench checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Flit
     - ``flit[127:0]``
   * - TRAIN, aligned = 0
     - ``128'hC300_5A3C_96E1_0FF0_C3A5_7E81_1EE1_A2F2``
   * - TRAIN, aligned = 1
     - ``128'hC301_5A3C_96E1_0FF0_C3A5_7E81_1EE1_E791``
   * - IDLE, seq = 0
     - ``128'h0F00_0000_0000_0000_0000_0000_0000_3207``
   * - REPLAY, seq = 5
     - ``128'h5A05_0000_0000_0000_0000_0000_0000_1945``
   * - DATA, seq = 1, payload byte k = k
     - ``128'h3C01_0B0A_0908_0706_0504_0302_0100_DBB3``

Lane k (k = 0 to 3) carries ``flit[32k+31:32k]`` on ``lane_tx[32k+31:32k]``
and ``lane_rx[32k+31:32k]``. An all-zero flit has a CRC of 0xA96A, so all-zero
lane words always read as a CRC error.

Sequence numbers are compared modulo 256. For a received s and an expected e,
d = (s - e) mod 256. The flit is in order for d = 0, newer (something was lost)
for d from 1 to 127, and older (a replay overlap) for d from 128 to 255.


Link
----

Each port runs its link in core_clk with two states, TRAIN and DATA. In DATA
the receiver is either NORMAL or WAIT, and WAIT means a replay is outstanding.
``sts_link_up`` is 1 in DATA.

Normal operation
~~~~~~~~~~~~~~~~

The transmitter sends one flit per cycle. A new DATA flit takes the oldest
payload of the TX payload FIFO, gets seq = next, is written whole (crc
included) to the history SRAM at address seq, and next is incremented. With no
payload to send it sends IDLE(next).

The receiver checks every flit that leaves the elastic buffer:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Flit (good CRC unless said)
     - NORMAL
     - WAIT
   * - bad CRC or unknown type
     - CRC error, enter WAIT
     - counted only
   * - DATA, seq = expected
     - accepted, expected + 1
     - accepted, expected + 1, back to NORMAL
   * - DATA, older
     - dropped
     - dropped
   * - DATA, newer
     - sequence error, enter WAIT
     - dropped
   * - IDLE, seq = expected
     - nothing
     - back to NORMAL
   * - IDLE, newer
     - sequence error, enter WAIT
     - nothing
   * - IDLE, older
     - nothing
     - nothing
   * - REPLAY(s)
     - to the transmitter
     - to the transmitter
   * - TRAIN, aligned = 0
     - restart the link
     - restart the link
   * - TRAIN, aligned = 1
     - ignored
     - ignored

Every CRC error in DATA increments ``sts_crc_errors``, which saturates at
0xFFFF. Errors in TRAIN are not counted. Sequence errors are not counted. An
accepted payload goes to the receive payload buffer.

The counters are not 0 after a clean training. A port that enters DATA
before its partner reads the zero lane words that the partner still sends in
TRAIN as CRC errors, one a cycle until the partner's first flit from DATA
arrives. The first of them puts it in WAIT and sends REPLAY(0), which asks
for nothing to be resent, and the partner's first IDLE(0) ends the wait. Both
ends of a link can count in this way. In the bench at commit 55d426d every
port counted 17 or 18 CRC errors and 1 REPLAY at link-up. Software reads
``PORTp_COUNTS`` once the link is up and takes that value as its base.

Entering WAIT requests a REPLAY(expected) flit, sets tries to 1 and starts a
128-cycle timer. When the timer runs out in WAIT the port sends
REPLAY(expected) again, adds one to tries and restarts the timer. When tries
would pass 8 the link fails, so a wait sends at most 8 REPLAY flits and the
link fails 1024 cycles after the wait began. A failed link sets the sticky
``sts_link_failed`` and restarts. Every REPLAY flit sent increments
``sts_replays``, which saturates at 0xFFFF. A CRC error shows in
``sts_crc_errors`` two edges after its flit is in the elastic buffer's output
register, and a REPLAY flit in ``sts_replays`` one edge after the TX lane
register loads it.

The 128-cycle timer must exceed the round trip from the error to the first
replayed flit, and that round trip includes the REPLAY flit's own trip to the
partner. With the one-way latency L of at most 24 cycles it is at most
2 + L + 9 + L = 59 cycles (REPLAY flit on the lanes at edge 2, the partner's
9-cycle bound, the replayed flit's trip back). A timer shorter than the round
trip sends a retry that can arrive after its wait has ended, when the partner
may have moved more than half a window on.

Replay at the transmitter
~~~~~~~~~~~~~~~~~~~~~~~~~

A good REPLAY(s) decoded in DATA is handled by comparing s with next:

* When s = next nothing is resent and no freeze cause is raised.
* When s is older than next, the framer stops taking new payloads and sends
  the history flits s, s+1 to next - 1, one per cycle, exactly as they were
  first sent. New payloads follow with the next sequence numbers.
* When s is newer than next it cannot come from a working partner and is
  ignored. The partner's timer then retries and, failing that, the link fails.

A REPLAY(s) decoded during a resend restarts the walk at s, or ends it when
s = next. Resend in progress lasts from the REPLAY decode until the walk has
ended and the TX payload FIFO is empty again, together with the one payload
that the framer holds staged in front of its CRC. ``sts_resend`` falls at the
first edge at which the walk has ended, no REPLAY(next) or older is decoded,
and the TX payload FIFO and the staging register were empty before the edge. A
walk ends at the edge that loads its last flit into the TX lane register, one
edge later when the port's own REPLAY waits behind that flit, or at the decode
of the REPLAY(next) that ends it. The first resent flit reaches the TX lane registers at most 9 cycles
after the REPLAY flit is in the elastic buffer's output register. It takes 4
cycles, or 7 when the port's own REPLAY flit takes the lane just as the first
resent flit leaves the history read pipeline. That pipeline cannot stall, so
the walk then rewinds to the displaced flit and reads it again (Babusar-TMX
plan, section Freeze and replay latency).

A REPLAY request of the port's own that meets the first flit of a rewound
walk waits one cycle. The rewound flit is sent, and the REPLAY flit follows
in the next cycle and rewinds the walk to the flit after it. Sent at once, it
would rewind the same flit a second time and push it past the 9-cycle bound.
A REPLAY that waits carries the expected sequence number of the cycle in
which it is sent, not of the cycle in which it was requested. No new DATA
flit takes the lane in the cycle of the wait. A request never meets a waiting
one, because the receiver spaces its requests two cycles or more apart.

A rewind that hits any flit of the walk after the first, and the walk rewound
by a waiting request, leave two IDLE flits on the lanes while the history
read pipeline refills. The partner receives an IDLE newer than
its expected number, takes it as a sequence error and sends one REPLAY more
than the errors asked for. Nothing is lost, and the resend that follows is an
ordinary one.

A REPLAY(s) that restarts a walk leaves the same two IDLE flits. When the old
walk had already sent s, for example because a late REPLAY started it (one
sent for an error on an IDLE flit, whose wait the next IDLE ended), the
partner may have left its wait on that copy. It then takes the IDLE flits as
a sequence error and sends one REPLAY more. Nothing is lost either, so the
REPLAY count of a port can exceed its CRC error count.

The history SRAM has one port, and the replay read starts at the decode
edge. To keep that edge free of a write, the framer takes no new payload at
the edge after any flit whose type field reads REPLAY reaches the elastic
buffer's output register, whatever its CRC, and sends IDLE or a resend flit
in that cycle instead.

The history SRAM is enabled only for the port's own writes and walk reads,
because its activity sets its power. ``hist_ce`` is 1 at an edge exactly
when that edge does one of these:

* writes a new DATA flit (``hist_we`` = 1), at address seq and with the flit
  that the TX lane register loads at the same edge;
* issues a read of a resend walk (``hist_we`` = 0). A walk reads each flit
  from its start to next - 1 once, one a cycle, and a restarted or rewound
  walk reads again from its new start. Reads in flight when the walk or the
  link restarts, or when a REPLAY(next) ends the walk, are dropped.

In every other cycle, TRAIN and IDLE cycles included, ``hist_ce`` is 0, apart
from the walk reads at a restart (section Training), and ``hist_addr`` and
``hist_wdata`` carry no meaning.

Each cycle the framer sends the first of these that has something to send:

#. in TRAIN, the TRAIN flit of the 32-cycle training slot;
#. a requested REPLAY flit;
#. a resend flit;
#. a new DATA flit;
#. IDLE(next).

In TRAIN the 31 cycles between TRAIN flits carry all-zero lane words. A
REPLAY request waits at most one cycle.

Training
~~~~~~~~

A port enters TRAIN from any state on any of these restart causes:

* core reset;
* a reset of its own rx side (the synchronized copy of ``rx_rst_n`` in
  core_clk);
* ``cfg_soft_reset`` = 1;
* ``cfg_enable`` = 0;
* the link failing;
* a good TRAIN flit with aligned = 0 received in DATA.

A cause that is a level (a reset, soft_reset, enable = 0) restarts the link in
every cycle while it lasts, so the port keeps sending TRAIN with aligned = 0
and its partner cannot leave TRAIN either. The 32-cycle training slot counter
runs freely and is not cleared by a restart.

Entering TRAIN clears next, expected, the scatter queue, the receive payload
buffer, the TX payload FIFO, the replay and resend state and tries. The
transmitter acts on a restart one edge after the link enters TRAIN
(``sts_link_up`` falls): at that edge it still sends, reads the history and
sets ``sts_resend`` as in DATA, and at the next edge it can still issue one
walk read, whose data are dropped. While in TRAIN every push into the scatter
queue and into the TX payload FIFO is dropped. The elastic buffer is cleared
by the resets only, because it carries the TRAIN flits. History contents from
before a restart are never sent again.

A port ignores every received flit for 64 core cycles after it enters TRAIN,
counted from the last cycle of a level cause. After a core reset the 64 cycles
start two edges after the reset ends, because the partition registers the
reset again. Flits that either end sent before the restart are still in flight
for up to a round trip, and a port that counted them could finish a handshake
that its partner has already left. The guard must therefore exceed twice the
one-way latency (64 > 2 x 24). Ignored flits are not checked and not counted.

In TRAIN the port sends TRAIN(aligned) in every 32nd cycle. Aligned is 1 once
it has received a good TRAIN flit after its guard ended. It enters DATA when,
after that first good TRAIN, it receives either a good TRAIN with aligned = 1
or any good IDLE, DATA or REPLAY flit (the partner is already in DATA). On
entering DATA, next = 0, expected = 0 and the receiver is NORMAL. The flit
that completes training only moves the port into DATA and is not checked
further, so a DATA(0) that completes it is dropped and comes back by replay
after the sequence error that follows. A good TRAIN with aligned = 1 that
arrives in DATA is a late copy from the handshake and is ignored. Late copies
always arrive ahead of the partner's first IDLE, DATA or REPLAY flit.

Lane deskew runs in rx_clk. Each lane has a shift register of
``DESKEW_DEPTH`` 32-bit words, and lane k's output is its input delayed by
tap_k words. While the rx side is not locked, the taps are measured from the
TRAIN markers on the raw lane words:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Lane
     - Bits compared
     - Value
   * - 3
     - ``[31:24]`` and ``[15:0]``
     - 8'hC3 and 16'h5A3C (bits ``[23:16]`` carry aligned)
   * - 2
     - ``[31:0]``
     - 32'h96E1_0FF0
   * - 1
     - ``[31:0]``
     - 32'hC3A5_7E81
   * - 0
     - ``[31:16]``
     - 16'h1EE1 (the crc bits vary with aligned)

tap_k is the arrival of the latest lane's marker minus the arrival of lane k's
marker, in rx_clk cycles, provided all four markers arrive within
min(``DESKEW_DEPTH`` - 1, 15) cycles, which is 11 for the depth of 12. The
window can never reach 16, because TRAIN repeats every 32 cycles and a skew of
half that period or more would look like a negative one. The tap code is 4
bits wide. Codes 11 to 15 are never measured and select the line's last word.
The rx side locks once a TRAIN flit is seen on all four tapped outputs in the
same cycle. After an rx reset the deskew measures its taps on the first TRAIN flit,
which is lost unless every lane's skew is 0 and it leaves the deskew after its
lines have refilled, ``DESKEW_DEPTH`` rx_clk cycles after the reset ends. The
link then trains on the next TRAIN flit. The taps
are then held until the next rx reset, or until the core side asks for a new
measurement. It asks after 256 cycles in TRAIN without a good TRAIN flit,
holds the request for 8 cycles, and asks again every 264 cycles while none
arrives. Lane-to-lane skew of up to 11 words is removed.

The elastic buffer moves flits from rx_clk into core_clk. It is read in every
core cycle and never holds a flit back, so IDLE, REPLAY and TRAIN flits never
wait behind DATA. A cycle in which it has nothing to give passes no flit to the
checker. This happens only while a side leaves reset, because the two clocks
are frequency-locked.


Slots, schedule, gather and scatter
-----------------------------------

Sequencer
~~~~~~~~~

``SLOTS`` holds last = N - 1 (0 to 255), so an emulated cycle has N slots.
While run = 0 the slot counter is 0 and no token issues. A valid token issues
in each cycle in which run = 1 and the freeze register is 0. After a valid
token the counter moves to 0 if it was at last, and to slot + 1 otherwise. The
first token after run rises is slot 0. ``net_slot`` shows the slot of the next
token while ``net_slot_valid`` = 0, and the array must not use it then.

Token pipeline
~~~~~~~~~~~~~~

Edges are counted from the edge T that loads a valid token.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - T
     - the token register ``{slot, valid}`` and the ``net_slot`` and
       ``net_slot_valid`` pin registers load from the same next-slot logic
   * - T+1
     - the four schedule SRAMs latch address slot; the top register
       ``sched_valid`` loads valid; the array registers ``net_slot``
   * - T+2
     - each partition registers ``sched_word`` and ``sched_valid``;
       ``net_bus_q`` captures the array's nets for that slot
   * - T+3
     - the gathered payload is written into the TX payload FIFO and the scatter
       fields ``{en[11:0], ssel}`` are pushed into the scatter queue, for a
       valid token with the link in DATA only
   * - T+4 or later
     - the framer moves the payload from the FIFO into its staging register
       when the stage is free
   * - T+5 or later
     - the payload leaves as a DATA flit in the TX lane registers, and its
       history write goes out with it

The array drives the nets of the slot it registered at T+1 on ``net_bus``
during the next cycle, the one-cycle turnaround assumed below.

Schedule word
~~~~~~~~~~~~~

Each port has one 128-bit schedule word per slot.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[59:0]``
     - gather selects, ``gsel_k = word[5k+4:5k]`` (0 to 31), k = 0 to 11
   * - ``[107:60]``
     - scatter selects, ``ssel_j = word[60+4j+3:60+4j]``, j = 0 to 11
   * - ``[119:108]``
     - scatter byte enables, ``en_j = word[108+j]``
   * - ``[127:120]``
     - flags, stored and read back over AHB, unused by the datapath

Gather and scatter
~~~~~~~~~~~~~~~~~~

Byte g of the net bus is ``net_bus[8g+7:8g]``. The gather makes payload byte k
equal to net bus byte ``gsel_k`` of the same slot.

The scatter pairs every valid token's scatter fields with a received payload.
The receive payload buffer (34 x 96 bits) takes every accepted DATA payload,
and the scatter queue (40 x 60 bits) takes every valid token's scatter fields.
Whenever both are non-empty, one of each is popped and scattered into the
partition's ``net_out`` register with ``net_out_valid`` = 1 for one cycle.
Byte j of ``net_out`` (``net_out[8j+7:8j]``) is payload byte ``ssel_j`` when
``en_j`` = 1 and ``ssel_j`` < 12, and 0 otherwise. ``net_out`` holds its value
while ``net_out_valid`` = 0. The top's pin registers follow one edge later.

A DATA flit in the elastic buffer's output register at edge 0 is accepted at
edge 1 and enters the receive payload buffer at edge 2. When its scatter
fields are already waiting, it is popped and registered in the partition's
``net_out`` at edge 3 and reaches the top's pins at edge 4.

The i-th valid token's scatter fields therefore always meet the link
partner's i-th accepted payload, before and after any replay, and the i-th word
on port q's ``net_out`` is scatter(schedule of q for slot s_i, gather(schedule
of the partner for s_i, nets of the partner's i-th token)).

A push into a full receive payload buffer, scatter queue or TX payload FIFO
with no pop at the same edge fails the link at the next edge. None of them is
reached in correct use, and each is an RTL assertion.

The 40-token bound of the emulated-cycle rule (see Assumptions for the chip
team) holds for ``queue_limit`` up to 29, which covers every setting that the
freeze rules give. A queue that never holds more than limit + 5 entries pops a
token's fields at the latest at the edge that pushes the fields of the token
limit + 5 places later, which is 3 edges after that token issues. The top's
pin register loads the word one edge after the pop, so with a limit of 29 the
word is out by the edge of the 38th token after its own, also at the reset
value. Release 1.2 and earlier reset the limit to 34, with which it can take
43 tokens. Slots 0 to N - 40 meet the rule.


Freeze
------

The hold is applied as missing tokens. No stage stalls, and every register
after the sequencer acts on valid tokens only, so the schedule reads, the net
bus and the gathers stay aligned through a freeze. There is no hold wire into
the partitions.

Each partition registers two causes at its boundary:

* ``frz_req[0]`` (global) = enable and (replay outstanding, or resend in
  progress, or link not in DATA);
* ``frz_req[1]`` (local) = enable and (scatter queue count >=
  ``cfg_queue_limit``), registered from the count before the edge, so it can
  read 1 for one edge after the link enters TRAIN.

``tmx_freeze`` has one register stage:

* ``hold_out`` = OR of every port's ``frz_req[0]``, or not run, or aborted;
* freeze register = the D input of ``hold_out``, or any ``frz_req[1]``, or
  ``hold_in_q``.

``hold_in`` is never folded into ``hold_out``, so the network's echo of
``hold_out`` cannot hold the block by itself. ``hold_out`` resets to 1.
Aborted is set when the ``sts_link_up`` of a port with enable = 1 falls while
run = 1, two edges after the fall (the link status is registered twice on its
way across the partition row), and is held at 0 while run = 0.

At the pins, when ``hold_in`` is sampled at 1 at edge E, the token loaded at
E+1 is the last one, and no token issues from E+2 on while it stays at 1. When
it is sampled at 0 at edge E and no other cause is present, the first token
issues at E+2. A cause registered in a partition at edge X shows on
``hold_out`` at X+1.

The cycle-by-cycle freeze is in the plan, section Freeze and replay latency.
From the edge at which an errored flit is in the elastic buffer's output
register, the last token's gather is done within 6 cycles.

Software sets ``queue_limit`` to the link's one-way latency (from a token to
its flit in the partner's checker, in cycles) plus 5. The leading block then
waits once it is about 8 tokens ahead of its partner.

A global freeze stops the block that raised it at once, but its link partners
only once the hold has crossed the chip network, and all of them resume
together. Each such freeze therefore gives the partners a lead of the
network's delay plus 2 tokens, which the partners' ``queue_limit`` takes back
only while their local cause holds them, and which grows when freezes raised
on one side follow each other faster than that.

The receive payload buffer holds that lead. A payload waits only while the
partner has issued more tokens than this port, and the partner's scatter
queue counts at least the same lead, since it holds the fields of every
partner token whose payload from this port has not yet arrived. With equal
latency L both ways, this port's buffer at edge t never holds more than the
partner's queue at edge t - L + 3. That queue never holds more than
``queue_limit`` + 5, so with ``queue_limit`` at most 29 (L at most 24) the
buffer never holds more than 34, however the freezes fall. ``queue_limit``
values above 29 can overflow the receive payload buffer and are not
supported.

Starting a run
~~~~~~~~~~~~~~

The scatter pairs tokens by their count since the queues were last emptied,
and the slot counter restarts at 0 with run. A run must therefore start with
every queue empty in every block of the chip:

#. Restart every enabled link, by core reset or by setting and clearing
   ``soft_reset`` on every enabled port, with run = 0 in every block.
#. Wait for ``link_up`` on every enabled port, and read ``PORTp_COUNTS`` as
   the base of the counters.
#. Write ``SLOTS`` and the schedules.
#. Write ``queue_limit`` = L + 5 for each port, with enable = 1 and
   soft_reset = 0 in the same write, because ``PORTp_CFG`` is written whole.
   The reset value, 29, is safe for every supported latency (L up to 24), so
   a run may also start without this write. It then holds the leading block
   later than L + 5 would.
#. Set run in every block. Each block's ``hold_out`` falls when its links are
   up and run is set, and the sequencers of all blocks start together when
   ``hold_in`` falls.

A link restart during a run aborts it. Aborted holds ``hold_out`` at 1 and so
stops every block. Software clears run in every block and starts again from
step 1. A restart by ``soft_reset`` keeps the schedules, ``SLOTS`` and
``queue_limit``. A core reset keeps only the schedules. Stopping a run by
clearing run follows the same procedure.

Software changes enable only while run = 0. A port disabled during a run
drops out of its own block's causes and does not abort it, so the run then
stops only through the abort of its partner's block.


Registers
---------

The register port is AHB-Lite, 32 bits wide, on hclk. Reserved bits read as 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 54

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x0000
     - CTRL
     - rw
     - [0] run (0)
   * - 0x0004
     - SLOTS
     - rw
     - [7:0] last slot, N - 1 (255)
   * - 0x0008
     - STATUS
     - ro
     - [0] run, [1] ``hold_out``, [2] ``hold_in_q``, [3] aborted, [4] freeze
       register, [8+p] link up of port p
   * - 0x0100 + 0x10 p
     - PORTp_CFG
     - rw
     - [0] enable (1), [1] soft_reset (0), [13:8] queue_limit (29)
   * - 0x0104 + 0x10 p
     - PORTp_STATUS
     - ro
     - [0] link_up, [1] link_failed, [2] replay_wait, [3] resend
   * - 0x0108 + 0x10 p
     - PORTp_COUNTS
     - ro
     - [15:0] CRC errors, [31:16] REPLAY flits sent, both saturating
   * - 0x1000 + 0x1000 p + 16 w + 4 k
     - SCHEDp
     - rw
     - bits ``[32k+31:32k]`` of word w (0 to 255) of port p's schedule

link_failed is sticky and is cleared while soft_reset = 1 and by core reset.
The counters are cleared by core reset only, and they are not 0 after a clean
training, because a port that enters DATA first counts its partner's zero
lane words (see Link, Normal operation). Software reads ``PORTp_COUNTS`` at
link-up and takes that value as the base. ``queue_limit`` values above 29 can
overflow the receive payload buffer of the partner and are not supported
(see Freeze).

The reset value of ``queue_limit`` is 29 from functional ECO 1 on. Release 1.2
and earlier reset it to 34, above the supported range, and a run started on
those builds without a write of ``PORTp_CFG`` can overflow the partner's
receive payload buffer. The two-block bench shows it at one-way latencies of
24 and 12, with 35 entries against 34 (run record Functional ECO 1). ECO 1
changes only this reset value, and its top (``tmx_top_eco1``) is the one that
ships.

Transfers
~~~~~~~~~

A transfer is an address phase with ``ahb_hsel`` = 1, ``ahb_hready`` = 1 and
``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY get a zero-wait OKAY and have no
effect. Only word transfers are served. These get a two-cycle ERROR response
and have no effect:

* ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0;
* an unmapped address;
* a write to STATUS, PORTp_STATUS or PORTp_COUNTS;
* a write to SLOTS while run = 1;
* any SCHEDp access while run = 1 or within 4 core cycles after run fell,
  because the sequencer still owns the SRAMs.

The bridge decides the first three cases on hclk alone. Every other transfer
crosses into core_clk through a four-phase request and acknowledge handshake,
so it always has wait states (``ahb_hreadyout`` = 0). A testbench must accept
any number of them. With both clocks running and no reset asserted, a transfer
ends within 16 hclk cycles. The first transfer after a reset can take longer
(see Resets). ``ahb_hrdata`` is 0 with an ERROR response.

Schedule writes go through a 96-bit staging register in core_clk. A write to
part k = 0, 1 or 2 of any SCHEDp word stores ``ahb_hwdata`` in bits
``[32k+31:32k]`` of the staging register. A write to part 3 of word w of port
p writes ``{ahb_hwdata, staging}`` into that word in one SRAM write. Software
writes the four parts in order 0, 1, 2, 3. The staging register is shared by
all ports and words, is not cleared by the part-3 write and is cleared by core
reset. A read of part k returns bits ``[32k+31:32k]`` of the stored word. The
history SRAMs are not visible on AHB.


Resets
------

Each clock domain has its own active-low reset. ``core_rst_n`` and every
``rx_rst_n`` are asserted asynchronously and released through a two-flop
synchronizer at their root. ``ahb_hresetn`` is used as it arrives. All other
registers reset synchronously, so each clock must run while its reset is
asserted. A reset pulse must last at least 4 edges of its clock. A reset ends
at the synchronized release (two edges of its clock after the pin rises for
``core_rst_n`` and ``rx_rst_n``, at once for ``ahb_hresetn``). In test mode
the synchronizers pass the pin straight through.

No port takes a transfer while the logic behind it is in reset, and a transfer
in the first cycle after a reset ends is taken.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - While asserted
     - After it ends
   * - ``core_rst_n``
     - Every core_clk register but the register file's answer to a transfer
       resets, run = 0, ``hold_out`` = 1, the freeze register and
       ``hold_in_q`` = 1, ``net_slot_valid`` = 0, ``net_out_valid`` = 0,
       ``lane_tx`` carries all-zero words and ``net_bus`` is ignored. Each
       elastic buffer's write side is held through a synchronized copy of
       the reset. Deskew taps are kept. AHB transfers to core registers wait
       with ``ahb_hreadyout`` = 0, and transfers the bridge refuses by itself
       still get ERROR.
     - All four links train again and their partners restart on the first
       TRAIN with aligned = 0. The register file takes no request in the
       first 15 core cycles, so that a request from before the reset is not
       answered with a stale acknowledge. A waiting AHB transfer then
       completes, and one that starts in the first hclk cycle after the pin
       rises is taken. SRAM contents are kept and history is never replayed.
   * - ``rx_rst_n`` of port p
     - Port p's deskew (taps included) and elastic write side reset and
       ``lane_rxp`` is ignored. The elastic read side follows through a
       synchronized copy (see rx reset during traffic below). The core side restarts the link in every cycle and
       sends TRAIN with aligned = 0. Other ports carry on.
     - The lane words from the first rx_clk edge after the synchronized
       release are taken, taps are measured again and the link trains. With
       run = 1 the run is aborted.
   * - ``ahb_hresetn``
     - Only the bridge resets. ``ahb_hreadyout`` = 1, ``ahb_hresp`` = OKAY
       and transfers are ignored. A transfer cut by the reset takes effect
       either wholly or not at all, and its response is lost. Core registers
       and the transport are not touched.
     - An address phase in the first hclk cycle after the pin rises is taken.
       The bridge raises no request in the first 6 hclk cycles, so that an
       acknowledge to a request that the reset cut short has settled, and
       then waits until the acknowledge matches its request. Both can add
       wait states.

Resets asserted together act as the sum of each alone, and the order of their
release is free.

rx reset during traffic
~~~~~~~~~~~~~~~~~~~~~~~

In this part, edge n is the n-th core_clk edge after ``rx_rst_n`` of port p
falls. The core side learns of the fall only through its synchronizer, which
samples it at edge 1, so the receive path cannot stop at the fall itself:

* The elastic buffer still loads its output register from the flits that it
  holds up to the second core edge after the first rx_clk edge that follows
  the fall. That is edge 2 when the rx_clk edge comes before edge 1, and edge
  3 otherwise. The checker checks each flit of this window and counts a bad
  one in ``PORTp_COUNTS``. A flit loaded by edge 2 is handled wholly as in
  DATA (its payload is accepted, and an error or a REPLAY is answered, the
  REPLAY flit leaving by edge 4), while one loaded at edge 3 is only counted.
* Every later flit, and every flit still in the deskew or the elastic buffer
  when the window closes, is discarded unchecked and counted nowhere.
* The link of port p is in TRAIN from edge 4, and link-up bit p of STATUS and
  ``PORTp_STATUS`` read 0 from then on.
* From edge 5 ``lane_txp`` carries all-zero words and TRAIN(aligned = 0), and
  ``hold_out`` is 1 (earlier when a flit of the window put the port in
  WAIT). ``net_out_valid[p]`` is 0 from edge 6. With run = 1, aborted then
  holds ``hold_out`` at 1 until software clears run.
* The partner counts the all-zero lane words that reach it in DATA ahead of
  the first TRAIN(aligned = 0) as CRC errors, answers them with REPLAY, and
  restarts on the TRAIN flit. The other two ports carry on until the abort
  stops the tokens.

The counters are not cleared by an rx reset. A transfer in the first hclk
cycle after the pin rises is taken. It reads aborted = 1 (with run = 1) and
link-up bit p = 0 in STATUS, 0 in ``PORTp_STATUS``, and in ``PORTp_COUNTS``
the value from before the fall plus the errors and REPLAY flits of the
window, which is the value from before the fall on clean lanes. Once the
links are up again, both ends also hold the counts of a fresh training (see
Link, Normal operation), and software takes a new base there.

A core reset alone clears both counters of every port, and no flit is
counted until a link is in DATA again. A transfer in the first hclk cycle
after ``core_rst_n`` rises, and every later one until the port's link is up,
reads 0 in ``PORTp_COUNTS`` and ``PORTp_STATUS``.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - schedule SRAM of port p
     - sequencer read against an AHB read or write
     - They never meet. SCHEDp gets ERROR while run = 1 and for 4 core cycles
       after it falls, and no token issues while run = 0.
   * - staging register
     - part writes
     - AHB transfers are served one at a time. A part-3 write uses whatever
       the three parts hold.
   * - CTRL against SCHEDp or SLOTS
     - run set during a schedule access
     - Cannot happen, because transfers are served one at a time.
   * - history SRAM of port p
     - new-DATA write against replay read
     - Never at the same edge. The port carries one operation per edge. A new
       DATA flit's write is issued with the flit, and the replay read is
       issued at the decode edge, at which no new payload is taken. A read of
       the newest seq returns the flit just written.
   * - TX lane register
     - TRAIN, REPLAY, resend, DATA, IDLE
     - Priority in that order. A REPLAY request waits at most one cycle.
   * - TX lane register, resend walk
     - the port's own REPLAY flit against a resend flit leaving the read data
       register
     - The REPLAY flit is sent. The resend flit and the reads behind it are
       dropped, and the walk restarts at that flit, which reaches the lanes 3
       edges later. When the resend flit is the first of a rewound walk, the
       REPLAY request waits one cycle instead and then rewinds the walk to
       the next flit.
   * - resend walk
     - REPLAY(s) during a resend
     - The walk restarts at s, or ends when s = next. The old walk's flit in
       the read data register at the decode edge is still sent and the reads
       behind it are dropped. The receiver accepts only its expected seq, so
       that flit does no harm.
   * - scatter queue, receive payload buffer, TX payload FIFO
     - push and pop at one edge
     - Both take effect.
   * - scatter queue, TX payload FIFO
     - push at the edge that enters TRAIN
     - The clear wins and the push is dropped.
   * - aborted
     - link drop and a write of run = 0 at one edge
     - The write wins, aborted is 0.
   * - link_failed
     - link failure while soft_reset = 1
     - soft_reset wins, link_failed stays 0.
   * - sequencer
     - run rising while ``hold_in`` is 1
     - No token until the freeze register is 0. The first token is slot 0.
   * - core registers
     - an AHB transfer and the assertion of ``core_rst_n``
     - Order free. The transfer takes effect before the reset, which then
       clears what it wrote to registers, or after the core side leaves
       reset, or both. A schedule write that meets a core reset must be
       written again, all four parts, because the reset clears the staging
       register.
   * - link of port p
     - ``core_rst_n`` and ``rx_rst_n`` of port p, in any order
     - Each acts as it would alone. The link trains once both have ended, and
       the order of release is free.


Assumptions for the chip team
-----------------------------

* The array has a one-cycle turnaround on ``net_slot``. The ``net_slot``
  register loads with the token at T, the array registers it at T+1 and its
  nets are captured at T+2.
* The one-way link latency, from a token to its flit in the partner's checker,
  is at most 24 cycles, and link partners' tokens differ by at most 8. The
  round trip from an error to its replay stays under 128 flits. With these
  figures the restart guard of 64 cycles exceeds twice the one-way latency,
  and the retry timer of 128 cycles exceeds the round trip of at most 59
  cycles.
* Lane-to-lane skew at the SerDes is at most 11 words.
* ``hold_in`` is the chip hold network's OR of every block's ``hold_out``
  and reaches every block on core_clk, with the same delay to every block.
* The chip grid's drop points on M7 stand every 40 um in each direction, and
  the top's M7 supply pins are placed under them.
* The Babusar-TMX integration notes give these assumptions with the clocks,
  the hold network, the power grid and the software sequence in full.
* A slot's ``net_out`` appears at most 40 tokens after its token, so nets
  needed at the next emulated edge must be scheduled at least 40 slots before
  the wrap.
