Release 2.0: every layer built again, whole sign-off of commit 0d1c40d
======================================================================

Release 2.0 spins every layer of the block on the outline, macro places and
pins of release 1.3. Its RTL carries the R-3 and R-4 fixes, which releases
1.2 and 1.3 made as a metal-only ECO, and the R-8 fix. The layout's own
constraints now time the reset release and ``scan_en`` in capture, and the
repair after the clock tree works up to a margin. In a clean clone of
commit ``0d1c40d`` with an empty ``build/``, the steps of ``make signoff``
built the layout at 8 threads, ran its whole sign-off
(``signoff/vdb.toml``), every own check and ``make handoff`` with its checks,
and the metal-only ECO stage with no patch. Then ``signoff run
signoff/vdb.toml --release`` ran on the same build.

The fold of R-3 and R-4
-----------------------

Commit ``d289bea`` writes the two patches of ``eco/`` into
``rtl/fifo_read.v`` and ``rtl/level_measure.v``, and nothing else in
``rtl/`` changed before the proof. ``make equivalence-fold
FOLD_REFERENCE=FOLDER`` (at 4 threads, in an export of that commit) proved
the synthesis of the folded ``rtl/`` against the patched RTL copy of the
release 1.3 build, and that copy's own synthesis against the folded
``rtl/``::

    netlist   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    reference Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

Both took 47 s together, and both reported ``No difference was found``.
Against the RTL of release 1.3 without the patches the first direction
ended ``INCONCLUSIVE (exit 2)`` when its budget ran out after 27 minutes,
which fails the target, and the second was stopped by hand.

R-8 and its review case
-----------------------

The review case ``clock_stop_close`` runs 1080p60 at the 82.5 MHz limit of
the pixel clock with three lines queued, and stops the clock twice for 250
core cycles with two pixel clock edges between the stops, once after an
even and once after an odd count of edges. It checks the number of lines
out at the pins and in ``OUT_LINES`` (2 of 5 announced, the three queued
ones dropped), which lines come out, and ``STATUS[13]``. On the patched RTL
of release 1.3 it fails after the even edge count, on the report alone::

    BENCH ERROR 489633.7 ns: stops after an even edge count: STATUS descriptor dropped after the stops, with 3 queued lines dropped is 0x0, expected 0x1
    BENCH SUMMARY 47 output lines, 1 errors

On the unpatched RTL of release 1.3 and on that of release 1.1 the three
queued lines come out after the stops (5 lines in place of 2). On the RTL
of release 2.0 (``6edfc69``) all six cases of that time passed, this one in
3 s. The fix takes status words whenever the pixel side is out of reset and
takes a descriptor's epoch as current only when it agrees in two pixel
clocks in a row (``doc/design_review.rst``, R-8).

