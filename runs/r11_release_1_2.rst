Release 1.2: metal-only ECO on the base layers, whole sign-off of commit 0c34a34
================================================================================

Release 1.2 is the layout of the metal-only ECO (findings R-3 and R-4 of
``doc/design_review.rst``) on the base layers of ``r10`` (R-5 and the spare
cells). In a clean clone of commit ``0c34a34`` with an empty ``build/``,
``make final`` and ``make metal-eco`` built the base and the ECO layouts at
8 threads, and ``make signoff`` then ran the whole sign-off of the ECO
layout (``signoff/vdb_eco.toml``), every own check on it and ``make
handoff`` with its checks. The base's final netlist and DEF are the same,
byte for byte, as those of ``r10``, and the ECO's netlist and DEF the same as
those from which ``runs/signoff.csv`` was recorded.

The ECO stage
-------------

``make metal-eco`` took 4 minutes 16 seconds after the base: the copy of
the RTL with the two patches of ``eco/`` and its synthesis (1.5 minutes),
the patch (``scripts/eco_patch.py``), its mapping onto the spare kinds, the
layout step, the finish (DEF, netlist, GDS, SPEF) and the proof of the ECO
netlist against the patched RTL (EQUIVALENT, exit 0). The layout step
itself, from the spare choice to the end of detailed routing, took 7 s::

    find: 42248 base gates, 34241 new gates, 22386 shared compare points, 147 changed
    find: 6 gates, 12 base inputs, 3 outputs taking 5 base loads; the patched base equals the new netlist at all 22386 shared compare points
    spares: 10 spare gates (1 a21oi, 1 a22oi, 2 inv, 2 nand2, 4 nor2), 5 loads moved; the mapped patch in the base equals the new netlist at every compare point
    metal_eco: 3 replaced cells cut off, 6 of their inputs tied
    metal_eco: 0 router violations, 0 antenna violations, 0 wiring faults
    metal_eco: 15 cells reconnected (10 spares, 5 loads), spares used 1 a21oi, 1 a22oi, 2 inv, 2 nand2, 4 nor2, 37 nets rerouted, 7 s

The 147 changed register inputs are 41 in ``fifo_read`` (R-3), 33 offset
flops in ``level_measure`` (R-4) and 73 in ``output_timing``, the pixel
output registers, which follow the flushed read stages. The spares came
from clusters c06, c10, c11 and c15.

========================= ======== ====== ======
spare kind                in all   used   unused
========================= ======== ====== ======
``sg13g2_inv_1``          96       2      94
``sg13g2_nand2_1``        48       2      46
``sg13g2_nor2_1``         48       4      44
``sg13g2_a21oi_1``        48       1      47
``sg13g2_o21ai_1``        48       0      48
``sg13g2_a22oi_1``        24       1      23
``sg13g2_xor2_1``         24       0      24
``sg13g2_xnor2_1``        24       0      24
``sg13g2_mux2_1``         24       0      24
``sg13g2_buf_2``          24       0      24
``sg13g2_buf_4``          24       0      24
``sg13g2_sdfrbpq_1``      48       0      48
spare cells               480      10     470
``sg13g2_tielo``          120      -      120
========================= ======== ====== ======

The R-4 patch reads net ``_00666_`` of the format detector, and the new
wire to its spare NOR2 in cluster c06 adds 0.05 pF there. Its driver sits
on the worst setup path (``u_format_detector.line_kind[0]`` to
``u_fifo_write.window_hlast[12]``), whose slack at the slow corner falls
from +1.430 ns in the base to +0.897 ns. A spare buffer at the tap would
take most of it back. It was not used, since the slack meets the limit.

Sign-off report of the whole run
--------------------------------

``make signoff`` started the whole run at 14:00 and it ended after 72
minutes, with the DRC check and the kit's extra rules on one core taking
all of it while the other checks ran beside it::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  crossings    12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  corners      18 of 18 items passed
    PASS  slack        84 of 84 items passed
    PASS  frozen       11 of 11 items passed
    PASS  macros       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       26 of 26 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          40 of 40 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed
    SIGNOFF PASS vdb-eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check compares the ECO layout with the DEF of the routed base
(``build/vdb/final/vdb_final.def``) and finds 0 changes in each of its 11
items: base layers, placement, pins, pin order, ports, outline, clock tree
and the TopVia1, TopMetal1, TopVia2 and TopMetal2 shapes. The comparison
with the patched RTL proves 5,970 of 6,684 register next states and every
output, clock, reset and macro input, and runs the other 714 compare
points, in the interpolators and the channel correction, over 64 random runs
of 20,000 cycles without a difference. The equivalence of the ECO netlist
with the synthesis of the patched RTL is complete. The mutant check of the
patched RTL catches 29 of 30 in the general draw (28 by the locked bench
alone) and 18 of 20 in control logic, with the survivors of the base
(``doc/verification.rst``) and no new one.

