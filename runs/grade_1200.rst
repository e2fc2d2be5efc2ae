Speed grade 1.2 GHz
===================

The 1.2 GHz grade builds release 1.3's block at 832 ps beside the released
grade (``make GRADE=1200``, configurations ``tmx_port_1200`` and
``tmx_top_1200``). This record covers the baseline, the partition's and the
top's layout runs and their sign-off. Every layout run here was made in the
working build. The whole-grade run from a clean checkout (``make
signoff-1200``) belongs to release 1.4, which has not been run.

Baseline
--------

``make baseline-1200 BASELINE_FROM=/var/cache/tmx-release13`` timed release
1.3's sign-off netlists and parasitics at 832 ps with 25 ps of setup
uncertainty and the released constraints otherwise unchanged (148 s). At
888 ps the same run repeats the release's flat figures exactly, +21.3 ps
setup and +11.2 ps hold. The classes and their fixes are in the plan,
section Speed grade 1.2 GHz. The worst of each level:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - Setup at SS
     - Hold at FF
     - Worst path
   * - partition alone, func
     - -17.5 ps, 12 endpoints
     - +10.0 ps
     - ``scan_in`` to a deskew register's scan input, budget 400 ps
   * - top flat, func
     - -32.7 ps, 31 endpoints
     - +11.2 ps
     - ``hold_in`` to ``u_freeze.hold_in_q``
   * - top flat, shift
     - -22.5 ps, 5 endpoints
     - +11.2 ps
     - ``core_rst_n`` to ``net_bus_q`` under the one-period bound

Partition
---------

Synthesis at 832 ps gives 4,471.8 um2 against the release's 4,463.0 um2
(+0.2%) and 4,465.7 um2 once the budgets were settled (+0.06%), so the
released outline starts at 54% as before. The runs:

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Run
     - Change
     - Func setup, flow
     - Shift hold, flow
     - Sign-off
   * - place_1
     - released settings, the grade's constraints
     - +28.5 ps
     - +9.9 ps
     - slack passes; frozen pins fail (870 pins moved), rx reset without
       port buffer
   * - place_2
     - release 1.3's pins fixed ahead of the pin placer
     - stopped by a script error (a variable out of scope in a hook)
     -
     -
   * - place_3
     - every input's pin net held after the tree
     - -1.6 ps
     - +8.7 ps
     -
   * - place_4
     - only the rx reset held, with a port buffer
     - +1.9 ps
     - +7.3 ps
     -
   * - place_5
     - the scan clock's wire to the rx mux held too
     - +1.2 ps
     - +9.0 ps
     -
   * - place_6
     - place_4 again
     - +1.9 ps
     - +7.3 ps
     -
   * - place_7
     - one rx clock mux, no copies made by the tree builder
     - +30.0 ps
     - +7.7 ps
     - SIGNOFF PASS, +42.9 / +8.3 ps
   * - place_8
     - ``net_bus``, ``sched_valid``, ``cfg_*`` and ``core_rst_n`` budgets
       at 400 ps, as measured on the top
     - +39.2 ps
     - +10.7 ps
     - SIGNOFF PASS, +51.5 / +10.7 ps, but rx_clk 366.7 ps
   * - place_9
     - the rx delay buffers stop at the count nearest 350 ps
     - +53.4 ps
     - +10.7 ps
     - see below

Pins. The pin placer put 870 of the partition's pins elsewhere on the
grade's netlist, which the frozen table refuses, since the grade must drop
into the chip floorplan of release 1.3. ``flow/grade/pins.py`` writes a hook
that fixes every pin box of release 1.3's DEF ahead of the pin placer, which
then has none left to place. ``place_pin`` would round a pin's 37 nm height to
38 nm, so the boxes are made directly.

Rx reset. On the grade's netlist the placement stage left ``rx_rst_n``
without a port buffer, and hold repair then put the reset mux on the pin
(sign-off ``electrical``: "1 ports meet logic with no buffer or pad between:
rx_rst_n"). The grade gives it a port buffer after the tree and holds the
pin's net. Holding every input's net instead (place_3) moved the
shift-mode hold delay of the lane inputs where it costs functional setup.

Rx clock mux. On the released pins the tree builder made 21 copies of the rx
clock mux, spread over the die. The scan clock reaches each copy on a plain
net, so in shift mode the rx registers spread over 95 ps (350 to 444 ps at
SS) and every lane input needed shift-mode hold delay, which its functional
setup could not afford. With ``-no_gate_clones`` one mux drives the rx tree
in both modes: the rx registers spread 6 ps in shift mode and functional
setup rose to +30.0 ps with nothing to repair.

Rx insertion. The tree step adds BUFx2 cells ahead of the rx clock mux until
its estimate reaches 350 ps. With a sixth buffer the routed tree came to
366.7 ps, outside the 15 ps tolerance. The grade stops at the count whose
estimate is nearest the target (5 buffers, 349.6 ps).

The partition's sign-off of place_9 (``signoff run
signoff/tmx_port_1200.toml``, 22 min) reads SIGNOFF PASS, 28 checks passed:

