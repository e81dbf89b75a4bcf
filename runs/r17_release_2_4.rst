Release 2.4: three faults of release 2.3 mended in a new layout, whole sign-off of commit 70cb95d
=================================================================================================

A test of release 2.3 at its ports found three faults. After a core reset
the pixel side could miss the reset output set (R-20), a source that
changes to the progressive format of twice its line rate kept the old lock
(R-21), and after a core reset near an RGBHV VS pulse the first field could
start at the end of that pulse (R-22). Release 2.4 mends all three in
``rtl/``, with review cases that fail on the RTL of release 2.3 and pass on
the RTL and the final netlist of 2.4. The mends add and remove registers in
five units, so the layout is new, placed and routed by the same scripts
inside the frozen outline and pins.

In a clean clone of commit ``70cb95d`` with an empty ``build/``, ``make
signoff SIGNOFF_ARGS=--record`` built the layout and its fill at 8 threads
and ran the whole sign-off beside every own and hand-off check, the ECO
stage with no patch and with its test patch, and every bad input. Then
``signoff run signoff/vdb.toml --release`` ran on the same build.

The faults and their mends
--------------------------

===== ============================ ========================================= ==================
id    unit                         mend                                      flops added
===== ============================ ========================================= ==================
R-20  ``domain_monitor``,          the core sends on a link to the pixel     3 core in
      ``handshake_rx``             side only after a low and then a high     ``domain_monitor``,
                                   sample of the pixel side's returned       2 core and 2 pixel
                                   ``core_ready`` since its reset, and the   in the receivers
                                   shadow and status receivers stop on the
                                   flag straight from its synchronizer and
                                   take the request through three stages
R-21  ``format_detector``          twelve matching lines in a row, each      5 core
                                   with one rejected edge at half the
                                   period, end lock
R-22  ``sync_separator``,          the first VS change after a reset starts  10 fewer core
      ``fifo_write``               a tentative field, written only when the  (15 removed with
                                   second change shows its level shorter     the VS window,
                                   than the run that the reset cut; from     3 added)
                                   the third change on, two whole runs
                                   decide
===== ============================ ========================================= ==================

Synthesis counts 6,764 flops (5,902 core, 862 pixel) against 6,762 (5,902
and 860) and 42,947 cells against 42,764 (``make unit-sizes``).
``format_detector`` grew from 2,423 to 2,551 cells, and ``sync_separator``
fell from 2,386 to 2,355.

The first mend of R-22 took fields from the third VS change alone. It lost
the first field after every reset, so the locked bench's ``rgbhv`` run
failed ("only 0 of 3 output lines checked within 45 source lines"), and
with a locked run failing the coverage and mutant checks could not run at
all. The tentative field keeps that run's first field, which its
confirmation reaches five lines after the VS pulse begins, long before the
window's first line.

Each case ran with the bench of the release on the RTL of release 2.3
(``make review-rtl REVIEW_RTL=`` a copy of ``rtl/`` at ``fd84131``), with
the first error line:

======================= ====== ===========================================================
case                    errors first error on the RTL of release 2.3
======================= ====== ===========================================================
``shadow_reset_odd``    173    6.46 MHz, five transfers, reset of 3 cycles: pix_vsync not
                               active at the first output frame start after the reset
``shadow_reset_even``   38     16 MHz, four transfers, reset of 4 cycles: the same
``shadow_reset_write``  411    4.00 MHz, odd transfer count, OUT_HSYNC written after a
                               reset of 3 cycles: the same (every round from 4 to 26 MHz)
``rate_double_tri``     1      still locked on 1080i60 30 lines into 1080p60 at twice its
                               line rate, STATUS 0x55b, LINE_PERIOD 6814.81 samples
``rate_double_bi``      1      still locked on 480i 30 lines into 480p at twice its line
                               rate, STATUS 0x4c3, LINE_PERIOD 14617.81 samples
``vsync_inside_pulse``  20     core reset 20 pairs after VS falls: written line 0 carries
                               source line 26, line 8 of its field, which begins before
                               the second VS change after the release
``vsync_before_pulse``  3      core reset released 3250 pairs before VS rises: no field
                               began after 1250032 ns, and written line 0 carries source
                               line 83, line 7 of its field
``vsync_cut_high``      1      VS high for 106 cycles after reset: no field began after
                               165444 ns, and written line 0 carries source line 13
