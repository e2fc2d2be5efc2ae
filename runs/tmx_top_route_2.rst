Top routed, second pass
=======================

The top's first whole sign-off on its routed layout (run record Top clock
tree, routing, ECO and GDS) left gate simulation, structure, static drop,
port buffers and shift-mode output hold open, with the rx ports' slack as a
fault of the command. This pass took the top through the flow again, on the
partition of the run record Partition routed, third sign-off. Every layout
stage ran with ``make gds-top`` on six threads, about 4.5 minutes from
synthesis to GDS, and the figures below come from the layout built at
commit 54048d6.

Scan chains 24 to 26
--------------------

The top's 1,102 plain flops become scan flops right after the floorplan. The
two stages of the core reset synchronizer stay as they are, since they have
an asynchronous reset and are bypassed in test mode. After global placement
the flops are stitched by location, one clock per chain: chains 24 and 25
take the west and east halves of the core_clk flops (498 each) and chain 26
the 106 hclk flops. The tie cell and buffers on ``scan_out[26:24]`` go.
Sign-off's structure check passes, and the scan shift check shifts all 27
chains.

Shift-mode hold
---------------

Shift-mode hold was never repaired at the top, and the rx chains' scan
outputs missed it by 59 ps. The ECO now has a shift-mode session of its own
ahead of the functional one, because a session cannot unload one mode's
constraints. Its generic repair padded each rx scan output with up to 19
buffers, since it counts no wire on the nets that it adds, and took their
functional setup, counted from the partitions' registers, to -427 ps. The rx
scan outputs now take delay cells one at a time until each meets hold at both
corners (2 to 6 cells), and their nets are then closed to the generic repair.
Their functional budget keeps 50 ps outside, because nothing samples a scan
output in functional mode.

Clock tree and offsets
----------------------

- The core_clk root is delayed until the partitions' registers, not the
  top's own, reach 595 ps, at the tree and again on the routed tree in the
  ECO. The offsets and hclk count from the partitions' mean, which stands
  for the hierarchy's (24 registers to 1).
- The ECO legalizes only new and resized cells and routes again only the
  nets whose pins changed. When it routed every signal net again, the
  offsets moved by up to 20 ps and setup by up to 40 ps from the figures
  that the ECO had timed, so port 0's SRAM pair missed its offset by 20 ps
  in one run and the register port's read of the schedule SRAM missed setup
  by 20.6 ps in another.
- Each partition's scan_clk pin had hung on the scan_clk data net, where
  wire repair chained weak buffers up to 550 ps long, so in shift mode its
  rx registers came 300 ps after every other register. Each pin now has a
  branch of its own, repeated every 60 um from the pin's input buffer. In
  shift mode the rx registers of the inner partitions now shift with the
  rest (582 ps against 589 ps), and the outer two 70 ps after them, which is
  as fast as a branch 290 um long gets at 60 um a stage (40 um and 150 um
  were slower).
- Two final ECO sessions time the extracted result, functional mode and
  then shift mode, and repair what is left: 4 nets for -20.6 ps of setup and
  14 nets for -3.6 ps of shift-mode hold.

Strip under the partitions
--------------------------

A trial placed a buffer for each of the 1,032 lane, rx clock and rx reset
ports in rows under the partitions. Detailed routing left four violations at
``u_port2``'s M5 pins ``lane_rx[11]`` and ``lane_rx[121]``, 96 nm apart,
whose M4 landings broke the end-of-line rules::

    violation type: Lef58EolKeepOut  bbox = (372.8030, 2.0160) - (372.8140, 2.0160) on Layer M4

The rows could not be fed either. Their M1 and M2 rails reached the grid only
in the channels, 57 um away, and a quick drop analysis read about 10% for each
uW that a buffer draws. The strip stays outside the core with the lane wires
alone, as the architecture places them. The partition's own port buffer stands
behind each pin. Sign-off's port buffer check does not look inside a hardened
block, so that item is a 'tool:' row, and ``make check-port-buffers`` stands
in for it.

Static drop
-----------

Six more M7 straps of each net around every M7 strap over a partition, 0.64 um
apart and joined to every partition pin that they cross, took the drop from
2.17% (VDD) and 2.66% (VSS) to 2.07% and 2.19% at sign-off. The VSS drop point
that falls in the keep-out, at (360, 80), is taken at the nearest VSS strap
clear of it, (350, 80), as the integration notes ask of the chip grid. The
rest came from the partition's wider M6 straps (run record Partition routed,
third sign-off).

Figures
-------

