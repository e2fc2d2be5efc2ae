queue_limit at its reset value against the partner's receive payload buffer
===========================================================================

Each port's receive payload buffer holds 34 payloads. It never holds more than
the partner's scatter queue held L - 3 edges earlier, and that queue never
holds more than ``queue_limit`` + 5, so 34 entries hold every supported
setting, which is 29 at most (Babusar-TMX interface, section Freeze, and the
plan, section Receive payload buffer). Release 1.2 resets ``queue_limit`` to 34 on
every port. Software that starts a run without writing ``PORTp_CFG`` therefore
runs the partner at a limit whose queue bound is 39, and the buffer can need
up to 39 entries. Functional ECO 1 resets ``queue_limit`` to 29, so that a
block left at its reset value stays inside the buffer's bound.

The case
--------

We ran the two-block bench (``tb/tmx_pair_tb.sv``) as the run record Receive
payload buffer against a late partner describes it, with one change. With
``+queue_limit=reset`` neither block writes ``PORTp_CFG``. Instead, each
port's register is read back and must show the reset value with enable set
and soft_reset clear. The rest is the worst case of the plan's bound argument:

- one-way latency L of 24 cycles (the largest that the chip team gives) and of
  12 cycles
- the hold network one stage from block A to itself and six on the other
  paths, so that A sees B's freezes late
- twelve bursts of eight errors on link A0 -> B0 alone, each error 0 to 20
  cycles after the wait before it ends, so that B's freezes follow each other
  faster than a link latency

``make eco1-hazard`` runs the case at both latencies on the frozen RTL, where
each run must exit non-zero with the overflow message, and then on the patched
copy from ``build/tmx_top_eco1/design.json``, where each run must pass. The
patched copy also takes the bench patch, which sets the expected reset value
to 29.

Before: frozen RTL, reset value 34
----------------------------------

Both latencies overflow block B's buffers on ports 1 to 3 in the same cycle,
after 4 and 6 errors, while A's scatter queue is at or near its bound of 39::

    pair bench L=24: queue_limit 34 (reset value, not written), hold network 1 stages from A to A, 6 to B and from B
    receive payload buffer of block B port 1 needs 35 entries, bound 34, with block A 37 tokens ahead after 4 errors
    receive payload buffer of block B port 2 needs 35 entries, bound 34, with block A 37 tokens ahead after 4 errors
    receive payload buffer of block B port 3 needs 35 entries, bound 34, with block A 37 tokens ahead after 4 errors
    lead of A over B from 0 to 37 tokens, scatter queue peak 39
    BENCH FAIL L=24: receive payload buffer of block B port 1 needs 35 entries, bound 34, with block A 37 tokens ahead after 4 errors (at 7266.060 ns)

    receive payload buffer of block B port 1 needs 35 entries, bound 34, with block A 38 tokens ahead after 6 errors
    lead of A over B from 0 to 38 tokens, scatter queue peak 38
    BENCH FAIL L=12: receive payload buffer of block B port 1 needs 35 entries, bound 34, with block A 38 tokens ahead after 6 errors (at 7218.108 ns)

A full buffer refuses the push, so the bench sees 35 entries at most. The
bench stops at the first failure. With the bench's bound raised
(``+rx_buffer_bound=99``), the RTL's ``a_buffer_no_overflow`` assertion fired
in B's ports 1 to 3 at the same edge, and port 1 left DATA 3 cycles later.

After: patched copy, reset value 29
-----------------------------------

Every word is paired and in order on all eight ports, and the CRC and REPLAY
counts are exact::

    pair bench L=24: queue_limit 29 (reset value, not written), hold network 1 stages from A to A, 6 to B and from B
    block B port 0 counted 96 CRC errors for 96 errors, 0 of them in a wait, and sent 97 REPLAY flits for 97 waits, 1 started by sequence errors, and 0 retries; every other port 0 and 0
    lead of A over B from -17 to 33 tokens, scatter queue peak 34
    receive payload buffer peak 32 entries in block B port 1 at 7264.284 ns
    BENCH PASS
    eco1-hazard: patched copy passes at L=24 in 10 s, log build/eco1_hazard/patched_L24.log
    lead of A over B from 0 to 34 tokens, scatter queue peak 34
    receive payload buffer peak 34 entries in block B port 1 at 9730.260 ns
    BENCH PASS
    eco1-hazard: patched copy passes at L=12 in 11 s, log build/eco1_hazard/patched_L12.log

==============================  ======================  ======================
figure                          frozen RTL (34)         patched copy (29)
==============================  ======================  ======================
verdict, L = 24                 FAIL, overflow          PASS
buffer peak, L = 24             35 (full, refused)      32
A's scatter queue peak, L = 24  39                      34
lead of A, L = 24               37 after 4 errors       33 at most
verdict, L = 12                 FAIL, overflow          PASS
buffer peak, L = 12             35 (full, refused)      34
A's scatter queue peak, L = 12  38                      34
lead of A, L = 12               38 after 6 errors       34 at most
==============================  ======================  ======================

At L = 12 the patched copy fills the buffer to exactly 34 entries, which is the
bound and leaves no entry spare. The queue limit of 29 is far above L + 5 there,
so this is the setting that the reset value gives a short link.

