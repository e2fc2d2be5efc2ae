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

![tmx_top placed](runs/tmx_top_placed.png)

**Status: not signed off.** The partition `tmx_port` gives SIGNOFF PASS on its
routed layout. The top `tmx_top` is routed but has not passed a whole
sign-off run; its open items stand in `signoff/pending`. The RTL is frozen at
commit `173a326`. Figures below come from commit
`fe09324` and the run records it holds, unless a line names another source.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock, both modes | 888 ps (1.125 GHz) | partition: setup +50.0 ps, hold +10.1 ps at sign-off; top: setup -264 ps and hold -239 ps at the slow corner in its first sign-off run (scan outputs and lane inputs, below) | `runs/tmx_port_route_2.rst`, `build/tmx_top/signoff_pass1` as recorded in `signoff/pending` |
| throughput, lowest port | at least 108 Gb/s | 108.11 Gb/s | bench run `workload` |
| freeze, error to last gather | at most 6 cycles | 5 (by design; RTL assertions per stage) | `doc/plan.rst` |
| replay, REPLAY to first flit | at most 9 cycles | 4, or 7 after a rewind | bench run `long_link`, RTL assertion |
| SLVT share of cells | at most 28% per level | partition 0.36%, top 15.98% | `runs/targets.rst` |
| hold buffers, share of cell area | under 8% per level | partition 2.24%, top **10.24%** (missed) | `runs/targets.rst` |
| partition starting utilization | 54% | 54.05% | `runs/targets.rst` |
| top channels | at most 12 um | 11.664 um between partitions, 11.976 um to the SRAM row | `runs/targets.rst` |
| core_clk insertion, top pin to partition flops | 595 ps | **556.0 ps** (missed by 39 ps) | `runs/targets.rst` |
| rx_clk and hclk insertion | 350 ps | rx_clk 346.2 ps, hclk 345.9 ps | `runs/targets.rst` |
| skew, offsets excluded | 80 ps per partition domain, 100 ps core_clk across the hierarchy | 13.5 ps (core_clk), 9.1 ps (rx_clk), 48.5 ps across | `runs/targets.rst` |
| scheduled offsets | within 15 ps of target | freeze register +63.5 ps against +60 (met); SRAM clock pins -43.1 to -65.0 ps against -60, port 0's pair missed by 1.6 and 1.9 ps | `doc/plan.rst`, `runs/targets.rst` |
| static IR drop | 1% partition, 2% top | partition 0.43%, top **2.57%** (missed) | sign-off runs |
| cells | partition 52,000 ceiling, top 34,000 | partition 20,427 (synthesis), top 3,756 of its own | sign-off `size`, synthesis |

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan with its floorplan and clocking
  (`doc/plan.rst`), review table (`doc/design_review.rst`), integration notes
  (`doc/integration.rst`), protocol models (`doc/protocol_model.rst`).
- Reference model (`model/`) and two Murphi models of the link protocol and
  the freeze and replay pipeline (`make model`, outside CI).
- RTL of both levels, one module per file, with the library cells behind
  wrappers.
- The self-checking testbench (`tb/`), twelve runs, passing at both levels,
  with mutants and coverage passing at both levels.
- The partition through clock tree, routing, ECO and GDS, signed off whole
  (SIGNOFF PASS), with its LEF and Liberty views written from the routed
  layout.

Open (each with its figure in `signoff/pending` or `runs/targets.rst`):

- The top has not passed a whole sign-off run. Its first run on the routed
  layout (every check but bench, coverage, mutants and drc, which the CI and
  the partition's runs cover or which come last) failed on these items, each
  listed in `signoff/pending`:
  - gate simulation at the top: the partition's RTL assertions (for example
    `a_tries_bound` in `tmx_checker`) fire from the random start states,
    because they are disabled only by a registered copy of the reset, which
    starts random. The partition is simulated as its RTL at the top, so its
    own sign-off did not see this. The fix (disable them on the reset pin as
    well) is an RTL change after the freeze, with this failure as its reason,
    and needs the partition to be signed off again.
  - structure: the top's own scan chains 24 to 26 are not stitched yet.
  - crossings: in shift mode the raw `core_rst_n` reaches the partitions
    through the reset synchronizer's test bypass, and no shift-mode entry
    lists it.
  - static IR drop 2.57% (VDD) and 2.46% (VSS) against 2%, at the SRAMs.
  - hold at the lane inputs (520 endpoints, -239 ps at the slow corner) and
    setup at the scan outputs in functional mode (-264 ps).
  - port buffers: the 1,028 lane and scan ports reach the partitions' pins
    with no buffer at the top.
  - levels: the partition's GDS named by the top is not the file that the
    partition's own run judged.
- The top's own targets (`make own-checks`, `runs/targets.rst`): core_clk
  insertion 556 ps against 595 ps, hold buffers 10.24% of its cell area
  against 8%, port 0's SRAM clock offsets 1.6 and 1.9 ps outside their
  15 ps window, flat hold at the fast corner -16.9 ps on the `net_bus` pin
  registers, and the shift-mode crossings inside each partition timed as
  synchronous in the flat run.
- The top's hand-off views (GDS, LEF, Liberty) are not built, and no single
  `make` target collects the hand-off set yet.
- Review finding P4: the 16-entry receive payload buffer's margin against a
  partner block that freezes later through the chip network is not proven,
  and the bench cannot delay one end's freeze (`doc/design_review.rst`).
- `make signoff` (both levels from a clean checkout to GDS with the whole
  sign-off runs and the own checks) is not written yet; the levels are built
  with the targets below.

## Using the repository

The project needs the `signoff` command, the team's synthesis, place-and-route,
simulation and equivalence tools (named, with their versions and the step
each runs, in `tools/README.rst`), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout and Python 3.
`rumur` (Debian) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the CI gate: model self-test; bench at both levels with mutants and coverage at the top; the partition's synthesis, floorplan and placement with its checks; equivalence of the placed netlist with the RTL; the floorplan and scan check; the early sign-off of both levels. It ends with a pass and fail count. |
| `make port-layout` | the partition from synthesis to GDS and its views |
| `make route-top`, `make gds-top` | the top's layout (see `flow/tmx_top/level.mk`) |
| `make own-checks` | flat timing across the hierarchy, scan shift through every chain, the library, area and clock targets, the four-state run and the floorplan check |
| `make model` | the Murphi models and their failing variants |
| `signoff run signoff/tmx_port.toml` | the partition's sign-off; then `signoff/tmx_top.toml` |

`build/` is a link to a folder under `/var/cache` that each machine makes by
hand; `.ci/run` makes its own.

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