==========================================  ==================  ==================
figure                                      first pass          second pass
==========================================  ==================  ==================
setup after the ECO, func SS (ps)           +60.5               +13.3
hold after the ECO, func FF (ps)            +5.6                +13.7
hold after the ECO, shift (ps)              -59 (rx scan_out)   +3.9
core_clk, partitions' registers (ps)        592 to 640          570 to 613
core_clk skew across the hierarchy (ps)     52.9                42.8
hclk registers, mean (ps)                   588 to 590          593.4
SRAM clock offsets (ps, target -60)         -62.3 to -68.5      -53.7 to -66.0
freeze register offset (ps, target +60)     +72.0               +69.6
hold buffers, share of cell area            5.5%                5.74%
top cells                                   12,966              13,423
scan chains that shift                      24 of 27            27 of 27
==========================================  ==================  ==================

The second pass's clock figures come from the flat clock check
(``make check-clocks``) at the slow corner, each offset against the mean of
every core_clk register of the hierarchy (594.8 ps). The first pass's come from
its own run record, where the offsets count from the top's registers alone.

Own checks on this layout
-------------------------

``make own-checks`` after the whole sign-off, on sign-off's netlists and
parasitics of both levels, passed six of seven. Flat timing passes in
functional mode (setup +23.3 ps at SS, hold +10.7 ps at FF) and fails in
shift mode at FF on the paths from the scan input ports to their first
flops: -16.0 ps from ``scan_in[24]``, -9.5 ps from ``scan_in[2]`` and
-9.4 ps from ``scan_in[20]``. The flat run counts those ports from the mean
arrival over every register of the hierarchy. In the shift-mode model the
partitions' rx registers take the tester's clock at the rx_clk pins, about
250 ps ahead of the rest, and pull that mean early. The top's own sign-off
counts the same ports from its registers and passes (+10.6 ps). On the ECO's
own extraction the flat miss was 5.2 ps. ``make check-rx-top`` passes, with
at least +107.9 ps of input setup and +165.6 ps of output setup at SS from
the partitions' registers.

Sign-off
--------

``signoff run signoff/tmx_top.toml --record -j 8 --out build/tmx_top/signoff``
took 25 minutes, 1,506 s of it in drc. Its verdict was SIGNOFF OPEN: 27
checks passed, and slack and electrical are open only on the rows of
``signoff/pending``, all three faults of the command with an own check in
their place. Gate simulation, structure, static drop, shift-mode slack and
the slews on scan_en's tree, which failed in the first pass or on the way,
now pass.

From the report::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1032 ports meet logic with no buffer or pad between [open: tool: ...]
    OPEN  slack        38 of 42 items passed
            fail output_setup/func/SS: -0.17943 ns, u_port3/scan_out[4] to scan_out[22]; 8 of 971 endpoints miss [open: tool: ...]
            fail hold/func/SS: -0.21922 ns, lane_rx0[22] to u_port0/lane_rx[22]; 520 of 5899 endpoints miss [open: tool: ...]
            pass setup/func/SS: 0.024083 ns, hold_in to u_freeze.hold_in_q$_SDFF_PP1_/D
            pass hold/shift/FF: 0.010597 ns, ahb_haddr[9] to u_ahb.addr_q[9]$_SDFFE_PP0P_/D
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 1.8299 % (at most 2), 12.8 mV at u_sched1.u_ram (198.116, 131.832)
            pass drop/VSS: 1.6079 % (at most 2), 11.3 mV at u_hist3.u_ram (467.124, 131.832)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 224 of the die's 1116 windows; --seed draws others
    SIGNOFF OPEN tmx_top (not signed off): 27 passed; open: slack, electrical

The 520 hold misses are the 512 lane inputs and the 8 rx chains' scan inputs,
and the 8 setup misses the rx chains' scan outputs. Counted from the
partitions' registers, ``make check-rx-top`` finds every one within its
budget, the least being +58.3 ps of input hold at FF and +165.6 ps of output
setup at SS.

Final figures: 13,423 standard cells of 1,579.1 um2, 1,113 hold buffers of
90.7 um2 (5.74%), 44.9% utilization with the macros, 513,292 um of wire,
105.8 mW, 85,421 cells over both levels, no router violation and no DRC
marker in the windows drawn.

After the sign-off
------------------

A further run padded each scan input's path to 30 ps of shift-mode hold at
this level, to cover the flat run's miss (three inputs took one delay cell
each). The final functional pass of that ECO then resized cells for -20.6 ps
of setup and left seven opens at M1 pins of six rerouted nets, which four
rounds of routing did not close::

    violation type: Open  srcs: net:net2515  bbox = ( 78.4890, 77.7410 ) on Layer M1
    [ERROR RCX-0577] 7 faults of the layout; no parasitics are kept.

The change was taken back and the signed-off layout kept. The flat miss stays
open, and the final pass's pin access on resized cells needs a look first.

Not checked
-----------

- DRC sampled 224 of the die's 1,116 windows.
- The SRAM is a black box in the GDS and has a typical view only, so every
  path through it is an estimate.
- The partition's views are written from its functional constraints, so in
  shift mode the top times the rx domains at the rx_clk pins, where the
  tester's scan clock is assumed. The silicon clocks them from the scan_clk
  pins, whose branches the flat run times.
