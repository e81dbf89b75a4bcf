Release 1.2 base layers: whole sign-off of the base layout
==========================================================

The base layers of release 1.2 hold the latency probe fix (R-5 of the
design review, commit ``f90f637``) and the spare cells (commit
``dbd9712``). ``make final`` at 8 threads built the layout in 9 minutes, and
``make signoff`` ran the whole sign-off on it at commit ``cab93d0``.

First run: the record
---------------------

Every check passed but ``record``, whose figures were still those of
release 1.1::

    PASS  drc          3 of 3 items passed, 4861 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 1.4301, recorded as 1.8383 (within 0.174)
    SIGNOFF FAIL vdb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The worst setup path is no longer in the line lock but runs from the format
detector's match count to the write side's window end
(``u_format_detector.match_count[0]`` to ``u_fifo_write.window_hlast[12]``).
At the clock tree stage the flow read +0.760 ns where release 1.1 read
+1.702 ns, on the sync separator's threshold logic, with a 0.24 ns
shorter clock arrival at the capturing flop. The spares stand in the
places that the first global placement gave the densest logic, so the
second placement packs that logic around 24 fixed blocks of 22.56 by
15.12 um. The repair before detailed routing then sized 1,179 cells and
added 654 buffers for slack (release 1.1 added 247 cells in the same
step), which accounts for most of the growth in cell area beside the spares
themselves. The figures were recorded anew from the same build with
``signoff run signoff/vdb.toml --only
bench,size,timing,placement,routing,power,ir,goals --record`` (commit
``adbfe39``).

Second run
----------

``make signoff-base`` at commit ``adbfe39`` rebuilt the layout (the final
netlist and DEF are the same, byte for byte, as those of the first run) and
ran the whole sign-off again, in 81 minutes, with the review bench's
``manual_gain`` case now in the extra bench::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  crossings    12 of 12 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        84 of 84 items passed
    PASS  corners      18 of 18 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       26 of 26 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          40 of 40 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS vdb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures against release 1.1
---------------------------

=============================== ================= =================
figure                          r09, 9363dfe      r10, base
=============================== ================= =================
verdict                         SIGNOFF PASS      SIGNOFF PASS
setup slack, slow corner        +1.838 ns         +1.430 ns
setup slack, fast corner        -                 +3.501 ns
hold slack, fast corner         +0.077 ns         +0.121 ns
hold slack, slow corner         -                 +0.378 ns
shift and capture setup, slow   +3.488 ns         +2.267 ns
synthesized cells (no macros)   40,911            40,882
flops                           6,683             6,683 and 48 spare
placed cells                    47,739            48,998
spare cells and spare ties      -                 480 and 120
cell area                       807,963 um2       823,172 um2
wire length                     2.580 m           2.604 m
power (workload, active video)  54.8 mW           55.24 mW
IR drop (workload)              0.47%             0.47%
port skew (sign-off)            0.191 ns          0.265 ns
mutants, general / control      27 / 18 of 30/20  29 / 18 of 30/20
coverage, lines / branches      98.2 / 97.1%      98.2 / 97.1%
=============================== ================= =================

The cells by kind of the final layout (``scripts/cell_kinds.py``)::

    logic from synthesis           39419
    fanout and slew buffers         6500
    clock tree                      1118
    hold                             904
    spare cells                      480
    port buffers                     230
    tie cells                        206
    spare tie cells                  120
    antenna diodes                    13
    SRAM macros                       12
    scan output gates                  8
    placed cells, fill aside       48998

The R-5 fix adds no flop. The synthesized count is 29 cells lower, and the
48 spare flops take the chains to 839, 839, 838 and 838 flops in group A,
839, 838 and 838 in group B and 862 in the pixel chain (2.86%).

The mutant draw of the base RTL has no new survivor. ``phase_accumulator``
``valid`` is no longer drawn, because the R-5 fix changed that file, and the
four survivors are those of release 1.1 (``doc/verification.rst``). The
review bench's latency cases and ``manual_gain`` run on the base RTL and
its final netlist and pass, and its clock stop and RGBHV offset cases fail
there, as they must without the ECO patches.

In the second run the mutant check catches 29 of 30 in the general draw,
since ``manual_gain`` catches bit 2 of the channel 0 gain copy stuck at 0.
The locked bench alone catches 28, against the bar of 26. The own checks
of ``make signoff-base`` did not run after that run, because its make was
stopped while the sign-off command went on. They ran on the same
layout with ``make checks-base`` at commit ``0c34a34`` and all passed:
floorplan and scan targets (51.98% at the start of placement, 52.21% with
the spares), chain balance (838 to 862 flops, 2.86%), four-state reset on
RTL and netlist, the review bench's ``latency_slot1``, ``latency_hstart0``
and ``manual_gain`` on the final netlist, shift IR drop (0.31% at the
typical corner), the clock trees at both corners and ``make handoff`` with
its checks (models against the flat layout within 23.5 ps, every port check
inside the 50 ps tolerance, scan shift of all eight chains and memory BIST
from the handed-off description and procedure).
