# Babusar-TMX

Babusar-TMX is the four-port time-multiplexed net transport of a hardware
emulator's interconnect chip. In every core cycle each port gathers 12 bytes of
the emulation array's 256-bit net bus, sends them with a sequence number and a
CRC-16 as one 128-bit flit on four 32-bit SerDes lanes, and scatters the 12
bytes that its link partner sent into its 96 bits of the 384-bit return bus.
Damaged or lost flits are replayed go-back-N from a 256-flit history SRAM, and
the emulated clock is held through the chip's hold network until the replay
has landed. The block is built in ASAP7 as two levels: the port partition
`tmx_port`, hardened once and placed four times, and the top `tmx_top` with
eight 256 x 128 SRAMs, the slot sequencer, the freeze controller and an
AHB-Lite register port. It comes in two speed grades from one RTL and one
floorplan: 1.125 GHz (`tmx_port`, `tmx_top_eco1`) and 1.2 GHz (`tmx_port_1200`,
`tmx_top_1200`, core and rx clocks at 832 ps, `make GRADE=1200`), on the same
outline, pins and pin order.

![tmx_top_1200 routed, the 1.2 GHz grade's top (release 1.5)](runs/tmx_top_1200_routed.png)

**Release 1.5: commit `082a7fc`.** It ships both grades with two RTL fixes
(design review, rows F1 and F2): the register file's answer word keeps its
value through a core reset, so that a transfer whose acknowledge meets the
reset is answered as the interface allows, and the replay-latency assertion
starts again at every REPLAY and clears at REPLAY(next). Every level was laid
out again once for both. The sign-off of all five configurations ran in a
fresh clone of `7f6f150` with an empty build link under /var/cache, `make
signoff` and then `make signoff-1200`, one after the other. The ECO's top
failed there on slew at its new cells, so the clone was brought to `082a7fc`,
which changes only the ECO's scripts, its configuration and two hand-off
texts, and the ECO's top was built and signed off again with the same
command, its own checks run again and both hand-offs made (run record Release
1.5). The commits after `082a7fc` change only documents, run records and the
pending rows' texts, which no layout, sign-off or own check reads.

- 1.125 GHz grade: `tmx_port` reads SIGNOFF PASS; `tmx_top_eco1` and the
  top it is made from, `tmx_top`, read SIGNOFF OPEN, with every check passed
  but three rows that the sign-off command cannot judge, each with an own
  check in its place that passes. Own checks 17 of 17 pass.
- 1.2 GHz grade: `tmx_port_1200` reads SIGNOFF PASS and `tmx_top_1200`
  SIGNOFF OPEN on the same three `tool:` rows alone; the frozen tables of both
  levels pass against this release's 1.125 GHz partition and ECO top, whose
  outline, pins and pin order are release 1.3's. Own checks 10 of 10 pass.

Release 1.4 (commit `56873e8`, run record Release 1.4) is the earlier record
of both grades, before the two fixes.

## Targets of the 1.125 GHz grade

Figures of the ECO's top and the partition from the release run (run record
Release 1.5).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, both modes | 888 ps (1.125 GHz) | partition: setup +35.1 ps, hold +9.6 ps; top: setup +22.0 ps, shift-mode hold +11.9 ps, the rx ports open as a fault of the command (below) | sign-off of each level |
| flat timing across the hierarchy | both modes, SS and FF | functional: setup +21.5 ps, hold +8.5 ps; shift: hold +11.2 ps | `make flat-timing CHECK_TOP=tmx_top_eco1` |
| throughput, lowest port | at least 108 Gb/s | 108.11 Gb/s at the bench's 888 ps clock, which is 108.0 Gb/s at 888.9 ps (1.125 GHz), at the reset `queue_limit` with no write of `PORTp_CFG` | bench run `workload` |
| freeze, error to last gather | at most 6 cycles | 5, asserted stage by stage | bench, RTL assertions |
| replay, REPLAY to first flit | at most 9 cycles | 4, or 7 after a rewind | bench run `long_link`, RTL assertion |
| receive payload buffer against a late partner | never overflows | peak 32 of 34 entries at L = 24, 22 at L = 12 with `queue_limit` = L + 5; at the reset value 29, 32 and 34; at release 1.2's 34, overflow at both | `make bench-pair`, `make eco1-hazard` |
| supported link latency | 24 cycles | 13 cycles, 11.5 ns, left for SerDes, channel and lane skew | integration notes |
| SLVT share of cells | at most 28% per level | partition 0.40%, top 11.18% | `make check-targets-port`, `check-targets-top` |
| hold buffers, share of cell area | under 8% per level | partition 2.96% (2,010 cells), top 4.26% (1,020 cells) | the same |
| partition starting utilization | 54% | 54.09% (5,229.1 of 9,667.1 um2) | `make check-targets-port` |
| outlines | die-area goals of the locked limits | partition 10,070.2 um2 (122.688 x 82.08 um), top 116,247.8 um2 (637.848 x 182.25 um) | sign-off `goals` |
| top channels | at most 12 um | 11.664 um between partitions, 11.976 um to the SRAM row | `make check-targets-top` |
| core_clk insertion, top pin to partition flops | 595 ps, within 15 ps | 593.3 ps over the hierarchy | `make check-clocks` |
| rx_clk insertion | 350 ps, within 15 ps | 351.4 ps | `make check-clocks` |
| hclk insertion | 350 ps, within 15 ps | 348.0 ps | `make check-clocks` |
| skew, offsets excluded | 80 ps per partition domain, 100 ps core_clk across the hierarchy | 28.6 ps (core_clk) and 9.6 ps (rx_clk) in each partition, 50.9 ps across | `make check-clocks` |
| scheduled offsets | within 15 ps of target | SRAM clock pins -49.5 to -70.7 ps against -60, freeze register +64.3 ps against +60 | `make check-clocks`, `make offset-table` |
| static IR drop | 1% partition, 2% top | partition 0.46% (VDD), 0.57% (VSS); top 1.52% (VDD), 1.84% (VSS) | sign-off `ir` |
| power on the workload | recorded | partition 7.94 mW, top 107.14 mW | sign-off `power` |
| cells | planned 26,000 (partition) and 17,000 (top); the size check allows 1.5 times, 39,000 and 25,500 | 22,826 and 3,774 counted by the size check (22,834 and 3,779 after synthesis); 28,043 and 13,058 placed | sign-off `size` and figures |

