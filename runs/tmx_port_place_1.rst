Partition placement, flow bring-up
==================================

The flow was brought up while four units (checker, scatter, framer and the
partition's top) were still being written, with placeholders of our own for
them that were never committed. The run decided the scan stitching, not the
timing, so only that is kept here.

Floorplan check
---------------

The floorplan check failed the first placed layout on its scan chains::

    FAIL  scan chain 0 is clocked by ['core_clk', 'rx_clk'], not core_clk alone
    FAIL  scan chain 1 does not run from scan_in[1] to scan_out[1]
    FAIL  1747 scan flops on no chain

Two faults in the stitching script were behind it:

* The clock of a flop was traced back through every input of every cell on
  its clock net. Through a clock gate that also follows the enable into the
  data logic, which reaches registers of the other domain, so the 1,024 elastic
  buffer words (rx_clk behind their gates) were taken as core_clk flops. The
  trace now follows only the clock pin of a gate and stops at flops.
* A synchronizer's second stage is moved to follow its first. Where the second
  stage came after the first in placement order, it was put in twice, so one
  flop took two scan inputs. Both stages are now found before the order is
  rebuilt. The names the database returns escape their brackets, which the
  stage pattern now allows for.

After both fixes the check passed all 25 items on the same netlist, and every
later placement has passed them.
