Partition routed, first sign-off
================================

The placed partition (114.48 x 75.60 um, scan chains stitched by location)
was taken through the clock tree, global and detailed routing, the ECO stage,
fill and the GDS, and the whole sign-off was run on the result
(``signoff run signoff/tmx_port.toml --out build/tmx_port/signoff``, 29
minutes on 8 cores). The layout reached GDS with no router violation and no
judged DRC marker, and the verdict was SIGNOFF FAIL.

Clock tree
----------

The tree is built from BUFx12f at the root and BUFx12f to BUFx4f below it,
with clock wires estimated on M5 and a skew bound of 40 ps. The port budgets
are read again once the tree stands, then setup and hold are repaired at the
slow and the fast corner together.

===============  ======  ==================  ===========  =========
clock            corner  latency (ps)        mean (ps)    skew (ps)
===============  ======  ==================  ===========  =========
core_clk         slow    229.0 to 257.8      242.1        28.7
core_clk         fast    117.5 to 136.5      126.7        18.9
rx_clk           slow    193.6 to 199.5      196.4        5.9
rx_clk           fast    100.1 to 107.1      103.2        7.0
===============  ======  ==================  ===========  =========

The gated branches behind the 76 clock gates come out up to 30 ps later than
the free ones, since the tree builder balances them only coarsely. The partition's
core_clk share lies near the plan's 250 ps. The rx tree alone reaches 196 ps,
well short of its 350 ps target (first trial below).

Figures by stage
----------------

======================  ==========  =========  ==========  ========  =====
stage                   setup (ps)  TNS (ps)   hold (ps)   overflow  DRC
======================  ==========  =========  ==========  ========  =====
placement               +85.2       0          ideal       --        --
clock tree, repaired    +45.0       0          +10.0       --        --
global route            +41.7       0          +10.0       0         --
detailed route          --          --         --          --        0
ECO (extracted)         +46.4       0          +5.0        --        0
sign-off, slow          +50.6       0          +21.7       --        0
sign-off, fast          +266.7      0          +5.6        --        0
sign-off, shift mode    +5,153.6    0          -64.0       --        --
======================  ==========  =========  ==========  ========  =====

The ECO stage found nothing to repair in functional mode and kept the routed
database. Cell area was 5,166 um2 at 62.8% of the core, 0.89% of the cells
SLVT. The hold repairs added 4,826 buffers, 7.25% of the standard-cell area,
just under the 8% target. Static drop was 0.46% and power 7.54 mW.

Sign-off report
---------------

Excerpt::

    OPEN  slack        33 of 39 items passed, 258 s
            fail removal/shift/SS: -0.063963 ns (at least 0), rx_rst_n to u_rx_reset_sync.stage[0]$_DFF_PN0_/RESETN; 2 of 2 endpoints miss
            fail hold/shift/SS: -0.043612 ns (at least 0), hist_rdata[23] to u_framer.read_flit[23]$_DFF_P_/D; 189 of 17557 endpoints miss
            fail hold/shift/FF: -0.026555 ns (at least 0), hist_rdata[23] to u_framer.read_flit[23]$_DFF_P_/D; 310 of 17557 endpoints miss
    FAIL  mutants      1 of 2 items passed, 1644 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL tmx_port (not signed off): 5 passed; failed: mutants, gatesim, equiv, rtl, structure, crossings, ...

Every other failed check failed only because its row in the pending list was
left from placement, with nothing failing under it.

Diagnosis
---------

* Shift-mode hold. In shift mode every input has a minimum delay of 0 against
  the mean scan clock arrival, and the flow repairs functional mode only. The
  misses are the history and schedule read data into registers behind the
  framer's and gather's clock gates (``hist_rdata`` has 130 ps of minimum
  delay in functional mode), the lanes and ``rx_rst_n`` into the rx domain,
  whose scan clock comes from the north pin. ``rx_rst_n`` keeps its removal
  check in shift mode, because it is a clocked input there.
* Hold-buffer area. Of the 4,629 chains of hold buffers, 4,488 end at a scan
  input.
  The chains were cut by location, so a chain stepped from one scatter queue
  entry's flops to the next entry's, across two gated branches up to 30 ps
  apart.
* The mutant score is the bench's and not the layout's. Its survivors are in
  the elastic buffer, the rx reset synchronizer, the deskew line and the
  framer.

Fixes that followed
-------------------

* The stitch keeps each clock gate's flops together on a chain. After the
  tree, hold repair then found 155 endpoints in place of 4,240 and inserted
  250 buffers in place of 4,368.
* The ECO stage first repairs hold in shift mode with the shift constraints,
  then checks functional mode. It routes only the nets that it touched.
* A first trial of the rx target put six BUFx2 between ``rx_clk`` and the
  scan clock mux, which brought the rx mean to 341.5 ps after the tree. Hold at
  the lane inputs then started from -51 ps, because the derates act on the
  longer tree, and repair needed about 100 more buffers. With the hold share
  freed by the new chains, the delay buffers are kept.

The result is recorded in the run record Partition routed, second sign-off.
