Release 2.3: eleven faults of release 2.2 mended in a new layout, with the workload's power over the active video, whole sign-off of commit fd84131
===================================================================================================================================================

A test of release 2.2 at its ports against the plan and the interface found
eleven functional faults in the sync separator, the format detector, the
loops, the line loop and both sides of the FIFO. Release 2.3 mends all of
them in ``rtl/`` (R-9 to R-19 of ``doc/design_review.rst``), with a review
case for each that fails on the RTL of release 2.2 and passes on the RTL
and the final netlist of 2.3. The mends add registers and a pair of
multipliers, so the layout is new: the same scripts place and route it
inside the frozen outline and pins. The locked bench also changed its
workload run, whose power window now holds the ten active lines of one
field, and the sign-off takes power and IR drop over that window.

In a clean clone of commit ``fd84131`` with an empty ``build/``, ``make
signoff SIGNOFF_ARGS=--record`` built the layout and its fill at 8 threads
and ran the whole sign-off beside every own and hand-off check, the ECO
stage with no patch and with its test patch, and every bad input. Then
``signoff run signoff/vdb.toml --release`` ran on the same build.

The faults and their mends
--------------------------

===== ======================= ============================================ ======================
id    unit                    mend                                         flops added
===== ======================= ============================================ ======================
R-9   ``sync_separator``      VS polarity from the second change on by the 1 fewer (core)
                              shorter of the last two runs, the run cut by
                              the reset included
R-10  ``sync_separator``      tri-level vote only in the nine pairs from   0
                              the rise out of the dip (twelve before the
                              levels are valid)
R-11  ``phase_accumulator``   a pending line start taken at once when the  0
                              loop schedules the next one
R-12  ``fifo_read``,          a line taken from the queue held a clock,    3 (pixel)
      ``output_timing``       its start suppressed while the read side
                              flushes
R-13  ``fifo_write``          a loss of lock stops the line count until    1 (core)
                              the next field start
R-14  ``sync_separator``      HS pin edges only from the first polarity    with R-9
                              window on, held off in lock after a window
                              that changes the polarity
R-15  ``sync_separator``      after a broad pulse, a tri-level crossing is 1 (core)
                              an edge only when the signal passes
                              blank + depth / 2
R-16  ``format_detector``     only the first rejected edge in a line is a  1 (core)
                              miss, and a matching line clears the misses
R-17  ``level_measure``       slice levels from channel 0's levels in      73 (core)
                              input codes, corrected with the offset and
                              gain in use
R-18  ``level_measure``       offset and gain switch at one edge, and      with R-17
                              ``SLICE_INIT`` takes over three edges late
R-19  ``level_measure``       the broad-pulse test against the slice level with R-17
                              in force
===== ======================= ============================================ ======================

R-12 is mended from the third rising edge of a restart on. A line due on
the first or second edge after a noticed stop still starts there with its
sync pulse, because no pixel-domain register can see the new link epoch
before it has crossed its synchronizer, and the interface now says so.

Synthesis counts 6,762 flops (5,902 core, 860 pixel) against 6,683 (5,827
and 856) and 42,764 cells against 40,937. ``level_measure`` grew from 3,215
to 4,922 cells with its two 13-bit multipliers (``make unit-sizes``).

Each case ran with the bench of the landing head on the RTL of release 2.2
(``make review-rtl REVIEW_RTL=`` a copy of ``rtl/`` at ``083cb66``), with
the first error line:

======================= ====== ===========================================================
case                    errors first error on the RTL of release 2.2
======================= ====== ===========================================================
``vsync_cut_high``      4      written line 0 carries source line 18, line 11 of its field
``vsync_reset_pulse``   4      written line 0 carries source line 41
``cp_four_lines``       25     STATUS 0x448d, not locked on format 3 with bi-level sync
``cp_every_line``       40     STATUS 0x509, not locked on format 2 with bi-level sync
``line_start_early``    18     line starts at pix_hsync over 16 HS edges is 0xf,
                               expected 0x10
``line_start_late``     20     the same with the edge 600 pairs late
``clock_stop_due``      3      line start on rising edge 3 after the restart, before any
                               line is announced after it
``relock_field``        16     source line 45, after the unlock in line 38 and before the
                               first field start after the relock, written
``relock_numbering``    1      12 lines out after the relock in line 17 and before the
                               next field start
``hsync_high_lock``     15     STEP 3 lines after lock is 0x21ec9, expected 0x2210f
``hsync_flip_lock``     7      lock held for four lines after the window that measured
                               HS active high
