Receive payload buffer against a late partner
=============================================

Review finding P4 asked whether the 16-entry receive payload buffer holds the
lead that a partner builds when freezes on one side reach it late through the
chip's hold network. The bench of the sign-off links each port to a partner in
the same block, where one global freeze stops both ends at once, so the case
never arose there. ``make bench-pair`` (``tb/tmx_pair_tb.sv``) links the ports
of two blocks to each other instead:

- one-way latency L of 24 and of 12 cycles, measured on all eight links;
- ``queue_limit`` = L + 5 on every port of both blocks, written over AHB;
- the hold network one register stage from block A to itself and six on the
  other paths, so that A sees B's freezes late;
- twelve bursts of eight errors on link A0 -> B0 alone, each as soon as the
  wait before it ends, on any flit and then on DATA flits only, at gaps of
  0 to 20 cycles;
- checks of every payload and ``net_out`` word for pairing and order, exact
  CRC counts, REPLAY counts, no link restart, and the buffer's occupancy
  against its depth.

Before
------

On the RTL of commit 44d1437 (16 entries) both runs failed::

    receive payload buffer of block B port 1 needs 17 entries, bound 16,
    with block A 27 tokens ahead after 3 errors (at 7299.804 ns)        L = 24
    ... block A 22 tokens ahead after 4 errors (at 7257.180 ns)          L = 12

With the bench's bound lifted, the RTL's own overflow assertion fired in B's
ports 1 to 3 and port 1 left DATA three cycles later.

Cause
-----

Each freeze that B raises stops B at once and A only after the network's
delay, so A gains d + 2 tokens. A's local cause takes the lead back only once
its scatter queue has filled again with B's payloads in flight, which needs
a whole link latency after both resume. Errors that follow each other faster
than that let the lead grow until A's scatter queue reaches ``queue_limit``,
and a freeze longer than the link lands all of it in B's buffer. The plan's
bound of 13 counted the local cause alone.

Fix
---

A port's buffer at edge t holds the partner's payloads of tokens issued
before t - L, less its own tokens issued before t - 3. The partner's scatter
queue at edge t - L + 3 holds the same partner tokens less this port's tokens
issued before t - 2L + 3, which are fewer, so the buffer never holds more than
the partner's queue did. That queue never holds more than ``queue_limit`` + 5.
The buffer therefore takes 34 payloads (commit 9680e9d), which holds every
supported ``queue_limit`` (29 at most, L at most 24), and the specification
now says that limits above 29 are not supported.

The bench then showed a 97th REPLAY flit for 96 errors at L = 24. A REPLAY
that restarts the partner's walk leaves two IDLE flits, and the receiver,
which had already left its wait on the old walk's copy of the flit, counted a
sequence error. The specification allows this (review row C5). The bench now
counts one REPLAY for each wait started, bounds every wait without an error
inside it by the 59-cycle round trip, and keeps the CRC count exact.

After
-----

::

    block B port 0 counted 96 CRC errors for 96 errors, 0 of them in a wait, and
    sent 97 REPLAY flits for 97 waits, 1 started by sequence errors, and 0 retries
    3620 and 3621 tokens, every word paired and in order on all 8 ports
    receive payload buffer peak 32 entries in block B port 1 at 7354.860 ns
    BENCH PASS L=24
    FIGURE rx_payload_peak_L12 22
    BENCH PASS L=12

======================================  ===============  ==============
figure                                  16 entries       34 entries
======================================  ===============  ==============
L = 24, verdict                         FAIL (17 needed) PASS
L = 24, buffer peak                     overflow         32
L = 12, verdict                         FAIL (17 needed) PASS
L = 12, buffer peak                     overflow         22 (the bound)
longest wait, L = 24                    not reached      44 cycles
======================================  ===============  ==============

The bench's checks were seen to fail on bad inputs: an occupancy bound of 4,
a wrong scatter select, an extra error on another link, a retry timer of 40
cycles, a REPLAY path delayed by 20 cycles and a counter that also counted
errors inside a wait.

Deskew tap range
----------------

At DESKEW_DEPTH 12 a tap code of 12 to 15 once read past the 12-word line
(synthesis warning SV-276 and an x in the equivalence reference, run record
Partition size against DESKEW_DEPTH). Commit 173a326 had already given every
code a defined word, and no synthesis since shows the warning. The bench
check on the measured tap could not stay in the bench, because the sign-off's
design check refuses a bench that reaches inside the design::

    bench/inside: 4 places where the bench reaches inside the design:
    tb/tmx_tb.sv:725 dut.u_port0, ...

The bound is an RTL assertion beside the tap registers instead
(``a_tap_in_line``, commit 7c7d46e). It holds in every bench run at both
levels, and it fired with the bound set to 2.

The partition's fourth sign-off
-------------------------------

The partition was built again with ``make port-layout`` (2.5 minutes) and
signed off whole from the repository's root, ``signoff run
signoff/tmx_port.toml --record -j 8 --out build/tmx_port/signoff``, in
14 minutes, at commit 7c7d46e::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS tmx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==================================  ==================  ==================
figure                              third sign-off      fourth sign-off
==================================  ==================  ==================
cells after synthesis               20,427              22,834
starting utilization                54.05%              63.15%
cell area at sign-off (um2)         4,940.4             5,697.5 (68.8%)
setup, functional, SS (ps)          +76.1               +73.1
hold, worst of both modes (ps)      +5.8                +8.5 (shift, FF)
static drop (VDD, VSS)              0.45%               0.63%, 0.66%
hold buffers, share of cell area    2.60%               2.27%
wire (um)                           169,361             200,626
power (mW)                          7.66                7.88
==================================  ==================  ==================

The die stays at 114.48 x 75.60 um, the outline that the locked limits hold as
a goal, so the starting utilization of 63.15% misses the specification's 54%
(``make check-targets``, review row C9). The partition still routes clean
with setup to spare.

Not checked
-----------

- The pair bench runs in the simulator only, with both blocks on one
  core_clk and the rx clocks at fixed phases, and puts errors on one
  direction of one link. It is not in CI.
- The Murphi pipeline model keeps its 7-entry buffer and was not run again.
- DRC ran on 36 of the partition's 96 windows at sign-off.
