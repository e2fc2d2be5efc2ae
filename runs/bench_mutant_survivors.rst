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