The top it is made from, `tmx_top`, gives setup +22.4 ps, shift-mode hold
+10.9 ps, flat setup +21.8 ps, core_clk 591.2 ps and freeze register
+61.6 ps, with 13,062 placed cells. The placed count adds the tree, repair
and hold buffers of the layouts. The insertion tolerance of 15 ps is derived
in the plan, section Clocks. The own checks time each level on its sign-off
netlist and parasitics and say which files they read.

## Targets of the 1.2 GHz grade

The grade's limits are locked with its configurations (`tmx_port_1200`,
`tmx_top_1200`): core_clk and rx_clk at 832 ps with 25 ps of setup
uncertainty, every port budget of the top unchanged in picoseconds, 5.4 mW
per SRAM for the drop, at least 115.2 Gb/s, and release 1.3's die areas.
Figures from the release run (`make signoff-1200`, run record Release 1.5).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, both modes | 832 ps (1.2 GHz) | partition: setup +53.9 ps, hold +10.6 ps; top: setup +7.7 ps, shift-mode hold +5.0 ps, the rx ports open as a fault of the command (below) | sign-off of each level |
| flat timing across the hierarchy | both modes, SS and FF | functional: setup +5.5 ps, hold +5.8 ps; shift: setup +53.3 ps, hold +5.8 ps | `make GRADE=1200 flat-timing CHECK_TOP=tmx_top_1200` |
| throughput, lowest port | at least 115.2 Gb/s | 115.38 Gb/s at 832 ps, at the reset `queue_limit` | bench run `workload` at both levels |
| receive payload buffer against a late partner | never overflows | peak 32 of 34 entries at L = 24 and 34 at L = 12, at the reset `queue_limit`, at 832 ps | `make hazard-1200` |
| supported link latency | 24 cycles | 13 cycles, 10.8 ns, left for SerDes, channel and lane skew | integration notes |
| SLVT share of cells | at most 28% per level | partition 1.69%, top 19.56% | `make GRADE=1200 check-targets-port`, `check-targets-top` |
| hold buffers, share of cell area | under 8% per level | partition 2.23% (1,499 cells), top 4.72% (1,189 cells) | the same |
| partition starting utilization | 54% | 54.12% (5,231.8 of 9,667.1 um2) | `make GRADE=1200 check-targets-port` |
| outline, pins and pin order | release 1.3's | 0 changes at both levels | sign-off `frozen` |
| top channels | at most 12 um | 11.664 um between partitions, 11.976 um to the SRAM row | `make GRADE=1200 check-targets-top` |
| core_clk insertion | 595 ps, within 15 ps | 590.0 ps over the hierarchy | `make GRADE=1200 check-clocks` |
| rx_clk insertion | 350 ps, within 15 ps | 341.2 ps | the same |
| hclk insertion | 350 ps, within 15 ps | 348.5 ps | the same |
| skew, offsets excluded | 80 ps per partition domain, 100 ps core_clk across | 27.6 ps (core_clk) and 18.7 ps (rx_clk) in each partition, 37.6 ps across | the same |
| scheduled offsets | within 15 ps of target | SRAM clock pins -50.4 to -62.1 ps against -60, freeze register +61.6 ps against +60, the 32 read-back registers `u_regs.ack_rdata` +56.9 to +63.7 ps against +60 | the same, `make GRADE=1200 offset-table` |
| static IR drop | 1% partition, 2% top | partition 0.54% (VDD), 0.60% (VSS); top 1.56% (VDD), 1.80% (VSS) | sign-off `ir` |
| power on the workload | recorded | partition 8.29 mW, top 115.42 mW | sign-off `power` |
| cells | planned 26,000 (partition) and 17,000 (top); the size check allows 1.5 times, 39,000 and 25,500 | 22,924 and 3,771 counted by the size check (22,932 and 3,776 after synthesis); 27,708 and 13,394 placed | sign-off `size` and figures |
| mutants and coverage | as at 1.125 GHz | top: 30 of 30, control 18 of 20 (105 and 107, as released); lines 99.74%, branches 99.68% | sign-off `mutants`, `coverage` |

