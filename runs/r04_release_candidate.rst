Whole sign-off of the first complete design
===========================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit a32af40:
synthesis to GDS in about 5 minutes, then the whole sign-off run (91
minutes, 87 of them in the extra DRC rules) and every own check, 104 minutes
in all at 8 threads.

The flow's figures on this layout: slow-corner setup slack +1.69 ns in
functional mode and +2.91 ns in shift, fast-corner hold +0.13 ns, global
route overflow 0 after repair, 0 router violations, 0 antenna violations.

Sign-off report::

    PASS  slack        84 of 84 items passed
    PASS  clocks       26 of 26 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 5207 s
    PASS  lvs          10 of 10 items passed
    FAIL  bench        16 of 17 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    SIGNOFF FAIL vdb (not signed off): 24 passed; failed: bench, coverage,
      mutants, gatesim

Main figures: setup slack 1.727 ns, hold slack 0.136 ns, 50,297 placed
cells, cell area 836,239 um2, utilization 54.0% with the tree and repair
cells, power 55.0 mW in the workload, static drop 0.47% (5.7 mV), clock skew
0.187 ns over all modes and corners, port skew 0.107 ns.

The four failures had one cause: the core reset run of this commit's bench
matched output lines to source lines by their own arrival time, which the
specification does not promise when a lowered ``OUT_DELAY`` makes lines
overdue. Coverage and mutants need every run to pass first, and gate
simulation runs the same bench. The bench was corrected to the specified
outcome (commit 26d954e). The checks that depend on the
bench were run again at commit 9a71d67 on the same layout, whose RTL, flow
and constraints are unchanged:

========== ===================== =====================
check      a32af40               9a71d67
========== ===================== =====================
bench      16 of 17              17 of 17
gatesim    22 of 24              24 of 24
coverage   error                 98.2% lines, 97.1% branches
mutants    error                 24 of 30, 18 of 20 (open)
power, ir  pass, 0.47%           pass, 0.47%
========== ===================== =====================

Own checks on the final netlist: the eight chains shift bit-exact (845 to 856
flops, 1.42% apart), memory BIST ends without fail and reports a stuck cell,
no output is unknown after reset, the shift-mode drop is 0.34% (37.0 mW), and
the clock trees are within 98 ps of skew at the slow corner. The shift IR
check failed once in this run because the grid's feed points in
``signoff/vdb.toml`` still held the coordinates of the previous outline,
0.1 to 0.4 um away; they were updated.

Not checked: metal density, and a whole run of the current commit.
