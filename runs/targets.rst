Own checks, first results
=========================

Sign-off times each level on its own and leaves the scan chains untraced, and
the clock, library and area targets of the Babusar-TMX plan (sections Clocks
and Floorplan) are not among its limits. Four
checks of our own cover that ground: flat timing of the whole block, a shift
simulation through every chain, the library and area targets, and the clock
targets. ``make own-checks`` runs them with the four-state run of the bench
and the floorplan check, and ends with a count of passes and failures. These
are the first results, with the top routed and through its first ECO but not
yet signed off.

Each check picks its data when it runs. A level's sign-off output
(``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``) is used where it
is newer than the level's own final layout, and otherwise the newest stage.
The sign-off output of the partition was older than its final layout, so the
flow's final layout was used. The top was copied after its ECO, so that every
check saw one database while the top's layout moved on.

.. list-table:: Data of these runs
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Database
   * - tmx_port
     - final netlist ``6_final.v`` and ``6_final.spef`` (one extraction, read
       at both corners), ``6_final.def``, and ``2_floorplan.def`` for the
       starting utilization
   * - tmx_top
     - ``eco/eco.def`` with the ECO's own ``eco.spef`` (one extraction, read
       at both corners), copied to ``build/checks/snap``; the netlist is
       written from that DEF

All figures below come from ``make own-checks
CHECK_TOP_DEF=build/checks/snap/eco.def`` unless a line says otherwise. That
run ended as follows:

.. code-block:: text

    FAIL     175 s  flat-timing
    FAIL     422 s  scan-shift
    FAIL      31 s  check-targets
    FAIL     155 s  check-clocks
    pass       4 s  four-state
    pass      32 s  check-floorplan
    2 passed, 4 failed


Flat timing
-----------

``make flat-timing`` links the top's netlist with the partition's final
netlist behind each of its four copies, reads each level's parasitics (the
partition's with ``read_spef -path u_portN``) and times the block with the
top's committed constraints, in both modes at the slow and the fast corner.
The worst path over all clocks decides, and the worst path within each clock
is printed beside it.

The top's constraints end at the partitions' pins, so the check also applies
the exceptions of the partition's own constraints for the same mode to every
copy. Each ``get_clocks`` in those lines becomes the registers of that copy
whose clock pins are reached through the copy's own clock pin, and each
``get_ports`` becomes the leaf input pins of the copy behind that port, taken
as ``-through`` points. A top clock is never named, so the top's own paths
and the other copies keep their timing. The check fails if a query finds
nothing in a copy, or if one clock reaches both sides of a crossing, because
the mapped exception would then cover every path of the copy. In functional
mode the six lines of the sections Crossings and Asynchronous resets of the
partition's functional constraints give 24 exceptions::

    flat func: set_max_delay 888 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk], on each copy
    flat func: set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk], on each copy
    ...
    flat func: set_false_path -hold -from [get_ports rx_rst_n], on each copy
    flat func: 24 exceptions from constraints/tmx_port.func.sdc

The partition's shift constraints hold no exception, because one clock
enters on both of its clock pins, so nothing is applied in shift mode.

This run took the top after its second ECO (``eco/eco.def`` with its
``eco.spef``, 09:55), copied to ``build/checks/snap_eco``, with the
partition's final layout as before::

    make flat-timing CHECK_TOP_DEF=build/checks/snap_eco/eco.def

.. list-table:: Worst slack, flat, in ps
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Mode, corner
     - Setup before
     - Hold before
     - Setup now
     - Hold now
     - Worst path now
   * - func, SS
     - -152.4
     - -200.8
     - +36.1
     - +0.2
     - setup at ``scan_out[15]``, hold at ``net_bus_q[0]``
   * - func, FF
     - +200.7
     - -129.4
     - +205.7
     - **-16.9**
     - setup at ``hold_out``, hold ``net_bus[0]`` to ``net_bus_q[0]``
   * - shift, SS
     - +435.2
     - -345.6
     - +334.6
     - **-141.4**
     - hold ``lane_rx3[118]`` to ``u_port3/u_deskew.line[1174]``
   * - shift, FF
     - +526.6
     - -189.8
     - +440.7
     - **-58.8**
     - hold ``u_port3/core_reset_n`` to ``u_port3/u_elastic.u_core_rst_sync.meta``

The columns before are those of the first run, on the first ECO's database,
without the partition's exceptions. That check was not run again on the new
database without them, so the two changes are not separated. The rx chains'
scan inputs, which failed setup by 152.4 ps, now meet it (+103.2 ps within
rx_clk0), which comes with the new ECO and not with the exceptions, because
those paths stay within one rx clock.

