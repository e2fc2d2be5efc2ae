Babusar-TMX design review
=========================

Before any design work the plan was reviewed by reviewers who were given only
the requirements and the plan. They worked concrete cases through it step by
step (link errors, resets, freezes, pin counts against
the floorplan and budgets across the boundary) and reported only faults they
could show. Rows R1 to R13 are that review. The interface changes that
followed had the same kind of review, rows S1 to S4. Every fix is in the
Babusar-TMX plan or the Babusar-TMX interface document, and none of them eases
a requirement.

The protocol models then found seven more cases, rows M1 to M3 from the
message model and P1 to P4 from the pipeline model (Babusar-TMX protocol
models, section Findings). Reading the first RTL against the specification,
with one probe of the framer alone, added rows A1 to A4, and the fix of A1
added row A5.

The "covered by" column names a testbench run (``+test=``), an RTL assertion,
a Murphi model or a CI check. Where no run reaches a case it says "not yet
tested". ``make ci`` runs the model self-test, the bench at both levels with
mutants at the top, the partition's flow through placement, the equivalence
of its placed netlist with the RTL, the floorplan check and the early
sign-off of both levels (the top's on its synthesized netlist), with
coverage in the top's function checks since commit 3d605e9. The outcome
gives the state of the design at the RTL freeze (commit 173a326) with the
bench of commit 15390fb, and the closure rows at the end give the changes
after it, each with its commit. All thirteen bench runs pass in the
partition's sign-off and in the top's function checks on the current RTL.
Since commit 7690123 every run sets lane skews of 0 to 11 words. Both Murphi
models report no error at commit 55d426d. The models' variants with one rule
switched off were not run again, and their results are those in the
Babusar-TMX protocol models, section Results. The sign-off state of both
levels is in the README and the run records.

.. list-table:: Plan and interface reviews
   :header-rows: 1
   :widths: 5 29 9 27 18 12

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
     - fixed, passes
   * - R2
     - ``hold_in`` folded into ``hold_out`` latches through the network's
       echo. Carrying the queue cause on ``hold_out`` deadlocks two blocks
       started apart.
     - serious
     - ``hold_out`` is the registered OR of the global causes only.
       ``hold_in`` and the queue cause act locally, ``hold_out`` resets to 1
       and all sequencers start when ``hold_in`` falls.
     - ``hold_echo``, Murphi pipeline model
     - fixed, passes
   * - R3
     - Errors both ways within one round trip leave each receiver dropping
       the other's REPLAY, so neither resends and the link fails.
     - serious
     - Only DATA is dropped while waiting. A good REPLAY or TRAIN is decoded
       in every state.
     - ``errors_all``, Murphi message model
     - fixed, passes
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
     - fixed, passes
   * - R5
     - An elastic buffer that stalls on an empty scatter queue fills with
       IDLE after a long freeze, never drains, and hides a REPLAY behind DATA.
     - serious
     - The elastic buffer is read every cycle. Early DATA waits in a 16-entry
       receive payload buffer, whose overflow fails the link.
     - ``long_freeze``, Murphi pipeline model
     - fixed, passes
   * - R6
     - A queue-full freeze cause fires 4 to 5 pushes late, so a 32-entry queue
       drops entries and later payloads meet the wrong scatter fields.
     - serious
     - 40 entries with the cause 6 below full. One-way latency at most 24 and
       partner skew at most 8 are stated for the chip team.
     - ``partner_lag``, RTL assertion on scatter queue overflow
     - fixed, passes
   * - R7
     - The hold releases when the first replayed flit lands while the
       transmitter is still resending, and new payloads overflow the TX
       payload FIFO without a sequence number.
     - serious
     - Resend in progress is a global cause until the TX payload FIFO is
       empty again.
     - ``long_link``, ``errors_one``, RTL assertion on TX payload FIFO
       overflow
     - fixed, passes
   * - R8
     - The keep-out lands on partition 2's sched and hist pins, and at 20 um
       tall it cannot sit in a 12 um channel without covering a partition.
     - serious
     - The keep-out runs from the partitions' north edge into the SRAM row.
       ``sched_*`` and ``hist_*`` take the west 38 um, and the shadow plus
       3 um has no pins on any copy.
     - CI floorplan check (keep-out, pin sides)
     - fixed, passes with the shadow at 42.501 to 68.501 um (outline of
       commit ad81509)
   * - R9
     - ``net_slot`` loaded one edge after the token returns the nets one slot
       late, and the gather uses one slot's selects on the previous slot's
       bytes with a good CRC.
     - serious
     - ``net_slot`` loads at the token's edge. The array's one-cycle
       turnaround is an assumption for the chip team.
     - ``workload``, every ``net_out`` word against the reference model
     - fixed, passes
   * - R10
     - The replay bound of 9 had no stated start, and counted from the lane
       pins it came to 9 or 10.
     - moderate
     - Both loops count from the elastic buffer's output register, and the
       history address is registered at the decode edge (first flit at 4).
     - RTL assertion on the 9-cycle bound, the freeze assertions stage by
       stage (A2), ``long_link``, ``errors_one``, ``hold_echo``, Murphi
       pipeline model
     - fixed; replay 4 cycles in ``long_link``, 7 with the own REPLAY
       cases; all thirteen runs pass
   * - R11
     - A grid on M8 and M9 fed at bumps contradicted the top's M1 to M7 and
       assumed sources the block does not have.
     - moderate
     - The top's grid ends at M7 with supply pins at the chip's drop points,
       assumed every 40 um, where the IR analysis feeds it.
     - CI floorplan check (routing layers), static IR in sign-off at the top
     - fixed in the plan; drop points fixed (A4); partition drop 0.43% at
       its sign-off, top IR not run
   * - R12
     - The first AHB access after ``ahb_hresetn`` was lost, because a reset
       synchronizer held the bridge while ``ahb_hreadyout`` was already 1.
     - moderate
     - ``ahb_hresetn`` is used as the fabric releases it, within the AHB
       budget.
     - ``ahb_reset``
     - fixed, passes
   * - R13
     - The outline sum was wrong (67 + 12 + 84 is 163, not 167), and MX and
       R180 were missing from the SRAM's legal orientations.
     - minor
     - The height includes its two 2 um margins. R0, MY, MX and R180 are
       allowed, never a 90 degree turn.
     - CI floorplan check (outline, macro orientation)
     - fixed; top placed on the current outline at commit f542b73 and
       routed on it, sign-off open on the rx ports and port buffers only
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
     - fixed, passes
   * - S2
     - With the ``net_slot`` pin register loading one edge after the token,
       the array would have to return nets before it is asked for them.
     - serious
     - ``net_slot`` loads with the token at T, the array registers it at T+1
       and its nets are captured at T+2.
     - ``workload`` with the array model's one-cycle turnaround
     - fixed, passes
   * - S3
     - Each receive error leaves a block further behind its partner until
       the 16-entry receive payload buffer overflows, with the fixed
       threshold of 34 and a one-way latency of 12.
     - serious
     - The threshold is a register per port, set to one-way latency + 5, so
       the leading block waits once it is about 8 tokens ahead.
     - ``partner_lag`` (errors on both sides, then eight on link 0 -> 1
       alone with the limits at L + 5), ``errors_all``, RTL assertion on
       receive payload buffer overflow
     - fixed, passes; freezes on one side through the chip network are
       row P4, fixed with 34 entries
   * - S4
     - The next emulated cycle can start before the last nets of the cycle
       have arrived, and no limit was given.
     - moderate
     - A slot's ``net_out`` appears at most 40 tokens after its token, so
       nets needed at the next emulated edge are scheduled at least 40 slots
       before the wrap.
     - ``long_link``, bench check of every word's lateness against its
       queue limit
     - rule stated; latest word 38 tokens after its token (``partner_lag``)

.. list-table:: Protocol model findings
   :header-rows: 1
   :widths: 5 29 9 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - M1
     - Port B restarts while A's late TRAIN(aligned = 1) copies of the
       handshake are in flight. B takes them as the answer, enters DATA on
       A's next IDLE, and A never restarts, so A replays from a history that
       B never saw.
     - serious
     - A port that enters TRAIN ignores every received flit for 64 cycles.
     - Murphi message model (fails without the guard), ``rx_reset`` (which
       also loses the TRAIN(aligned = 1) flit that would end the partner's
       training, and gives each port a lone soft reset), RTL assertion on a
       TRAIN(aligned = 1) after the partner's first flit in DATA
     - fixed, passes
   * - M2
     - With the guard at B's own restart only, A still completes training on
       flits that B sent before its restart, while B trains again on A's
       later flits.
     - serious
     - The guard must exceed twice the one-way latency (64 > 2 x 24), stated
       as a link rule.
     - Murphi message model, ``rx_reset``, ``core_reset``
     - fixed, passes
   * - M3
     - A retry REPLAY(e) arrives after the wait it belongs to has ended and
       the partner has moved more than half a window on.
     - moderate
     - The 128-cycle retry timer must exceed the round trip including the
       REPLAY's own trip, at most 59 cycles for a one-way latency of 24.
     - Murphi message model, ``long_link`` at a one-way latency of about 23
     - rule stated, holds with 69 cycles to spare
   * - P1
     - The port's own REPLAY flit takes the lane as the first resend flit
       leaves the read data register. The read pipeline cannot stall, so the
       flit is lost and the partner waits for a retry.
     - moderate
     - The walk rewinds to the displaced flit, which leaves at edge 7 instead
       of 4, inside the bound of 9.
     - Murphi pipeline model (fails without the rewind), ``errors_all``,
       ``long_link`` (own REPLAY requests during a resend at six offsets), RTL
       assertion on the replay bound
     - fixed, passes; a second rewind is prevented by the waiting request
       (A1)
   * - P2
     - Without the resend cause the TX payload FIFO overflows once the
       receiver's wait ends on the first replayed flit.
     - serious
     - Resend in progress is a global cause from the decode until the walk
       has ended and the FIFO and the framer's staging register are empty.
     - Murphi pipeline model (fails without the cause), ``long_link``,
       ``errors_one``, RTL assertion on TX payload FIFO overflow
     - fixed, passes
   * - P3
     - ``hold_in`` folded into ``hold_out`` keeps both blocks held for good
       after the first freeze.
     - serious
     - ``hold_in`` reaches only the local freeze register.
     - Murphi pipeline model (fails with the fold), ``hold_echo``
     - fixed, passes
   * - P4
     - Repeated errors on one side overflow the receive payload buffer. Each
       global freeze gives the partner of the freezing block a lead of the
       network delay plus 2 tokens, and the model overflowed an 8-entry
       buffer where the plan's bound gives 7. The two-block bench overflowed
       the 16 entries at L = 24 (17 needed, the partner 27 tokens ahead after
       3 errors) and at L = 12 (22 ahead after 4).
     - serious
     - The buffer takes 34 payloads (commit 9680e9d). It never holds more
       than the partner's scatter queue held L - 3 edges earlier, which never
       holds more than ``queue_limit`` + 5, so 34 entries hold every
       supported ``queue_limit`` (29 at most). The specification states the
       bound and that limits above 29 are not supported.
     - ``make bench-pair``: two blocks linked port to port through a hold
       network of six stages on the late side, L = 24 and 12, limits at
       L + 5, twelve bursts of eight errors on one direction, checked for
       pairing and order of every word, exact CRC counts, REPLAY counts by
       waits, and the buffer against its depth; RTL assertion on overflow
     - fixed, passes; peaks of 32 entries at L = 24 and 22 at L = 12
       (run record Receive payload buffer against a late partner). The
       Murphi pipeline model keeps its 7-entry buffer and was not run again.
       Left at its reset value of 34, ``queue_limit`` still overflowed the
       buffer at both latencies (``make eco1-hazard``); functional ECO 1
       resets it to 29, with peaks of 32 and 34.

.. list-table:: Found against the first RTL
   :header-rows: 1
   :widths: 5 29 9 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - A1
     - After a rewind (P1) the port's own REPLAY flit can come again at
       edge 7, three flits after the first, and rewinds the walk once more,
       so the first replayed flit would leave at edge 10. It needs an error
       on the partner's receive path and two on this port's, with a good
       IDLE between the two. Nothing is lost, but the 9-cycle bound is
       broken. The pipeline model restarts its count at each rewind and so
       does not see it.
     - moderate
     - A request that meets the first flit of a rewound walk waits one
       cycle (commit d8100e0). The flit leaves at edge 7, the REPLAY flit at
       edge 8 rewinds the walk to the next flit, and the walk is held open
       for that cycle. A REPLAY that waits carries the expected number of the
       cycle in which it is sent.
     - RTL assertions on the replay bound and on a request meeting a waiting
       one; ``long_link``, with two own REPLAY requests three cycles apart
       during a resend at six offsets, checked for a start at 4 or 7 cycles;
       a directed test of the framer alone outside the project's bench
       (1,252 cases, 36 failing before the fix, none after)
     - fixed, passes; first flit at edge 7 at worst, 4 in the normal case
   * - A2
     - Review row R10 names RTL assertions on both bounds, but only the
       9-cycle replay bound has one. The 6-cycle freeze bound is not measured
       from the elastic output register by any assertion or run, and rests on
       the RTL as written (last gather at edge 5).
     - minor
     - Assertions stage by stage (commit f0401ca) in the checker, the
       framer, the partition, ``tmx_freeze``, the sequencer and the top,
       from the error to the missing token at edge 3 and the missing
       schedule read at edge 4.
     - the freeze assertions in all twelve runs of commit f0401ca; each fired in ``errors_one``
       or ``hold_echo`` with a fault put by hand into its stage
     - fixed, passes
   * - A3
     - A core reset asserted while an AHB transfer is in the core side can
       clear the transfer's effect after the bridge has taken its
       acknowledge, or repeat the transfer after the reset. The interface
       had said the effect was always as if after the reset.
     - minor
     - The interface states the order as free and asks software to write
       again, in all four parts, a schedule word whose write met a core reset.
     - ``core_reset``, which cuts a ``SLOTS``, ``PORT1_CFG`` or schedule
       write with a core reset at six points and holds the read-back to the
       outcomes the interface allows
     - fixed in the interface, passes
   * - A4
     - The static IR sources in the top's sign-off were set for the 630 um
       die of an earlier top placement. On the current outline points lay off
       the die and one in the keep-out, and the grid drew each M7 strap set
       on the other net, so no point sat on a strap of its own net.
     - minor
     - The strap centers and the 119 drop points come from the floorplan
       geometry (commit f542b73). A check after each floorplan finds every
       point on a strap of its net, and the early sign-off fails when the
       list and the geometry differ.
     - the drop point check in the top's flow, early sign-off of the top in
       CI; static IR not yet run
     - fixed; all 119 points on their nets at commit f542b73
   * - A5
     - With the fix of A1, a rewind that hits any flit of the walk after the
       first, or the rewind by a waiting request, leaves two IDLE flits on
       the lanes. The partner takes the newer IDLE as a sequence error and
       sends one extra REPLAY.
     - minor
     - None. Nothing is lost, and the extra REPLAY starts an ordinary
       resend.
     - ``long_link``, whose own REPLAY cases leave these gaps, checked for
       the counts and no lost flit; the framer's directed test outside the
       project found every flit delivered in order
     - accepted, passes

.. list-table:: Found in closure
   :header-rows: 1
   :widths: 5 29 9 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - C1
     - hclk was balanced to core_clk's latency (593 ps) instead of its
       350 ps, because one scan_clk runs through both trees in shift mode
       and 250 ps between them broke hold across the register bridge.
     - moderate
     - hclk's root takes delay only to 350 ps. Delay cells on scan_clk's
       own branch in front of the hclk mux bring the hclk registers to the
       core_clk registers in shift mode, in the tree step and again in the
       ECO (commit b9b64ce).
     - ``make check-clocks`` (hclk 349.5 ps), flat timing in shift mode,
       the top's sign-off in shift mode
     - fixed, passes (run record hclk insertion and shift-mode balance)
   * - C2
     - Flat timing missed shift-mode hold by 16.0 ps at FF from the scan
       inputs to their first flops. In shift mode the partitions' rx
       registers took scan_clk 180 to 250 ps before every other register,
       because the scan branches were balanced against the rx_clk path of the
       functional view and the functional core_clk target, and they pulled
       the hierarchy's mean arrival early.
     - moderate
     - The partition's views step measures its rx registers' latency behind
       the scan_clk pin in shift mode, and the top's delay cells on each scan
       branch bring them to the partitions' core_clk registers. The ECO pads
       the scan inputs as if their budget began 40 ps earlier, for the
       top's own registers, which the tree leaves after the partitions'.
     - flat timing in shift mode, which prints every tree's mean arrival
     - fixed, passes; trees within 668 to 717 ps at SS, hold +11.1 ps at FF
   * - C3
     - A padded scan-input ECO left seven opens at M1 pins after the final
       functional pass resized cells, and extraction refused the layout. It
       came back with the larger partition (7 faults).
     - moderate
     - A resized or moved cell can land on its neighbours' pin access while
       their wires stay. The signal nets of every cell within a micron of a
       new, resized or moved cell are now routed again too.
     - every ECO pass of the top, which fails on a router violation or an
       extraction fault
     - fixed; each pass routes clean in one to three rounds
   * - C4
     - A bench check on the measured deskew tap reached inside the design,
       which the sign-off's design check refuses (4 places).
     - minor
     - An RTL assertion beside the tap registers, ``a_tap_in_line``, holds
       every measured tap at DESKEW_DEPTH - 1 at most (commit 7c7d46e).
     - every bench run at both levels; seen to fail with the bound at 2
     - fixed, passes
   * - C5
     - A REPLAY that restarts the partner's walk leaves two IDLE flits, and
       a receiver that has left its wait on the old walk's copy takes them
       as a sequence error and sends one REPLAY more than the errors asked for
       (97 for 96 errors at L = 24). The specification described the gap for
       the port's own rewinds only.
     - minor
     - None in the RTL. The specification now describes the gap after a
       restart by the partner's REPLAY, and the pair bench counts one REPLAY
       for each wait started and bounds each wait by the 59-cycle round trip.
     - ``make bench-pair``
     - accepted, passes
   * - C6
     - With the larger partition the top's hold buffers came to 9.30% of
       its standard-cell area, over the 8% target.
     - moderate
     - The ECO's hold repairs may use the kit's hold buffers HB1xp67 to
       HB4xp67, which the platform bars with every *xp* cell (commit
       02fe79f).
     - ``make check-targets``
     - fixed, passes (6.68%)
   * - C7
     - The scheduled offsets of u_sched1 and u_hist1 ended 15.2 ps from
       their target, against 15 ps, after the final passes rerouted their
       nets.
     - minor
     - The final functional pass retunes any offset more than 5 ps off, on
       extracted wires (commit 5852378).
     - ``make check-clocks``
     - fixed, passes
   * - C8
     - Flat timing misses functional hold at FF by 0.6 ps from ``net_bus``
       into its pin registers. The hierarchy's reference for the port
       budgets lies about 50 ps before the top's own at FF, because the
       tree leaves the top's registers about 24 ps after the partitions' at
       SS. The top's own sign-off passes these paths.
     - minor
     - None that holds the other targets. Delay cells at the partitions'
       core_clk pins overshot by 4 to 38 ps and cost up to 100 ps of setup,
       and padding ``net_bus`` against a reference 55 ps earlier put the
       hold buffers at 8.64%.
     - flat timing in functional mode
     - open, listed in the sign-off's pending rows
   * - C9
     - The 34-entry receive payload buffer raises the partition's starting
       utilization to 63.2% on the outline that was fixed at the freeze,
       against the specification's 54%.
     - moderate
     - None. The outline is locked as a die-area goal, so the partition
       keeps it, and it routes at 68.8% with setup +73.1 ps.
     - ``make check-targets``
     - open, listed
   * - C10
     - The top's mutation run left six survivors: the bridge's size check
       (hsize[0] stuck at 0), the elastic buffer's start flag stuck at 0, the
       framer's walk condition stuck at 1 in two copies, and two test-mode
       mutants of the rx clock mux and the rx reset bypass.
     - minor
     - ``sched_access`` sends every hsize from 3 to 7; ``long_link`` drops
       one rx_clk period and expects the replay one cycle sooner (commit
       acfbe7f). The framer's mutants are equivalent, shown by k-induction on
       a copy of the framer. ``rx_reset`` ends with a capture phase in test
       mode (commit 70f2798): scan_clk at its 10 ns shift period, the rx_clk
       pins parked high, and all four links must train and carry tokens, so
       each rx clock root must take scan_clk and each rx reset synchronizer
       pass its reset straight through.
     - ``sched_access``, ``long_link``, ``rx_reset``; the mutation run at
       commit 70f2798 catches 30 of 30 drawn mutants and 18 of 20 in control
       logic, the two left being the framer's equivalent ones
     - four closed, two equivalent
   * - C11
     - After the capture phase of C10, the partition's mutation run left
       five survivors: the deskew's lock compare ignoring one bit of lane 2,
       the elastic buffer's read side taking its reset one core cycle late
       after an rx reset (22), the framer ending a resend with a payload
       still staged, the history SRAM enabled in every cycle (94), and entry
       6 of the scatter queue loaded with no write (103).
     - minor
     - ``errors_all`` checks that ``hold_out`` is still 1 one edge after each
       new DATA flit that follows a resend, and ``partner_lag`` ends with an
       rx reset of every port with one lane off its TRAIN marker (commit
       02a888a). The specification now gives the rx reset's window (row
       C12) and when the history SRAM is enabled. ``rx_reset`` times each
       port's reset against a bad flit at the last edge of the window or
       just after it, and every run holds each port's ``hist_ce`` and
       ``hist_we`` to its new DATA flits and resends at the SRAM model's
       pins (commits e8a9374, 4703d35). The queue mutant is shown
       equivalent by k-induction on copies: one port's token loop never
       holds more than 34 entries with ``queue_limit`` at most 29 (39 at
       the reset value), and with at most 39 the mutant changes no output
       of the scatter (``make proof-queue``, commits 7b54c51, 11a49c9).
     - ``errors_all``, ``partner_lag``, ``rx_reset``, every run's history
       SRAM check, ``make proof-queue``; the mutation run at commit 4703d35
       catches 30 of 30 drawn mutants and 19 of 20 in control logic, the
       one left being the queue mutant. A full queue needs ``queue_limit``
       at 35 or more, outside the specification, as the loop's model (40
       entries at step 49) and a scratch copy of ``partner_lag`` (a word
       corrupted by the mutant) both show.
     - four closed, one equivalent (proved on copies with the clock gates as
       enables, in two parts joined by argument)
   * - C12
     - The specification did not say what happens to flits already in the
       receive path when ``rx_rst_n`` falls. Taken as discarded unchecked,
       the RTL differs: the core side learns of the fall only through its
       synchronizer, so the elastic buffer passes on flits for two or three
       more core edges and the checker counts them (a bad flit loaded at
       edge 2 counted, with a REPLAY flit at edge 4).
     - minor
     - None in the RTL. Any design whose core side learns of an rx reset
       through a synchronizer has such a window, and what users need is its
       exact bound. The specification gives the window as the RTL has it, with its edges, the pins that
       follow and the counts that the first access after the reset reads
       (Babusar-TMX interface, section Resets).
     - ``rx_reset`` (both sides of the window, with the fall ahead of and
       behind the rx_clk edge), ``core_reset`` for the counts after a core
       reset
     - accepted, specified, passes


