First placement with balanced chains
====================================

Run at commit 1af0237, flow through global placement (``make ci``), 8
threads, 2 minutes 22 seconds.

The read side had a second register stage after the bank select, 101 flops
in the pixel domain. It was removed, and the read address is registered once
before its run to the twelve macros instead, so the output timing seen at the
pins is unchanged. The pixel clock period (12.1 ns) leaves room for the bank
select and the wire to the east pins in one stage. The unit bench of the read
side passes unchanged (ten lines at a delay of 600 without slip).

======== ======= ======= ============ ==================
run      core    pixel   pixel share  chain spread
======== ======= ======= ============ ==================
r01      5,885   930     13.65%       10.7%
r02      5,885   855     12.69%       1.79%
======== ======= ======= ============ ==================

Floorplan and placement:

* cells 42,280 after synthesis, 762,872 um2 after scan replacement, macros
  1,061,779 um2;
* core 2,649.6 by 1,326.8 um (2.0:1), starting utilization 51.90% (target 52);
* placed slow-corner setup slack +1.48 ns with ideal clocks, TNS 0, hold
  -0.37 ns before any clock tree or hold repair;
* chains: four group A core chains of 841, 841, 841 and 840, three group B
  core chains of 841, 841 and 840, one pixel chain of 855;
* the placed netlist is equivalent to the RTL (scan held off), and the early
  sign-off of the constraints passes in all four modes.

Not run here: clock tree, routing and every check after placement.
