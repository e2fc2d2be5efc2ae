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
