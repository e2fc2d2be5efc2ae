Partition placement on the committed RTL
========================================

The RTL was still being edited in the working tree while the flow ran, and the
first equivalence proofs of the placed partition ended with no answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    diagnosis: registers without partner (clock gates): candidate u_framer.u_staged_gate.u_icg

The clock gate existed in the synthesized netlist but not in the reference:
the framer had changed between the two. The reference, the synthesis and the
layout must come from one set of RTL files, as they do in a CI checkout, so we
took the committed RTL (all twelve units) into a snapshot and ran synthesis,
placement and the proofs from it.

==============================  ============  ============
figure                          place_2       place_3
==============================  ============  ============
cells from synthesis            18,837        18,946
registers                       8,195         8,224
worst setup slack               +73.0 ps      +101.3 ps
worst hold slack (ideal)        +14.0 ps      +18.3 ps
cell area after placement       4,374 um2     4,405 um2
placed utilization              56.5%         56.9%
SLVT share after placement      1.1%          1.9%
RTL to placed netlist           no answer     equivalent
==============================  ============  ============

The worst paths still start at the elastic buffer's output register and run
through the CRC check, now into the checker's retry count
(``u_checker.tries``, +101 ps) and the framer's resend walk (+105 to
+110 ps). The make targets on this run:

==================  =========  ================================================
target              time       result
==================  =========  ================================================
ci-port             63 s       placement gate passes (synthesis included)
eq-port             18 s       both proofs equivalent, exit 0
early-port          234 s      SIGNOFF PARTIAL: lock, placement, exceptions,
                               constrained and sdc pass
check-floorplan     32 s       25 of 25 items pass
==================  =========  ================================================

Not checked here: the clock tree, hold with propagated clocks, routing and its
congestion, IR drop and the shift mode's slack. The layout stops at placement.
