Release 2.5: a VS one pair ahead of an HS edge starts its field on time, new layout, whole sign-off of commit 49a376c
=====================================================================================================================

A test of release 2.4 at its ports found that a VS on the pins whose active
edge comes one pair before an HS edge started the field a line late, so
every written line carried the source line below it (R-23). Release 2.5
mends it in ``format_detector``, with a review case that fails on the RTL
of release 2.4 and passes on the RTL and the final netlist of 2.5. The mend
removes two registers, so the layout is new, placed and routed by the same
scripts inside the frozen outline and pins.

In a clean clone of commit ``49a376c`` with an empty ``build/``, ``make
signoff SIGNOFF_ARGS=--record`` built the layout and its fill at 8 threads
and ran the whole sign-off beside every own and hand-off check, the ECO
stage with no patch and with its test patch, and every bad input. Then
``signoff run signoff/vdb.toml --release`` ran on the same build. Every
figure below comes from these two runs unless it names another.

The fault and its mend
----------------------

===== ===================== ============================================= ==============
id    unit                  mend                                          flops
===== ===================== ============================================= ==============
R-23  ``format_detector``   a broad pulse or VS change is taken in the    28 core fewer
                            cycle in which the separator reports it,      (``broad_ready``
                            with its offset in the line formed in that    and
                            cycle, so one reported in the cycle before    ``broad_offset``)
                            an edge counts in the line that the edge
                            ends and the field starts with that edge;
                            one reported with the edge still comes after
                            it
===== ===================== ============================================= ==============

The separator reports an HS edge and a VS change from registers side by
side, so a VS change one pair ahead of an edge is reported in the cycle
before the edge. The detector took the report from a register of its own,
a cycle later, when it had already accepted the edge, so the field start
waited for the next edge. The same register also put a broad pulse
reported in the cycle before an edge into the line after it, for the
field's first pulse, the end of a run of broad pulses and the quiet-line
count alike. All of these now read the report itself. A report that comes
with an edge is still taken after the edge, as the register took it, so a
VS on the pair of an HS edge begins in the line that the edge starts, and
a broad pulse reported with the edge that ends its run starts a new field.

The case ``vsync_pair_ahead`` (XGA60 on the pins, fields of 8 lines, VS 3
lines long, the window on pixels 200 to 499 of lines 2 to 5, three fields
each with VS one pair ahead of the HS edge, on its pair and two pairs
ahead) ran with the bench of the release on a copy of ``rtl/`` at
``70cb95d`` (``make review-rtl REVIEW_RTL=``) and failed with 12 errors,
four in each field with VS one pair ahead, the first::

    BENCH ERROR 549377.7 ns: VS 1 pair ahead of the HS edge, field 0: written line 2 carries source line 23 (edge at 475638 ns, start 0.0000 samples from it), line 3 of its field, expected source line 22 (line 2 of the field from source line 20)

The fields with VS on the pair of the edge and two pairs ahead passed
there, as the fault predicts. After the mend the case passes on ``rtl/`` in
2 s, and in this run on the final netlist in 25 s. A first version of the
case checked from the first field after lock and failed there on both RTLs.
The bench's own VS begins with a pulse of 3 lines when its copy of the
source starts, because the source's VS is high then, and the reset falls
inside that pulse. By the VS rule of a release the end of the first real
pulse then starts a field, whose lines went out after the first check
began. The checks now start a field later.

Layout
------

The metal-only ECO stage can't make this change. With the mend as a patch
in ``eco/`` of a clone of ``70cb95d`` and its layout built, ``make
metal-eco-patch THREADS=4`` stopped in its patch search::

    find: 0 registers only in the new netlist, 28 only in the base, such as u_format_detector.broad_offset[0]; a metal-only ECO keeps every register

The release is therefore a new layout by the whole flow. The outline
(``flow/config.mk``) and the pin places (``flow/pin_positions.tcl``) are
frozen. A trial ``make final`` of the mended RTL took 3 minutes 10 seconds at
8 threads, and its netlist and DEF are byte for byte those of this run. The
final stage's own report (flow's extraction):

