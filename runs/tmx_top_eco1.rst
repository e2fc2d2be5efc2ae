Functional ECO 1
================

ECO 1 resets ``queue_limit`` to 29 on every port, the largest value that the
specification supports, in place of 34. Its reason is the failing run of the
run record queue_limit at its reset value against the partner's receive
payload buffer: at the old reset value the two-block bench overflows block
B's receive payload buffers, 35 entries against 34, at L = 24 and at L = 12.
The RTL change is ``eco/queue_limit_reset.patch`` and the bench's is
``eco/queue_limit_reset_bench.patch``. Make applies both to a copy of ``rtl/``
and ``tb/`` in ``build/tmx_top_eco1/src``, and ``rtl/`` stays as frozen.

The ECO starts from the routed top of release 1.2 (``build/tmx_top/eco``,
which make rebuilds from ``rtl/``) and is the stage ``make eco1-gds``:

#. The patched copy is synthesized with the frozen top's script and settings
   (``make eco1-synth``). That netlist is ``files.synth`` of ``tmx_top_eco1``.
#. ``flow/tmx_top_eco1/cones.py`` compares the two synthesized netlists by
   function, because synthesis restructures more than the change: every net
   is simulated on 2,048 random patterns at the same leaves (ports, register,
   macro and clock gate outputs). The registers whose next state differs are
   the changed ones. Each one's new cone is taken from the patched netlist,
   back to the first nets whose function the routed top already carries, and
   the routed top's cells that nothing reads once the new cones drive those
   registers are the old cones that go.
#. ``flow/tmx_top_eco1/apply.tcl`` edits the routed database, places the new
   cells, routes the changed nets, and ``splice_def.py`` and ``finish.tcl``
   put every other net's wiring back from the release's DEF, check the rules
   over the whole die, and extract.

Cones
-----

Exactly the 24 ``u_regs.cfg_queue_limit`` registers change, all at D. The
reset is synchronous, so each change is the constant that the reset mux
selects. The patched netlist's cones of these registers hold 59 cells and
the frozen netlist's 66, most of them the write decode that other registers
share. The counts that the ECO's goals take were made from the two
synthesized netlists before the layout run (``make eco1-budget``, the frozen
netlist standing in for the routed top), and ``make eco1-cones`` made them
again on the routed top:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Synthesized netlists
     - Routed top
     - Sign-off goal
   * - cells added
     - 24
     - 24
     - at most 24
   * - cells removed
     - 24
     - 24
     - at most 24
   * - nets rerouted
     - 92
     - 93
     - at most 93
   * - cells moved
     - 0
     - 0
     - 0

Each register takes one new gate: 16 ``AOI22x1_ASAP7_75t_R``, 6
``AO32x1_ASAP7_75t_R`` and 2 ``AO32x1_ASAP7_75t_L``, as the patched netlist
has them. Each old D-pin driver goes (``_06939_`` to ``_06970_``, the 24 names
listed under ``except`` in ``signoff/tmx_top_eco1.toml``), and no other cell
became unread. The 93 nets are the 24 D nets, which keep their names and
wires' ends under a new driver, 38 nets that the new gates read, and 31 that
only lose a load of an old gate. The routed top needs one net more than the
synthesized netlists: there the old gates read buffered copies of the write
data and decode (``rebuffer701``, ``rebuffer9821`` and the like, from the
release's repair), and one of them, ``_04298_``, is read by the old gates of
bits 22 and 23 alone while the new gates read ``net10798``. The goal is set
to the routed top's 93, with that reason written beside it.

Placement
---------

Every other cell is left where it is. Each new gate goes into a run of fill
cells within 10 um of the cells that it connects to, on a spot where no
other net's wire crosses M1, preferring spots under fewer M2 wires. The 24
gates lie between x = 285.7 and 293.5 um and y = 93.2 and 100.2 um, 0.0 to
1.5 um from their targets, beside the ``u_regs`` registers that they drive.
They cover 29 fill cells, which go. The gaps that they and the 24 removed
gates leave take 160 new fill cells (``ECO1_FILL_*``). Fill is not counted
as a cell by the sign-off's frozen table, which reports 0 cells moved.

Routing
-------

The 93 changed nets lose their wires, and every other signal net (18,035) is
held as special wiring for this route alone, so that the router cannot
touch it. The detailed route of the changed nets took 4 s and left no
violation. The held nets then take their own wiring from the release's DEF
again, and a check of the router's rules over the whole die on that layout
finds no violation.

Runs
----

Four layout runs were needed, each a few minutes from the routed release.

* Run 1 routed the changed nets with the router free. It reworked patches
  and short wires of 2,617 nets around them (1,722 of them gained only
  patches), and the sign-off's frozen table counted 2,661 nets rerouted.
  Putting the frozen wiring back on every other net then broke 78 rules::

      [INFO DRT-0199]   Number of violations = 78.
      Violations left: 20 Short on M2, 12 Corner Spacing on M3, 10 Lef58EolKeepOut on M4, ...

* Run 2 held every other net as special wiring. Three rounds left 13
  violations, among them a new gate placed on fill cells that another net's
  M1 wire crossed::

      violation type: Short
          srcs: net:net9213 inst:eco1_10

* Run 3 placed each gate where no other net's M1 wire lies. The changed
  nets routed clean in one round and the spliced layout was clean. The
  registers' D pins then sat on new nets, so the 24 old D nets counted as
  removed and the new ones as added: 117 nets.
* Run 4, the ECO as it stands, keeps each register's D net under its new
  driver: 93 nets.

Sign-off
--------

A whole sign-off run of run 4 before the bench patch (``signoff run
signoff/tmx_top_eco1.toml``) passed every check of the layout, the frozen
table and the goals::

    PASS  frozen       7 of 7 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  rtl          6 of 6 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 832 s
    PASS  drc          3 of 3 items passed, 2922 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: cells_added=24 cells_removed=24 cells_resized=0 cells_moved=0 nets_rerouted=93

Its bench still read the frozen reset value (``PORT0_CFG reads 00001d01,
expected 00002201``), and with the pending rows not yet written for
``tmx_top_eco1``, slack and electrical failed on the three rows of the
frozen top, with the same lines. The bench patch followed, and the patched
copy's bench passes 21 of 21 runs (``--only lock,design,bench``). The whole
sign-off of the release is in the run record Release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 top
     - ECO 1 top (run 4)
     - Change
   * - cells placed
     - 14,610
     - 14,610
     - 24 in, 24 out
   * - cell area
     - 1,685.7 um2
     - 1,685.9 um2
     - +0.2 um2
   * - wire length
     - 519,428 um
     - 519,884 um
     - +456 um
   * - functional setup, SS
     - +21.9 ps
     - +22.7 ps
     - on ``u_freeze.hold_in_q``, not an ECO path
   * - shift hold, FF
     - +11.6 ps
     - +11.5 ps
     -
   * - rx tool rows
     - -148.7 / -198.6 ps, 1,028 ports
     - the same
     -
   * - IR drop
     - 1.84%
     - 1.84%
     -
   * - new registers' paths, flow extraction
     - --
     - setup +215.1 ps or more (SS), hold +46.1 ps or more (FF)
     -

The ECO's own stage reports on its extraction a worst functional setup of
+26.5 ps and hold of +7.1 ps with the rx ports left to their stand-in, as
for the release (+26.3 ps and +7.2 ps before the ECO).
