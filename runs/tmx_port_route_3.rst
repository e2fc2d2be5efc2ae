Partition routed, third sign-off
================================

Three changes reached the partition after its second sign-off, each with a
reason from the top. The layout was rebuilt with ``make port-layout`` on 8
threads and signed off whole from the repository's root
(``signoff run signoff/tmx_port.toml --record -j 8 --out
build/tmx_port/signoff``, 12 minutes), on the flow of commit 2e7ecc7. The
verdict was SIGNOFF PASS, with 26 checks passed.

Assertions from random starts
-----------------------------

The top's gate simulation failed all of its runs at the first edge, in the
partition's RTL, which the top simulates as RTL::

    fail run/...: a_tries_bound ... at the first edge (random start)

The partition's checks were disabled by a registered copy of the reset,
which starts random too. Each module with checks now holds a simulation flag
that is set once its reset has been seen asserted (commit 71e677d, an RTL
change after the freeze with this failure as its reason). Synthesis drops the
flag with the assertions, and the netlist kept its 20,427 cells. A whole
sign-off on the unchanged layout passed at once.

Wider M6 straps
---------------

At the top, each partition's current runs sideways along its own M6 straps
to the M7 straps that carry the chip grid's drop points, up to 20 um away.
With M7 bundles at the top, the top's drop was still 2.03% (VDD) and 2.19%
(VSS) against its 2%. The M6 straps went from 0.288 to 0.576 um at the same
5.4 um pitch. A trial build of both levels then read 1.86% and 1.62% at the
top's ir check, with the partitions' own share down to 1.32% and 1.43% and
the worst spot moved into the top's grid. The partition routed clean with
3% less M6 signal wire.

Slews on scan_en's tree
-----------------------

The trial's sign-off failed ``electrical`` on 13 pins of one net in
scan_en's buffer tree::

    fail slew/func/SS: 13 pins over; rebuffer1457 ... 0.3301 ns (at most 0.32)

scan_en and test_mode are constant in either mode, so case analysis left
that tree without slews in the ECO. The ECO now counts and repairs slews with
both pins free, and keeps 10% of the slew limit in hand. Its shift-mode pass
found and repaired the 13 misses.

A flat run at the top had read -7.4 ps of shift-mode hold at FF on a scan path
inside ``u_port3``, 11 ps less than the partition's own sign-off. A hold
margin of 15 ps in the ECO was tried for it, but it also padded the input
paths in shift mode. The partition's setup time at ``net_bus`` then grew to
80.5 ps in its view, and the top's ``net_bus`` path into ``u_port3`` missed
setup by 14.4 ps. The margin went back to 5 ps. On the final layouts the flat
run finds no miss inside the partitions (run record Top routed, second pass).

Figures
-------

=====================================  ==============  ==============
figure                                 second          third
=====================================  ==============  ==============
setup, worst (ps)                      +50.0           +76.1
hold, worst of both modes (ps)         +10.1           +5.8 (shift, FF)
cell area (um2)                        4,902.9         4,940.4
placed cells                           24,729          24,738
hold buffers, share of cell area       2.24%           2.60%
SLVT share of cells                    0.36%           0.50%
static drop, own (VDD)                 0.43%           0.45%
power (mW)                             7.602           7.657
wire (um)                              169,430         169,361
core_clk and rx_clk latency, SS (ps)   243, 346        240, 344
router violations, DRC                 0, 0            0, 0
=====================================  ==============  ==============

Not checked
-----------

- The DRC deck ran on the windows that sign-off drew, not on the whole die.
- The partition's views are timed from its functional constraints only, so
  the top times the rx domain in shift mode at the rx_clk pins.
