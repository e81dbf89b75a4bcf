First full layout and sign-off run
==================================

Layout from the RTL of commit ab84311 (before the clock gates), flow of
commit e0034ed, 8 threads: clock tree 98 s, routing 61 s, ECO 36 s, final
50 s. The whole sign-off run took 84 minutes, most of it in the extra DRC
rules.

The flow's own figures, slow and fast corner:

========== ================= ===== ================= ========= ==========
stage      setup WNS (ns)    TNS   hold WNS (ns)     overflow  router DRC
========== ================= ===== ================= ========= ==========
place      +1.48 / -         0     -0.37 (ideal)     -         -
cts        +1.69 / +3.36     0     +0.21 / +0.10     -         -
route      +1.72 / +3.47     0     +0.14 / +0.04     0         0
eco        +1.72 / +3.44     0     +0.31 / +0.12     -         0
========== ================= ===== ================= ========= ==========

The ECO added 332 hold buffers. Routing use in front of the SRAM pin edges
was 15 to 26%, so the bus blockages in front of the macros are not tight.

Sign-off report, lines that decided the next work::

    PASS  slack        84 of 84 items passed
    PASS  drc          3 of 3 items passed, 5017 s
    PASS  lvs          10 of 10 items passed
    FAIL  bench        0 of 12 items passed
    FAIL  crossings    4 of 6 items passed
    FAIL  structure    5 of 6 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    SIGNOFF FAIL vdb (not signed off): 20 passed; failed: bench, coverage,
      mutants, gatesim, structure, crossings, power, ir, goals, record

Setup slack at sign-off was +1.93 ns at the slow corner and hold +0.05 ns at
the fast corner in every mode. Placement, grid, routing, antennas, DRC, LVS,
equivalence and the RTL comparison passed.

Diagnosis and fixes:

* bench: the testbench had just been written, and every run failed on the
  RTL. The failures were worked off unit by unit (front end, resampler, FIFO
  and pixel side, and the bench's own start-up), see the commits after
  7bff149. Power and IR drop need the workload run to pass on the final
  netlist, so they could not run.
* crossings: no crossing was listed. Every crossing is now listed with its
  scheme, and the check passes (commit 0890fe7).
* structure: the top four bits of ``reg_wdata`` are read by nothing, since no
  register field lies above bit 27. They are listed as allowed unread inputs.
* record: no figures were recorded yet.

Not checked in this run: metal density, and anything that needs the bench.
