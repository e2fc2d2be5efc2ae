Partition routed, second sign-off
=================================

This layout follows the fixes of the run record Partition routed, first
sign-off: scan chains that keep each clock gate's flops together, six delay
buffers ahead of the rx clock mux, and an ECO stage that repairs shift mode
before functional mode. It was built from the flow at commit 329b2e6 with
``make port-layout`` and signed off whole
(``signoff run signoff/tmx_port.toml --out build/tmx_port/signoff_run2``,
26 minutes on 8 cores). Every check passed, but the verdict was SIGNOFF
FAIL, because the pending list still held the rows from placement, and
``record`` was open because no row for the partition was in
``runs/signoff.csv`` yet.

Clock trees
-----------

Latencies of the routed trees, from the final layout's extraction, at the
register clock pins:

===============  ======  ==================  ===========  =========
clock            corner  latency (ps)        mean (ps)    skew (ps)
===============  ======  ==================  ===========  =========
core_clk         slow    235.9 to 249.4      242.6        13.5
core_clk         fast    120.0 to 131.6      126.2        11.6
rx_clk           slow    342.4 to 351.5      345.7        9.1
rx_clk           fast    173.0 to 182.3      177.2        9.3
===============  ======  ==================  ===========  =========

The largest slew at a register clock pin is 24 ps at the typical corner, and
sign-off's port skew figure is 12 ps.

Figures by stage
----------------

======================  ==========  ========  ==========  ========  =====  ============
stage                   setup (ps)  TNS (ps)  hold (ps)   overflow  DRC    hold buffers
======================  ==========  ========  ==========  ========  =====  ============
placement               +62.3       0         ideal       --        --     --
clock tree, repaired    +29.7       0         +10.0       --        --     344
global route            +31.8       0         +10.0       0         --     133
detailed route          --          --        --          --        0      --
ECO, shift mode         --          --        -43.0       --        0      811
ECO, functional mode    +39.1       0         +10.9       --        --     0
======================  ==========  ========  ==========  ========  =====  ============

The ECO rerouted 1,325 nets in shift mode and found nothing to repair in
functional mode. The 1,288 hold buffers take 109.8 um2. The scan chains hold
1,498, 1,498, 1,498 and 1,499 core_clk flops and 1,375 and 1,376 rx_clk flops,
and each clock gate's flops follow one another along them.

Sign-off
--------

================  ==========  ==========  ==========
mode and corner   setup (ps)  TNS (ps)    hold (ps)
================  ==========  ==========  ==========
func, SS          +50.0       0           +33.8
func, TT          +189.3      0           +20.4
func, FF          +259.8      0           +10.7
shift, SS         +5,075.8    0           +17.8
shift, TT         --          0           +13.6
shift, FF         --          0           +10.1
================  ==========  ==========  ==========

==================================  ===============  ===============
figure                              first sign-off   second sign-off
==================================  ===============  ===============
worst hold, any mode (ps)           -64.0            +10.1
cells placed                        28,198           24,729
standard-cell area (um2)            5,166            4,903
utilization                         62.8%            59.6%
hold buffers, share of area         7.25%            2.24%
SLVT share of cells                 0.89%            0.36%
rx_clk mean latency, slow (ps)      188              345
router violations, judged DRC       0, 0             0, 0
static drop                         0.46%            0.43%
power (mW)                          7.54             7.60
==================================  ===============  ===============

Excerpt of the report::

    FAIL  slack        39 of 40 items passed, 291 s
            fail pending/*: nothing fails under the pending row tmx_port:slack: remove the row
    PASS  mutants      2 of 2 items passed, 1552 s
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tmx_port: run once with --record, and commit it
    SIGNOFF FAIL tmx_port (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, ...; open: record

Every failed check failed on its stale pending row alone. With those rows
removed, the same layout was signed off whole again with ``--record``
(``--out build/tmx_port/signoff_run3``, 24 minutes), which wrote the
partition's figures to ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 249 s
    PASS  drc          3 of 3 items passed, 1151 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmx_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

 DRC ran on 36 of
the die's 96 windows, and 15,947 markers of rules that stock blocks also break
were not judged. There is no LVS deck for the kit: the GDS's metal was traced
to the cells' pins and no device was extracted. The pin shapes stay on the
platform's pin datatype (251), which the decks read, so nothing was copied to
other datatypes.

Views for the top
-----------------

``make port-views`` wrote the top's views from this routed and extracted
layout, each corner in a session of its own and from the functional
constraints without their driving cells, to ``build/tmx_port/views/``:
``tmx_port.lef`` (supply pins on M6), ``tmx_port_slow.lib``,
``tmx_port_typical.lib``, ``tmx_port_fast.lib`` and ``tmx_port.gds``. The core_clk
tree path in the views is 234 ps at the slow corner, 165 ps at the typical and
126 ps at the fast one, for the smallest input slew.

Not done
--------

* The rx target of 350 ps is taken as the mean at the slow corner. The
  latest rx register is reached at 351.5 ps.
* The partition's clock latency in the top's flat timing, and hold across the
  partition's pins there, is left to the top's run.
* No seed other than the default was drawn for the DRC windows.
