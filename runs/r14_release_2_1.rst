Release 2.1: a fixed LEF cover, spare flops for the ECO stage, whole sign-off of commit 90aef4a
===============================================================================================

Release 2.1 keeps the base layers of release 2.0. Its RTL, constraints and
layout scripts are those of 2.0, so ``make final`` builds the same layout
(the final netlist and DEF of a build of ``78a5f67`` and of the release
commit have the same SHA-256). What changed is the hand-off LEF, the
metal-only ECO stage, which can now take new registers on spare flops, one
more review case, and ``make signoff``, which now also runs the ECO stage on
a test patch and every check's bad input. In a clean clone of commit
``90aef4a`` with an empty ``build/``, ``make signoff`` built the layout at 8
threads and ran the whole sign-off, every own and hand-off check, the ECO
stage with no patch and with its test patch, and every bad input. Then
``signoff run signoff/vdb.toml --release`` ran on the same build.

The layout is the same: the final netlist and DEF of the release build have
the same SHA-256 as those of a build of ``78a5f67`` (the last commit of
release 2.0), and the whole run measured every figure of release 2.0 again
(setup +1.950 ns, hold +0.124 ns, 55.28 mW).

The LEF cover
-------------

Up to release 2.0 the LEF obstructions on Metal2 to Metal5 followed the
routed wires, so every spin moved them and ``make compare-release`` failed
on them. ``flow/handoff_lef.py`` now covers Metal1 to Metal5 over the whole
outline and leaves open only each signal pin with its strip to the die
edge, widened by 0.21 um on its three inner sides (the spacing of the
technology LEF's table for a wire of default width that runs 0.93 um beside
a wide shape). TopMetal1 and TopMetal2 stay as the grid gives them. The LEF
shrank from 842,903 to 94,546 bytes:

========= ================== ==================
layer     rectangles in 2.0  rectangles in 2.1
========= ================== ==================
Metal1    21                 1
Metal2    4,550              63
Metal3    4,819              144
Metal4    4,326              39
Metal5    3,315              1
TopMetal1 76                 74
TopMetal2 47                 47
========= ================== ==================

The LEF check (``scripts/check_lef_gds.py``) now tests that every shape of
Metal1 to Metal5 in the GDS and the routed DEF lies under the cover or a pin
of its layer, that nothing is open beyond the pins' openings, and that every
signal pin can be reached from its edge on its own layer. The block's own
wire leaves each pin through the 0.21 um gap, so a shape inside a pin's
opening passes only if it touches that pin. ``LEF_VIEW_FAULT=uncover``
(Metal3 opened over a 30.4 um wire) and ``LEF_VIEW_FAULT=cover-pin``
(``adc_hsync`` covered) each fail it, and so do the six older faults. On the
LEF of release 2.0 the new check fails (openings on Metal1 to Metal5, 0 of
239 pins reachable).

Between spins. The same commit built with ``SPARE_CLUSTERS=0`` (another
placement and routing, in a second build folder of a clone of ``78a5f67``,
whose layout scripts are those of the release) gave a LEF whose
obstruction section is byte for byte that of the release layout. ``make
compare-release`` of the two hand-off folders passed: outline, pins and
obstructions equal, antenna figures different on 230 of 241 pins, and
2,103 model, 24 constraint and 62 scan description differences reported
without failing. The 2.0 writer on the same two layouts differed on Metal2
to Metal5 by 285,160, 269,462, 459,877 and 436,260 um2.

Against release 2.0. ``make compare-release`` of the 2.1 views against the
2.0 LEF fails on the obstructions of Metal1 to Metal5 only, as it must once:
pins, outline, TopMetal1, TopMetal2 and the antenna figures are equal, and
the models, constraints, scan description and test procedure are the same
files, since only the LEF changed. ``COMPARE_FAULT=pin`` fails as before.
``doc/integration.rst`` (Changes from release 2.0) says what a chip that
took 2.0 sees.

Spare flops in the metal-only ECO stage
---------------------------------------

``scripts/eco_patch.py find`` now gives every register that only the
patched netlist has a free spare flop of its clock: the spare's ``CLK`` must
carry, in functional mode, the clock of the new register, and the free flop
nearest to the base cells the register reads and feeds is taken. The spare
keeps its ``CLK``, ``SCE``, ``SCD`` and its ``Q`` net, so it stays in its
chain, and the patch drives its ``D``, moves the register's loads onto its
``Q`` and moves ``RESET_B`` only where the register's reset differs from
the domain reset that the spares stage gave it. A register behind a clock
gate, on a falling edge or with a clock that no free spare has stops the
stage with a plain message, and so does a clock with fewer free flops than
new registers. The patch search now draws 65,536 random patterns instead of
4,096: with the smaller draw it matched a read mux net of the base that
differs only at register address ``0x1E``, and the equivalence checker
refuted that ECO netlist at ``reg_rdata[19]``.

