Speed grade 1.2 GHz
===================

The 1.2 GHz grade builds release 1.3's block at 832 ps beside the released
grade (``make GRADE=1200``, configurations ``tmx_port_1200`` and
``tmx_top_1200``). This record covers the baseline, the partition's and the
top's layout runs and their sign-off. Every layout run here was made in the
working build. The whole-grade run from a clean checkout (``make
signoff-1200``) is in run record Release 1.4.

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
       instead; rebuilt by make to the same DEF; sign-off fails ``ir``
       alone beside the tool rows (VSS 2.018%)
     - +11.0 ps
     - +4.0 ps
   * - route_8
     - M6 straps of the grid 0.800 um wide instead of 0.544 (drop 1.714%),
       in a copy of the working tree; sign-off setup -13.0 ps at
       ``u_freeze.hold_in_q``, where the final shift pass had added hold
       cells
     - +26.2 ps
     - +0.9 ps
   * - route_8 trimmed
     - the scripted trim on the routed database takes one HB1 off the
       ``hold_in`` path; sign-off fails ``drc`` on the straps (M6.W.2, 75
       markers: an M6 wire may be at most 640 nm wide)
     - +14.3 ps
     - +11.6 ps
   * - route_9
     - M6 straps 0.608 um wide at a 4.6 um pitch; ``make signoff-1200`` in
       the working build: sign-off OPEN on the three tool rows alone, drop
       1.81%, DRC clean; the own clock check fails on eight read-back
       registers 20 ps early (+40.0 ps against +60)
     - not kept
     - not kept
   * - route_10
     - the offset buffers also take the delay cells in the two faster
       thresholds: every late group within 6 ps in the flow, but sign-off
       ``clocks`` fails on the same eight registers, 68.3 ps of clock slew at
       TT against 60, behind an SLVT HB1; the run was stopped there
     - not kept
     - not kept
   * - route_10b
     - with a 45 ps slew bound at SS on the offset buffers alone, the large
       groups could reach only 17 to 24 ps early at the tree step; stopped
       there
     -
     -
   * - route_11
     - a delay cell ahead of each late group's offset buffer, tuned over
       delay cells and buffers of three thresholds, the buffer driving the
       registers, and the slew bound on later passes; sign-off OPEN on the
       three tool rows alone
     - +19.9 ps
     - +8.5 ps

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

Static drop. route_7's sign-off read 2.018% on VSS (14.1 mV at
(343.7, 95.6) um), over partition 2 west of the keep-out and below the
history SRAM, where the release read 1.84%. The drop points on M7 lie 40 um
apart and the keep-out cuts the way east, so the current of that corner runs
sideways on M6 to the M7 straps that carry points. The M7 straps are the
top's frozen supply pins, so route_8 widens the M6 straps from 0.544 to
0.800 um in the grade's grid, and the drop fell to 1.714%. The deck allows
an M6 wire at most 640 nm across (M6.W.2) and no width that is an even
multiple of its 32 nm minimum (M6.W.3), so 0.608 um is the widest legal
strap. route_9 sets 0.608 um straps at a 4.6 um pitch in place of 5.4, so
that the straps cover 26.4% of M6 (29.6% at 0.800 um, 20.1% as released),
with the first pair above the partitions 1.22 um off their north edge, as
route_8's, and the last 2.40 um under the core's top edge. The drop read
1.81% on VSS at (343.8, 95.6) um and 1.45% on VDD, with no DRC marker.

Read-back offsets. Each leaf net that carries some of the 32 late
registers gets one offset buffer for its share. On route_9 a group of eight
found nothing in the released offset cells between BUFx2 (17 ps early) and
HB1 (16 ps late), and the own clock check read those eight at +40.0 ps
against +60 within 15. The delay cells in the two faster thresholds fill
the steps (route_10), but a delay cell driving eight clock pins left them
at 68.3 ps of slew at TT, over the sign-off's 60 ps; a slew bound alone
leaves only buffers, which fall 17 to 24 ps short (route_10b). route_11
puts a delay cell ahead of each group's offset buffer: the delay cell,
tuned over the 24 offset cells, makes the delay, and the buffer drives the
registers. Later passes may change an offset buffer's cell only within
45 ps of slew at SS in the flow's timing (the SLVT HB1 had read 57.5 ps
there). Every late group landed within 2 ps at the tree step.