.. code-block:: text

   SIGNOFF PASS tmx_port_1200: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   setup_slack_func_SS_ns 0.053943   hold_slack_ns 0.010617 (func and shift at FF)
   clock_arrival_core_clk_func_SS_ns 0.2399   clock_arrival_rx_clk_func_SS_ns 0.3424   clock_skew_ns 0.0339
   bench_net_gbps 115.38   mutants 100% (control 95%)   ir_drop_pct 0.599   power_mw 8.287   drc_violations 0

Its own checks (``make GRADE=1200 check-targets-port check-floorplan-port
scan-shift-port``, from the sign-off's netlist): SLVT 467 of 27,708 cells
(1.69%), hold buffers 1,499 cells of 127.8 um2 (2.23%), starting utilization
54.12%, all 6 chains shift, 25 floorplan checks pass. Its timing views for the
top are written from the sign-off's SS, TT and FF parasitics (``make GRADE=1200
port-views PORT_VIEWS_PARASITICS=build/tmx_port_1200/signoff/parasitics``).

.. image:: tmx_port_1200_routed.png

Top
---

The top takes ECO 1's patched copy of the RTL, synthesized at 832 ps, on the
released die and SRAM places, with release 1.3's pins. The runs:

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Run
     - Change and result
     - Func setup, flow
     - Shift hold, flow
   * - route_1
     - released settings at 832 ps, pins left to the pin placer
     - +17.2 ps
     - +5.9 ps
   * - route_2
     - stopped at once: the released ECO's rules took the released top's
       DEF, which the grade reads, for a target of their own
     -
     -
   * - route_3
     - release 1.3's pins fixed, the hold network's registers and the gates
       to their pins moved beside the pins; flat func setup -9.1 ps at
       ``u_freeze.hold_in_q``
     - +22.2 ps
     - +0.5 ps
   * - route_4
     - partition views from its sign-off; the final functional pass
       repaired -21.3 ps at ``u_regs.ack_rdata`` and needed three routing
       rounds for 19 violations around the register file
     - not judged
     -
   * - route_5
     - setup guard for the final shift pass, ``ack_rdata`` 60 ps late;
       stopped by the guard's script on a port
     -
     -
   * - route_6
     - the final shift pass answered 16 ``net_out`` ports 2.6 ps short of
       hold with 1,391 hold buffers, 9.71% of cell area
     - +11.0 ps
     - +5.2 ps
   * - route_7
     - delay cells in front of the 141 outputs under the 5 ps margin
       instead; rebuilt by make to the same DEF
     - +11.0 ps
     - +4.0 ps

Hold network. At 832 ps ``hold_in`` to ``u_freeze.hold_in_q`` keeps 327 ps
after its 480 ps budget and the uncertainty. With the register and the gates
between it and the pin moved beside the pin after global placement, flat
setup went from -32.7 to -9.1 ps (route_3), and what was left was a
buffer on the path that the final shift pass had turned into a hold cell
(HB2, 25 ps more at SS) while shift mode kept 22 ps of hold there. The final
functional pass now lists the cells of paths under 25 ps of setup slack, and
the final shift pass may not resize them.

Read-back. ``u_regs.ack_rdata`` collects the schedule SRAMs' read data and
the partitions' status through the register file's read mux, from up to
300 um away. The flow's repair took those paths from -37.5 ps to about -3 ps
and crowded the register file (route_4). Clocked 60 ps late (plan, section
Speed grade 1.2 GHz), the registers leave the repair little to do.

Outputs in shift mode. After the final functional pass 16 ``net_out``
ports were 2.6 ps short of hold in shift mode. The general hold repair
answered with 1,391 hold buffers over the top (route_6). The final shift
pass now puts delay cells in front of each output under the 5 ps margin
first, named as hold buffers: 141 cells, and no repair is left to do.

Flat timing of route_7 on the flow's extraction, with the partition's
sign-off netlist and parasitics behind each copy (``make GRADE=1200
flat-timing CHECK_PORT_SOURCE=signoff CHECK_TOP_SOURCE=flow``):

.. code-block:: text

   flat func slow setup: pass worst slack 4.0 ps at u_port0/u_gather.g_entry[4].data[22]$_DFF_P_/D
   flat func fast hold: pass worst slack 7.1 ps at net_bus_q[106]$_SDFF_PP0_/D
   flat shift slow setup: pass worst slack 35.9 ps at u_regs.sched_wdata[110]$_SDFFE_PP0P_/D
   flat shift fast hold: pass worst slack 10.6 ps at u_port0/u_scatter.g_queue[32].data[35]$_DFF_P_/SI

.. image:: tmx_top_1200_routed.png
