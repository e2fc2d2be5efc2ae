Bench checks for surviving mutants
==================================

After the checks of commit acfbe7f, the mutation runs still left two
test-mode survivors at the top and six survivors in the partition (0, 7, 18,
22, 90, 94 and 103 at release 1.0, where 0 fell to acfbe7f). We added a
capture phase in test mode and two checks, and repeated the mutation runs and
the whole sign-off of both levels.
Only the bench, design.json and the partition's design file changed (scan_clk
now has its 10 ns period, which the capture phase applies), so the layouts
are those of release 1.0.

Causes and fixes
----------------

- Survivors 12 and 17 of the top (the rx reset bypass's select inverted in
  one copy, and one rx clock mux's functional select stuck at 1) only act
  with ``test_mode`` = 1, which no run set. ``rx_reset`` now ends with a
  capture phase: resets applied and released in test mode with
  ``scan_en`` = 0, scan_clk at 10 ns, the rx_clk pins parked high, and all
  four links must train and carry tokens (commit 70f2798). Survivor 12 then
  holds port 3's rx side in reset, and survivor 17 stops port 2's rx clock.
  The partition's survivor 7 (the bypass's raw reset input stuck at 0) holds
  every rx side in reset.
- Survivor 90 of the partition ends a resend while a payload is still
  staged, so ``hold_out`` falls one edge early and the next token could
  leave before the resend's last new flit. Flit order and payloads stay
  correct, so only ``hold_out``'s timing shows it. ``errors_all`` now
  checks that ``hold_out`` is still 1 one edge after every new DATA flit
  that follows a resend with only DATA flits between them, and that at
  least one drain ends exactly two edges after its last flit.
- Survivor 18 of the partition makes the deskew's lock compare ignore bit
  10 of lane 2. The bench's near-marker flits put one bit off in every lane
  at once, so the other three lanes still missed. ``partner_lag`` now ends
  with an rx reset of every port while one lane of each TRAIN flit is one
  bit off its marker, and gap words that miss the marker by that bit alone
  line up on the raw lanes. No lane word matches its marker on the off lane,
  so a correct deskew measures nothing and locks on the first clean TRAIN
  flit. The mutant locks on the gap words with its taps at 0 and waits for
  the 256-cycle request for a new measurement (commit 02a888a).
- Survivors 22, 94 and 103 of the partition have no check (review row C11).

Results
-------

The mutant checks were first run with ``--only
lock,design,bench,coverage,mutants,gatesim`` at each level::

    tmx_top  (70f2798)  mutants 30 of 30, control 18 of 20 (survivors 105, 107)
    tmx_port (02a888a)  PASS  mutants  2 of 2 items passed, 429 s
        note: survivor 22 (all): rtl/tmx_elastic.sv:77: u_elastic.write_ready_core stuck at 1 ...
        note: survivor 94 (control): rtl/tmx_framer.sv:269: u_framer.take stuck at 1 ...
        note: survivor 103 (control): rtl/tmx_scatter.sv:70: u_scatter.queue_write stuck at 1 ...
    tmx_top  (02a888a)  PASS  mutants  2 of 2 items passed, 461 s

=====================================  ===============  ===============
figure                                 release 1.0      02a888a
=====================================  ===============  ===============
top, drawn mutants caught              26 of 30         30 of 30
top, control mutants caught            18 of 20         18 of 20
partition, drawn mutants caught        26 of 30         29 of 30
partition, control mutants caught      17 of 20         18 of 20
=====================================  ===============  ===============

Between the two, the checks of commit acfbe7f raised the top to 28 of 30
and the partition to 27 of 30 (the --release runs), and the capture phase
raised the partition to 28 of 30 (the whole sign-off at 70f2798). Each new
check was also seen to fail on its mutant made by hand in a copy of the RTL, and all 12 runs pass on the RTL and on both netlists (gatesim, 24 of 24
at each level).

Whole sign-off at 02a888a
-------------------------

``make signoff`` in the working tree at commit 02a888a (3,735 s, exit 2 on
the one listed own check) gave the verdicts of release 1.0::

    SIGNOFF PASS tmx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tmx_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The layout stages replayed their results, and every layout figure equals the
release run's (partition setup +73.1 ps, hold +8.5 ps, drop 0.66%; top
power 107.27 mW, drop 1.87%, 14,267 placed cells, no DRC marker), as does
``runs/signoff.csv``. The top stays open on its three ``tool:`` rows alone.
The own checks gave the release run's results: flat timing (functional
setup +22.3 ps, hold +11.1 ps; shift hold +11.1 ps), scan shift, clocks,
port buffers, four-state and floorplan pass, and check-targets fails on the
partition's starting utilization (63.15%) alone. Coverage is 99.7% of lines
and branches at the top, 99.6% and 99.5% in the partition.

Tool rows tried again
---------------------

The three ``tool:`` rows of the top were tried again with sign-off 1.6d on
the release layouts (``--only slack,electrical``), and fail as before:
hold/func -249.0 ps (SS), -176.3 ps (TT) and -137.4 ps (FF) on 520 of 5,899
endpoints from lane_rx0[96], output setup -205.6 ps (SS) on 8 of 971, and
port buffers on 1,028 ports. The partition's timing views were already
written one corner a session from constraints without driving cells, as the
sign-off's notes on hardened blocks ask.

Not checked
-----------

- Survivors 94 and 103 are argued not to show at the top's pins in correct
  use, and survivor 22 rests on a case that the specification leaves open.
  None of the three is proved equivalent.
- The checks for survivors 18 and 90 were judged on one seed per run, as
  the sign-off runs them.


Survivors 22, 94 and 103 (commit 4703d35)
-----------------------------------------

