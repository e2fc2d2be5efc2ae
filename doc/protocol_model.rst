Babusar-TMX protocol models
===========================

The link protocol and the freeze and replay pipeline are the parts of the
block whose ordering rules decide whether a payload meets the right scatter
fields. We checked both in Murphi before the RTL of the checker, scatter and
framer units, and keep a Python reference model of the slot transport beside
them. This note says what the models cover, what they leave out, what they
found and what we had to decide while writing them.

The models live in ``model/``:

* ``model/murphi/link.m``, the message model of one link between two ports;
* ``model/murphi/pipeline.m``, a cycle-by-cycle model of two linked blocks
  with the freeze and replay pipeline;
* ``model/tmx_model.py``, the reference model, with its self tests in
  ``model/test_tmx_model.py``.

``make model`` builds both Murphi models with rumur, runs each with two
threads and a limit of five minutes, and then runs one variant of a model for
each rule that the models showed to be needed, with that rule switched off.
Every variant must fail with the error that first showed the rule. A run that
hits the time limit fails. ``make model`` is not part of CI.
``make model-selftest`` runs the reference model's self tests, and
``make vectors`` regenerates the workload vectors from the reference model.


Message model
-------------

Two ports A and B each hold the link state (TRAIN or DATA), the receiver
(NORMAL or WAIT, expected, tries, a REPLAY request) and the transmitter
(next, the resend walk). One channel in each direction carries IDLE, DATA,
REPLAY, TRAIN and bad flits in order. Every rule fires at any time, so the
model covers every interleaving of the two ports and the channels.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - RTL
     - Model
   * - Sequence space, half window
     - 256, 128
     - 8, 4
   * - Payloads per stream (one DATA entry to the next restart)
     - unbounded
     - 3
   * - Flits in flight per direction
     - about 30
     - 1
   * - Retry timer
     - 128 cycles
     - fires at any time in WAIT
   * - Tries before the link fails
     - 8
     - 2
   * - Restart guard
     - 64 cycles
     - flits in flight dropped, see below

The environment may corrupt any flit in a channel, including TRAIN, IDLE and
REPLAY flits, and may restart either port in any state. The zero lane words
between TRAIN flits are covered by corrupting TRAIN flits. A port takes a new
payload only while the round trip stays under half the sequence space, which
stands for the stated link assumption, and only while its partner is in DATA,
because the tokens stop otherwise.

Ghost fields tell flits apart that the hardware cannot: each DATA entry
starts a new stream, and every IDLE, DATA and REPLAY flit carries its
sender's stream. The checks are:

* a flit from any stream but the one the receiver has locked on is an error,
  which is the data and order check together with the accepted seq;
* a REPLAY(s) more than half a window behind next is an error;
* a resend of a history entry not written in the current stream is an error;
* a good TRAIN with aligned = 1 received in DATA after the partner's first
  IDLE, DATA or REPLAY flit is an error, because late copies of the handshake
  always arrive before those;
* when both ports are in DATA they follow each other's stream, and next is at
  most half a window ahead of the partner's expected;
* from every reachable state, a state is reachable in which both ports are in
  DATA, every payload has been delivered and both are quiet (rumur's liveness
  check), so no port waits forever once errors stop;
* no state is without an enabled rule.

The review's cases are all inside this state space: errors in both directions
within one round trip, a corrupted REPLAY, an error on an IDLE while the
transmitter has no payload, and training after a restart of either end.


Pipeline model
--------------

