Release 2.2: the block filled and clean against the kit's density rules, whole sign-off of commit 083cb66
=========================================================================================================

Release 2.2 keeps the layout of releases 2.0 and 2.1 and hands it over
filled. Its RTL, constraints and layout scripts up to the final stage are
those of 2.1, so ``make final`` builds the same layout (final netlist
SHA-256 ``0ca0abb2...`` and DEF ``56fe6807...``, as in r13 and r14). A new
stage after it writes fill into the GDS, the sign-off reads the filled GDS
with the kit's density rules on, the metal-only ECO stage fills again where
it reroutes, and the LEF abstract covers TopMetal1 and TopMetal2 whole. In
a clean clone of commit ``083cb66`` with an empty ``build/``, ``make signoff
SIGNOFF_ARGS=--record`` built the layout and its fill at 8 threads and ran
the whole sign-off beside every own and hand-off check, the ECO stage with
no patch and with its test patch, and every bad input. Then ``signoff run
signoff/vdb.toml --release`` ran on the same build.

Fill and density
----------------

The routed layout alone misses every density rule but GatPoly's. The fill
stage (``flow/fill.py``, ``make fill``) adds fill on datatype 22 of every
counted layer in the top cell, with a prBoundary of the die, and its check
(``scripts/check_fill.py``) holds each shape to the kit's width and space
rules and keeps it off the macros, the pin openings and, for Activ and
GatPoly, every cell. ``make density`` measured, in percent of the die:

========== ====== ====== ====== ====== ============ ============
layer      global before after  window windows      windows
           limit                limit  before       after
========== ====== ====== ====== ====== ============ ============
Activ      35-55  31.26  40.41  25-65  28.7 to 34.3 37.5 to 44.5
GatPoly    >= 15  21.41  21.46
Metal1     35-60  24.96  39.43  25-75  21.4 to 28.4 38.2 to 41.3
Metal2     35-60  14.90  38.08  25-75  7.7 to 20.4  26.3 to 45.2
Metal3     35-60  17.95  41.23  25-75  9.4 to 24.7  30.4 to 47.8
Metal4     35-60  16.66  42.99  25-75  7.9 to 23.4  31.7 to 50.7
Metal5     35-60  9.14   38.28  25-75  5.6 to 11.4  32.3 to 48.4
TopMetal1  25-70  6.38   34.46
TopMetal2  25-70  7.11   34.70
========== ====== ====== ====== ====== ============ ============

Activ was the layer at risk. Outside the macros the rows are full of cells
and filler cells, which hold about 717,000 um2 of Activ, and Activ fill may
not lie over a cell, so it can only go into the 464,000 um2 (12.7% of the
die) that no cell or macro covers: the ring margin, the macro halos, the
channels and the pin channel. The 3.7 points still missing had to come from
there, so the fill uses the widest shapes the rules allow (5 um at 0.42 um),
kept 1.0 um off NWell and pSD so that every shape lies in bare substrate,
and reached 40.4%. Metal2,
the most crowded layer, needed the kit's minimum keep-out of 0.42 um in 12
of 28 tiles, and its worst window is 26.3% against the 25% minimum.

The first sign-off DRC with fill, on a fill made before commit ``60dc4c1``,
failed on fill-to-fill spacing alone: 208 markers of MnFil.b (98 on
Metal2, 71 on Metal3, 26 on Metal4 and 13 on Metal5), where opening a piece
at a short neck left two halves closer than 0.42 um. The fill now drops
both shapes of such a pair, and the fill check, run on that first file,
found the same four counts. The next run passed (drc 3 of 3 in 1,637 s,
lvs 10 of 10 in 374 s, on a copy of the 2.1 build).

In the release build the fill took 98 s on 6 threads (Metal1 and Metal2
about 90 s each) and its check about 20 s, and gave a GDS byte for byte
equal to the fill of the development build (SHA-256 ``b7dae5f4...``).
``make density`` took about 90 s for both tables.

Timing with fill
----------------