``broad_end_overshoot`` 4      LINE_PERIOD 7968.12 samples, the line is 8177.78
``broad_end_noise``     4      LINE_PERIOD 6605.39 samples, the line is 6814.81
``broad_end_loops``     4      LINE_PERIOD 7968.23 samples, the line is 8177.78
``pseudo_sync``         4      480i: lock lost in 30 of 48 lines
``loops_first_step``    4      lock lost at source line 15, STATUS 0x489
``loops_clamp_bi``      3      lock lost at source line 18
``loops_clamp_tri``     3      lock lost at source line 22
``loops_loss_tri``      1      STATUS[0] cleared 131589 cycles after channel 0 went flat
``loops_loss_bi``       1      STATUS[0] cleared 129549 cycles after channel 0 went flat
``loops_loss_init``     2      no lock on format 2 with sync type 1 within 40 lines
``loops_new_source``    2      LEVELS three lines after the lock on the new source is
                               0x2300030, expected 0x12c0064
``loops_new_manual``    2      the same
======================= ====== ===========================================================

The guard cases ``line_rate_change`` (the unlock on a change to one and a
half times the line rate), ``tri_slice_init`` (the vote window before valid
levels) and the two mutant cases pass on both RTLs, as they should. The
nine earlier cases pass on both. ``broad_end_loops`` already passed with the
R-17 mend alone, before the R-15 mend. On the 2.3 RTL all 36 cases pass in
about 60 s in all, and in this ``make signoff`` all 36 passed on the final
netlist (``pseudo_sync`` the longest at 178 s)::

    review: PASS, clock_stop PASS (14 s), ..., relock_field PASS (59 s), cp_four_lines PASS (51 s), cp_every_line PASS (50 s), broad_end_overshoot PASS (29 s), broad_end_noise PASS (25 s), broad_end_loops PASS (27 s), tri_slice_init PASS (25 s), status_reset_rounds PASS (36 s), step_filter PASS (17 s)

One case was changed on integration. ``relock_field`` first lost lock by
four extra HS pulses in a line, which the R-16 mend no longer counts as
misses, so it now loses lock by missing HS periods only, and it still fails
on the 2.2 RTL with 16 errors. Two mends of R-13 were written, one with the
format detector's mend, since that mend's later unlock left the locked
bench's ``format_change`` relocking in mid-field. The write side's flag was
kept.

Layout
------

The ECO stage has 48 spare flops (42 core, 6 pixel) and 480 spare cells,
and R-17 alone needs 73 core flops and two multipliers of about 1,800
cells, so the release is a new layout by the whole flow, not a metal-only
ECO. The outline (``flow/config.mk``) and the pin places
(``flow/pin_positions.tcl``) are frozen, so the die, the pins and the LEF
obstructions stay those of release 2.2. Trials of ``make final`` after
each step of the integration gave, as the final stage's own report at the
slow corner:

================================== ========== ========== ==========
RTL                                func setup func hold  shift setup
================================== ========== ========== ==========
release 2.2                        +1.736     +0.122     +3.827
with the loop mends (R-17 to R-19) +1.745     +0.121     +3.707
all but the slicer mends           +1.964     +0.117     +4.394
release 2.3                        +1.653     +0.115     +2.904
================================== ========== ========== ==========

(hold at the fast corner). Each layout took about 2.5 minutes at 8 threads
on this machine. The final netlist and DEF of the release build have
SHA-256 ``63b47566...`` and ``190aa77e...``, equal to the development
build of ``3d17fa7``, whose RTL and flow are the release's.

Power and IR drop over the active video
---------------------------------------

The workload run of the locked bench brings up 1080p60 in fields of 51
lines with picture on lines 41 to 50. Its power window ran from
904,855 ns to 2,386,280 ns, 100 lines of which 20 carry video, so the SRAMs
and multipliers were idle for four fifths of it. The locked bench now prints
the window from the start of field line ``vstart`` to the start of the next
field's line 0, the ten active lines of one field (2,236,960 to
2,385,093 ns, 148 us). On the layout of release 2.2, rebuilt with its
netlist SHA-256 ``0ca0abb2...``, ``signoff run --only power,ir`` with the
new window gave 74.58 mW and 0.58% (6.96 mV) on VDD, against 55.28 mW and
0.47% over the old window. The whole run of release 2.3 gives::

    PASS  power        5 of 5 items passed, 740 s
            note: activity is counted from 2.23696e+06 to 2.38509e+06 ns of the run's 3.02349e+06
    PASS  ir           2 of 2 items passed, 957 s
      drop/VDD 0.58817 % (at most 1.6), 7.06 mV
      drop/VSS 0.586 % (at most 1.6), 7.03 mV