The check still fails, for two causes.

* In functional mode at the fast corner, the top's pin registers of
  ``net_bus`` miss hold by up to 16.9 ps (``net_bus[0]``, ``[184]`` and
  ``[253]``, -16.9, -14.9 and less). These paths lie in the top alone and
  are real misses against its constraints. Note that the fast corner is
  timed with the top's one extraction, as the slow one is.
* In shift mode the crossings of the elastic buffer still fail hold, for
  example ``u_port3/u_elastic.read_gray[2]`` to ``u_read_gray_sync.meta[2]``
  (-136.5 ps, slow corner), and so do the lane inputs into the deskew line
  (``lane_rx3[118]``, -141.4 ps). Both clock pins of a copy take scan_clk in
  shift, the core branch through the top's tree and the rx branch through a
  shorter one, and the partition's shift constraints time those paths as
  synchronous. The check applies no exception that those constraints do not
  hold. Either those constraints gain the crossing exceptions with a written
  reason, or the skew between the two branches is closed in shift mode.

The bad input still makes the check fail for its own reason, on the same
data with the exceptions applied::

    flat func slow setup: FAIL worst slack -386.9 ps at scan_out[15]

where the clean run gives +36.1 ps at the same pin, and the fast corner's
setup falls from +205.7 to -217.3 ps. The clean run itself fails on the
real misses listed above, so a real miss still fails the check.

616 drivers carry no parasitics in every run. They are unloaded outputs of
the partition's full and half adders (``CON``) and the unconnected scan
inputs 24 to 26 of the top.


Scan shift
----------

``make scan-shift`` traces every chain from ``scan_in`` to ``scan_out``
through buffers and inverters, counting its flops and its inversions (every
``SDFH`` flop has only QN), and then shifts a random pattern through all
chains at once in Verilator, with the level's shift-mode clock ports on
scan_clk, ``test_mode`` and ``scan_en`` high. Cells are modelled from the
kit's Liberty through Yosys, and the clock gate from a model of our own,
because Liberty gives it no function and the kit's Verilog models race on
gated clocks in Verilator. A chain passes when every bit that leaves it after
its length equals the bit that entered, with the traced polarity.

.. list-table:: Chains
   :header-rows: 1
   :widths: 20 14 14 52

   * - Chains
     - Flops
     - Polarity
     - Result
   * - partition 0, 1, 2
     - 1,498
     - true
     - pass, 201 bits each
   * - partition 3
     - 1,499
     - inverted
     - pass, 200 bits
   * - partition 4 (rx)
     - 1,375
     - inverted
     - pass, 324 bits
   * - partition 5 (rx)
     - 1,376
     - true
     - pass, 323 bits
   * - top 0 to 23, through the partitions
     - as above
     - as above
     - pass
   * - top 24, 25, 26
     - none
     -
     - FAIL, ``chain 24 stops at net scan_in[24] after 0 flops``

The top's own three chains are not stitched, so the check fails at the top
with 24 of 27 chains through, on 112,897 connected cells. In the run of
``make own-checks`` the top's simulation was stopped by hand, because the
netlist written from the ECO's DEF holds almost two million fill and decap
cells, which Verilator was compiling as instances. The script now leaves
pin-less cells out, and ``make scan-shift`` was run again alone on the same
data. It gave the results above, and the same verdict.


Library and area targets
------------------------

``make check-targets`` reads the DEF of each level. Standard cells are all
kit cells but taps, fillers and decaps. Hold buffers are the cells named
``hold<N>``, the name that the resizer's hold repair gives every buffer it
inserts, at both levels.

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - tmx_port
     - tmx_top
   * - SLVT share of cells
     - at most 28%
     - 0.36%
     - 15.98%
   * - hold buffers, share of standard-cell area
     - under 8%
     - 2.24% (1,288 cells)
     - **10.24%** (2,009 cells, 164.3 um2 of 1,604.8 um2)
   * - starting utilization
     - 54% (52% to 56% after snapping)
     - 54.05%
     -
   * - channel between partitions
     - at most 12 um
     -
     - 11.664 um, three times
   * - channel from the partitions to the SRAM row
     - at most 12 um
     -
     - 11.976 um

The top's hold buffers miss the target. Its CTS database had 389 of them
(2.57%), so most came with the hold repair after routing. The top's own cell
area is small, 1,605 um2, so every buffer weighs heavily in the share.


Clock targets
-------------