``vsync_reset_pulse``   1      core reset 5,287 cycles before the end of a VS pulse: no
                               field began after 484403 ns, and written line 0 carries
                               source line 36
``rgbhv_offset``        1      first XGA60 line written carries source line 38, expected
                               source line 40 (line 6 of the first XGA60 field)
======================= ====== ===========================================================

The counts are those that the bench prints, which stops listing after 40
errors. The guard case ``equalizing_nine`` (nine half-line lines a field
must keep lock) passes on both RTLs, and fails on a copy of the RTL that
ends lock at the ninth such line. ``vsync_cut_high``, ``vsync_reset_pulse``
and ``rgbhv_offset`` are cases of earlier releases that now check which
field the tentative rule writes first. The other 34 cases pass on both.

Layout
------

The ECO stage has 48 spare flops and 480 spare cells in clusters of 18
gates. The half-line test of R-21 alone adds about 128 cells and 5 flops
in ``format_detector``, the R-22 mend moves logic between
``sync_separator`` and ``fifo_write``, and R-20 adds flops in four units, so
the release is a new layout by the whole flow, not a metal-only ECO. The
outline (``flow/config.mk``) and the pin places (``flow/pin_positions.tcl``)
are frozen. Trials of ``make final`` gave, as the final stage's own report:

================================== ========== ========== ==========
RTL                                func setup func hold  shift setup
================================== ========== ========== ==========
R-20 and the first mend of R-22    +1.780     +0.117     +3.528
release 2.4                        +1.725     +0.124     +3.917
================================== ========== ========== ==========

(setup at the slow corner, hold at the fast one). Each layout took about
2.5 minutes at 8 threads. Scan, chain balance, the 12-cycle count and two
pixels a cycle hold as before.

Whole run
---------

