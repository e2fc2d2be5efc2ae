Top routed, third pass
======================

The top was built again on the partition of its fourth sign-off, with the
flow changes below, and signed off whole from the repository's root
(``signoff run signoff/tmx_top.toml --record -j 8 --out
build/tmx_top/signoff``, 32 minutes, 1,694 s of it in drc) at commit
02fe79f. The verdict was SIGNOFF OPEN, 27 checks passed, and slack and
electrical are open only on the three rows of ``signoff/pending`` that the
command cannot judge.

hclk insertion and shift-mode balance
-------------------------------------

hclk was balanced to core_clk's latency, 593.4 ps, instead of its 350 ps::

    check-clocks: pass hclk insertion 593.4 ps over 106 sinks, target core_clk's 594.8 +- 20 ps

The reason was shift mode only: one scan_clk runs through every tree, and the
shift-mode port budgets count from the mean over all registers. A probe of the
flat hierarchy in shift mode then showed a larger fault, the partitions' rx
registers shifting 180 to 250 ps before everything else::

    GROUP slow rx0        n= 2753 min  502.4 mean  507.3 max  512.2
    GROUP slow core_port0 n= 5993 min  675.3 mean  690.4 max  703.1
    GROUP slow rx1        n= 2753 min  433.9 mean  438.9 max  443.8

The tree step had put delay in front of each partition's scan_clk pin until
the pin's arrival plus the functional view's rx_clk tree met the functional
core_clk target. The rx registers are reached from the scan_clk pin through
another path, and the core_clk registers shift about 90 ps later than their
functional latency, behind scan_clk's own input buffers. The early rx
registers pulled the hierarchy's mean arrival early, which is why flat timing
missed shift-mode hold at FF by 16.0 ps on the scan inputs.

The partition's views step now measures its rx registers' latency behind the
scan_clk pin in shift mode (293.5 ps at SS, 149.4 ps at FF). The tree step
brings hclk's root to 350 ps only, and then, with test_mode held at 1 and a
clock on scan_clk, puts delay cells on scan_clk's own branches (in front of
the hclk mux's scan input and of each partition's scan_clk pin) until the
hclk and rx registers reach the partitions' core_clk registers. The ECO does
the same on the routed tree. These cells carry no functional clock.

Inputs against the hierarchy
----------------------------

The top's sign-off counts its ports from its own registers, which the tree
leaves about 24 ps (SS) after the partitions', while the hierarchy's mean,
which the budgets mean, includes the partitions. The shift-mode ECO sessions
therefore repair the scan inputs as if their budget began 40 ps earlier
(``TOP_SHIFT_INPUT_MARGIN``). The same treatment of ``net_bus`` in
functional mode was tried at 55 ps: flat timing then passed, but the hold
buffers rose to 8.64% and setup ended at -0.05 ps, so it was taken back.
Delay cells at the partitions' core_clk pins, to bring their registers to the
top's, overshot by 4 to 13 ps with BUFx4f and by 29 to 38 ps with BUFx2, and
cost up to 100 ps of setup before the final repair; they were taken back too.
On the signed-off layout's own extraction flat timing passes in both modes.

Opens at M1 pins
----------------

The padded scan-input ECO of the second pass had left seven opens at M1 pins
after the final functional pass resized cells. The same fault came back with
the larger partition::

    eco final func: 15 routing violations after round 3
    [ERROR RCX-0577] 7 faults of the layout; no parasitics are kept.

A resized or moved cell can land on the pin access of its neighbours, whose
wires stayed. Every pass now removes the wires of the signal nets of every
cell within a micron of a new, resized or moved cell, and each pass routes
clean in one to three rounds.

Hold buffers and offsets
------------------------

With the larger partition the hold buffers came to 1,937 cells of 163.7 um2,
9.30% of the top's standard-cell area, against the 8% target. The ECO's hold
repairs may now use the kit's hold buffers, which the platform bars with every
*xp* cell: 1,572 cells of 114.2 um2, 6.68%. The scheduled offsets of
u_sched1 and u_hist1 had ended 15.2 ps off their target after the final
passes rerouted their nets; the final functional pass now retunes every
offset more than 5 ps off, on extracted wires.

Sign-off
--------

::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1028 ports meet logic with no buffer or pad between [open: tool: ...]
    OPEN  slack        38 of 42 items passed
            fail output_setup/func/SS: -0.20556 ns, u_port0/scan_out[4] to scan_out[4]; 8 of 971 endpoints miss
            fail hold/func/SS: -0.24902 ns, lane_rx0[96] to u_port0/lane_rx[96]; 520 of 5899 endpoints miss
            pass setup/func/SS: 0.019953 ns, net_bus_q[70]$_SDFF_PP0_/QN to u_port3/net_bus[70]
            pass hold/shift/FF: 0.006998 ns, ahb_haddr[4] to u_ahb.addr_q[4]$_SDFFE_PP0P_/D
    PASS  ir           drop/VDD: 1.8676 % (at most 2); drop/VSS: 1.612 %
    PASS  drc          the deck ran on 224 of the die's 1116 windows
    SIGNOFF OPEN tmx_top (not signed off): 27 passed; open: slack, electrical

``make check-rx-top`` finds every rx port within its budget from the
partitions' registers, the least being +44.0 ps of input hold at FF and
+138.6 ps of output setup at SS.

Own checks on the signed-off netlists and parasitics of both levels::

    flat func slow setup: pass worst slack 22.3 ps
    flat func fast hold: pass worst slack 11.1 ps
    flat shift fast hold: pass worst slack 11.1 ps
    check-clocks: pass core_clk insertion 601.2 ps from the top pin, target 595 +- 20 ps
    check-clocks: pass hclk insertion 350.5 ps over 106 sinks, target 350 +- 20 ps (skew 12.0 ps)
    scan-shift tmx_top: PASS all 27 chains
    check-targets: FAIL tmx_port starting utilization 63.15% (5229.1 of 8280.5 um2 of rows)

``make scan-shift`` first failed with the compiler killed while building the
simulation model, as the clean-checkout run and a DRC run shared the memory;
run alone, it passed all 27 chains.

==========================================  ==================  ==================
figure                                      second pass         third pass
==========================================  ==================  ==================
setup, functional, SS (ps)                  +24.1               +20.0
hold, shift mode, FF (ps)                   +10.6               +7.0
flat timing, shift-mode hold at FF (ps)     -16.0               +11.1
flat timing, functional hold at FF (ps)     +10.7               +11.1
hclk insertion (ps)                         593.4               350.5
core_clk insertion over the hierarchy (ps)  594.8               601.2
core_clk skew across the hierarchy (ps)     42.8                63.2
shift-mode trees, means at SS (ps)          434 to 690          668 to 717
SRAM clock offsets (ps, target -60)         -53.7 to -66.0      -49.4 to -61.7
freeze register offset (ps, target +60)     +69.6               +56.5
hold buffers, share of cell area            5.74%               6.68%
top cells placed                            13,423              14,267
static drop, VDD and VSS                    1.83%, 1.61%        1.87%, 1.61%
power of the block (mW)                     105.8               107.3
==========================================  ==================  ==================

Not checked
-----------

- DRC sampled 224 of the die's 1,116 windows at sign-off; further seeds are
  in the release record.
- The SRAM has a typical view only, so every path through it is an estimate.
- In shift mode the top's sign-off times the rx domains at the rx_clk pins
  through the partition's functional view. The silicon clocks them from the
  scan_clk pins, which only flat timing follows.