``make eco-spare-test`` runs the stage in ``build/eco_spare_test`` on
``tests/cases/eco_spare_flops.patch``, which adds a sticky copy-protection
bit in the core domain (``STATUS[19]``, cleared by writing 1) and a kept
BIST fail bit in the pixel domain (``STATUS[18]``). Run at commit
``7b96991`` on a copy of the 2.0 base:

======================================== ==========================================================
step                                     result
======================================== ==========================================================
flop mapping                             ``cp_sticky`` on ``spare_c15_sdfrbpq_1`` (core, chain 3,
                                         437 um away), ``bist_failed`` on ``spare_c11_sdfrbpq_1``
                                         (pixel, chain 7, 225 um)
patch                                    19 gates on 26 spare gates, 5 loads moved, 7 base cells
                                         cut off
layout step                              90 nets routed again, 0 router violations, 0 antenna
                                         faults, no cell moved, 6 s
proof against the patched RTL            EQUIVALENT (exit 0), 77 s at 4 threads
scan shift, eight chains, ECO netlist    pass, with the base's chain description, 5 s
``signoff run signoff/vdb_eco.toml``     slack 84 of 84, LVS 10 of 10, DRC 3 of 3 (SIGNOFF
``-D build=build/eco_spare_test``        PARTIAL, nothing failed), setup +1.948 ns, hold +0.124 ns,
``--only slack,lvs,drc -j 4``            362 s, 1,784 s and 3,889 s
whole stage from an empty folder         4 min 33 s (synthesis 70 s, search 34 s, layout 50 s,
                                         finish 39 s, proof 77 s)
======================================== ==========================================================

``ECO_TEST_FAULT=flops`` takes ``tests/cases/eco_spare_flops_short.patch``,
a 7-bit count of failed BIST runs, and the stage stops before any layout
step::

    find: 7 new registers on clk_pix, but the base has only 6 free spare flops on that clock (spare_c08_sdfrbpq_0, ...), so the change can't be made in the metal alone

Trials that were not committed stopped as expected on a register behind a
clock gate and on one clocked on the falling edge, and a register without a
reset was proved equal with its ``RESET_B`` held by a spare inverter. A new
register with a reset of its own was not tried. The released layout carries
no patch: ``eco/`` holds none, and ``make check-eco-unchanged`` still finds
the stage's netlist and DEF equal to the base. In the release's ``make signoff`` (``make check-eco-spare-test``) the stage
on the test patch ran from an empty folder, its proof ended ``EQUIVALENT
(exit 0)``, and the scan shift of its netlist passed all eight chains.

R-8 with one pixel clock between the stops
------------------------------------------

The review case ``clock_stop_one`` stops the pixel clock twice for 250 core
cycles with exactly one rising edge between the stops, first after an even
and then after an odd count of edges, 20 pixel clocks before the next
descriptor arrives, so that one is in flight. It checks ``STATUS[13]`` and
``STATUS[10]``, ``OUT_LINES``, the line starts at the pins and which lines
come out after the restart. At one parity the core does not see the single
edge, since the heartbeat changes every second pixel clock, and it sees one
long stop.