The sign-off reads the DEF, which has no fill, so its slacks are those of
the layout without fill. ``make fill-timing`` adds the Metal1 to Metal5
fill to the final database as a grounded net and extracts again with the
flow's rules file, at the slow and fast corners of every mode. In the
release build (23 s)::

    scene              setup with fill  change        hold with fill  change
    func_slow          1.736     1.720  -0.017       0.352     0.352  -0.000
    func_fast          3.226     3.171  -0.056       0.122     0.120  -0.002
    mbist_slow         1.736     1.720  -0.017       0.352     0.352  -0.000
    mbist_fast         3.226     3.171  -0.056       0.122     0.120  -0.002
    shift_slow         3.827     3.578  -0.249       0.361     0.352  -0.009
    shift_fast         6.771     6.673  -0.097       0.122     0.120  -0.002
    capture_slow       3.827     3.578  -0.249       0.361     0.352  -0.009
    capture_fast       6.771     6.673  -0.097       0.122     0.120  -0.002
    Total net capacitance 372.135 pF without fill, 408.710 pF with fill (+9.83%).
    PASS fill-timing: every slack with fill at least 0 ns, 46259 nets gained 36.575 pF

Grounded fill bounds the load of floating fill from above. The largest
change, 0.249 ns in shift and capture at the slow corner, is the recovery
path from ``rst_core_n`` into the SRAM write registers through small reset
buffers. All changes lie far inside the flow's repair margins (1.5 ns of
setup, 80 ps of hold). The absolute slacks are the flow's single-rules
extraction, not the sign-off's, whose functional setup reads +1.950 ns.

IR drop. The fill is floating and lies only in the GDS, and both the
sign-off's IR check and the shift check read the grid from the DEF. The
whole run gave 0.47% (5.63 mV) at 55.28 mW, and the shift check 0.33%
(4.00 mV on VDD, 3.96 mV on VSS), the figures of release 2.1.

Whole run
---------

In a clean clone of ``083cb66`` with an empty ``build/``, ``make signoff
SIGNOFF_ARGS=--record`` built the layout and its fill and started the whole
sign-off on 6 threads at 15:43. It ended at 16:15, after 32 minutes, beside
the own checks::

    PASS  slack        84 of 84 items passed, 436 s
    PASS  lvs          10 of 10 items passed, 685 s
    PASS  ir           2 of 2 items passed, 1154 s
    PASS  mutants      2 of 2 items passed, 1409 s
    PASS  drc          3 of 3 items passed, 1924 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The drc group now runs the kit's main, extra and density decks on the
filled GDS in 1,924 s, against 4,483 s for the unfilled GDS without density
in release 2.1. The recorded figures are those already in
``runs/signoff.csv`` to the last digit, so the file did not change.

=================================== ==================== ====================
figure                              release 2.2          release 2.1 (r14)
=================================== ==================== ====================
setup slack, slow, functional       +1.950 ns            +1.950 ns
hold slack, fast                    +0.124 ns            +0.124 ns
setup slack, shift                  +3.746 ns            +3.746 ns
port skew                           0.126 ns             0.126 ns
placed cells                        49,618               49,618
cell area                           827,011 um2          827,011 um2
workload power                      55.28 mW             55.28 mW
IR drop, workload                   0.47% (5.63 mV)      0.47% (5.63 mV)
DRC, LVS, antennas                  0 with density,      0 without density,
                                    pass, 0              pass, 0
=================================== ==================== ====================

Own checks, ECO and hand-off
----------------------------

Every part of the same ``make signoff`` passed. The own checks of the base
layout (``build/vdb/check/verdicts.txt``) were check-floorplan,
chains-final, check-reset, check-review, check-ir-shift, check-clocks,
density, fill-timing and handoff, with the figures of release 2.1 (chains
838 to 863 flops, 2.98% apart, nine review cases on the final netlist,
clock skew 109 ps core, 84 ps pixel and 154 ps group B in shift, models
within 14.8 ps, capture 72 patterns with 0 wrong, coverage 87.1%). The LEF
check found every drawn and fill shape of TopMetal1 and TopMetal2 under the
cover or within 2 um of a tap.

The ECO stage with no patch wrote the netlist and DEF of the base byte for
byte, and its fill (``flow/eco_fill.py``, 137 s in development) equal to
the base's by ``strmcmp``. On its test patch (two new registers on spare
flops) the proof was EQUIVALENT and the scan shift passed, and the refill
went as follows:

