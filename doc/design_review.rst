Babusar-TMX design review
=========================

Before any design work the plan was reviewed by people who had no part in
it and who were given only the requirements and the plan. They worked concrete
cases through it step by step (link errors, resets, freezes, pin counts against
the floorplan and budgets across the boundary) and reported only faults they
could show. Rows R1 to R13 are that review. The interface changes that
followed had the same kind of review, rows S1 to S4. Every fix is in the
Babusar-TMX plan or the Babusar-TMX interface document, and none of them eases
a requirement.

The last column names what covers each row: a testbench run (``+test=``), an
RTL assertion, a Murphi model (the message model or the pipeline model) or the
floorplan check in CI. Their results are kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - A bit error on an IDLE while the transmitter has nothing to send makes
       the receiver ask for a seq that was never sent. The hold keeps it from
       ever being made, the link fails and the hold never clears.
     - serious
     - IDLE carries the next seq, a good IDLE with the expected seq ends the
       wait, and REPLAY(next) resends nothing.
     - ``idle_error``, Murphi message model
     - fixed
   * - R2
     - ``hold_in`` folded into ``hold_out`` latches through the network's
       echo. Carrying the queue cause on ``hold_out`` deadlocks two blocks
       started apart.
     - serious
     - ``hold_out`` is the registered OR of the global causes only.
       ``hold_in`` and the queue cause act locally, ``hold_out`` resets to 1
       and all sequencers start when ``hold_in`` falls.
     - ``hold_echo``, Murphi pipeline model
     - fixed
   * - R3
     - Errors both ways within one round trip leave each receiver dropping
       the other's REPLAY, so neither resends and the link fails.
     - serious
     - Only DATA is dropped while waiting. A good REPLAY or TRAIN is decoded
       in every state.
     - ``errors_all``, Murphi message model
     - fixed
   * - R4
     - A reset of one domain in mid traffic restarts one side at seq 0, so
       payloads are lost silently or stale history is replayed, and a lone
       rx reset waits for a TRAIN that never comes.
     - serious
     - Restart through TRAIN answered by TRAIN clears both ends together.
       Core reset reaches the rx side through a synchronized copy, a soft
       reset bit per port is added, and history from before a restart is
       never replayed.
     - ``rx_reset``, ``core_reset``, ``ahb_reset``, each with an access in
       the first cycle after the reset ends
     - fixed
   * - R5
     - An elastic buffer that stalls on an empty scatter queue fills with
       IDLE after a long freeze, never drains, and hides a REPLAY behind DATA.
     - serious
     - The elastic buffer is read every cycle. Early DATA waits in a 16-entry
       receive payload buffer, whose overflow fails the link.
     - ``long_freeze``, Murphi pipeline model
     - fixed
   * - R6
     - A queue-full freeze cause fires 4 to 5 pushes late, so a 32-entry queue
       drops entries and later payloads meet the wrong scatter fields.
     - serious
     - 40 entries with the cause 6 below full. One-way latency at most 24 and
       partner skew at most 8 are stated for the chip team.
     - ``partner_lag``, RTL assertion on scatter queue overflow
     - fixed
   * - R7
     - The hold releases when the first replayed flit lands while the
       transmitter is still resending, and new payloads overflow the TX
       payload FIFO without a sequence number.
     - serious
     - Resend in progress is a global cause until the TX payload FIFO is
       empty again.
     - ``long_link``, ``errors_one``, RTL assertion on TX payload FIFO
       overflow
     - fixed
   * - R8
     - The keep-out lands on partition 2's sched and hist pins, and at 20 um
       tall it cannot sit in a 12 um channel without covering a partition.
     - serious
     - The keep-out runs from the partitions' north edge into the SRAM row.
       ``sched_*`` and ``hist_*`` take the west 38 um, and the shadow plus
       3 um has no pins on any copy.
     - CI floorplan check (keep-out, pin sides)
     - fixed
   * - R9
     - ``net_slot`` loaded one edge after the token returns the nets one slot
       late, and the gather uses one slot's selects on the previous slot's
       bytes with a good CRC.
     - serious
     - ``net_slot`` loads at the token's edge. The array's one-cycle
       turnaround is an assumption for the chip team.
     - ``workload``, every ``net_out`` word against the reference model
     - fixed
   * - R10
     - The replay bound of 9 had no stated start, and counted from the lane
       pins it came to 9 or 10.
     - moderate
     - Both loops count from the elastic buffer's output register, and the
       history address is registered at the decode edge (first flit at 4).
     - RTL assertions on the 6 and 9 cycle bounds, Murphi pipeline model,
       ``errors_one``
     - fixed
   * - R11
     - A grid on M8 and M9 fed at bumps contradicted the top's M1 to M7 and
       assumed sources the block does not have.
     - moderate
     - The top's grid ends at M7 with supply pins at the chip's drop points,
       assumed every 40 um, where the IR analysis feeds it.
     - CI floorplan check (routing layers), static IR in sign-off at the top
     - fixed
   * - R12
     - The first AHB access after ``ahb_hresetn`` was lost, because a reset
       synchronizer held the bridge while ``ahb_hreadyout`` was already 1.
     - moderate
     - ``ahb_hresetn`` is used as the fabric releases it, within the AHB
       budget.
     - ``ahb_reset``
     - fixed
   * - R13
     - The outline sum was wrong (67 + 12 + 84 is 163, not 167), and MX and
       R180 were missing from the SRAM's legal orientations.
     - minor
     - The height includes its two 2 um margins. R0, MY, MX and R180 are
       allowed, never a 90 degree turn.
     - CI floorplan check (outline, macro orientation)
     - fixed
   * - S1
     - An rx reset of one port in mid run retrains the link but leaves the
       slot counters and the TX payload FIFO as they were. After the hold
       falls every payload is scattered with another slot's fields and no
       error is reported.
     - serious
     - A restart during a run aborts it and holds ``hold_out`` until software
       writes run = 0. Training also empties the TX payload FIFO, and the
       slot counter restarts at 0 with run.
     - ``rx_reset``, ``core_reset``
     - fixed in the interface
   * - S2
     - With the ``net_slot`` pin register loading one edge after the token,
       the array would have to return nets before it is asked for them.
     - serious
     - ``net_slot`` loads with the token at T, the array registers it at T+1
       and its nets are captured at T+2.
     - ``workload`` with the array model's one-cycle turnaround
     - fixed in the interface
   * - S3
     - Each receive error leaves a block further behind its partner until
       the 16-entry receive payload buffer overflows, with the fixed
       threshold of 34 and a one-way latency of 12.
     - serious
     - The threshold is a register per port, set to one-way latency + 5, so
       the leading block waits once it is about 8 tokens ahead.
     - ``partner_lag``, ``errors_all``, RTL assertion on receive payload
       buffer overflow
     - fixed in the plan and the interface
   * - S4
     - The next emulated cycle can start before the last nets of the cycle
       have arrived, and no limit was given.
     - moderate
     - A slot's ``net_out`` appears at most 40 tokens after its token, so
       nets needed at the next emulated edge are scheduled at least 40 slots
       before the wrap.
     - ``long_link``, bench check of the 40-token bound on every word
     - rule stated for the chip team
