Release 1.0: whole sign-off of commit 5f7edf6
=============================================

``make signoff`` in a clean clone of commit ``5f7edf6`` with an empty
``build/``: synthesis to GDS in 6 minutes, the whole sign-off run in 101
minutes (84 of them in the extra DRC rules, on one core), then every own
check and ``make handoff``, at 8 threads. The final netlist is the same, byte
for byte, as that of the working build from which ``runs/signoff.csv`` was
recorded. ``signoff run signoff/vdb.toml --release`` followed on the same
build.

Sign-off report of the whole run::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       26 of 26 items passed
    PASS  routing      6 of 6 items passed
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
(all PASS) are left out above.

``signoff run signoff/vdb.toml --release`` on the same build took 28
minutes and gave the same items. At a release of over 10,000 cells the
command leaves out the kit's extra DRC rules, which the whole run above had
passed::

    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       20 of 20 items passed
    SIGNOFF PASS vdb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Views built by ``make handoff`` in the same run, in ``build/vdb/handoff``:
``vdb_top.gds``, ``vdb_top.lef``, ``vdb_top_{slow,typ,fast}.lib``,
``vdb_top.v``, ``vdb_top_pg.v``, ``vdb_top_{slow,typ,fast}.spef``,
``sdc/vdb_{func,mbist,shift,capture}.sdc``, and in ``test/`` the scan
netlist, the chain description and the test procedure.

What changed since r04 (commit ``a32af40``), and how the figures moved:

=============================== ================= =================
figure                          r04, a32af40      r07, 5f7edf6
=============================== ================= =================
verdict                         SIGNOFF FAIL      SIGNOFF PASS
setup slack, slow corner        +1.727 ns         +1.955 ns
hold slack, fast corner         +0.136 ns         +0.074 ns
synthesized cells               42,159            42,198
placed cells                    50,297            50,136
hold cells                      1,178             880
cell area                       836,239 um2       838,454 um2
wire length                     2.649 m           2.657 m
power (workload)                55.0 mW, whole    55.5 mW, active
                                run               video only
IR drop (workload)              0.47%             0.48%
IR drop in shift (own check)    0.34%, 37.0 mW    0.33%, 37.1 mW
clock skew at the flops, slow   98 / 74 ps        121 / 116 ps
(core / pixel, own check)
port skew (sign-off)            0.107 ns          0.204 ns
mutants, general / control      24 / 18 of 30/20  28 / 18 of 30/20
coverage, lines / branches      98.2 / 97.1%      98.2 / 97.1%
=============================== ================= =================

The changes in between were the frozen outline, the hold margin kept at the
SRAM inputs alone (r05), the bench cases and the output timing fix that they
found (r06), and power taken over the active video of the workload
(``workload_active_start_ns`` to ``workload_active_end_ns``). Windowing the
power moved it by under 1%, because bring-up and lock already ran the
1080p60 source at full swing. The hold slack fell with the smaller margin and
still leaves 74 ps. The larger skew comes from the rebuilt tree after the
RTL fix and stays inside the 300 ps bound of the own check.

Own checks on the final netlist, all passed: floorplan and scan targets
(51.95% at the start of placement, die at the frozen outline), chain balance
(844 to 856 flops, 1.42%), four-state reset on RTL and netlist, shift IR
drop 0.33% (3.93 mV at 37.1 mW, typical corner), clock trees at both
corners, and ``make handoff`` with its checks (LEF against GDS, the models
against the flat layout within 12.8 ps at each corner, the stand-alone
constraints against the project's, scan shift of all eight chains from the
handed-off description, and memory BIST by the written procedure with
``mbist_done`` on pixel clock 10,252).

Not checked: metal density (the block has no metal fill, left to the chip),
and the vectorless functional IR estimate of the own check, which is printed
and not judged (1.98% at 1.25 times an unrealistic 194 mW of random
activity on every net).