================================== ========== ========== ==========
RTL                                func setup func hold  shift setup
================================== ========== ========== ==========
release 2.4 (run r17)              +1.725     +0.124     +3.917
release 2.5                        +1.666     +0.120     +3.450
================================== ========== ========== ==========

(setup at the slow corner, hold at the fast one). The mend lengthens the
paths into ``field_id`` and ``start_pending``. On the same layout and
extraction the worst setup path into ``field_id`` at the slow corner has
+2.034 ns, from ``edge_time`` through the edge acceptance, and the one from
``last_time`` through the offset +2.128 ns, so neither is near the worst
path of the block.

Synthesis counts 6,736 flops (5,874 core, 862 pixel) against 6,764 (5,902
and 862) and 43,119 cells against 42,947 (``make unit-sizes`` on both
synthesized netlists). ``format_detector`` fell from 2,551 to 2,527 cells
and from 42,036 to 40,777 um2. Synthesis chose other gates in some other
units (``channel_correct`` 88 cells more, ``fifo_write`` 38), so the cell
count rose while the unit area fell from 671,179 to 671,081 um2. Scan, the
eight chains within 5%, the pixel share, the 12-cycle count and two pixels
a cycle hold as before.

Whole run
---------

The whole sign-off of ``49a376c`` took 35 minutes::

    PASS  slack        84 of 84 items passed, 372 s
    PASS  bench        17 of 17 items passed, 403 s
    PASS  lvs          10 of 10 items passed, 529 s
    PASS  power        5 of 5 items passed, 927 s
    PASS  coverage     3 of 3 items passed, 1174 s
    PASS  gatesim      24 of 24 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 1206 s
    PASS  rtl          7 of 7 items passed, 1224 s
    PASS  mutants      2 of 2 items passed, 1982 s
    PASS  drc          3 of 3 items passed, 2071 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The IR check gave 0.589% (7.06 mV) on VDD and 0.577% (6.93 mV) on VSS
against 1.6%. The mutant check caught 28 of 30 in the general draw and 20
of 20 in the control draw, 25 and 17 by the locked bench alone (the bars
are 26 and 14). The draw of the 2.5 RTL gives the same numbers and
verdicts as that of 2.4. Coverage was 98.4% of the lines and 97.0% of the
branches, 98.2% and 96.7% by the locked bench alone. The recorded figures
renew ``runs/signoff.csv``:

=================================== ==================== ====================
figure                              release 2.5          release 2.4 (r17)
=================================== ==================== ====================
setup slack, slow, functional       +1.844 ns            +1.912 ns
hold slack, fast                    +0.119 ns            +0.126 ns
setup slack, shift and capture      +5.224 ns            +4.888 ns
synthesized cells                   43,119               42,947
placed cells                        51,537               51,509
cell area                           850,964 um2          852,801 um2
workload power                      74.63 mW             74.62 mW
IR drop, workload                   0.59% (7.06 mV)      0.59% (7.13 mV)
DRC with density, LVS, antennas     0, pass, 0           0, pass, 0
=================================== ==================== ====================

The worst functional setup path runs from ``start_time`` to ``error`` in
``line_lock``, and the worst hold path at the fast corner into the SRAM
write address. Reset recovery has +2.402 ns (func) and +3.444 ns (shift)
at the slow corner, and removal +0.158 and +0.195 ns at the fast one.

Own checks, ECO and hand-off
----------------------------

