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

**Status: the partition is signed off, the top is open on three items that
the sign-off command cannot judge.** The partition `tmx_port` gives SIGNOFF
PASS on its routed layout. The top `tmx_top` gives SIGNOFF OPEN: every
check passes but the slack of its rx clocks' ports and the buffers of its
lane ports, which stand in `signoff/pending` as faults of the command, each
with an own check that passes in its place. The RTL was frozen at commit
`173a326`, and one change with its reason followed at `71e677d`. Figures
below come from the layouts built at commit `54048d6` and the run records
`runs/tmx_port_route_3.rst` and `runs/tmx_top_route_2.rst`, unless a line
names another source.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock, both modes | 888 ps (1.125 GHz) | partition: setup +76.1 ps, hold +5.8 ps at sign-off; top: setup +24.1 ps and shift-mode hold +10.6 ps at sign-off, the rx ports open as a fault of the command (below) and passing `make check-rx-top` | sign-off runs |
| throughput, lowest port | at least 108 Gb/s | 108.11 Gb/s | bench run `workload` |
| freeze, error to last gather | at most 6 cycles | 5 (by design; RTL assertions per stage) | `doc/plan.rst` |
| replay, REPLAY to first flit | at most 9 cycles | 4, or 7 after a rewind | bench run `long_link`, RTL assertion |
| SLVT share of cells | at most 28% per level | partition 0.50%, top 9.93% | `make check-targets` |
| hold buffers, share of cell area | under 8% per level | partition 2.60%, top 5.74% | `make check-targets` |
| partition starting utilization | 54% | 54.05% | `make check-targets` |
| top channels | at most 12 um | 11.664 um between partitions, 11.976 um to the SRAM row | `make check-targets` |
| core_clk insertion, top pin to partition flops | 595 ps | 594.8 ps over the hierarchy | `make check-clocks` |
| rx_clk insertion | 350 ps | 343.3 ps | `make check-clocks` |
| hclk insertion | 350 ps in the plan, now core_clk's latency | 593.4 ps (a documented deviation, see below) | `make check-clocks` |
| skew, offsets excluded | 80 ps per partition domain, 100 ps core_clk across the hierarchy | 27.8 ps (core_clk) and 6.8 ps (rx_clk) in each partition, 42.8 ps across | `make check-clocks` |
| scheduled offsets | within 15 ps of target | SRAM clock pins -53.7 to -66.0 ps against -60, freeze register +69.6 ps against +60 | `make check-clocks` |
| static IR drop | 1% partition, 2% top | partition 0.45%, top 1.83% (VDD), 1.61% (VSS) | sign-off runs |
| cells | partition 52,000 ceiling, top 34,000 | partition 20,427 after synthesis (24,738 placed), top 13,423 of its own placed | sign-off `size`, `make check-targets` |

hclk was planned at 350 ps, but in shift mode one scan_clk runs through the
core_clk and hclk trees, and 250 ps between them broke hold across the
register bridge. It is balanced to core_clk's latency instead (the plan,
section Clocks).

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan with its floorplan and clocking
  (`doc/plan.rst`), review table (`doc/design_review.rst`), integration notes
  (`doc/integration.rst`), protocol models (`doc/protocol_model.rst`).
- Reference model (`model/`) and two Murphi models of the link protocol and
  the freeze and replay pipeline (`make model`, outside CI).
- RTL of both levels, frozen, with one change after the freeze (the
  partition's assertions wait until reset has been seen, so that they hold
  from random starts).
- The self-checking testbench (`tb/`), passing at both levels, with mutants
  and coverage (partition 99.6% of lines, 99.5% of branches).
- Both levels through scan, clock trees with the scheduled offsets, routing,
  a scripted ECO on the routed database, GDS and views. The partition is
  signed off whole (SIGNOFF PASS). The top's whole run passes every check
  but the three rows below.
- Own checks (`make own-checks`): scan shift through all 27 chains, the
  library, area and clock targets, the port buffer stand-in, the four-state
  run and the floorplan check pass; flat timing passes in functional mode.
- `make signoff` builds both levels from a clean checkout with their whole
  sign-off runs, the top's views and the own checks.

Open:

- In `signoff/pending`, as faults of the sign-off command (`tool:`):
  - slack on the rx clocks' ports (lane inputs' hold, the rx chains' scan
    outputs' setup). The rx clocks reach registers inside the partitions
    alone, and the command's mean clock arrival counts no register of a
    hardened block, so these budgets count from the bare clock edge, 346 ps
    before the registers they mean. `make check-rx-top` times them from the
    partitions' registers and passes.
  - port buffers on the 1,032 lane, rx clock and rx reset ports, which go
    straight to the partition pins as the floorplan places them. The
    command does not look inside the partition, where each pin has its own
    port buffer. `make check-port-buffers` stands in and passes.
- Flat timing in shift mode misses hold at FF by up to 16.0 ps on the paths
  from scan input ports to their first flops (`scan_in[24]`, `scan_in[2]`,
  `scan_in[20]` and others), listed in `signoff/pending`. The flat run counts
  those ports from the mean over every register of the hierarchy, which the
  partitions' rx registers pull early in the shift-mode model, while the
  top's own sign-off counts them from its registers and passes
  (`runs/tmx_top_route_2.rst`).
- In shift mode the rx registers of the outer partitions shift about 70 ps
  after the rest, as far as their scan clock branches reach.
- Review finding P4: the 16-entry receive payload buffer's margin against a
  partner block that freezes later through the chip network is not proven,
  and the bench cannot delay one end's freeze (`doc/design_review.rst`).
- The VSS drop point of the chip grid that falls in the keep-out is assumed
  at the nearest strap clear of it, which the chip team must confirm
  (`doc/integration.rst`, Power).

## Using the repository

The project needs the `signoff` command, the team's synthesis, place-and-route,
simulation and equivalence tools (named, with their versions and the step
each runs, in `tools/README.rst`), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout and Python 3.
`rumur` (Debian) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the CI gate: model self-test; bench at both levels with mutants and coverage at the top; the partition's synthesis, floorplan and placement with its checks; equivalence of the placed netlist with the RTL; the floorplan and scan check; the early sign-off of both levels. It ends with a pass and fail count. |
| `make signoff` | both levels from a clean checkout: the partition's layout and views, its whole sign-off, the top's layout to GDS and its views, the top's whole sign-off and the own checks; fails unless each level's report reads PASS or OPEN |
| `make port-layout` | the partition from synthesis to GDS and its views |
| `make gds-top`, `make views-top` | the top's layout to GDS (see `flow/tmx_top/level.mk`), and its LEF and Liberty views, one corner a session |
| `make own-checks` | flat timing across the hierarchy, scan shift through every chain, the library, area and clock targets, the port buffer stand-in, the four-state run and the floorplan check |
| `make check-rx-top` | the top's rx ports timed from the partitions' registers, in place of the sign-off's slack on them |
| `make model` | the Murphi models and their failing variants |
| `signoff run signoff/tmx_port.toml` | the partition's sign-off; then `signoff/tmx_top.toml` |

Stages depend on content stamps of their inputs under `build/stamps`, so a
stage runs again when a script or setting changes, not when its date does.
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
