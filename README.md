# Babusar-TMX

Babusar-TMX is the four-port time-multiplexed net transport of a hardware
emulator's interconnect chip. In every core cycle each port gathers 12 bytes of
the emulation array's 256-bit net bus, sends them with a sequence number and a
CRC-16 as one 128-bit flit on four 32-bit SerDes lanes, and scatters the 12
bytes that its link partner sent into its 96 bits of the 384-bit return bus.
Damaged or lost flits are replayed go-back-N from a 256-flit history SRAM, and
the emulated clock is held through the chip's hold network until the replay
has landed. The block runs at 1.125 GHz in ASAP7 and is built as two levels:
the port partition `tmx_port`, hardened once and placed four times, and the
top `tmx_top` with eight 256 x 128 SRAMs, the slot sequencer, the freeze
controller and an AHB-Lite register port.

![tmx_top routed, release 1.2, which ECO 1 changes by 24 gates](runs/tmx_top_routed.png)

**Release 1.3: commit `b9ee879` for the layouts and sign-off, `638441d` for
the own checks and the hand-off.** It ships the partition `tmx_port` and the
top `tmx_top_eco1`, which functional ECO 1 makes from the routed top of
release 1.2: `queue_limit` resets to 29 in place of 34, because a run
started at the old reset value overflows the partner's receive payload buffer
in the two-block bench (run record Functional ECO 1). `rtl/` stays as frozen,
and the change is a patch in `eco/`. The partition is signed off (SIGNOFF
PASS). Neither top is signed off: the whole sign-off of the ECO's top and of
the frozen top `tmx_top` each read SIGNOFF OPEN, with every check passed but
three rows that the sign-off command cannot judge, each with an own check in
its place that passes. The ECO's frozen table and its goals pass (24 cells
in, 24 out, none moved, 93 nets rerouted). Every own check passes on both
tops. The figures below are those of the ECO's top and come from the release
run: `make signoff` in a fresh clone of `b9ee879`, then `make own-checks`
and `make handoff` at `638441d` on the same build folder, a commit that
changes only the own checks, the hand-off and documents (run record Release
1.3). Release 1.2 (commit `4e31ed1`, run record Release 1.2) is the frozen
top's; its clock, offset and flat figures were restated there from the
sign-off's parasitics.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, both modes | 888 ps (1.125 GHz) | partition: setup +35.1 ps, hold +9.6 ps; top: setup +22.7 ps, shift-mode hold +11.5 ps, the rx ports open as a fault of the command (below) | sign-off of each level |
| flat timing across the hierarchy | both modes, SS and FF | functional: setup +21.3 ps, hold +11.2 ps; shift: hold +11.2 ps | `make flat-timing CHECK_TOP=tmx_top_eco1` |
| throughput, lowest port | at least 108 Gb/s | 108.11 Gb/s at the bench's 888 ps clock, which is 108.0 Gb/s at 888.9 ps (1.125 GHz), at the reset `queue_limit` with no write of `PORTp_CFG` | bench run `workload` |
| freeze, error to last gather | at most 6 cycles | 5, asserted stage by stage | bench, RTL assertions |
| replay, REPLAY to first flit | at most 9 cycles | 4, or 7 after a rewind | bench run `long_link`, RTL assertion |
| receive payload buffer against a late partner | never overflows | peak 32 of 34 entries at L = 24, 22 at L = 12 with `queue_limit` = L + 5; at the reset value 29, 32 and 34; at release 1.2's 34, overflow at both | `make bench-pair`, `make eco1-hazard` |
| SLVT share of cells | at most 28% per level | partition 0.40%, top 20.21% | `make check-targets-port`, `check-targets-top` |
| hold buffers, share of cell area | under 8% per level | partition 2.96% (2,010 cells), top 7.05% (1,651 cells) | the same |
| partition starting utilization | 54% | 54.09% (5,229.1 of 9,667.1 um2) | `make check-targets-port` |
| outlines | die-area goals of the locked limits | partition 10,070.2 um2 (122.688 x 82.08 um), top 116,247.8 um2 (637.848 x 182.25 um) | sign-off `goals` |
| top channels | at most 12 um | 11.664 um between partitions, 11.976 um to the SRAM row | `make check-targets-top` |
| core_clk insertion, top pin to partition flops | 595 ps, within 15 ps | 595.7 ps over the hierarchy | `make check-clocks` |
| rx_clk insertion | 350 ps, within 15 ps | 351.4 ps | `make check-clocks` |
| hclk insertion | 350 ps, within 15 ps | 356.2 ps | `make check-clocks` |
| skew, offsets excluded | 80 ps per partition domain, 100 ps core_clk across the hierarchy | 28.6 ps (core_clk) and 9.6 ps (rx_clk) in each partition, 43.0 ps across | `make check-clocks` |
| scheduled offsets | within 15 ps of target | SRAM clock pins -49.4 to -59.3 ps against -60, freeze register +61.9 ps against +60 | `make check-clocks`, `make offset-table` |
| static IR drop | 1% partition, 2% top | partition 0.46% (VDD), 0.57% (VSS); top 1.54%, 1.84% | sign-off `ir` |
| cells | partition 52,000 ceiling, top 34,000 | 22,834 and 3,756 after synthesis; 28,043 and 14,610 placed, 126,782 placed over the block | sign-off `size` and figures |