Every part of the same ``make signoff`` passed. The own checks of the base
layout were check-floorplan (52.66% at the start of placement),
chains-final (845 to 868 flops, 2.72% apart, pixel share 12.79%),
check-reset, check-review (46 cases on the final netlist), check-ir-shift
(36.27 mW, 0.33% on VDD), check-clocks (skew 87 ps core, 93 ps pixel, 128
ps group B in shift), density, fill-timing and handoff (models within 18.2
ps of the flat layout in 12 cases, capture 72 patterns with 0 wrong,
stuck-at coverage 82.7% of 1,000 sampled faults, memory BIST done on pixel
clock 10,252). After fill every layer is within the kit's limits, and
Metal2's worst window is 25.46% at (400, 400) um against the 25% minimum.
The timing with fill (flow's extraction, fill grounded) lowered setup by
0.015 to 0.144 ns and lowered no hold slack::

    scene              setup with fill  change        hold with fill  change
    func_slow          1.666     1.651  -0.015       0.335     0.361  +0.025
    func_fast          3.381     3.347  -0.033       0.120     0.124  +0.004
    shift_slow         3.450     3.306  -0.144       0.371     0.373  +0.002
    shift_fast         6.557     6.504  -0.053       0.111     0.112  +0.000

The ECO stage with no patch left the netlist, DEF and filled GDS of the
base as they were. On its test patch it put the two new registers on spare
flops with 21 spare gates, proof EQUIVALENT and scan shift PASS.

``make check-bad-inputs`` ran in the same ``make signoff``::

    check-bad-inputs: 43 of 43 switches failed as expected, 0 did not, in 866 s with 2 at a time

``make signoff`` exited 0 after 97 minutes.

``make compare-release`` against the views of release 2.4 (written by the
flow of ``70cb95d`` from its layout, whose final netlist and DEF are byte
for byte those of run r17) passed: outline, pins and every obstruction
equal, antenna figures changed on 232 of 241 pins, no arc added or removed
in the models, arcs of 138 to 226 pins a model moved by more than 50 ps
(the largest the clock to output of ``pix_data[8]``, 1.07 ns longer at the
slow corner in func and mbist, and the ``scan_en`` constraint in capture,
2.13 ns shorter at the slow corner), 2 to 4 commands changed in each
constraint file (the clock arrivals), chains of 845 to 846 core flops and
868 pixel flops against 849 to 850 and 868, with the 28 removed flops gone
from chains 0 and 1 and the rest stitched again, and no line of the test
procedure changed. The integration notes give the change.

Release run
-----------

``signoff run signoff/vdb.toml --release -j 8`` on the same build, with an
output folder of its own, started once ``make signoff`` had ended and took
15 minutes. At a release of over 10,000 cells the command leaves out the
kit's extra DRC rules, which the whole run passed. The density deck ran::

    PASS  power        5 of 5 items passed, 617 s
    PASS  drc          3 of 3 items passed, 803 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 815 s
    FAIL  mutants      1 of 2 items passed, 888 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL vdb (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release the mutant check counts the locked bench alone. It caught 25
of the 30 general mutants and 17 of the 20 in control (the bars are 26 and
14), as in release 2.4. Its five general survivors are mutants 4 and 31, in
the logic of the R-22 and R-21 mends of release 2.4, which no locked run
reaches, the gain copy mutant 18, and the two equivalent mutants 13 and 21
(``doc/verification.rst``, Surviving mutants, and ``tb/pending``). The
review bench catches 4, 18 and 31, but it counts only outside a release,
and the locked bench has the twelve runs that the sign-off takes at most.
Release 2.5 is therefore not signed off at the release bars. The record
check compared every figure with the renewed ``runs/signoff.csv``.

CI
--

``.ci/run`` on a clean clone of commit ``2acc7f9`` (the release, the
documents and the renewed ``runs/signoff.csv``) with an empty ``HOME``
passed in 11 minutes 53 seconds, with the 46 review cases on the RTL, the
mutant check over all of them, the flow through placement, the equivalence
proof of its netlist and the early sign-off.

Left open
---------

* ``signoff run --release`` fails on the mutant bar by one mutant, as in
  release 2.4: the draw and the locked bench's survivors are the same.
* After a core reset with sync on the pins the first field is written only
  when confirmed, so a reset inside or shortly before a VS pulse loses a
  field (R-22).
* A line due on the first or second rising edge of a restart after a
  noticed ``clk_pix`` stop still starts with its sync pulse (R-12).
* Metal2's worst density window has 0.46 points of margin, against 1.11
  points in release 2.4.
* The ECO test layout was not signed off in a run of its own, and the
  sign-off's extraction does not see the fill, as before.