========= ================= ================= ============= =========
layer     metal changed um2 fill taken out    fill added    fill kept
========= ================= ================= ============= =========
Metal1    0                 0                 0             66,970
Metal2    252.8             422               244           54,726
Metal3    664.6             721               438           51,570
Metal4    1,596.5           1,651             1,761         57,145
Metal5    2,186.1           3,013             3,020         57,928
========= ================= ================= ============= =========

Activ, GatPoly, TopMetal1 and TopMetal2 kept the base's fill. On the test
ECO's filled GDS (development build at commit ``2c5c949``, the same ECO
scripts), ``signoff run signoff/vdb_eco.toml -D build=build/eco_spare_test
--only frozen,drc,lvs,slack -j 4`` with density on passed in 30 minutes::

    PASS  frozen       11 of 11 items passed, 93 s
    PASS  slack        84 of 84 items passed, 152 s
    PASS  lvs          10 of 10 items passed, 703 s
    PASS  drc          3 of 3 items passed, 1823 s
    figures: period_ns=8.695 setup_slack_ns=1.9479 hold_slack_ns=0.12408

Its density table passed on every layer (Metal2's worst window 26.0%), and
``make fill-timing`` on it changed setup by 0.249 ns at most and hold by
9 ps at most, as on the base.

``make compare-release`` against the views of release 2.1 (written by the
flow of ``90aef4a`` from the same layout) failed on the TopMetal1 and
TopMetal2 obstructions alone (3,412,851 and 3,380,350 um2 of changed area),
with 0 antenna, model, constraint and scan differences and no line of the
test procedure changed. The integration notes give the change.

Bad inputs
----------

``make check-bad-inputs`` ran in the same ``make signoff``::

    check-bad-inputs: 43 of 43 switches failed as expected, 0 did not, in 676 s with 2 at a time

The ten switches added since release 2.1 failed with their own lines:
``fill-spacing`` (121 s) and ``fill-macro`` (119 s) in the fill check,
``density-layer`` (98 s) and ``density-file`` (48 s) in the density table,
``fill-unseen`` and ``fill-slack`` (26 s each) in the timing with fill,
``eco-fill`` (4 s) in check-eco-unchanged, ``floorplan-side`` and
``floorplan-drop`` (under 1 s) in the floorplan stage and ``eco-load-empty``
(45 s) in the ECO patch. ``make signoff`` exited 0 after 44 minutes, against
134 minutes in release 2.1, since the sign-off now runs beside the other
parts and its DRC is shorter.

Release run
-----------

``signoff run signoff/vdb.toml --release`` on the same build, with an
output folder of its own, started once ``make signoff`` had ended (16:24)
and took 13 minutes. At a release of over 10,000 cells the command leaves
out the kit's extra DRC rules, which the whole run passed. The density deck
ran::

    PASS  slack        84 of 84 items passed, 183 s
    PASS  drc          3 of 3 items passed, 669 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          10 of 10 items passed, 670 s
    PASS  mutants      2 of 2 items passed, 760 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vdb: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the mutant check counts the locked bench alone, which caught
28 of 30 and 18 of 20, as in earlier releases (the bars are 26 and 14). Its
record check compared the figures with ``runs/signoff.csv`` and passed.

CI
--

``.ci/run`` on a clean clone of the release commit ``083cb66`` with an
empty ``HOME`` passed in 5 minutes.

Left open
---------

* The sign-off's extraction does not see the fill; the timing with fill
  rests on the flow's own extraction with the fill taken as grounded.
* Metal2's worst density window is 26.3% (26.0% after the test ECO)
  against the 25% minimum, with its tiles at the kit's minimum keep-out, so
  a larger ECO on Metal2 near (400, 400) um may need a denser refill there.
* GatPoly fill is minimal (218 shapes), since the cells alone give 21.4%
  against 15%.
* The ECO's refill was measured on one test patch; its time grows with the
  rerouted area.
* The chip routes nothing over the block, since every routing layer is
  covered; no chip router was run against the abstract.