``make check-clocks`` measures the rising clock arrival at every register of
each domain at the slow corner on the flat view, midway between early and
late, from the top's pins. Clock gates are left out, and the eight SRAM clock
pins and the freeze register are kept apart as offset sinks. Each offset is
taken against the mean of the balanced core_clk sinks of the whole hierarchy.
The plan gives no tolerance for insertion delay, so we take a domain's mean
within 20 ps of its target.

.. list-table:: Clocks, slow corner
   :header-rows: 1
   :widths: 36 22 22 20

   * - Figure
     - Target
     - Measured
     - Result
   * - core_clk insertion, mean of 24,969 sinks
     - 595 ps
     - 556.0 ps
     - **FAIL**
   * - core_clk skew across the hierarchy
     - at most 100 ps
     - 48.5 ps
     - pass
   * - core_clk skew in each partition
     - at most 80 ps
     - 13.5 ps
     - pass
   * - partition's own core_clk tree
     - about 250 ps (estimate)
     - 219.1 to 224.1 ps
     - reported
   * - rx_clk0 to rx_clk3 insertion, skew
     - 350 ps, 80 ps
     - 346.2 ps, 9.1 ps
     - pass
   * - hclk insertion
     - 350 ps
     - 345.9 ps
     - pass
   * - SRAM clock pins, offset
     - -60 +- 15 ps
     - -43.1 to -65.0 ps
     - **FAIL** for u_hist0 (-43.4) and u_sched0 (-43.1)
   * - freeze register, offset
     - +60 +- 15 ps
     - +63.5 ps
     - pass

On the top's placed DEF, which has no tree, the check states so and fails
(``check-clocks: FAIL tmx_top has no clock tree in
build/tmx_top/place/placed.def``). It still measures the partitions' own
trees there, but the unbuffered clock nets of the top bring so slow an edge
to the partition pins that those trees take about 2 ns, so only the rx
domains (347.0 ps, 9.1 ps of skew) mean anything before the top's tree.

The top's tree was tuned to 595 ps on placement estimates, and after routing
and extraction the registers arrive 39 ps earlier. The SRAM pair of port 0
misses its offset by 1.6 ps. Against the mean of the top's own registers
alone (562.8 ps), as the tree builder counted, it would be -50.2 ps.


Bad inputs
----------

``make test-own-checks`` runs each check once on a bad input kept in
``tests/cases`` and expects it to fail for its own reason.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Case
     - Bad input
     - Report
   * - ``scan_shift_se_tied``
     - the partition's final netlist with ``SE`` of its first scan flop tied
       low
     - ``chain 1: FAIL 1498 flops, true, 96 of 201 bits wrong, first at cycle
       1499``
   * - ``check_targets_wide_channel``
     - the top's DEF with every SRAM 1 um further north
     - ``FAIL tmx_top channel from the partitions to the SRAM row: 12.976 um``
   * - ``flat_timing_tight_clock``
     - the top's constraints with 450 ps of setup uncertainty on core_clk
     - ``flat func slow setup: FAIL worst slack -381.5 ps at
       u_port2/u_checker.tries[2]$_SDFFE_PP0P_/D``
   * - ``check_clocks_slow_partition``
     - the clock buffers of u_port1 derated three times late
     - ``FAIL core_clk skew across the hierarchy 253.3 ps (at most 100)``

The scan and channel cases fail where the clean data passes. Flat timing and
the clock check already fail on the clean data, so their cases are read by
what changed. The worst setup path moves from the rx chains' scan inputs
(-152.4 ps) to a core_clk register (-381.5 ps, where the clean run has
+41.5 ps within core_clk), and the skew across the hierarchy grows from
48.5 ps to 253.3 ps.


Open
----

* The top has no sign-off output yet. Every check is to be run again on
  ``build/tmx_top/signoff/layout/final.v`` and its parasitics once it exists,
  which the checks then take by themselves.
* The top's chains 24 to 26 are to be stitched. Until then scan-shift fails.
* Flat timing fails on the hold of the top's ``net_bus`` pin registers at
  the fast corner, and in shift mode on the partition's crossings and lane
  inputs, which its shift constraints time as synchronous.
* Each level's SPEF holds one extraction, so the fast corner is timed with
  the same parasitics as the slow one.
* The 20 ps insertion tolerance is ours and is to be confirmed.
* Hold buffers are found by name. A buffer that another repair inserts and
  that serves hold is not counted.
* The partition's sign-off output was older than its final layout and was
  not used. The checks take it again once a newer sign-off run exists.