## Signed off and open

Signed off or closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and
  protocol models (`doc/protocol_model.rst`).
- RTL of both levels, frozen at `173a326`, with four changes after the
  freeze, each with its failing run as reason: assertions that wait for reset
  (`71e677d`), the receive payload buffer at 34 entries (`9680e9d`, review
  finding P4), the tap assertion (`7c7d46e`), and the register file's answer
  word with the replay-latency assertion (`3585e8c`, review rows F1 and F2,
  each with a bench test that failed before it: `core_reset` and
  `long_link`). Functional ECO 1 follows as a patch in `eco/`, with its
  failing run (`make eco1-hazard`). The 1.2 GHz grade needs no RTL change of
  its own.
- Functional ECO 1 (`make eco1-gds`, `flow/tmx_top_eco1`), on this release's
  routed `tmx_top`: the changed registers found by function from both
  synthesized netlists, their new cones copied into the routed top and the
  old ones removed with the layout's repair buffers inside them, the new
  cells placed in free sites by the slack-weighted median of their pins, a
  buffer beside the driver of each routed net read more than 40 um away, and
  only the changed nets routed, with every other net held and its frozen
  wiring kept: 35 cells added, 39 removed, 121 nets changed, no cell moved.
  `queue_limit`'s reset value is read back in the first access after core
  reset on each port, the workload runs at it without a write of
  `PORTp_CFG`, and the queue proof gives a bound of 34 at the new reset value
  (`make proof-queue-eco1`).
- Outlines: the partition's from the synthesized netlist by the plan's rule
  (core 120.96 x 79.92 um, 54.09%), the top's from the partition and the
  SRAM (3.5:1), both within the locked die-area goals; the 1.2 GHz grade
  keeps both, with release 1.3's pins and pin order.
- The size check of every configuration at the planned cell counts (26,000
  and 17,000, at most 1.5 times): every level passes (figures above).
- The testbench at both levels with mutants and coverage, and the two-block
  bench (`make bench-pair`). The top's mutation run catches 30 of 30 drawn
  mutants and 18 of 20 in control logic (105 and 107 equivalent), on the
  frozen and the patched copy and at 832 ps alike, the partition's 30 of 30
  and 19 of 20; the one left, 103, is shown equivalent by k-induction on
  copies (`make proof-queue`, review row C11).