The frozen top gives the same figures within 1.1 ps (setup +21.9 ps, flat
setup +20.4 ps, core_clk 595.6 ps, freeze register +60.8 ps). Cell counts:
the sign-off's `all_levels_cells` (95,055) counts each level's cells after
synthesis, buffers and ties aside, the partition four times. The placed
count adds the tree, repair and hold buffers of the layouts. The insertion
tolerance of 15 ps is derived in the plan, section Clocks. The own checks
time each level on its sign-off netlist and parasitics and say which files
they read.

## Signed off and open

Signed off or closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and
  protocol models (`doc/protocol_model.rst`).
- RTL of both levels, frozen at `173a326`, with three changes after the
  freeze, each with its failing run as reason: assertions that wait for reset
  (`71e677d`), the receive payload buffer at 34 entries (`9680e9d`, review
  finding P4) and the tap assertion (`7c7d46e`). Functional ECO 1 follows as
  a patch in `eco/`, with its failing run (`make eco1-hazard`).
- Functional ECO 1 (`make eco1-gds`, `flow/tmx_top_eco1`): the changed
  registers found by function from both synthesized netlists, their new cones
  copied into the routed top and the old ones removed, the new cells placed in
  free sites beside their registers, and only the changed nets routed, with
  every other net held and its frozen wiring kept. `queue_limit`'s reset value
  is read back in the first access after core reset on each port, the workload
  runs at it without a write of `PORTp_CFG`, and the queue proof gives a bound
  of 34 at the new reset value (`make proof-queue-eco1`).
- Outlines: the partition's from the synthesized netlist by the plan's rule
  (core 120.96 x 79.92 um, 54.09%), the top's from the partition and the
  SRAM (3.5:1), both within the locked die-area goals.
- The testbench at both levels with mutants and coverage, and the two-block
  bench (`make bench-pair`). The top's mutation run catches 30 of 30 drawn
  mutants and 18 of 20 in control logic (105 and 107 equivalent), on the
  frozen and the patched copy alike, the partition's 30 of 30 and 19 of 20;
  the one left, 103, is shown equivalent by k-induction on copies (`make
  proof-queue`, review row C11).
- `tmx_port`: SIGNOFF PASS. `tmx_top_eco1` and `tmx_top`: SIGNOFF OPEN on
  three `tool:` rows alone. Every own check passes on both tops.
- Hand-off views of the partition and the ECO's top (`make handoff`), listed
  with the offset table and the hold buffers in the integration notes.

Open:

- `tool:` rows of both tops in `signoff/pending`, each with a stand-in that
  passes. The rx clocks reach registers inside the partitions alone, and the
  command's mean clock arrival counts no register of a hardened block, so
  the lane inputs' hold (-148.7 ps at SS) and the rx chains' scan outputs'
  setup (-198.6 ps) count from the bare clock edge, 355 ps before the
  registers they mean. `make eco1-check-rx` (`make check-rx-top` on the
  frozen top) times them from the partitions' registers: input hold +92.6 ps
  at FF, output setup +152.7 ps at SS. The 1,028 lane, rx clock and rx reset
  ports go straight to partition pins, as the architecture places them, and
  the command counts no port buffer inside a hardened block; `make
  check-port-buffers` stands in, and also holds every other port to its
  buffers, since the pending row hides the whole item. The rows were tried
  again with this session's command (1.6d), with the same result.