Speed grade 1.2 GHz
-------------------

The plan's section Speed grade 1.2 GHz and the grade's limits were reviewed
before they were locked, rows G1 to G5. The plan's own section for the grade
(starting point, fixes and headroom) was then reviewed once against the
requirements, the budgets and the baseline, apart from its writing, rows H1
to H6. That review came after the grade's first layout runs of the
partition and the top (run record Speed grade 1.2 GHz), not before them, and
before the runs that were signed off.

.. list-table:: Speed grade reviews
   :header-rows: 1
   :widths: 5 29 9 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - G1
     - The sign-off runs the bench at the period of the design file's first
       clock, so with the released design files the grade's workload, power
       and IR would run at 888 ps.
     - serious
     - Each grade configuration names a design file of its own with its
       clocks at 832 ps (``designs/tmx_port_1200.json``, and the top's made
       by ``flow/grade/design.py`` on ECO 1's patched copy).
     - the grade's bench in CI (``make ci-function-1200``) and the
       partition's sign-off: workload, power and IR at 832 ps
     - fixed, passes: ``net_gbps`` 115.38, partition power 8.29 mW and drop
       0.60% at 832 ps
   * - G2
     - At 833 ps the bench's half period cannot be drawn on its 1 ps grid.
     - serious
     - The grade runs at 832 ps, each half period 416 ps.
     - the workload run at both levels
     - fixed, passes: 115.38 Gb/s against 115.2
   * - G3
     - Build folders, flow names and own checks tied to the released names
       would make the grade overwrite release 1.3 or time it against the
       released partition.
     - serious
     - ``make GRADE=1200`` gives every level, check and hand-off its own
       build folder, constraints, design file and configuration; the frozen
       tables read the released layouts, and the released targets' commands
       are unchanged (compared by dry runs).
     - the grade's layouts and own checks in the working build, which print
       the files that they read
     - fixed, passes: ``make signoff-1200`` in a fresh clone built the
       grade beside the released layouts, both grades' layouts byte-identical
       to their working builds', with every own check printing its files
       (run record Release 1.4)
   * - G4
     - The partition's worst path at 888 ps was a budget (``scan_in``, about
       -19 ps at 832 ps), which sizing cannot remove.
     - serious
     - The partition's budgets were derived again at 832 ps (plan, section
       Port budgets of the partition): the functional scan inputs at 300 ps,
       the outputs into top registers at 380 ps, and the inputs from top
       registers kept at 400 ps as measured (row H3).
     - the partition's sign-off at 832 ps
     - fixed, passes: ``tmx_port_1200`` SIGNOFF PASS, setup +53.9 ps
   * - G5
     - A link qualified in nanoseconds for the 1.125 GHz grade can exceed
       the grade's 24 cycles, which leave 13 cycles, 10.8 ns at 832 ps, for
       SerDes, channel and lane skew.
     - serious
     - The grade supports L up to 24 cycles, which leave 10.8 ns for SerDes,
       channel and lane skew; the integration notes give the figure per
       grade, and the two-block bench runs at 832 ps.
     - ``make hazard-1200`` (in CI)
     - fixed, passes: peak 32 of 34 entries at L = 24 and 34 at L = 12, at
       the reset ``queue_limit``
   * - H1
     - The section's fix for the shift-mode reset path (-22.5 ps against
       the one-period bound) was a repair that no pass makes, since the
       top's shift-mode passes repair hold alone.
     - serious
     - The path is placed and repaired at 832 ps in functional mode and
       judged flat and at sign-off; the constraint's comment now gives its
       reason without a running core clock.
     - the grade's flat shift-mode timing and its sign-off
     - fixed, passes: shift-mode setup at sign-off +477.8 ps at SS, worst
       at ``core_rst_n`` (run record Speed grade 1.2 GHz, route_11)
   * - H2
     - The drop estimate scaled the logic's current (1.07), but the worst
       point is at an SRAM whose current grows by 1.08, about 1.99% of 2%,
       and the fallback would have widened the M7 straps, which are the
       top's frozen supply pins.
     - serious
     - The estimate is restated, the grid is kept, and any reinforcement
       goes below M7 in straps that are not pins.
     - the grade's sign-off ``ir``
     - fixed, passes: the kept grid read 2.018% (route_7); M6 straps of
       0.608 um at a 4.6 um pitch, below the M7 pins, read 1.81% (route_11)
   * - H3
     - The top's measured share of the ``net_bus`` and ``sched_valid``
       budgets is 392 and 396 ps, over the 380 ps first planned, because the
       top's registers take about 100 ps from clock to output at SS.
     - minor
     - Those budgets stay at 400 ps, from the measured paths.
     - the partition's sign-off at 400 ps and the flat timing
     - fixed, passes (partition setup +53.9 ps)
   * - H4
     - The hold claim left out the top timed alone, where the lane and rx
       scan ports fail as the released tool rows do, and the grade's pending
       rows were not planned.
     - minor
     - The claim is limited to flat timing, and the grade's top restates the
       three tool rows with its own figures and stand-ins.
     - ``signoff/pending``, ``make GRADE=1200 check-rx-top``
     - fixed: ``tmx_top_1200`` reads SIGNOFF OPEN on the three rows alone,
       restated with route_11's lines; the stand-ins pass (input hold
       +48.7 ps at FF, output setup +173.9 ps at SS)
   * - H5
     - The baseline table's fix column named budgets that do not change,
       called the lane inputs' hold cells shift-mode ones, and lacked the
       scan shift and the resets and synchronizers classes.
     - minor
     - The table was corrected and the two rows added.
     - the plan
     - fixed
   * - H6
     - The section gave neither the grade's link limit (10.8 ns for SerDes,
       channel and lane skew) nor its throughput goal.
     - minor
     - Both are in the plan's section and the integration notes.
     - the plan, the integration notes
     - fixed


