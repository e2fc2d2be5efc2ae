Release 1.1
===========

Release 1.1 is commit 28cf2fd. Since release 1.0 only the
bench, scan_clk's period in the design files and documents have changed (run
record Bench checks for surviving mutants), so the RTL, constraints and flow
are those of 1.0. It was built in a fresh clone with an empty build link
under /var/cache, one command after the other::

    make signoff        3,044 s, exit 2 (own checks: 6 of 7 pass)
    make handoff           46 s, exit 0 (28 files)

Verdicts
--------

::

    SIGNOFF PASS tmx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tmx_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on its three ``tool:`` rows alone, each with a stand-in that
passes, as in release 1.0.

Against release 1.0
-------------------

Every figure of both reports equals that of the whole sign-off at 02a888a in
the working tree, but the simulation's wall time (``rtl_simulation_s``).
The top's final DEF is byte for byte the one of release 1.0, and the
partition's GDS differs only in its date stamps. ``runs/signoff.csv`` came
out unchanged.

=====================================  ===============  ===============
figure                                 release 1.0      release 1.1
=====================================  ===============  ===============
top, drawn mutants caught              26 of 30         30 of 30
top, control mutants caught            18 of 20         18 of 20
partition, drawn mutants caught        26 of 30         29 of 30
partition, control mutants caught      17 of 20         18 of 20
=====================================  ===============  ===============

The own checks gave the results of release 1.0: flat timing (functional
setup +22.3 ps at SS, hold +11.1 ps at FF; shift hold +11.1 ps), scan shift
through all 27 chains, clocks, port buffers, four-state and floorplan pass,
and check-targets fails on one listed miss::

    check-targets: FAIL tmx_port starting utilization 63.15% (5229.1 of 8280.5 um2 of rows in build/tmx_port/def/2_floorplan.def; 52% to 56%)

Not repeated
------------

The release bars (``--release``) and the further DRC seeds were not run
again for 1.1. Their record is that of release 1.0 (run record Release 1.0),
on the same layouts.