Trim. On route_8 the final shift pass added two hold cells on
``hold_in``'s path, and the sign-off read setup -13.0 ps there while
both modes kept about 35 ps of hold at FF. ``flow/tmx_top/eco_trim.tcl``, a
last scripted stage on the routed database, takes hold cells off a pin
register's input path from the register end while the path misses setup
and keeps twice the 5 ps hold margin at FF: one HB1 (13.3 ps at FF) came
off, setup went from -16.0 to +13.9 ps in the flow's timing, and 56 nets
were routed again with no violation.

Flat timing of route_7 on the flow's extraction, with the partition's
sign-off netlist and parasitics behind each copy (``make GRADE=1200
flat-timing CHECK_PORT_SOURCE=signoff CHECK_TOP_SOURCE=flow``):

.. code-block:: text

   flat func slow setup: pass worst slack 4.0 ps at u_port0/u_gather.g_entry[4].data[22]$_DFF_P_/D
   flat func fast hold: pass worst slack 7.1 ps at net_bus_q[106]$_SDFF_PP0_/D
   flat shift slow setup: pass worst slack 35.9 ps at u_regs.sched_wdata[110]$_SDFFE_PP0P_/D
   flat shift fast hold: pass worst slack 10.6 ps at u_port0/u_scatter.g_queue[32].data[35]$_DFF_P_/SI

.. image:: tmx_top_1200_routed.png

Sign-off of route_11
--------------------

``signoff run signoff/tmx_top_1200.toml`` on route_11 in the working build
(commit ad365ad, 25 min) reads SIGNOFF OPEN, 28 checks passed, open on the
three ``tool:`` rows of ``signoff/pending`` alone, restated with these lines:

.. code-block:: text

   SIGNOFF OPEN tmx_top_1200 (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record
   fail output_setup/func/SS: -0.16384 ns (at least 0), u_port0/scan_out[4] to scan_out[4]; 8 of 971 endpoints miss
   fail hold/func/SS: -0.225 ns (at least 0), lane_rx0[121] to u_port0/lane_rx[121]; 520 of 5899 endpoints miss
   fail port_buffers: 1028 ports meet logic with no buffer or pad between: lane_rx0[0], ...
   pass setup/func/SS 0.023382 ns, u_sched0.u_ram/rd_out[47] to u_regs.ack_rdata[15]$_SDFFE_PP0P_/D
   pass hold/shift/FF 0.008942 ns, u_regs.ahb_we[3]$_SDFF_PP0_/QN to u_regs.ack_rdata[2]$_SDFFE_PP0P_/SI
   pass ir drop/VSS 1.8066 % (at most 2), 12.6 mV at (343.791, 95.58); drop/VDD 1.4511 %
   pass frozen ports, pins, pin_order, outline: 0 changes against release 1.3's ECO top
   pass clocks 13 of 13; drc 3 of 3; mutants 30 of 30, control 18 of 20 (105 and 107)
   figures: power_mw 114.43, placed_cells 13688, cell_area_um2 1629.4, bench_net_gbps 115.38

The own checks of the grade's top on the sign-off's netlists and parasitics
(``make GRADE=1200 own-checks``, 10 of 10 pass): flat functional setup
+24.3 ps at SS and hold +8.9 ps at FF, flat shift-mode setup +196.2 ps and
hold +8.9 ps; all 27 chains shift; core_clk 594.0 ps (skew 37.1 ps across
the hierarchy), rx_clk 341.2 ps (skew 18.7 ps), hclk 352.3 ps; offsets at
the SRAM clock pins -51.6 to -61.3 ps against -60, the freeze register
+54.7 ps against +60, the read-back registers +57.2 to +61.7 ps against
+60; SLVT 16.19%, hold buffers 4.26% of cell area, channels 11.664 and
11.976 um; port buffers, the four-state run at 832 ps and the floorplan
check pass. ``make GRADE=1200 check-rx-top`` times the rx ports from the
partitions' registers: input hold +48.7 ps at FF, output setup +173.9 ps at
SS.

The release run of the grade from a clean checkout is in run record Release
1.4.