========================================== ========= ========
run                                        result    time
========================================== ========= ========
release 2.0 ``rtl/``                       pass      4 s
release 2.0 final netlist (build of        pass      111 s
``78a5f67``, same layout as ``0d1c40d``)
``rtl/`` with a one-clock epoch match      fail      3 s
(the RTL of release 1.3's second part)
========================================== ========= ========

The bad input fails at the odd count only::

    BENCH ERROR 1089276.0 ns: one edge after an odd edge count: output line 0 after the stops carries source line 68 (edge at 1007756 ns, start -0.0080 samples from it), not a line written after them
    BENCH ERROR 1090579.9 ns: one edge after an odd edge count: line starts at the pins from the first stop to the second line after the restart is 0x3, expected 0x2

``clock_stop_close`` passes on that copy, so only the new case covers the
second part of the R-8 fix. Release 2.0 has no fault here, and there is no
R-9. Seeds 1 to 3 at core periods of 8.6 to 8.8 ns, and stop distances of 3
to 36 pixel clocks in a copy of the bench, passed too; the committed case
runs one distance per parity.

Whole run
---------

In a clean clone of ``90aef4a`` with an empty ``build/``, ``make signoff
SIGNOFF_ARGS=--record`` built the layout in 6 minutes at 8 threads
(07:15 to 07:20) and ran the whole sign-off, which took 75 minutes (to
08:35), the DRC check with the kit's extra rules most of it::

    PASS  slack        84 of 84 items passed, 516 s
    PASS  lvs          10 of 10 items passed, 904 s
    PASS  ir           2 of 2 items passed, 1438 s
    PASS  mutants      2 of 2 items passed, 1724 s
    PASS  drc          3 of 3 items passed, 4483 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the run writes its figures into ``runs/signoff.csv`` in
place of comparing them, so the file now holds the release's own figures
(in place of those of the 2.0 candidate ``3ee2e8a``). The mutant check
caught 29 of 30 in the general draw and 20 of 20 in the control draw, with
the ``line_lock`` ``MEASURE`` survivor of every release, and coverage was
98.2% of lines and 97.1% of branches, as in release 2.0.

=================================== ==================== ====================
figure                              release 2.1          release 2.0 (r13)
=================================== ==================== ====================
setup slack, slow, functional       +1.950 ns            +1.950 ns
hold slack, fast                    +0.124 ns            +0.124 ns
setup slack, shift                  +3.746 ns            +3.746 ns
port skew                           0.126 ns             0.126 ns
placed cells                        49,618               49,618
cell area                           827,011 um2          827,011 um2
workload power                      55.28 mW             55.28 mW
IR drop, workload                   0.47% (5.63 mV)      0.47% (5.63 mV)
DRC, LVS, antennas                  0, pass, 0           0, pass, 0
=================================== ==================== ====================

Own checks and hand-off
-----------------------

``make checks-base`` followed in the same ``make signoff`` (08:35 to about
09:07), then ``make check-eco-unchanged`` and ``make check-eco-spare-test``,
and every one passed:

=========================================== ===================================================
check                                       release 2.1
=========================================== ===================================================
starting utilization                        51.97% at the start of placement
chain balance                               839, 839, 838, 838, 839, 838, 838 and 863 flops,
                                            2.98% apart
scan shift, eight chains                    pass
memory BIST                                 ``mbist_done`` on pixel clock 10,252, no fail, at
                                            every phase
four-state reset, RTL and netlist           pass
review bench, final netlist                 nine cases pass, ``clock_stop_one`` in 105 s
IR drop in shift, random data               0.33% (4.00 mV VDD, 3.96 mV VSS)
clock skew at the flops                     109 ps core, 84 ps pixel, 154 ps group B in shift
LEF check                                   0 failures
timing models against the flat layout       14.8 ps at most (func and mbist slow), reset pins
                                            within 11.3 ps, 0 missing arcs
scan capture                                72 patterns, 478,560 + 7,992 bits, 6,144 masked,
                                            0 wrong
stuck-at coverage of capture                87.1% of 1,000 sampled faults (84.9% to 89.0%)
ECO stage, no patch                         netlist and DEF equal to the base
ECO stage, test patch                       proof EQUIVALENT, scan shift pass
=========================================== ===================================================

The vectorless functional IR estimate, printed but not judged, read 2.02%
on VDD and 1.99% on VSS at 1.25 times an every-flop-toggles power of
182.59 mW, as on release 2.0.

``make compare-release`` on the release build: against the views of
release 2.0 (2.0's LEF writer on the same layout) it failed on the
obstructions of Metal1 to Metal5 alone (5 LEF differences, 0 antenna, model,
constraint or scan differences; the test procedure differs by the rewritten
paragraph on the test pins). Against the build without spares it passed
with the antenna figures of 230 pins different.

Bad inputs
----------

``make check-bad-inputs`` ran last in the same ``make signoff`` and ended::

    check-bad-inputs: 33 of 33 switches failed as expected, 0 did not, in 790 s with 2 at a time

These were the first runs on a release build of ``SDC_FAULT``,
``CAPTURE_FAULT``, ``COVERAGE_FAULT`` and ``TIMING_VIEW_FAULT`` since
release 1.3, and the first of ``LEF_VIEW_FAULT=uncover``, ``cover-pin`` and
``ECO_TEST_FAULT=flops``. The switches and what each spoils are listed in
``doc/verification.rst`` (Bad inputs). ``make signoff`` exited 0 after 134
minutes.

Release run
-----------

``signoff run signoff/vdb.toml --release`` on the same build, with an
output folder of its own, started once the whole run and the hand-off had
ended (09:09) and took 21 minutes. At a release of over 10,000 cells the
command leaves out the kit's extra DRC rules, which the whole run passed::

    PASS  slack        84 of 84 items passed, 428 s
    PASS  drc          3 of 3 items passed, 937 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          10 of 10 items passed, 1226 s
    SIGNOFF PASS vdb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the figures with the renewed
``runs/signoff.csv`` and passed.

CI
--

``.ci/run`` on a clean clone of ``3b4a4ed`` (before the spare flop and
bad-input merges) with an empty ``HOME`` passed in 10 minutes, and on a clean
clone of the release commit ``90aef4a`` in 8 minutes.

Left open
---------

* The review bench repeats the checks after the restart in
  ``clock_stop_close`` and ``clock_stop_one``, about 37 lines.
* ``scripts/eco_patch.py`` stops with a bare ``StopIteration`` where
  ``ECO_FAULT=load`` meets an empty patch, not with a plain message.
* The ECO stage does not turn the enable of a gated register into a data
  mux, and a new register with a reset of its own was not tried.
* The pin spacing of the LEF cover comes from the technology rules alone;
  no chip router was run against the abstract.
* The fold proof's bad input is left out of ``make check-bad-inputs`` (28
  minutes, undecided).