Two earlier clean runs of ``make signoff`` failed and were stopped. The
first found the new crossing of R-20 (``u_domain_monitor.core_ready`` into
the core's synchronizer) without a ``[[crossing]]`` entry, now listed with
the other levels. The second passed the whole sign-off, but
``check-review`` stopped ``shadow_reset_write`` at the simulation checks'
limit of 300 s (it needs 674 s on the final netlist, so the limit is now 30
minutes), and the bad input ``eco-base`` was not seen, because ``cmp``
writes "char" in the C locale of a clean environment where the switch
expected "byte". Both are fixed in ``70cb95d``.

The whole sign-off of ``70cb95d`` took 28 minutes::

    PASS  bench        17 of 17 items passed, 60 s
    PASS  slack        84 of 84 items passed, 394 s
    PASS  lvs          10 of 10 items passed, 433 s
    PASS  power        5 of 5 items passed, 471 s
    PASS  coverage     3 of 3 items passed, 738 s
    PASS  gatesim      24 of 24 items passed, 884 s
    PASS  ir           2 of 2 items passed, 965 s
      drop/VDD 0.59417 % (at most 1.6), 7.13 mV
      drop/VSS 0.5705 % (at most 1.6), 6.85 mV
    PASS  mutants      2 of 2 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1674 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 28 of 30 in the general draw and 20 of 20 in the
control draw, 25 and 17 by the locked bench alone (the bars are 26 and 14).
Coverage was 98.4% of the lines and 97.0% of the branches, 98.2% and 96.7%
by the locked bench alone. The recorded figures renew ``runs/signoff.csv``:

=================================== ==================== ====================
figure                              release 2.4          release 2.3 (r16)
=================================== ==================== ====================
setup slack, slow, functional       +1.912 ns            +1.884 ns
hold slack, fast                    +0.126 ns            +0.112 ns
setup slack, shift and capture      +4.888 ns            +4.769 ns
synthesized cells                   42,947               42,764
placed cells                        51,509               51,048
cell area                           852,801 um2          844,894 um2
starting utilization                52.68%               52.62%
workload power                      74.62 mW             74.60 mW
IR drop, workload                   0.59% (7.13 mV)      0.59% (7.06 mV)
DRC with density, LVS, antennas     0, pass, 0           0, pass, 0
=================================== ==================== ====================

The worst functional setup path runs from the gain copy to the corrected
pair in ``channel_correct``, and the worst hold path at the fast corner into
the SRAM write registers.

Own checks, ECO and hand-off
----------------------------

Every part of the same ``make signoff`` passed. The own checks of the base
layout were check-floorplan (starting utilization 52.68%), chains-final
(849 to 868 flops, 2.24% apart, pixel share 12.74%), check-reset,
check-review (44 cases on the final netlist), check-ir-shift (36.34 mW,
0.34% on VDD), check-clocks (skew 85 ps core, 73 ps pixel, 73 ps group B in
shift), density, fill-timing and handoff (models within 12.0 ps of the flat
layout, capture 72 patterns with 0 wrong, stuck-at coverage 87.3% of 1,000
sampled faults, memory BIST done on pixel clock 10,252). After fill every
layer is within the kit's limits, and Metal2's worst window is 26.11% at
(400, 400) um against the 25% minimum. The timing with fill (flow's
extraction, fill grounded) changed setup by 0.040 to 0.098 ns and hold by
12 ps at most::

    scene              setup with fill  change        hold with fill  change
    func_slow          1.725     1.676  -0.049       0.342     0.343  +0.001
    func_fast          3.488     3.448  -0.040       0.124     0.122  -0.003
    shift_slow         3.917     3.819  -0.098       0.388     0.376  -0.012
    shift_fast         6.755     6.719  -0.036       0.124     0.123  -0.001

The ECO stage with no patch left the netlist, DEF and filled GDS of the
base as they were, and on its test patch it put the two new registers on
spare flops with proof EQUIVALENT and scan shift PASS.

``make check-bad-inputs`` ran in the same ``make signoff``::

    check-bad-inputs: 43 of 43 switches failed as expected, 0 did not, in 586 s with 2 at a time

``make signoff`` exited 0 after 71 minutes. Its final netlist and DEF are
byte for byte those of the second, stopped run (SHA-256 ``cc951917...`` and
``5d94e946...``), whose views the comparison below and the figures from
the own checks above were read from.

``make compare-release`` against the views of release 2.3 (written by the
flow of ``fd84131`` from its layout) passed: outline, pins and every
obstruction equal, antenna figures changed on 233 of 241 pins, no arc added
or removed in the models, arcs of 159 to 231 pins a model moved by more
than 50 ps (the largest the clock to output of ``pix_data[47]``, 1.03 ns
longer at the slow corner, and the recovery check of ``rst_core_n``, 2.51 ns
shorter in shift and capture), 2 to 4 commands changed in each constraint
file (the clock arrivals), the chains stitched again, and no line of the
test procedure changed. The integration notes give the change.

Release run
-----------

``signoff run signoff/vdb.toml --release`` on the same build, with an
output folder of its own, started once ``make signoff`` had ended and took
11 minutes. At a release of over 10,000 cells the command leaves out the
kit's extra DRC rules, which the whole run passed. The density deck ran::

    PASS  power        5 of 5 items passed, 454 s
    PASS  drc          3 of 3 items passed, 534 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 554 s
    FAIL  mutants      1 of 2 items passed, 641 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL vdb (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release the mutant check counts the locked bench alone. It caught 25
of the 30 general mutants and 17 of the 20 in control (the bars are 26 and
14). Its five general survivors are mutants 4 and 31, in the logic of the
R-22 and R-21 mends, which no locked run reaches, the gain copy mutant 18,
and the two equivalent mutants 13 and 21 (``doc/verification.rst``,
Surviving mutants, and ``tb/pending``). The review bench catches 4, 18 and
31, but it counts only outside a release, and the locked bench has the
twelve runs that the sign-off takes at most. Release 2.4 is therefore not
signed off at the release bars. The record check compared every figure
with the renewed ``runs/signoff.csv``.

CI
--

``.ci/run`` on a clean clone of commit ``ea3cbec`` (the release, the
documents and the renewed ``runs/signoff.csv``) with an empty ``HOME``
passed in 7 minutes 48 seconds, with the 44 review cases on the RTL, the
mutant check over all of them, the flow through placement, the equivalence
proof of its netlist and the early sign-off.

Left open
---------

* ``signoff run --release`` fails on the mutant bar by one mutant, as
  above. The locked bench has its twelve runs, and two of its survivors
  are in logic that only a rate change to twice the line rate or a first
  field after a reset near a VS pulse reaches.
* A line due on the first or second rising edge of a restart after a
  noticed ``clk_pix`` stop still starts with its sync pulse (R-12).
* The receivers' third request stage guards an ordering that a simulation
  never shows, since both synchronizers resolve at the same edge there.
* The ECO test layout was not signed off in a run of its own this time.
* The sign-off's extraction does not see the fill, as before.