The mutant check of the 2.0 RTL left the two control-logic survivors of
every earlier release. Two new review cases catch them: ``status_reset``
(the status receiver's settle count never reset) and ``lock_step``
(``result_valid`` inverted in ``format_detector``), which a trial mutant run
with both in the extra bench confirmed (20 of 20 in the control draw, 29 of
30 in the general one, whose survivor is equivalent at the ports).

The first release candidate and its pins
----------------------------------------

The first candidate, commit ``3ee2e8a``, passed its whole sign-off in a
clean clone (SIGNOFF PASS, 30 passed, 75 minutes) and ``signoff run
--release`` (SIGNOFF PASS, 22 minutes). Its hand-off views were then
compared with those of release 1.3 (``make compare-release
RELEASE_VIEWS=...``), and the comparison failed::

    FAIL compare-views: 238 LEF differences beyond the antenna figures, 238 pins with other antenna figures, ...
        pin adc_hsync: shapes differ, such as Metal3 0 580.76 0.72 580.96 um in the new only

The floorplan placed the pins with the pin placer inside the regions that
the plan gives each side, and the placer's order follows the netlist, so the
new synthesis put 238 of the 239 signal pins elsewhere on their edges. The
outline and the macros were where they had been, but a chip could not have
taken the new abstract unchanged. The floorplan now places every signal pin
at its release 1.3 position from ``flow/pin_positions.tcl``, which
``scripts/pin_positions.py`` writes from that layout's DEF, and stops on a
port without a position or a pin off its side (both seen to fail on a
changed copy of the file). Commit ``0d1c40d`` is the release.

Setup slack and the spares
--------------------------

Release 1.1 had +1.838 ns of setup slack, and the base layers of release
1.2 +1.430 ns. Built without the spare cells (``SPARE_CLUSTERS=0``), the RTL
of release 1.3 read +1.522 ns at sign-off, so the spares cost only 0.09 ns
there, and the rest of the fall came with the RTL of release 1.2 and the
placement that it gave. The spares' clusters stand at the centroids of 24
regions of equal logic. A trial that put each cluster at the emptiest legal
place within 60 um of its centroid, away from the worst paths, read better
at the clock tree stage (+1.218 ns against +0.760 ns) but worse at sign-off
(+1.352 ns), so the clusters stay where they were.

Without a setup margin, repair after the clock tree leaves every path with
positive slack as placement gives it. The limit was then the line lock's
phase error and start time (``error[35]``, ``base[36]``) and the format
detector's path to the write window (``window_hlast[12]``), +1.44 ns on the
2.0 RTL. With ``SETUP_SLACK_MARGIN`` at 1.5 ns the flow repairs them up to
that estimate. The larger repair took the fast-corner hold of the ADC input
registers to +0.088 ns, so the hold margin of repair went from 30 to 80 ps.
Each build below ran at 8 threads to GDS, and the sign-off figures come from
``signoff run --only slack`` on it:

============================= ========== ========== ========== ========== ======= ====== ======
build                         clock tree global     extracted  sign-off   hold    scan   placed
                              stage      route      final      setup      fast           cells
============================= ========== ========== ========== ========== ======= ====== ======
no margin, spares             -          -          +1.231     +1.443     +0.091  +3.237 48,403
margin 1.5, hold 30 ps        +1.787     +1.787     +1.775     +1.953     +0.088  +3.888 49,253
the same, no spares           +1.702     +1.702     +1.728     +1.924     +0.107  +3.483 48,630
margin 1.5, hold 80 ps        +1.787     +1.787     +1.778     +1.956     +0.128  +3.882 49,449
the same, no spares           +1.703     +1.508     +1.731     +1.927     +0.128  +3.425 48,658
release, pins of 1.3          +1.780     +1.780     +1.736     +1.950     +0.124  +3.746 49,618
the same, no spares           +1.822     +1.822     +1.827     +2.037     +0.112  +3.139 48,705
============================= ========== ========== ========== ========== ======= ====== ======

Slack in ns, setup at the slow corner and hold at the fast corner in the
functional modes, scan as the setup slack of shift at the slow corner. The
clock tree and global route columns are ``make stage-figures`` after each
stage's repair, and the extracted column is the final stage's own report.
The last two rows are the release (commit ``0d1c40d``, its ``make signoff``
build) and the same commit built with ``SPARE_CLUSTERS=0``. With the
settings of the release, the spares cost 87 ps of setup slack at sign-off
and 42 ps at the clock tree stage, while the pair before, with the pins as
the pin placer put them, read 29 ps better with the spares than without. So
the spares' cost lies within what another placement moves, about 0.1 ns.
The release's setup slack is 0.112 ns above that of release 1.1 and 1.053 ns
above that of release 1.3, against a target of release 1.1 less 0.15 ns
(+1.688 ns). Hold at the fast corner (+0.124 ns) and the scan slack
(+3.746 ns) keep the margins of release 1.3 (+0.119 ns and +2.260 ns).

Sign-off report of the whole run
--------------------------------

In a clean clone of ``0d1c40d`` with an empty ``build/``, ``make final``
built the layout in 6 minutes at 8 threads. The steps of ``make signoff``
then ran side by side on that build, the whole sign-off
(``signoff run signoff/vdb.toml -j 8``) beside ``make check-eco-unchanged``
and ``make checks-base``, to save time. The whole run took 76 minutes, the
DRC check with the kit's extra rules most of it, and passed every check::

    PASS  slack        84 of 84 items passed, 650 s
    PASS  lvs          10 of 10 items passed, 1067 s
    PASS  ir           2 of 2 items passed, 1289 s
    PASS  mutants      2 of 2 items passed, 1628 s
    PASS  drc          3 of 3 items passed, 4542 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vdb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup slack +1.950 ns and hold slack +0.124 ns, scan slack
+3.746 ns, port skew 0.126 ns, 49,618 placed cells, 827,011 um2 of cell
area, 55.28 mW on the workload and 0.47% (5.63 mV) of IR drop. The record
check compared them with ``runs/signoff.csv``, which was renewed on the
layout of the first candidate (commit ``3ee2e8a``, setup +1.956 ns, hold
+0.128 ns, 54.76 mW), and all 20 items lie within its 2%. The file keeps
those figures.

The mutant check caught 29 of 30 in the general draw (28 by the locked bench
alone, the channel 0 gain copy by ``manual_gain``) and 20 of 20 in the
control draw (18 by the locked bench alone, the other two by
``status_reset`` and ``lock_step``). The survivor is the ``line_lock``
``MEASURE`` match, equivalent at the ports (``doc/verification.rst``).

Release run
-----------

``signoff run signoff/vdb.toml --release`` on the same build, with an
output folder of its own, started once the whole run had ended and took 22
minutes. At a release of over 10,000 cells the command leaves out the kit's
extra DRC rules, which the whole run above had passed::

    PASS  slack        84 of 84 items passed, 485 s
    PASS  lvs          10 of 10 items passed, 904 s
    PASS  drc          3 of 3 items passed, 1148 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vdb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks and hand-off
-----------------------

The own checks and ``make handoff`` ran on the same build beside the whole
run (``make checks-base``, 36 minutes with the ECO stage below), and every
one passed:

=========================================== ===================================================
check                                       release 2.0
=========================================== ===================================================
starting utilization, floorplan and scan    51.97% at the start of placement, aspect ratio 2.020
chain balance                               839, 839, 838, 838, 839, 838, 838 and 863 flops,
                                            2.98% apart, pixel share 12.82%
scan shift, eight chains, final netlist     pass, 4 s
memory BIST, final netlist                  ``mbist_done`` on pixel clock 10,252, no fail, at
                                            every phase
four-state reset, RTL and netlist           pass
review bench, final netlist                 eight cases pass, 11 to 51 s each
IR drop in shift, random data               0.33% (4.00 mV VDD, 3.96 mV VSS) at 34.90 mW
clock trees, slow corner                    skew 90 ps group A, 66 ps core group B, 84 ps pixel,
                                            154 ps group B in shift
LEF against GDS, die and routed nets        pass, antenna areas by layer on 116 gate and 126
                                            diffusion figures
timing models, 12 cases                     largest difference 14.8 ps (func and mbist slow),
                                            4.5 ps (shift, capture); reset pins within 11.3 ps
stand-alone constraints, 8 cases            pass, compared once
scan capture, 72 patterns                   478,560 unloaded and 7,992 strobed bits compared,
                                            6,144 masked (SRAM read registers), 0 wrong
stuck-at coverage, 1,000 sampled faults     87.1%, 95% interval 84.9% to 89.0%
=========================================== ===================================================

The reset pins now have recovery and removal checks in the layout's own
constraints. On the flat layout the recovery slack is +1.907 ns
(``rst_core_n``) and +4.590 ns (``rst_pix_n``) at the slow corner, and the
removal slack +0.180 ns and +0.120 ns at the fast corner. ``scan_en`` is
timed in capture at the rising edge for group A and the falling edge for
group B, within the shift and capture slacks of the table above.

The vectorless functional IR estimate of the shift check, which is printed
but not judged, read 2.02% on VDD at 1.25 times an unrealistic power of
every flop toggling (1.85% on the layout of release 1.3). The sign-off's IR
check on the workload's activity gave 0.47% (5.6 mV) at 55.28 mW.

The metal-only ECO stage with no patch (``make check-eco-unchanged``)
completed: the patch search found the new netlist equal to the base at every
compare point, the layout step moved and routed nothing, the ECO netlist
was proved equal to ``rtl/``, and the netlist and DEF that the stage wrote
equal those of the base, byte for byte.

Stage times
-----------

=================================== ==============
step                                time
=================================== ==============
layout, synthesis to GDS            6 minutes
whole sign-off run                  76 minutes
own checks and hand-off, ECO stage  36 minutes, beside the whole run
release run                         22 minutes, after the whole run
=================================== ==============

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed on the first
candidate in 13 minutes and on commit ``7880740``, which adds only documents
to the release, in 9 minutes.

What failed or stayed unchecked
-------------------------------

* The first candidate's pins (above). The LEF comparison with release 1.3
  still fails on the obstructions of Metal2 to Metal5, which follow the new
  routing. The outline, the pins, Metal1, TopMetal1 and TopMetal2 are equal
  (``doc/integration.rst``, Changes from release 2.0, Release 2.0 against release 1.3).
* The figures of the spares' cost rest on single placements each, and two
  pairs disagree in sign, so only the bound of about 0.1 ns is known.
* ``clock_stop_close`` runs two pixel clocks between the stops. The case of
  one pixel clock, which the second part of the R-8 fix covers, is not run.
* The fold proof against a wrong reference ends undecided after its budget
  of about half an hour, not with a counterexample.
* The bad-input runs of the hand-off checks (``SDC_FAULT``, ``CAPTURE_FAULT``,
  ``COVERAGE_FAULT``, ``TIMING_VIEW_FAULT``) were not run on the release
  build. The new ones of this release were: the pin positions (a missing pin
  and a pin off its side), the ECO stage with no patch (a moved spare, and
  the netlist of another build), the LEF antenna figures (``antenna-area``
  and ``antenna-layer``) and the view comparison (``COMPARE_FAULT=pin``).