The three survivors that the run above left in the partition now have a
check or a proof. The RTL is unchanged, so the layouts are still those of
release 1.0.

- Survivor 22 (the elastic read side's reset one core cycle late) passes one
  more flit to the checker after an rx reset. The specification did not say
  what happens to flits already in the receive path when ``rx_rst_n``
  falls. Taken as discarded unchecked, the RTL differed: with a bad flit
  loaded into the elastic output register at edge 2 after the fall, port 1
  counted it (CRC errors 22 to 23) and sent REPLAY(0x31) at edge 4. The core
  side learns of the fall only through its synchronizer, so the
  specification now gives that window as the RTL has it (interface
  document, section Resets, commit 3b464d0). ``rx_reset`` puts a bad flit
  at the last edge of the window on ports 0 and 2 and just after it on
  ports 1 and 3, with the fall behind the rx_clk edge on ports 2 and 3, and
  checks ``lane_tx``, ``hold_out``, ``net_out_valid`` and, in the first hclk
  cycle after the pin rises, STATUS, ``PORTp_STATUS`` and ``PORTp_COUNTS``
  (commit 4703d35). The mutant counts the flit just after the window on
  port 1.
- Survivor 94 (``hist_ce`` set in every cycle) only adds reads that nothing
  loads, which cost SRAM power. The specification now says when the history
  SRAM is enabled (commit cbd921e). The SRAM model reports its pins, and
  every run checks that each port's SRAM writes exactly its new DATA flits,
  at their seq and with their data, and reads only near a resend flit (from
  4 cycles before to 8 after, unless the link restarts first), and fails if
  a history SRAM reported no write (commit e8a9374). The mutant fails
  ``workload`` at cycle 149, and ``ahb_reset`` first in the mutation run.
- Survivor 103 (entry 6 of the scatter queue loaded with no write) changes
  a live entry only when all 40 entries are live. ``make proof-queue``
  shows by k-induction that one port's token loop (sequencer, freeze
  register, the partition's ``frz_req`` register, gather and scatter, with
  everything else free) never holds more than 34 entries with
  ``queue_limit`` at most 29 (39 at the reset value 34), and that 34 is
  reached at step 43. A miter of the scatter and its mutant then shows that
  the mutant changes no output while the queue holds at most 39 (k-induction
  of depth 4, 1,306 s). A copy that overwrites a live entry fails the miter
  at step 4 (commits 7b54c51, 11a49c9).

On the way, ``rx_reset`` failed at its lane slip: a link-up REPLAY(0) of the
next training was taken as a late retry of the failed wait, because the
REPLAY streak did not end with the link. Streaks now end at each restart
(commit 8763d56).

Results
~~~~~~~

Function checks of both levels at commit 4703d35, one after the other::

    tmx_port  PASS  bench     17 of 17 items passed, 88 s
              PASS  coverage  3 of 3 items passed, 93 s
              PASS  mutants   2 of 2 items passed, 318 s
        note: survivor 103 (control): rtl/tmx_scatter.sv:70: u_scatter.queue_write stuck at 1 ...
    tmx_top   PASS  bench     21 of 21 items passed, 106 s
              PASS  coverage  3 of 3 items passed, 109 s
              PASS  mutants   2 of 2 items passed, 608 s
        note: survivor 105 (control): rtl/tmx_framer.sv:190: 'read_seq != next' stuck at 1 ...
        note: survivor 107 (control): rtl/tmx_framer.sv:190: 'read_seq != next' stuck at 1 ...

=====================================  ===============  ===============
figure                                 02a888a          4703d35
=====================================  ===============  ===============
top, drawn mutants caught              30 of 30         30 of 30
top, control mutants caught            18 of 20         18 of 20
partition, drawn mutants caught        29 of 30         30 of 30
partition, control mutants caught      18 of 20         19 of 20
partition, lines covered               99.6%            458 of 460
partition, branches covered            99.5%            186 of 187
top, lines covered                     99.7%            769 of 771
top, branches covered                  99.7%            310 of 311
bench simulation, partition and top    not recorded     9.6 s, 7.4 s
=====================================  ===============  ===============

In the partition, 22 is caught by ``rx_reset`` and 94 by ``ahb_reset``. The
sign-off still counts 103 as a survivor, since its own proof does not reach
it, and the top's 105 and 107 are the framer's equivalent mutants of row
C10. The uncovered lines at both levels are ``tmx_checker.sv`` 312 and 313,
the carry into the upper byte of the REPLAY counter. Each new check was seen
to fail on its mutant made by hand in a copy of the RTL, the ``core_reset``
read on a copy whose CRC counter has no reset, and the history check on a
copy whose history address is off by one and on a model that matches no
instance.

Not checked
~~~~~~~~~~~

- Gate-level simulation and the whole sign-off were not run with the new
  bench. The SRAM model finds its port from its instance name, which the
  top's flattened netlist keeps (``u_u_hist0.u_ram``), and a model that
  finds none fails every run.
- The history check holds each read to a resend nearby, not to one read
  per flit in walk order as the specification states.
- The window was measured at one set of rx phases, all with the rx_clk edge
  within a core period of the fall, and ``rx_reset`` checks it on one seed.
  The partner's counts after an rx reset are printed, not checked, and the
  link-up bits are read only after the reset, not at edge 4.
- The queue proof works on copies with each clock gate as a flop enable and
  without the modules' own assertions, holds ``scan_en`` at 0, and joins its
  two parts (the bound of the token loop and the miter under a bound of 39)
  by argument.

The two-block bench, which shares the SRAM model, passes at both link
latencies with the new model (``make bench-pair``, 8 s).