- Release 1.5, 1.125 GHz grade: `tmx_port` SIGNOFF PASS; `tmx_top_eco1` and
  `tmx_top` SIGNOFF OPEN on three `tool:` rows alone; every own check passes
  on both tops (17 of 17); the stand-ins for the rx ports pass on both (`make
  check-rx-top`, `make eco1-check-rx`); hand-off of the partition and the
  ECO's top (`make handoff`), listed with the offset table and the hold
  buffers in the integration notes.
- Release 1.5, 1.2 GHz grade: `tmx_port_1200` SIGNOFF PASS; `tmx_top_1200`
  SIGNOFF OPEN on the same three `tool:` rows alone, restated in
  `signoff/pending` with its own lines, each stand-in passing (`make
  GRADE=1200 check-rx-top`, `check-port-buffers`); the frozen tables of both
  levels pass; every own check of its top passes (10 of 10); its hand-off
  (`make handoff-1200`); the two-block bench at 832 ps (`make hazard-1200`)
  and the grade's bench in CI. Review findings G1 to G5 each have their run
  in the review table.

Open:

- `tool:` rows of every top in `signoff/pending`, each with a stand-in that
  passes. The rx clocks reach registers inside the partitions alone, and the
  command's mean clock arrival counts no register of a hardened block, so
  the lane inputs' hold and the rx chains' scan outputs' setup count from
  the bare clock edge, 355 ps (342 ps in the 1.2 GHz grade) before the
  registers they mean: on the 1.125 GHz tops hold -148.7 ps at SS and setup
  -128.5 ps, on the grade's top -225.0 ps and -201.6 ps. The stand-ins time
  them from the partitions' registers (figures in `signoff/pending`). The
  1,028 lane, rx clock and rx reset ports go straight to partition pins, as
  the architecture places them, and the command counts no port buffer inside
  a hardened block; `make check-port-buffers` stands in, and also holds every
  other port to its buffers, since the pending row hides the whole item. The
  rows were tried again with this session's command (signoff 1.6d), with the
  same result.
- The release bars (`--release`) were not run for release 1.5. They allow
  nothing open, so every top would fail them on its three `tool:` rows, as
  in release 1.4.
- The 1.2 GHz grade's margins are thin after the new layout: top setup
  +7.7 ps at SS at sign-off (`hold_in` to `u_freeze.hold_in_q`, +5.5 ps flat)
  and shift-mode hold +5.0 ps at FF (`ahb_hresetn` to
  `u_ahb.settle_count[0]`), flat functional hold +5.8 ps into a late
  read-back register's scan input (`u_regs.ack_rdata[3]`), against +23.4,
  +8.9 and +8.9 ps in release 1.4. Its routed design read -21.1 ps before
  the ECO passes (run record Release 1.5).
- The own flat check in shift mode leaves the scan flops' D pins out, while
  the sign-off times them in shift mode (the partition's shift-mode hold
  report lists D pins of scan flops). The chip team's recipe in the
  integration notes says the same, and both should be changed to keep them.
- The 1.125 GHz top is timed by partition views written from the flow's own
  extraction; the 1.2 GHz grade's come from the partition's sign-off
  parasitics. The flat check on the sign-off's parasitics passes on both.
- The plan's section for the 1.2 GHz grade was reviewed after the grade's
  first layout runs, not before them (review table, section Speed grade
  1.2 GHz).
- The two-block hazard case runs in `make eco1-hazard`, `make hazard-1200`
  and in CI, not inside the sign-off: the sign-off's mutation check builds
  the design flat and cannot take a bench that reaches into it.
- The VDD drop point of the chip grid that falls in the keep-out on this die,
  (385, 100) um, is assumed at (395, 100) um, which the chip team must
  confirm (integration notes, section Power).
- DRC is sampled: 244 of the top's 1,216 windows and 36 of the partition's
  117 at each sign-off, with no marker found; no further seeds ran for
  release 1.5, and no level is checked whole.