Block 0 holds port A and block 1 holds port B, and the two are linked. One
rule is one core clock edge for both blocks, and every register is computed
from its value before the edge. Each block has the sequencer's token and its
two schedule stages, the TX payload FIFO and the scatter queue (both pushed at
T+3), the receive payload buffer, the checker with its retry timer, the
framer with its REPLAY request register, the history SRAM port register, the
SRAM output and the read data register, the resend walk, ``frz_req``, the
freeze register, ``hold_out`` and ``hold_in_q``. The hold network ORs both
blocks' ``hold_out`` and delivers it to each ``hold_in`` pin through a delay
line. The FIFO, queue and buffer are held as counts, which is exact here
because each is pushed and popped in order.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - RTL
     - Model
   * - Pipeline latencies, FIFO depth
     - as planned, 8
     - as planned, 8
   * - Lane register to elastic output register
     - up to about 16 cycles
     - 1 or 2 cycles, per direction
   * - ``hold_out`` to ``hold_in``, per block
     - chip network
     - 1 or 2 cycles
   * - One-way latency (token to partner's checker)
     - up to 24
     - 5 or 6
   * - ``queue_limit``, queue depth
     - L + 5, 40
     - L + 5, limit + 6 (17 at most)
   * - Receive payload buffer
     - 34 (16 when the model was run)
     - 7
   * - Retry timer, tries
     - 128, 8
     - 16, 3
   * - Tokens per run, errors per run
     - unbounded
     - 12, 3

The start state chooses the two link latencies and the two network delays.
In every cycle the flit entering either elastic output register may be
corrupted, up to three times per run. Both links start in DATA, run is set
and ``hold_out`` resets to 1, so the blocks start on the fall of their
``hold_in``. The checks are:

* the TX payload FIFO, the scatter queue and the receive payload buffer never
  overflow;
* the history port never holds a read and a write at one edge, and a replay
  never reads an entry before its write (a stale entry would be accepted with
  a good CRC);
* the payloads are accepted in order, so the i-th token's scatter fields meet
  the partner's i-th payload, before and after every replay;
* the first replayed flit reaches the TX lane register 4 edges after the
  REPLAY is in the elastic output register, or 4 edges after a rewind
  (finding P1);
* every run ends with all 12 tokens scattered on both blocks within 120
  cycles, so neither the echo of ``hold_out`` nor any other loop holds the
  blocks for good.


Results
-------

Both runs use two threads.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 12 28

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``link.m``
     - 2,589,140
     - 15,623,792
     - 57 to 78 s
     - no error, liveness proved
   * - ``pipeline.m``
     - 4,617,940
     - 5,301,494
     - 53 to 55 s
     - no error

.. list-table:: Variants with one rule switched off
   :header-rows: 1
   :widths: 40 40 20

   * - Rule switched off
     - Error reported
     - States
   * - ``RESTART_GUARD`` (link)
     - TRAIN(aligned) after the partner's first flit in DATA
     - 1,981
   * - ``HOLD_OUT_WITHOUT_ECHO`` (pipeline)
     - every run finishes
     - 262,894
   * - ``RESEND_HOLDS_TOKENS`` (pipeline)
     - TX payload FIFO overflow
     - 396,255
   * - ``REWIND_ON_REPLAY_FLIT`` (pipeline)
     - first replayed flit later than the bound
     - 155,955

The first full-size runs did not fit in five minutes: the message model with
two flits per channel and unbounded payloads passed 20 million states
without finishing, and with two payloads per stream the search took 246 s
and rumur's liveness proof did not finish in the time left. We cut it to one flit per channel and three payloads per stream.


Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 25 25 25 20

   * - Case
     - Failing case
     - Cause
     - Decision
     - Bench test
   * - M1
     - Port B restarts while A's late TRAIN(aligned = 1) copies of the
       handshake are in flight. B takes them as the partner's answer, enters
       DATA on A's next IDLE, and A never restarts. A then replays from a
       history that B never saw.
     - A restarted port cannot tell TRAIN flits sent before its restart from
       new ones.
     - A port that enters TRAIN ignores every received flit for 64 cycles.
       The checker flags a TRAIN with aligned = 1 in DATA after the partner's
       first IDLE, DATA or REPLAY flit.
     - ``rx_reset`` and a soft reset within one round trip of link-up; the
       assertion in the checker
   * - M2
     - With M1's guard at B's own restart only, A still completes training
       on IDLE and TRAIN flits that B sent before B restarted, while B trains
       again on A's later flits.
     - Flits of the partner's previous life are still in flight after the
       partner restarts.
     - The guard lasts more than twice the one-way latency (64 > 2 x 24), so
       the partner has seen all of this port's old flits before any TRAIN
       that this port counts was sent.
     - ``rx_reset`` on each side in turn, ``core_reset``
   * - M3
     - A retry REPLAY(e) arrives after the wait it belongs to has ended and
       the partner has moved more than half a window on.
     - The retry timer fired before the first replay could land.
     - The retry timer must exceed the round trip, and the round trip under
       128 flits includes the REPLAY's own trip. We keep 128 and state it.
     - ``long_link`` with ``errors_one``
   * - P1
     - The port's own REPLAY flit takes the lane in the cycle its first
       resend flit leaves the read data register. The SRAM read pipeline
       cannot stall, so the resend flit is lost and the partner waits for a
       further replay.
     - The flit priority puts the REPLAY flit first, and nothing holds the
       read pipeline.
     - The walk rewinds: the resend flit and the reads behind it are
       dropped, and the walk restarts at that flit, which reaches the lane 3
       edges later.
     - ``errors_all``
   * - P2
     - Without the resend cause, the TX payload FIFO overflows once the
       receiver's wait ends on the first replayed flit.
     - Tokens resume while the framer is still resending.
     - Resend in progress is a global cause from the decode until the walk
       has ended and the FIFO is empty.
     - ``long_link`` with ``errors_one``; FIFO assertion
   * - P3
     - ``hold_in`` folded into ``hold_out`` keeps both blocks held for good
       after the first freeze.
     - The network echoes ``hold_out`` back as ``hold_in``.
     - ``hold_in`` reaches only the local freeze register.
     - ``hold_echo``
   * - P4
     - The receive payload buffer overflows after repeated errors on one
       side. With ``queue_limit`` at L + 1 (L = 5), 4 errors and 18 tokens,
       an 8-entry buffer overflowed, where the plan's bound for the buffer
       gives 7.
     - A global freeze stops the block that raised it at once, but its
       partner only after the hold has crossed the network, and both resume
       together. Each freeze raised on the same side adds the network delay
       + 2 tokens to the partner's lead. When freezes follow each other
       before the leader's queue has drained, the lead passes the plan's
       figure of 8 + 5 before the leader's own limit stops it.
     - The lead is bounded by ``queue_limit`` only. A port's buffer never
       holds more than its partner's scatter queue held L - 3 edges before,
       so it has 34 entries, ``queue_limit`` + 5 for the largest supported
       limit of 29. The model keeps its 7 entries and was not run again.
     - ``make bench-pair``, two blocks linked port to port through the hold
       network, which overflowed 16 entries; buffer assertion

Two more points came out of the runs without a counterexample:

* The history port needs no wait. The write of the flit sent one edge before
  the decode is done at the decode edge, and the replay read one edge later,
  so a replay never reads an unwritten entry.
* The "until the FIFO is empty" part of the resend cause never mattered in
  the model. The tokens resume at least 7 edges after the cause clears while
  the FIFO drains one payload a cycle. We keep it because it costs only a few
  cycles of hold per replay.

The reference model showed one more effect at link-up. The first port to
enter DATA reads the zero lane words between its partner's TRAIN flits as CRC
errors until the partner also enters DATA. It counts them in
``sts_crc_errors``, enters WAIT, and sends a REPLAY(0), which the partner's
first IDLE(0) answers. Nothing is lost, but ``sts_crc_errors`` is not 0 after
a clean training, and a bench check on it must take its value at link-up as
the base.


Decisions
---------

We had to fix these points, which the specification left open:

* The flit that completes training (a TRAIN with aligned = 1, or the
  partner's first IDLE, DATA or REPLAY) only moves the port into DATA. It is
  not checked as a DATA flit, so a DATA(0) that completes training is
  resent after the sequence error that follows.
* Entering TRAIN clears the record of TRAIN flits heard, including the
  TRAIN(0) that caused the restart.
* A REPLAY(s) with s = next during a walk ends the walk and drops the reads
  in flight. It raises no resend cause.
* ``frz_req[0]`` is registered from the checker's and framer's next state, so
  it is set at edge 1. ``frz_req[1]`` is registered from the queue count.
* A REPLAY request is registered and its flit sent at the next edge with the
  expected value of that cycle.
* After a rewind (P1) the first replayed flit leaves 3 edges later, at edge 7
  counted from the REPLAY rather than the plan's 5. A second own REPLAY flit
  during the same walk rewinds it again. The model starts its count again at
  each rewind, so it does not check the 9-edge bound counted from the
  REPLAY. A second own REPLAY flit at edge 7 would bring the first flit to
  edge 10 (Babusar-TMX design review, case A1). Since commit d8100e0 the RTL
  makes an own request that meets the first flit of a rewound walk wait one
  cycle, so that flit leaves at edge 7 at worst. The model was not changed
  and still sends every request at the next edge, so it does not cover the
  waiting request or the two-IDLE gap that follows it (case A5). The bench's
  ``long_link`` run reaches both since commit 15390fb.


What the models leave out
-------------------------

Message model:

* the sequence wrap, because a stream carries 3 payloads (the wrap and the
  window compare are covered by the reference model's tests);
* all timing: TRAIN slots, the retry timer and the restart guard are events
  that may happen at any time, and the guard is modelled as dropping what
  is in flight at the restart and what the partner sends until this port's
  old flits have arrived;
* lane deskew, the elastic buffer and the CRC itself (a bad flit is one
  value);
* lost flits, since the lanes never drop one (a corrupted flit covers it);
* the separate restart causes, which are one rule;
* the scatter side and the freeze.

Pipeline model:

* training and restarts, aborted runs and ``run`` falling;
* the other three ports of each block and their freeze causes;
* links longer than 2 cycles, network delays longer than 2 cycles, and runs
  longer than 12 tokens or with more than 3 errors;
* the sequence wrap, the AHB side and the schedule contents (the pairing is
  checked on token and payload indices).

The model gives no bound for P4 beyond its size. A search with 18 tokens,
4 errors and a 10-entry buffer was stopped after 160 s and 15 million states
without a result. The bound that the design now rests on is the argument in
the Babusar-TMX plan, section Receive payload buffer, with the two-block bench.


Reference model
---------------

``model/tmx_model.py`` is a transaction-level model of the slot transport:

* CRC-16/CCITT (polynomial 0x1021, start 0xFFFF) over the first 112 bits,
  with the known answer 0x29B1 for "123456789";
* flit packing and unpacking, the TRAIN flit and its lane markers, and the
  sequence compare;
* gather and scatter by the schedule word, and the scatter pairing of one
  port;
* the checker and framer rules, training with the restart guard, and a
  two-port link with latency and bit errors;
* ``frz_req`` and the freeze register;
* the workload stimulus and the expected ``net_out`` words.

``tb/vectors/workload_q0.hex`` to ``workload_q3.hex`` are generated by
``python3 model/tmx_model.py --vectors tb/vectors`` (``make vectors``) and
committed with the model. Each holds the first 2048 expected ``net_out``
words of its port, one 24-digit hex word a line with no header, for
``$readmemh``. The self tests check the committed files against the model.