74.60 mW, of which 17.5 mW in the macros. At 1.25 times the power the drop
is 0.74%, under the 2% of the specification with 1.26 points left to the
chip, so the grid needs no change. The shift check gives 36.03 mW and
0.38% (4.53 mV on VSS). The plan, the integration notes and the README take
these figures.

Whole run
---------

In the clean clone the layout reached its final stage two minutes after
``make signoff`` started, and its fill 90 s later. The whole sign-off then
ran on 6 threads beside the own checks and ended after 28 minutes::

    PASS  bench        17 of 17 items passed, 153 s
    PASS  slack        84 of 84 items passed, 509 s
    PASS  lvs          10 of 10 items passed, 537 s
    PASS  coverage     3 of 3 items passed, 719 s
    PASS  power        5 of 5 items passed, 740 s
    PASS  gatesim      24 of 24 items passed, 763 s
    PASS  ir           2 of 2 items passed, 957 s
    PASS  mutants      2 of 2 items passed, 1347 s
    PASS  drc          3 of 3 items passed, 1669 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 28 of 30 in the general draw and 20 of 20 in the
control draw, 27 and 17 by the locked bench alone (the bars are 26 and
14). The two survivors, ``line_lock``'s ``MEASURE`` match and a write
pointer synchronizer flop without reset, are equivalent at the ports in
functional mode (``tb/pending``, ``doc/verification.rst``). Coverage was
98.4% of the lines and 96.8% of the branches, 98.1% and 96.6% by the locked
bench alone. The recorded figures renew ``runs/signoff.csv``:

=================================== ==================== ====================
figure                              release 2.3          release 2.2 (r15)
=================================== ==================== ====================
setup slack, slow, functional       +1.884 ns            +1.950 ns
hold slack, fast                    +0.112 ns            +0.124 ns
setup slack, shift and capture      +4.769 ns            +3.746 ns
port skew, largest                  0.090 ns             0.126 ns
synthesized cells                   42,764               40,937
placed cells                        51,048               49,618
cell area                           844,894 um2          827,011 um2
starting utilization                52.62%               51.97%
workload power                      74.60 mW             55.28 mW (old window)
IR drop, workload                   0.59% (7.06 mV)      0.47% (5.63 mV)
DRC with density, LVS, antennas     0, pass, 0           0, pass, 0
=================================== ==================== ====================

The starting utilization rose with the cells inside the frozen outline and
stays within the floorplan check's point of 52%. The worst functional setup
path runs from ``start_time`` to ``error`` in ``line_lock``, and the
worst hold path into the address pin of an SRAM.

Own checks, ECO and hand-off
----------------------------

Every part of the same ``make signoff`` passed. The own checks of the base
layout were check-floorplan (starting utilization 52.62%), chains-final
(849 to 866 flops, 2.00% apart, pixel share 12.72%), check-reset,
check-review (36 cases on the final netlist), check-ir-shift, check-clocks
(skew 97 ps core, 107 ps pixel, 132 ps group B in shift), density,
fill-timing and handoff (models within 18.4 ps of the flat layout in 12
cases, capture 72 patterns with 0 wrong, stuck-at coverage 85.8% of 1,000
sampled faults, memory BIST done on pixel clock 10,252 at all eight
phases). The density table after fill:

========== ====== ====== ====== ============
layer      limit  before after  windows
========== ====== ====== ====== ============
Activ      35-55  31.31  40.47  37.5 to 44.7
GatPoly    >= 15  21.29  21.34
Metal1     35-60  25.10  39.42  38.1 to 41.4
Metal2     35-60  14.95  38.07  25.7 to 44.8
Metal3     35-60  18.04  41.30  30.7 to 47.8
Metal4     35-60  16.70  42.73  30.3 to 49.2
Metal5     35-60  9.28   38.12  32.5 to 47.9
TopMetal1  25-70  6.38   34.46
TopMetal2  25-70  7.11   34.70
========== ====== ====== ====== ============

