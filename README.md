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

![tmx_top routed](runs/tmx_top_routed.png)

**Release 1.1: commit `28cf2fd` (tag `v1.1`).** The partition `tmx_port` is
signed off (SIGNOFF PASS). The top `tmx_top` is not signed off: its whole
sign-off is SIGNOFF OPEN, with every check passed but three rows that the
sign-off command cannot judge, each with an own check in its place that
passes. The figures below come from the clean-checkout run of
`make signoff` and `make handoff` at that commit (run record
`runs/release_1_1.rst`) unless a row names another run. Release 1.1 has the
RTL, constraints and layouts of release 1.0 (commit `dd716f1`, tag `v1.0`,
run record `runs/release_1_0.rst`, which also holds the release bars and
the further DRC seeds) with a stronger bench (run record
`runs/bench_mutant_survivors.rst`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, both modes | 888 ps (1.125 GHz) | partition: setup +73.1 ps, hold +8.5 ps; top: setup +20.0 ps, shift-mode hold +7.0 ps, the rx ports open as a fault of the command (below) | sign-off of each level |
| flat timing across the hierarchy | both modes, SS and FF | functional: setup +22.3 ps, hold +11.1 ps; shift: hold +11.1 ps | `make flat-timing` |
| throughput, lowest port | at least 108 Gb/s | 108.11 Gb/s at the bench's 888 ps clock, which is 108.0 Gb/s at 888.9 ps (1.125 GHz) | bench run `workload` |
| freeze, error to last gather | at most 6 cycles | 5, asserted stage by stage | bench, RTL assertions |
| replay, REPLAY to first flit | at most 9 cycles | 4, or 7 after a rewind | bench run `long_link`, RTL assertion |
| receive payload buffer against a late partner | never overflows | peak 32 of 34 entries at L = 24, 22 at L = 12 | `make bench-pair` |
| SLVT share of cells | at most 28% per level | partition 1.69%, top 14.68% | `make check-targets` |
| hold buffers, share of cell area | under 8% per level | partition 2.27% (1,561 cells), top 6.68% (1,572 cells) | `make check-targets` |
| partition starting utilization | 54% | **63.15%, missed** (see below) | `make check-targets` |
| outlines | die area goals of the locked limits | partition 8,654.69 um2, top 108,137.57 um2 | sign-off `goals` |
| top channels | at most 12 um | 11.664 um between partitions, 11.976 um to the SRAM row | `make check-targets` |
| core_clk insertion, top pin to partition flops | 595 ps | 601.2 ps over the hierarchy | `make check-clocks` |
| rx_clk insertion | 350 ps | 344.0 ps | `make check-clocks` |
| hclk insertion | 350 ps | 350.5 ps | `make check-clocks` |
| skew, offsets excluded | 80 ps per partition domain, 100 ps core_clk across the hierarchy | 30.4 ps (core_clk) and 15.9 ps (rx_clk) in each partition, 63.2 ps across | `make check-clocks` |
| scheduled offsets | within 15 ps of target | SRAM clock pins -49.4 to -61.7 ps against -60, freeze register +56.5 ps against +60 | `make check-clocks`, `make offset-table` |
| static IR drop | 1% partition, 2% top | partition 0.63% (VDD), 0.66% (VSS); top 1.87%, 1.61% | sign-off `ir` |
| cells | partition 52,000 ceiling, top 34,000 | 22,834 and 3,750 after synthesis; 27,645 and 14,267 placed, 124,847 placed over the block | sign-off `size` and figures |

Cell counts: the sign-off's `all_levels_cells` (95,049) counts each level's
cells after synthesis, buffers and ties aside, the partition four times. The
placed count adds the tree, repair and hold buffers of the layouts. The
plan's sizes are corrected to these in its sections Partition outline and Top
outline.

## Signed off and open

Signed off or closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and
  protocol models (`doc/protocol_model.rst`).
- RTL of both levels, frozen at `173a326`, with three changes after the
  freeze, each with its failing run as reason: assertions that wait for reset
  (`71e677d`), the receive payload buffer at 34 entries (`9680e9d`, review
  finding P4) and the tap assertion (`7c7d46e`).
- The testbench at both levels with mutants and coverage, and the two-block
  bench (`make bench-pair`). Since the release the bench also runs a
  capture phase in test mode and checks that catch five more survivors (run
  record Bench checks for surviving mutants). The top's mutation run
  catches 30 of 30 drawn mutants, the partition's 29 of 30.
- `tmx_port`: SIGNOFF PASS. `tmx_top`: SIGNOFF OPEN on three `tool:` rows
  alone. The own checks pass but the starting utilization.
- Hand-off views of both levels (`make handoff`), listed with the offset
  table and the hold buffers in `doc/integration.rst`.

Open:

- `tool:` rows of the top in `signoff/pending`, each with a stand-in that
  passes. The rx clocks reach registers inside the partitions alone, and the
  command's mean clock arrival counts no register of a hardened block, so
  the lane inputs' hold (-249.0 ps at SS) and the rx chains' scan outputs'
  setup (-205.6 ps) count from the bare clock edge, 346 ps before the
  registers they mean. `make check-rx-top` times them from the partitions'
  registers: input hold +44.0 ps at FF, output setup +138.6 ps at SS. The
  1,028 lane, rx clock and rx reset ports go straight to partition pins, as
  the architecture places them, and the command counts no port buffer inside
  a hardened block; `make check-port-buffers` stands in.
- The partition starts at 63.15% utilization, not 54%. The 34-entry receive
  payload buffer that closes P4 added 754 um2 after the freeze, and the
  outline is held by the locked limits as a die-area goal. The partition
  routes at 68.8% with setup +73.1 ps.
- The VSS drop point of the chip grid that falls in the keep-out is assumed
  at (350, 80) um, which the chip team must confirm (`doc/integration.rst`).
- DRC is sampled. The deck ran on 36 of the partition's 96 windows and on
  224 of the top's 1,116 in each run, at sign-off and with four further
  seeds at each level (run record Release 1.0), and found no marker.
- Three survivors of the partition's mutation run have no check (review row
  C11). Two cannot show at the top's pins in correct use (the history SRAM
  enabled in every cycle, and a scatter queue entry that only a full queue
  exposes), which is argued and not proved. The third moves the elastic
  buffer's read-side reset by one cycle after an rx reset, a case that the
  specification leaves open.
