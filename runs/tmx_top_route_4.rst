Top on the partition of 122.688 x 82.08 um
==========================================

The top was laid out again on the partition's outline at 54% (run record
Partition on the outline at 54%). The floorplan generator derives every figure
from the partition's outline and the SRAM's size: a die of 637.848 x
182.25 um (675 rows, 116,248 um2 against the goal of 116,600 um2), partitions
at a pitch of 134.352 um with 11.664 um gaps, the SRAM row from y = 96.216 to
180.216 um behind an 11.976 um channel, and the keep-out at x = 372.709 to
392.709 um, whose shadow on partition 2 is 44.845 to 70.845 um in its own
coordinates. The drop points moved with the die (80 VDD, 60 VSS), and the
VDD point at (385, 100) um now falls in the keep-out; it is taken at
(395, 100) um. Each run below is the whole top flow to GDS on 6 threads
(``make gds-top``, 4 to 7 minutes), judged with the sign-off's logic, layout
and timing checks and the own checks. Six runs were needed.

Run 4, partition of run 5
-------------------------

The layout closed, but the partition's rx tree was 22 ps short of its
target (run record Partition on the outline at 54%, run 5), and the top's
power and IR checks could not run without the partition's whole sign-off::

    ERROR power        macro.report: there is no file build/tmx_port/signoff/report.json

Run 5, partition of run 6
-------------------------

With the partition's rx tree at 351.4 ps and its whole sign-off in place,
every check passed but the rows of ``signoff/pending`` and one more port in
``port_buffers``::

    electrical fail port_buffers | 1030 ports meet logic with no buffer or pad between: ahb_haddr[4], ahb_haddr[5], lane_rx0[0], ...

Timing-driven global placement had put its own rebuffers on these two
inputs, ``buffer_ports`` took them as the port buffers, and the setup repair
that follows removed them (``RSZ-0059 Removed 4343 buffers``). The pending
row covers the whole item, so the miss showed only in the item's port count.
Two fixes followed:

* Placement closes every non-clock input's net once ``buffer_ports`` has run.
* ``make check-port-buffers`` now also holds every other top port to buffers
  and inverters alone (the two clock roots aside), because the pending row
  hides the sign-off's item. On this layout it failed on exactly the two AHB
  inputs, and a bad case with ``ahb_hwrite`` on a NAND2 gate is among the
  own checks' bad inputs.

Run 6, input nets closed
------------------------

The ports were buffered again (1,028 ports, the lane and rx ports alone),
and the function checks with the bench of the release passed, gate
simulation on the final netlist included. Setup failed on one path::

    fail setup/func/SS: -0.0293 ns (at least 0), scan_in[25] to net_out[166]$_SDFF_PP0_/SI

Chain 25 starts in the middle of the die, where the core_clk flops are cut
into two chains, but its input stood at the west end with the AHB pins. The
functional budget of the scan input, about 200 um of wire and the shift-mode
hold cells did not fit one period.

Run 7, scan pins where the chains end
-------------------------------------

``scan_out[24]`` and ``scan_in[25]`` moved to the clock pins over the middle
of the die, and ``scan_out[25]`` to the east end. The sign-off's checks now
passed but the pending rows, with setup +9.8 ps on ``net_bus`` to
partition 3. The stand-in for the rx rows failed::

    rx_clk0 slow reference  355.2 ps:  input_setup -25.3  input_hold +206.5  output_setup +195.4  output_hold +430.7

The rx chains' scan inputs had the lane budget in functional mode, 355 ps
outside the top, and the top's wire from the north pin down to the partition
takes about 133 ps more. The partition closes its scan inputs against 400 ps
at its own pins, and its shift-mode hold cells leave no room beyond that.
The top's functional budget for every scan input is now 250 ps, what the
partition's 400 ps leave after up to 140 ps of the top's wire.

Run 8, scan inputs at 250 ps
----------------------------

``make check-rx-top`` passed (input setup +84.8 ps at SS), and flat timing
failed by a few ps on ``net_bus`` to the far partition::

    flat func slow setup: FAIL worst slack -6.2 ps at u_port3/u_gather.g_entry[4].data[93]$_DFF_P_/D

The ``net_bus`` pins stood over the middle of the die, but each partition's
own ``net_bus`` pins stand east of its middle (local x 71.3 to 102.0 um), so
partition 3's were about 50 um further from them than partition 0's. On the
wider die the far end came to about 360 um of wire.

Run 9, net_bus pins midway between the outer partitions
-------------------------------------------------------

The ``net_bus`` pins now center on the point midway between partition 0's
first and partition 3's last ``net_bus`` pin (x = 316.37 to 372.37 um), with
the clock, reset, slot and hold pins east of them. This is the layout of the
release. Its lines::

    slack pass setup/func/SS | 0.021916 ns (at least 0), hold_in to u_freeze.hold_in_q$_SDFF_PP1_/D
    slack pass hold/shift/FF | 0.011612 ns (at least 0), net_bus[236] to net_bus_q[236]$_SDFF_PP0_/D
    ir pass drop/VDD | 1.5363 % (at most 2), 10.8 mV at rebuffer6286 (370.44, 96.93)
    ir pass drop/VSS | 1.839 % (at most 2), 12.9 mV at rebuffer5488 (343.899, 95.58)
    flat func slow setup: pass worst slack 8.3 ps at u_freeze.hold_in_q$_SDFF_PP1_/D
    flat func fast hold: pass worst slack 11.2 ps at u_port0/u_scatter.g_buffer[18].data[21]$_DFF_P_/SI
    check-clocks: pass core_clk insertion 590.1 ps from the top pin, target 595 +- 15 ps

Global routing ended with 633 gcell edges one track over the adjusted
capacity, all with free tracks, the tightest at 105% beside the pin edge of
``u_hist2``, where the ``net_bus`` wires now drop over the pair. Detailed
routing and every ECO pass closed with no violation, and the sign-off's
routing check passed. In the earlier runs of this record global routing
ended with 65 to 98 such edges, at the channel mouths under the SRAM pairs.

=======================  ===============  ===========  ==========  ==========
figure                   release 1.1      run 5        run 7       run 9
=======================  ===============  ===========  ==========  ==========
die                      615.222 x        637.848 x    same        same
                         175.77 um        182.25 um
setup, SS (sign-off)     +20.0 ps         +24.0 ps     +9.8 ps     +21.9 ps
hold, shift FF           +7.0 ps          +12.4 ps     +13.9 ps    +11.6 ps
flat setup / hold        +22.3 / +11.1    not run      not run     +8.3 / +11.2
drop VDD / VSS           1.87 / 1.61%     1.52 / 1.78% 1.52 / 1.77% 1.54 / 1.84%
cell area                1,709.5 um2      1,611.0 um2  1,583.1 um2 1,685.7 um2
hold buffers             6.68%            not run      not run     7.05%
SLVT cells               14.68%           not run      not run     20.21%
port_buffers ports       1,028            1,030        1,028       1,028
=======================  ===============  ===========  ==========  ==========

Not checked here
----------------

DRC and LVS were left to the whole sign-off of the release. The hold buffers
rose to 7.05% of the cell area against the 8% limit, and SLVT cells to 20.2%
against 28%; both come from the repairs on the longer wires of the wider
die.