Release run
-----------

``signoff run signoff/vdb_eco.toml --release`` on the same build, with an
output folder of its own, ran beside the own checks and took 25 minutes.
At a release of over 10,000 cells the command leaves out the kit's extra
DRC rules, which the whole run above had passed::

    PASS  frozen       11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed
    SIGNOFF PASS vdb-eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

Every own check of the same ``make signoff`` passed on the ECO layout
(exit 0 at 15:49, 1 hour 50 minutes after its start): floorplan and scan
targets (51.98% at the start of placement, 52.21% with the spares, die at
the frozen outline), chain balance (838 to 862 flops, 2.86%), four-state
reset on RTL and netlist, all five review cases on the ECO netlist, shift
IR drop 0.31% (3.75 mV at 34.15 mW, typical corner), the clock trees at both
corners (88 ps core and 94 ps pixel at the slow corner, group B in shift
201 ps against the 300 ps bound), and the hand-off views of the ECO layout
with their checks: LEF against GDS, the models against the flat layout
within 23.5 ps at each corner (422 port checks, tolerance 50 ps), the
stand-alone constraints of every mode at the slow and fast corners against
the project's (434 and 13,927 items, within 0.004 ps), scan shift of all
eight chains from the handed-off description, and memory BIST by the
written procedure with ``mbist_done`` on pixel clock 10,252. The vectorless
functional IR estimate, printed and not judged, reads 1.90% at 1.25 times an
unrealistic 179 mW of random activity on every net.

The base layout's own checks ran with ``make checks-base`` at the same
commit (``runs/r10_release_1_2_base.rst``). In this checkout ``make final``
and ``make metal-eco`` built both layouts first, so that the whole run
started only once the base's second whole run had ended, and ``make
signoff`` then found them built.

Not checked: metal density (the block has no metal fill, left to the
chip). The ECO's own check that no cell moves was seen to fail on a spare
moved by one site (``ECO_FAULT=move``), and its patch check on a load left
on its base net (``ECO_FAULT=load``).

The review findings
-------------------

Each finding has its case in the review bench (``tb/vdb_review_tb.sv``,
``doc/verification.rst``), which ran on the release 1.1 RTL before the
fixes and on the release RTL and netlists after them.

======= =================== ============ ============== ==============
finding case                1.1 RTL      base RTL and   ECO RTL and
                                         netlist        netlist
======= =================== ============ ============== ==============
R-3     ``clock_stop``      fail         fail           pass
R-4     ``rgbhv_offset``    fail         fail           pass
R-5     ``latency_slot1``   fail         pass           pass
R-5     ``latency_hstart0`` pass         pass           pass
======= =================== ============ ============== ==============

The failures on the release 1.1 RTL read::

    BENCH ERROR 899636.5 ns: pix_de still high after rising edge 4 of the restart, ...
    BENCH ERROR 606955.3 ns: OFFSET1 on the RGBHV source after YPbPr is 0x7, expected 0x0
    LATENCY with pixel 192 in s1 of the marked pair ... is 0x0, expected 0x8000000c

Figures against release 1.1
---------------------------

=============================== ================= ================= =================
figure                          r09, 1.1          r10, 1.2 base     r11, 1.2 ECO
=============================== ================= ================= =================
verdict                         SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
setup slack, slow corner        +1.838 ns         +1.430 ns         +0.897 ns
setup slack, fast corner        -                 +3.501 ns         +3.501 ns
hold slack, fast corner         +0.077 ns         +0.121 ns         +0.119 ns
hold slack, slow corner         -                 +0.378 ns         +0.378 ns
shift and capture setup, slow   +3.488 ns         +2.267 ns         +2.260 ns
synthesized cells (no macros)   40,911            40,882            40,930 (patched)
placed cells                    47,739            48,998            48,998
spare cells used / unused       -                 0 / 480           10 / 470
cell area                       807,963 um2       823,172 um2       823,172 um2
wire length                     2.580 m           2.604 m           2.609 m
power (workload, active video)  54.8 mW           55.24 mW          55.24 mW
IR drop (workload)              0.47%             0.47%             0.47%
IR drop in shift (own check)    0.31%, 34.1 mW    0.31%, 34.16 mW   0.31%, 34.15 mW
chains (own check)              832 to 856        838 to 862        838 to 862
port skew (sign-off)            0.191 ns          0.265 ns          0.265 ns
mutants, general / control      27 / 18 of 30/20  29 / 18 of 30/20  29 / 18 of 30/20
coverage, lines / branches      98.2 / 97.1%      98.2 / 97.1%      98.2 / 97.1%
=============================== ================= ================= =================

The synthesized count of the ECO column is that of the patched RTL, the
reference of the proof; the ECO layout holds the base's cells. Its wire
grows by 4.6 mm, the 37 rerouted nets.