Metal2's worst window, 25.65% at (400, 400) um against the 25% minimum,
has less margin than in release 2.2 (26.3%), with 14 of its 28 tiles at the
kit's minimum keep-out. The timing with fill (flow's extraction, fill
grounded) changed setup by 0.031 ns (func) to 0.237 ns (shift and capture)
and hold by 6 ps at most, and every slack stayed positive::

    scene              setup with fill  change        hold with fill  change
    func_slow          1.653     1.621  -0.031       0.305     0.365  +0.060
    func_fast          3.437     3.408  -0.029       0.115     0.119  +0.004
    shift_slow         2.904     2.667  -0.237       0.371     0.365  -0.006
    shift_fast         6.379     6.290  -0.089       0.121     0.119  -0.002

The ECO stage with no patch left the netlist, DEF and filled GDS of the
base as they were. On its test patch it put the two new registers on spare
flops (``cp_sticky`` on ``spare_c10_sdfrbpq_1``, core, and ``bist_failed``
on ``spare_c15_sdfrbpq_1``, pixel) with 24 spare gates and 5 loads moved, 88
nets rerouted, proof EQUIVALENT and scan shift PASS, and refilled Metal2 to
Metal5 where it rerouted (237.8, 795.2, 1,794.8 and 1,958.4 um2 changed).
After ``make signoff``, ``signoff run signoff/vdb_eco.toml -D
build=build/eco_spare_test --only frozen,drc,lvs,slack -j 4`` on that ECO
layout, with density on, passed in 29 minutes::

    PASS  frozen       11 of 11 items passed, 77 s
    PASS  slack        84 of 84 items passed, 131 s
    PASS  lvs          10 of 10 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1715 s
    figures: period_ns=8.695 setup_slack_ns=1.8824 hold_slack_ns=0.11209

``make compare-release`` against the views of release 2.2 (written by the
flow of ``083cb66`` from its layout) passed: outline, pins and every
obstruction equal, antenna figures changed on 231 of 241 pins, no arc
added or removed in the models, arcs of 190 to 231 pins a model moved by
more than 50 ps (the largest the clock to output of ``pix_data[34]``,
1.74 ns shorter at the slow corner, and of ``scan_out[6]``, 3.76 ns longer
in shift and capture), 2 to 4 commands changed in each constraint file (the
clock arrivals), the chains stitched again, and the BIST edge lines of the
test procedure. The integration notes give the change.

Bad inputs
----------

``make check-bad-inputs`` ran in the same ``make signoff``::

    check-bad-inputs: 43 of 43 switches failed as expected, 0 did not, in 599 s with 2 at a time

No switch was added in this release. The review cases were each seen to
fail on the RTL of release 2.2, as above. ``make signoff`` exited 0 after
53 minutes.

Release run
-----------

``signoff run signoff/vdb.toml --release`` on the same build, with an
output folder of its own, started once ``make signoff`` had ended and took
11 minutes. At a release of over 10,000 cells the command leaves out the
kit's extra DRC rules, which the whole run passed. The density deck ran::

    PASS  slack        84 of 84 items passed, 151 s
    PASS  mutants      2 of 2 items passed, 395 s
    PASS  power        5 of 5 items passed, 426 s
    PASS  ir           2 of 2 items passed, 529 s
    PASS  lvs          10 of 10 items passed, 550 s
    PASS  drc          3 of 3 items passed, 659 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vdb: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the mutant check counts the locked bench alone, which caught
27 of 30 and 17 of 20 (the bars are 26 and 14). Its survivors are the two
equivalent mutants, the gain copy mutant of ``tb/pending`` (caught by
``manual_gain``), and three control mutants (90, 98 and 101) that the
review bench catches, since the whole run caught all 20. The
record check compared the figures with the renewed ``runs/signoff.csv``.

CI
--

``.ci/run`` on a clean clone of commit ``4c132fb`` (the release and this
record) with an empty ``HOME`` passed in 8 minutes, with the 36 review cases
on the RTL, the mutant check over all of them, the flow through placement,
the equivalence proof of its netlist and the early sign-off.

Left open
---------

* A line due on the first or second rising edge of a restart after a
  noticed ``clk_pix`` stop still starts with its sync pulse (R-12). Holding
  it would need a flag that the core sets in the pixel domain and that the
  pixel side reads without a synchronizer, which is a change of the
  crossings for the design review.
* A probe of the shadow receiver found that after an odd number of shadow
  transfers a core reset leaves the pixel side with an all-zero output
  timing set. It is not among the faults mended here and is listed in
  ``doc/verification.rst`` (Known gaps) with the other gaps that the tests
  of this release left.
* Metal2's worst density window is 25.65% against the 25% minimum.
* The ECO test layout was signed off in its frozen, drc, lvs and slack
  groups only, as in release 2.2.
* The sign-off's extraction does not see the fill, as before.
