Release 1.3: test-mode models, scan capture and fault coverage, whole sign-off of commit 4724c0e
================================================================================================

Release 1.3 keeps the layout of release 1.2 and adds to its hand-off. In a
clean clone of commit ``4724c0e`` with an empty ``build/``, ``make signoff``
built the base and ECO layouts at 8 threads, ran the whole sign-off of the
ECO layout (``signoff/vdb_eco.toml``), every own check on it and ``make
handoff`` with its checks, the new ones among them. Then ``signoff run
signoff/vdb_eco.toml --release`` ran on the same build.

The layout
----------

The base's and the ECO's final netlist and DEF are the same, byte for byte,
as those of ``r11``:

=============================== ======================================
file                            SHA-256 (first 16 digits), r11 and r12
=============================== ======================================
``final/vdb_final.def``         ``b3828ce4ae477244``
``final/vdb_final.v``           ``f1a2ef71ffe713a5``
``metal_eco/vdb_metal_eco.def`` ``4048255694f533c1``
``metal_eco/vdb_metal_eco.v``   ``3ba95c6e40967531``
=============================== ======================================

A trial with the reset release check moved into the layout's own
constraints (``constraints/vdb_functional.sdc``, input delays of half a
period from the mean clock arrival in place of the delay bound) re-ran
synthesis, which read the changed file: 40,955 cells against 40,894 and
1,710,351 against 1,709,805 um2 of synthesis area, with another placement
after it. So the layout's file stays as it was (R-6), and the hand-off
carries the check instead. The trial's build was stopped at the clock tree
stage and nothing of it was kept.

The GDS files differ from those of ``r11`` only in the dates of their
headers: KLayout's ``strmcmp`` found no difference in either layout.

Sign-off report of the whole run
--------------------------------

The whole run started at 19:02 and ended after 74 minutes, the DRC check
with the kit's extra rules taking most of it. Every figure equals that of
``r11`` (setup slack +0.897 ns, hold +0.119 ns, 55.24 mW, 40,930
synthesized cells), and the record check compared all 20 items::

    PASS  frozen       11 of 11 items passed, 489 s
    PASS  slack        84 of 84 items passed, 487 s
    PASS  lvs          10 of 10 items passed, 1407 s
    PASS  drc          3 of 3 items passed, 4461 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vdb-eco: 31 passed; not applicable: rebuilt, levels, faults

Release run
-----------

``signoff run signoff/vdb_eco.toml --release`` on the same build, with an
output folder of its own, started at 20:24 once the whole run had ended,
ran beside the own checks and took 41 minutes. At a release of over 10,000
cells the command leaves out the kit's extra DRC rules, which the whole run
above had passed::

    PASS  frozen       11 of 11 items passed, 311 s
    PASS  drc          3 of 3 items passed, 1709 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vdb-eco: 31 passed; not applicable: rebuilt, levels, faults

``runs/signoff.csv`` was renewed before the release commit by ``signoff
run signoff/vdb_eco.toml --only bench,size,timing,placement,routing,power,ir,goals
--record`` on a copy of the release 1.2 build, whose layout is the same: it
wrote its 18 figures again, and none of them moved (setup slack +0.897 ns,
hold +0.119 ns, power 55.24 mW, 40,930 synthesized cells).

Own checks
----------

Every own check of the same ``make signoff`` passed on the ECO layout
(``make signoff`` exit 0 at 21:02, 2 hours 12 minutes after its start):
floorplan and scan targets (51.98% at the start of placement), chain
balance (838 to 862 flops, 2.86%), four-state reset on RTL and netlist, all
five review cases on the ECO netlist, shift IR drop 0.31% (3.75 mV at
34.15 mW), the clock trees (88 ps core, 94 ps pixel and 201 ps for group B
in shift at the slow corner), and the hand-off with its checks: LEF against
GDS, scan shift, the capture test, the fault coverage, memory BIST
(``mbist_done`` on pixel clock 10,252), the stand-alone constraints of every
mode at both corners against the project's with the hand-off pieces on both
sides (434 and 13,927 items, within 0.004 ps), and the timing models below.
The vectorless functional IR estimate, printed and not judged, reads 1.90%
as in ``r11``.