- `queue_limit` resets to 34, above the 29 that the specification supports,
  so software must write it before a run, as the start sequence says. The
  bench runs at the reset value.

## Using the repository

The project needs the `signoff` command (its sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools (named, with
their versions and the step each runs, in `tools/README.rst`),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, KLayout and Python 3. `rumur` runs the protocol models.
`build/` is a link to a folder under `/var/cache` that each machine makes by
hand; `.ci/run` makes its own. Stages depend on content stamps of their
inputs under `build/stamps`.

| Command | What it does |
|---|---|
| `make ci` | the CI gate (`.ci/run` calls it): model self-test, bench at both levels with mutants and coverage at the top, the partition's flow through placement with its checks, equivalence of the placed netlist, floorplan and scan check, early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS with their whole sign-off runs and the own checks; fails unless each report reads PASS or OPEN and every own check passes |
| `make handoff` | both levels' GDS, LEF, Liberty, netlists, SPEF and constraints into `build/handoff`, with a manifest checked against the sign-off reports |
| `make model` | the Murphi models and their failing variants |
| `make own-checks` | flat timing, scan shift through all 27 chains, library, area and clock targets, port buffer stand-in, four-state run, floorplan check |
| `make bench-pair` | two blocks linked port to port through the hold network, at L = 24 and 12 |
| `make check-rx-top`, `make offset-table` | the rx ports from the partitions' registers; the offsets and hold buffers |
| `make drc-seeds`, `make release-check` | further DRC samples and the release bars of each level |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `tb/` | the testbench, its SRAM model and the reference model's vectors |
| `model/` | reference model, its self tests and the Murphi models |
| `constraints/` | SDC of each level for the functional and shift modes |
| `flow/` | floorplan generators, power grid, scan, clock tree, routing and ECO scripts of each level, and the own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the CI runner, the floorplan and scan check, the four-state run and the own checks |
| `tests/cases/` | bad inputs that each own check must fail on |
| `runs/` | table of runs, a record of each run that decided something, report excerpts and layout pictures |
| `doc/` | specification, plan, review, integration notes and protocol models |
