Release 1.1: whole sign-off of commit 9363dfe
=============================================

``make signoff`` in a clean clone of commit ``9363dfe`` with an empty
``build/``: synthesis to GDS in 7 minutes, the whole sign-off run in 78
minutes (the DRC check with the kit's extra rules, on one core, took all of
it, and the other checks ran beside it), then every own check and ``make
handoff``, at 8 threads.
The final netlist is the same, byte for byte, as that of the working build
from which ``runs/signoff.csv`` was recorded. ``signoff run signoff/vdb.toml
--release`` followed on the same build.

Sign-off report of the whole run::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  crossings    12 of 12 items passed
    PASS  macros       7 of 7 items passed
    PASS  slack        84 of 84 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       26 of 26 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS vdb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines of parasitics, electrical, corners, exceptions, constrained and sdc
(all PASS) are left out above. The comparison with the RTL rests on 716 of
22,369 compare points that it settles by random runs, and says so in a note.

``signoff run signoff/vdb.toml --release`` on the same build took 24
minutes and gave the same items. At a release of over 10,000 cells the
command leaves out the kit's extra DRC rules, which the whole run above had
passed::

    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed
    SIGNOFF PASS vdb: 30 passed; not applicable: frozen, rebuilt, levels, faults

How the figures moved from release 1.0 (r07, commit ``5f7edf6``):

=============================== ================= =================
figure                          r07, 5f7edf6      r09, 9363dfe
=============================== ================= =================
verdict                         SIGNOFF PASS      SIGNOFF PASS
setup slack, slow corner        +1.955 ns         +1.838 ns
hold slack, fast corner         +0.074 ns         +0.077 ns
scan clock setup slack, slow    +3.137 ns         +3.488 ns
synthesized cells (no macros)   42,198            40,911
flops                           6,767             6,683
placed cells                    50,136            47,739
tie cells                       1,250             206
hold cells                      880               925
cell area                       838,454 um2       807,963 um2
die area                        3.692 mm2         3.651 mm2
wire length                     2.657 m           2.580 m
power (workload, active video)  55.5 mW           54.8 mW
IR drop (workload)              0.48%             0.47%
IR drop in shift (own check)    0.33%, 37.1 mW    0.31%, 34.1 mW
port skew (sign-off)            0.204 ns          0.191 ns
mutants, general / control      28 / 18 of 30/20  27 / 18 of 30/20
coverage, lines / branches      98.2 / 97.1%      98.2 / 97.1%
=============================== ================= =================

The changes in between are those of ``runs/r08_area_recovery.rst``: the
channel correction with the whole gain multiply in its second stage,
synthesis at high effort, tie cells shared by nearby SRAM pins, the outline
sized again at 52% (core 2,650.08 x 1,311.66 um, 51.99% at the start of
placement) and the delay cell on the core B root's scan leg. Power fell by
1.3% and cell area by 3.6%. Setup slack is 0.117 ns lower, with the worst
path still in the line lock. The hold cells rose by 45 on the shorter core,
where the SRAM inputs' transport registers sit closer to their pins.

The mutant draw of the new RTL holds one survivor that is not equivalent at
the ports, bit 2 of the channel 0 gain copy stuck at 0, which the locked
bench cannot catch. It is listed in ``tb/pending`` and
``doc/verification.rst``.

Own checks of the same ``make signoff``, on the final netlist, all passed
(exit 0 at 08:41, 2 hours after the start): floorplan and scan targets
(51.99% at the start of placement, die at the frozen outline), chain
balance (832 to 856 flops, 2.88%), four-state reset on RTL and netlist,
shift IR drop 0.31% (3.72 mV at 34.1 mW, typical corner), clock trees at
both corners (139 ps core and 80 ps pixel at the slow corner, group B in
shift 154 ps against the 300 ps bound), and ``make handoff`` with its
checks: LEF against GDS, the models against the flat layout within 15.2 ps
at each corner (422 port checks, tolerance 50 ps), the stand-alone
constraints of every mode at the slow and fast corners against the
project's (434 and 13,831 items, within 0.004 ps), scan shift of all eight
chains from the handed-off description, and memory BIST by the written
procedure with ``mbist_done`` on pixel clock 10,252. The vectorless
functional IR estimate of the own check, which is printed and not judged,
reads 1.85% at 1.25 times an unrealistic 180 mW of random activity on every
net.

Not checked: metal density (the block has no metal fill, left to the chip).