The deliberate faults of the new checks ran before the release, on copies
of the release 1.2 build at the commits named: ``CAPTURE_FAULT=edges``
(9,899 chain and 3,640 output bits wrong) and ``order`` (337 chain bits) at
``8cebd61``, ``COVERAGE_FAULT=order`` (24 bits) at ``9e0ed36``,
``TIMING_VIEW_FAULT=corner`` and ``mode`` (every case failed) at
``daba84e``, and ``SDC_FAULT=offset`` (136 of 434 items) and ``corner``
(432 items, up to 1.5 ns) on ``func`` at the fast corner at ``4724c0e``.

Timing models
-------------

Twelve models, ``vdb_top_MODE_CORNER.lib``, each written in 4 to 6 s, and
each compared with the flat layout (60 s a flat table) and checked for its
arcs against the chain description::

    PASS timing-views func slow: 426 port checks compared, largest difference 23.5 ps, tolerance 50 ps
    timing-views func fast: reset pins rst_core_n setup +7.0 ps (flat 3.426 ns), rst_core_n hold -7.5 ps (flat 0.099 ns), rst_pix_n setup +9.9 ps (flat 5.344 ns), rst_pix_n hold -9.5 ps (flat 0.050 ns)
    PASS timing-views shift slow: 458 port checks compared, largest difference 4.5 ps, tolerance 50 ps
    PASS timing-views capture slow: 460 port checks compared, largest difference 4.6 ps, tolerance 50 ps
    PASS model-arcs capture: 0 missing or wrong arcs

======= ============== ============== ==============
mode    slow           typical        fast
======= ============== ============== ==============
func    426, 23.5 ps   426, 15.1 ps   426, 11.0 ps
mbist   426, 23.5 ps   426, 15.1 ps   426, 11.0 ps
shift   458, 4.5 ps    458, 2.3 ps    458, 1.2 ps
capture 460, 4.6 ps    460, 2.3 ps    460, 1.2 ps
======= ============== ============== ==============

The entries are port checks compared and the largest difference. In
release 1.2 the functional models were compared in 422 checks a corner,
without the reset pins, and no other mode had a model.

A first version freed ``test_mode`` in the shift and capture models. The
timer's arrival procedure then did not end, since the pin selects the clock
at every root ahead of the reference register, and with the roots' select
arcs cut the flat reference arrival moved from 1.670 to 1.968 ns, so every
test-mode port differed by about 0.3 ns. ``test_mode`` is a static pin, and
the models now hold it at 1 as the modes do (``doc/integration.rst``).

Capture test and fault coverage
-------------------------------

::

    capture reference: 6528 masked bits in g_ram[].u_line_ram.rd_data[]$_DFFE_PN0P_
    capture chains: 72 patterns, 478104 unloaded bits compared, 6528 masked, 0 wrong
    capture outputs: 7992 strobed bits compared, 0 masked, 0 wrong
    capture: PASS in 22 s
    fault-coverage: random-pattern stuck-at coverage of 72 capture patterns: 85.6% (856 of 1000 sampled faults), 95% interval 83.3% to 87.6%, seed 1307

The fault simulation took 158 s on 4 threads (fault-free run 3.7 s), 209 of
the 1,000 faults through the whole procedure and 791 through the capture
cycles. Its fault-free run agreed with the reference on all 486,096 known
bits. The undetected faults and their places are in
``doc/test_procedure.rst`` (Fault coverage).

Not checked: metal density (no metal fill, left to the chip), transition
faults and anything at speed.

Stage times
-----------

=============================================== ========== ===========
step of ``make signoff``                        start      time
=============================================== ========== ===========
synthesis                                       18:49:52   1 min 44 s
base layout, floorplan to final database        18:51:36   6 min 5 s
metal-only ECO with its synthesis and proof     18:57:41   4 min 39 s
whole sign-off run of the ECO layout            19:02:21   74 min 22 s
own checks and hand-off (``make checks-eco``)   20:16:43   46 min
=============================================== ========== ===========