- The proof for survivor 103 is in two parts joined by argument, on copies
  with the clock gates as enables, and the sign-off still counts 103 as a
  survivor. The bench's history SRAM check ties each read to a nearby resend
  flit but not to the walk's order, and the rx reset window was measured at
  one set of rx clock phases.
- The tops' global routes end with gcell edges over the adjusted capacity
  (322 on the 1.125 GHz top, 301 on the grade's, each with free tracks), at
  the pin edges of the history SRAMs where the `net_bus` wires drop over the
  pairs. Detailed routing closes with no violation on both.
- The checker's comment on its retry timer (an RTL file held by the lock)
  counts the blocks' own cycles on top of the 24-cycle latency, which the
  interface document's definition of L already holds.

## Using the repository

The project needs the `signoff` command (its sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools (named, with
their versions and the step each runs, in `tools/README.rst`),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3. `rumur` runs the protocol models and
SymbiYosys (`sby`) the scatter queue proofs.
`build/` is a link to a folder under `/var/cache` that each machine makes by
hand; `.ci/run` makes its own. Stages depend on content stamps of their
inputs under `build/stamps`.

| Command | What it does |
|---|---|
| `make ci` | the CI gate (`.ci/run` calls it): model self-test, bench at both levels with mutants and coverage at the top, the ECO's and the 1.2 GHz grade's benches and two-block benches, the partition's flow through placement with its checks, equivalence of the placed netlist, floorplan and scan check, early sign-off of both levels |
| `make signoff` | both levels and the ECO from a clean checkout to GDS with their whole sign-off runs and the own checks on both tops; fails unless each report reads PASS or OPEN and every own check passes |
| `make handoff` | the partition's and the ECO's top's GDS, LEF, Liberty, netlists, SPEF and constraints into `build/handoff`, with a manifest checked against the sign-off reports |
| `make eco1-gds` | functional ECO 1 on the frozen top's routed database: patched copies (`eco1-sources`), synthesis (`eco1-synth`), cones (`eco1-budget`, `eco1-cones`), layout (`eco1-layout`) and GDS |
| `make eco1-hazard`, `make proof-queue-eco1` | the two-block case at the reset `queue_limit` on the frozen RTL (must overflow) and the patched copy (must pass); the queue bound at the new reset value |
| `make model` | the Murphi models and their failing variants |
| `make proof-queue` | k-induction proofs of the scatter queue's bound and of survivor 103, with their failing variants (about 20 minutes) |
| `make own-checks` | flat timing, scan shift through all 27 chains, library, area and clock targets, port buffer stand-in, four-state run, floorplan check, on both tops (`CHECK_TOP` picks one for a single check) |
| `make bench-pair` | two blocks linked port to port through the hold network, at L = 24 and 12 |
| `make check-rx-top`, `make eco1-check-rx`, `make offset-table` | the rx ports from the partitions' registers on each top; the offsets and hold buffers |
| `make drc-seeds`, `make release-check` | further DRC samples of the tops named in `DRC_LEVELS` with the seeds of `DRC_SEEDS`, and the release bars of each configuration in `RELEASE_LEVELS` (the 1.125 GHz grade's by default) |
| `make GRADE=1200 <target>` | any layout, check or view target on the 1.2 GHz grade's constraints, design files, settings and build folders |
| `make signoff-1200`, `make handoff-1200` | the 1.2 GHz grade from a clean checkout after the released layouts that its frozen tables read, with both sign-off runs and the own checks of its top; its hand-off into `build/handoff_1200` |
| `make baseline-1200`, `make hazard-1200` | release 1.3's layouts timed at 832 ps by path class; the two-block bench at 832 ps |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `tb/` | the testbench, its SRAM model and the reference model's vectors |
| `eco/` | the RTL and bench patches of functional ECO 1, which make applies to copies |
| `model/` | reference model, its self tests and the Murphi models |
| `constraints/` | SDC of each level for the functional and shift modes, of each speed grade |
| `flow/` | floorplan generators, power grid, scan, clock tree, routing and ECO scripts of each level, and the own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the CI runner, the floorplan and scan check, the four-state run and the own checks |
| `tests/cases/` | bad inputs that each own check must fail on |
| `runs/` | table of runs, a record of each run that decided something, report excerpts and layout pictures |
| `doc/` | specification, plan, review, integration notes and protocol models |