- Release bars (`--release`): the ECO's top fails them on its three tool
  rows alone, as the bars allow nothing open, with the recorded figures
  compared. The partition's and the frozen top's were not run again for
  release 1.3 (their layouts and figures are those of release 1.2, whose bars
  passed the partition and failed the top on its three tool rows alone).
- Two of the four further DRC seeds on the ECO's top ran (no marker); seeds
  3 and 4 were stopped to free the machine and did not run (run record
  Release 1.3).
- The ECO's goal for rerouted nets is 93, one more than the 92 that the two
  synthesized netlists give, because the routed top's old cones read a net
  that the layout's buffers split off (run record Functional ECO 1).
- The two-block hazard case runs in `make eco1-hazard` and in CI, not inside
  the sign-off: the sign-off's mutation check builds the design flat and
  cannot take a bench that reaches into it.
- The VDD drop point of the chip grid that falls in the keep-out on this die,
  (385, 100) um, is assumed at (395, 100) um, which the chip team must
  confirm (integration notes, section Power).
- DRC is sampled: 244 of the top's 1,216 windows and 36 of the partition's
  117 at each sign-off, with four further seeds at each level in release 1.2
  and two on the ECO's top, and no marker found.
- The proof for survivor 103 is in two parts joined by argument, on copies
  with the clock gates as enables, and the sign-off still counts 103 as a
  survivor. The bench's history SRAM check ties each read to a nearby resend
  flit but not to the walk's order, and the rx reset window was measured at
  one set of rx clock phases.
- The top's global route ends with 633 gcell edges one track over the
  adjusted capacity (each with free tracks), beside the pin edge of the
  history SRAM of partition 2, where the `net_bus` wires drop over the pair.
  Detailed routing closes with no violation.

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
| `make ci` | the CI gate (`.ci/run` calls it): model self-test, bench at both levels with mutants and coverage at the top, the partition's flow through placement with its checks, equivalence of the placed netlist, floorplan and scan check, early sign-off of both levels |
| `make signoff` | both levels and the ECO from a clean checkout to GDS with their whole sign-off runs and the own checks on both tops; fails unless each report reads PASS or OPEN and every own check passes |
| `make handoff` | the partition's and the ECO's top's GDS, LEF, Liberty, netlists, SPEF and constraints into `build/handoff`, with a manifest checked against the sign-off reports |
| `make eco1-gds` | functional ECO 1 on the frozen top's routed database: patched copies (`eco1-sources`), synthesis (`eco1-synth`), cones (`eco1-budget`, `eco1-cones`), layout (`eco1-layout`) and GDS |
| `make eco1-hazard`, `make proof-queue-eco1` | the two-block case at the reset `queue_limit` on the frozen RTL (must overflow) and the patched copy (must pass); the queue bound at the new reset value |
| `make model` | the Murphi models and their failing variants |
| `make proof-queue` | k-induction proofs of the scatter queue's bound and of survivor 103, with their failing variants (about 20 minutes) |
| `make own-checks` | flat timing, scan shift through all 27 chains, library, area and clock targets, port buffer stand-in, four-state run, floorplan check, on both tops (`CHECK_TOP` picks one for a single check) |
| `make bench-pair` | two blocks linked port to port through the hold network, at L = 24 and 12 |
| `make check-rx-top`, `make eco1-check-rx`, `make offset-table` | the rx ports from the partitions' registers on each top; the offsets and hold buffers |
| `make drc-seeds`, `make release-check` | further DRC samples of the ECO's top and the release bars of each configuration |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `tb/` | the testbench, its SRAM model and the reference model's vectors |
| `eco/` | the RTL and bench patches of functional ECO 1, which make applies to copies |
| `model/` | reference model, its self tests and the Murphi models |
| `constraints/` | SDC of each level for the functional and shift modes |
| `flow/` | floorplan generators, power grid, scan, clock tree, routing and ECO scripts of each level, and the own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the CI runner, the floorplan and scan check, the four-state run and the own checks |
| `tests/cases/` | bad inputs that each own check must fail on |
| `runs/` | table of runs, a record of each run that decided something, report excerpts and layout pictures |
| `doc/` | specification, plan, review, integration notes and protocol models |