After release 1.4
-----------------

Two defects were found in the released RTL by running cases against the
interface document, rows F1 and F2. Both are fixed in the RTL and the bench,
and every level was laid out and signed off again.

.. list-table:: Found after release 1.4
   :header-rows: 1
   :widths: 5 29 9 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - F1
     - A core reset that falls after the bridge's first acknowledge flop has
       taken ``ack`` and before the bridge copies the answer cleared the
       answer word, so a ``SLOTS`` read completed with 0 and OKAY, and a
       ``SLOTS`` write refused while running completed with OKAY and no
       effect. In a chip the clearing edge can also meet the copying hclk
       edge.
     - serious
     - The register file's answer word has no reset. The bridge copies it
       within two hclk edges of its first acknowledge flop, and the 15-cycle
       hold-off after a core reset keeps the next answer back until then.
       The crossing entry of every top says so.
     - ``core_reset``, which sweeps a core reset over 0 to 12 ns after the
       address phase of a ``SLOTS`` read and of a refused ``SLOTS`` write
       (25 points each); before the fix 10 reads and 9 writes answered
       outside the allowed outcomes
     - fixed, passes
   * - F2
     - ``a_replay_latency`` fired on a REPLAY(next) that ends a walk before
       any resent flit reaches the lane, which a working partner sends (it
       asks for n - 1 and then n two cycles later). Its counter also kept
       the age of a walk that a later REPLAY restarted.
     - moderate
     - The counter starts again at every decoded REPLAY and clears at
       REPLAY(next).
     - ``long_link``, which forges REPLAY(next - 1) and REPLAY(next) two
       flits apart into every port; before the fix the assertion failed 8
       times on each port
     - fixed, passes