Queue bound at both reset values
--------------------------------

The scatter queue proof (``model/proofs``) now reads the reset value of
``queue_limit`` from the register file of the RTL folder that it is given, and
proves the queue bound with the limit at most that value. A bounded run with the
bound one lower must find a trace.

==============================  ======================  ======================
task                            frozen RTL (reset 34)   patched copy (reset 29)
==============================  ======================  ======================
prove, limit at most 29         34, proved              34, proved
tight, bound 33                 refuted at step 43      refuted at step 43
reset_value                     39, proved              34, proved
reset_tight                     38 refuted at step 48   33 refuted at step 43
==============================  ======================  ======================

At the patched reset value the queue bound equals the bound of the supported
settings, 34, which is also the depth of the receive payload buffer. ECO 1
changes no file that the miter reads. ``make proof-queue-eco1`` checks that
the miter's prepared inputs (the package and the three scatter copies) come
out of both RTL folders byte for byte the same, so the miter's proof on the
frozen RTL also holds for the patched copy. That proof was run again on the
frozen RTL with the changed preparation step, and both of its tasks behaved
as before::

    SBY 13:42:08 [scatter_miter_bad] summary:   failed assertion scatter_miter._witness_.assert_1399 at scatter_miter.sv:108.11-108.66 step 4
    SBY 14:13:41 [scatter_miter_prove] summary: successful proof by k-induction.
    SBY 14:13:41 [scatter_miter_prove] DONE (PASS, rc=0)

The bench of the patched copy
-----------------------------

The bench patch (``eco/queue_limit_reset_bench.patch``) adjusts every check
of ``tb/tmx_tb.sv`` that depended on the reset value. The register model and
every write that restored the reset value now use 0x1D01, and the lowered limit
of ``partner_lag`` is clamped at 29. Each port's ``PORTp_CFG`` is read as the
first access after a core reset of its own. The workload now fails if any
``PORTp_CFG`` write happens during the run, if any port's link fails (an
overflow of any store fails the link), or if the lowest port moves less than
108.0 Gb/s. ``long_link`` starts its hold at a token. That test's link is
about 31 cycles long, so the local cause at 29 stops its tokens now and then.
Without the change, its first round armed an error on a DATA flit that never
came (``an armed error was never injected``).

``signoff run`` on a copy of the configuration of ``tmx_top_eco1``, with
``--only lock,design,bench,mutants,coverage`` and 4 cores, at commit bcaa7ca::

    PASS  bench        21 of 21 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 722 s
            note: survivor 105 (control): .../tmx_framer.sv:190: 'read_seq != next' stuck at 1, in the logic of u_port0.u_framer.walk_open
            note: survivor 107 (control): .../tmx_framer.sv:190: 'read_seq != next' stuck at 1, in the logic of u_port2.u_framer.walk_open
    figures: bench_net_gbps=108.11

=================================  ======================  ======================
figure                             frozen top              patched copy
=================================  ======================  ======================
net_gbps, workload                 108.11                  108.11
mutants caught, drawn              30 of 30                30 of 30
mutants caught, control            18 of 20                18 of 20
survivors                          105, 107 (equivalent)   105, 107
line and branch coverage           99.7%, 99.7%            99.74%, 99.68%
=================================  ======================  ======================

The survivors are the framer's two equivalent mutants, as on the frozen top, so
the patch adds none.

Commands and run times
----------------------

Everything ran from the repository's root at commit 1ef11f1, except the mutation
and coverage run, which ran at commit bcaa7ca with the same bench, bench patch
and RTL. The machine was shared with another sign-off run (load about 11 on 15
cores), and each of our commands used at most 4 threads.

==============================================================  =========================
command                                                         time
==============================================================  =========================
``make eco1-hazard``                                            36 s (26 s at lower load)
``signoff run COPY --only lock,design,bench``                   77 s (62 s at lower load)
``signoff run COPY --only lock,design,bench,mutants,coverage``  12.1 min, mutants 722 s
``make proof-queue-eco1``                                       16 s
``make proof-queue`` (frozen RTL, with the miter)               33.3 min, miter 31.5 min
``make bench-pair`` (frozen RTL, limits written)                20 s, peaks 32 and 22
==============================================================  =========================

COPY is a copy of the configuration of ``tmx_top_eco1``, each run with
``-j 4`` and an output folder of its own.

Not checked
-----------

- The pair bench cannot run inside the sign-off. An extra bench runs only in
  the coverage and mutation checks, not in the bench check. The mutation
  check builds its benches against the flattened netlist, where the pair
  bench's probes into ``dut.u_port0`` and the other ports do not exist
  (``Can't find definition of 'u_port0'``). The coverage check built and
  passed it once its forks were changed. ``make eco1-hazard`` is not in CI.
- The bench of the sign-off links each port to a partner in the same block,
  where one global freeze stops both ends at once, so its workload cannot
  bring a receive payload buffer near its bound. Its overflow check there only
  shows that no link failed.
- The two blocks of the pair bench share one core_clk, the rx clocks run at
  fixed phases, and the errors fall on one direction of one link.
