Test procedure
==============

``vdb_top`` is tested from its own pins. Every flop of the block is a scan
flop on one of eight chains, and a memory BIST engine runs March C- on the
twelve line FIFO SRAMs. The chains shift on ``scan_clk`` in two groups: group
A on the rising edge and group B on the falling edge, so that only about half
of the flops switch at each edge. The figures here are those of release 2.0,
whose layout is the base layout with no metal-only ECO, from the ``make
signoff`` of commit ``0d1c40d`` (run ``r13``). Those of release 1.3 stand in
this document at commit ``bbd9116``, those of release 1.2 at commit
``553ab2a``, those of release 1.1 at commit ``d8f61fe``, and those of release
1.0 at commit ``5f7edf6``.

Pins and modes
--------------

================= ========= ==============================================
pin               direction function
================= ========= ==============================================
``test_mode``     input     selects ``scan_clk`` at every clock root,
                            bypasses the reset synchronizers, holds every
                            SRAM disabled and the BIST clock shut, and
                            lets ``scan_out`` through
``scan_en``       input     shift (1) or capture (0), and opens every clock
                            gate while shifting
``scan_clk``      input     tester clock of shift and capture, 25 MHz
``scan_in[7:0]``  input     chain inputs
``scan_out[7:0]`` output    chain outputs, held low while ``test_mode`` is 0
``mbist_en``      input     starts memory BIST, asynchronous and
                            synchronized into both clock domains
``mbist_done``    output    BIST finished
``mbist_fail``    output    BIST found a faulty cell, valid with
                            ``mbist_done``
================= ========= ==============================================

======= ============= =========== ============ ========================= ==========================
mode    ``test_mode`` ``scan_en`` ``mbist_en`` clocks                    resets
======= ============= =========== ============ ========================= ==========================
func    0             0           0            ``clk_core``, ``clk_pix`` as needed
shift   1             1           0            ``scan_clk``              high
capture 1             0           0            ``scan_clk``              from the pattern
mbist   0             0           1            ``clk_core``, ``clk_pix`` released before the run
======= ============= =========== ============ ========================= ==========================

``test_mode`` switches the clock roots between the functional clocks and
``scan_clk``, so it changes only while ``clk_core``, ``clk_pix`` and
``scan_clk`` are all low. ``clk_core``, ``clk_pix`` and ``mbist_en`` stay low
in test mode. The tester enters test mode once, with every clock stopped
low, by raising ``test_mode`` and ``scan_en`` together, and starts
``scan_clk`` one tester cycle later. ``doc/interface.rst`` (Test mode and
Memory BIST) gives these rules with the exit from test mode and the entry to
and exit from memory BIST.

Hand-off files
--------------

``make handoff-test`` writes these files from the final layout and checks
them, as described in the sections below. For release 2.0 that is the base
layout, and the files are written into ``build/vdb/handoff``. ``make
checks-eco`` writes them into ``build/vdb/metal_eco/handoff`` and is only
needed for a later metal-only ECO.

=============================== ================================================
file (in ``build/vdb/handoff``) contents
=============================== ================================================
``test/vdb_scan.v``             scan netlist, a copy of the final netlist
``test/vdb_scan_chains.json``   scan chain description
``test/test_procedure.rst``     this document
``sdc/vdb_MODE_CORNER.sdc``     stand-alone constraints of each mode (``func``,
                                ``mbist``, ``shift``, ``capture``) at the
                                ``slow`` and ``fast`` corner
=============================== ================================================

Scan chains
-----------

Chains 0 to 3 hold core flops of group A, chains 4 to 6 core flops of group
B, and chain 7 the pixel domain's flops, also in group B. Each chain is in one
clock domain and one group. The lengths below are those of the release 2.0
layout, whose scan netlist has the SHA-256 ``0ca0abb2…`` (written by the
``make signoff`` of commit ``0d1c40d``, the commit that the description
records). Every chain holds some of the 48 spare flops (4 to 8 each, 6 on the
pixel chain). The spread is 2.98% of the shortest chain, against a limit of
5%.

===== ================= ================== ===== ========= ======
chain input             output             group domain    length
===== ================= ================== ===== ========= ======
0     ``scan_in[0]``    ``scan_out[0]``    A     core      839
1     ``scan_in[1]``    ``scan_out[1]``    A     core      839
2     ``scan_in[2]``    ``scan_out[2]``    A     core      838
3     ``scan_in[3]``    ``scan_out[3]``    A     core      838
4     ``scan_in[4]``    ``scan_out[4]``    B     core      839
5     ``scan_in[5]``    ``scan_out[5]``    B     core      838
6     ``scan_in[6]``    ``scan_out[6]``    B     core      838
7     ``scan_in[7]``    ``scan_out[7]``    B     pixel     863
===== ================= ================== ===== ========= ======

The chain description is a JSON file written by
``scripts/write_scan_description.py``. It traces every chain in the scan
netlist from its ``scan_in`` port through buffers to its ``scan_out`` port,
and takes each chain's group and domain from the clock root that every flop
of the chain reaches. It fails if a chain forks, inverts, loops, mixes clock
roots or leaves a scan flop out, or if the order differs from the record of
the stitching step.

==================== =========================================================
key                  value
==================== =========================================================
``netlist``          file name of the scan netlist beside it
``netlist_sha256``   SHA-256 of that netlist
``source``           final database that the netlist was written from
``commit``           repository commit of the run that wrote the file
``scan_clock``       ``scan_clk``
``scan_period_ns``   40.0
``chains``           one entry a chain, in the order of the ``scan_in`` bits
==================== =========================================================

Each entry of ``chains`` has ``index``, ``scan_in`` and ``scan_out`` (port
names), ``group`` (A or B), ``edge`` (``rise`` for group A, ``fall`` for group
B), ``domain`` (``core`` or ``pixel``), ``clock_root`` (the clock root
instance), ``length`` and ``flops``. The flops are instance names of the scan
netlist without Verilog's escape, in shift order: the first one is loaded from
``scan_in`` and the last one drives ``scan_out``.

Shift and capture
-----------------

Every tester cycle is 40 ns long and holds one rising and one falling
``scan_clk`` edge. The shift and capture constraints time the tester pins
against this cycle: inputs change 0 to 10 ns after the rising edge, and
outputs are valid from 10 ns before the next rising edge until that edge. Both
windows count from the clock's arrival at the registers, which is 1.56 to
1.76 ns after the ``scan_clk`` pin at the slow corner (the early and late
arrival of the shift constraints below), so the times below keep at least
3.2 ns inside them. In capture ``scan_en`` is one of these inputs, checked at
the next edge of each group (rising for group A, falling for group B),
because it falls for the capture cycle and rises again for the next shift.

========= ===================================================================
time      event
========= ===================================================================
0 ns      ``scan_clk`` rises: group A shifts or captures
5 ns      inputs change (``scan_in``, ``scan_en``, the resets and, in the
          capture cycle, the functional inputs)
20 ns     ``scan_clk`` falls: group B shifts or captures
35 ns     outputs are strobed
========= ===================================================================

Because inputs change after the rising edge, a group B chain takes a
``scan_in`` bit at the falling edge of the same cycle, and a group A chain
takes it at the rising edge that starts the next cycle. At the strobe every
``scan_out`` shows the last flop of its chain after both edges of the cycle.

One pattern takes N load cycles and one capture cycle, where N is the length
of the longest chain (863). A chain of n flops takes N - n padding bits first
and its n pattern bits in the last n load cycles. The unload of one pattern
runs in the load cycles of the next.

============== ============ ====================== ==================== ==================================
cycle          ``scan_en``  rising edge            falling edge         strobe at 35 ns
============== ============ ====================== ==================== ==================================
0 to N - 1     1            A shifts               B shifts             unload of the previous pattern
N (capture)    0 from 5 ns  A shifts its last bit  B captures           first captured bit of each B
                                                                        chain, and the functional outputs
N + 1          1 from 5 ns  A captures             B shifts             first captured bit of each A
                                                                        chain, second bit of each B chain
============== ============ ====================== ==================== ==================================

Cycle N + 1 is also cycle 0 of the next pattern.

Group B therefore captures first, and group A captures 20 ns later. Group B
captures from the loaded state, while group A sees the values that group B
has just captured, and the functional outputs strobed in the capture cycle
also follow group B's captured values. The capture constraints time every
path between the groups as a half-cycle path of 20 ns. A group A chain gives
its captured bits one cycle after a group B chain. Before the first pattern
``scan_in`` must hold a defined value, since the first rising edge shifts it
into the group A chains.

Capture runs at the 25 MHz of ``scan_clk``, so the functional paths are not
tested at speed.

Reset in test
-------------

In test mode the reset synchronizers are bypassed, so ``rst_core_n`` and
``rst_pix_n`` clear their domain's flops directly and at once. Both must be
held high in every load and unload cycle, or the chains lose their contents.
A pattern may drive them low in the capture cycle to test the reset paths.
They then change at 5 ns like every other input and must be high again at
5 ns of the next cycle, before group B shifts. The shift and capture
constraints time the resets as tester inputs against both edges.

What scan leaves out
--------------------

While ``test_mode`` is high the SRAMs are disabled and their BIST clock is
shut, so scan never writes or reads them. The read data registers beside each
macro capture whatever the macro's outputs hold, and pattern generation must
treat those outputs as unknown. The SRAM arrays and their BIST ports are
covered by memory BIST.

Memory BIST
-----------

Memory BIST runs in functional mode on ``clk_pix``. Raising ``mbist_en``
stops both FIFO ports, switches every macro to its BIST port and runs March C-
(``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0``) on all
twelve macros in parallel, first on a background of zeros and then of ones.
That is 10,240 operations, one a pixel clock. ``mbist_done`` then rises, with
``mbist_fail`` high if any read of any macro differed. Both hold until
``mbist_en`` falls, and they clear within a few pixel clocks after it.
``mbist_fail`` does not tell which macro failed.

The sequence starts from reset, so that no video traffic delays the entry.
``clk_core`` runs at 115 MHz (8.695 ns) and ``clk_pix`` at 82.5 MHz
(12.121 ns) throughout, with no relation in phase. ``test_mode``,
``scan_en``, ``scan_clk`` and the functional inputs are held low.

========= ===================================================================
time      event
========= ===================================================================
0 ns      ``clk_pix`` rises, and a tester cycle starts
2 ns      ``mbist_en``, ``rst_core_n`` and ``rst_pix_n`` change, in the first
          cycle of a step
6.06 ns   ``clk_pix`` falls
11 ns     ``mbist_done`` and ``mbist_fail`` are strobed
========= ===================================================================

Each step below sets its pins in its first cycle and holds them for its
number of cycles. The outputs are strobed in every cycle of the step. X is
not compared, and ``result`` is 0 when every macro passes and 1 when any cell
fails.

======= ============ ========== ======= ============== ==============
step    ``mbist_en`` resets     cycles  ``mbist_done`` ``mbist_fail``
======= ============ ========== ======= ============== ==============
reset   0            0          8       0              0
release 0            1          20      0              0
run     1            1          10250   0              0
settle  1            1          4       X              X
result  1            1          16      1              result
exit    0            1          4       X              X
idle    0            1          16      0              0
======= ============ ========== ======= ============== ==============

Counting the rising ``clk_pix`` edge that starts the cycle in which
``mbist_en`` rises as edge 0, ``mbist_done`` rises on edge 10,252, or on
10,253 at some phases of ``clk_core``. Both lie inside the settle step
(edges 10,250 to 10,253), and the strobes pass for a rise on any edge from
10,250 to 10,254. A run of the whole sequence takes 10,318 pixel clocks, or
125 us.

=========================== ============ ======================================
figure                      value        run
=========================== ============ ======================================
edge of ``mbist_done``      10,252       ``make signoff`` at ``0d1c40d``
                                         (run ``r13``) on the scan netlist
                                         of the base layout, with
                                         ``clk_core`` at eight phases
                                         1.087 ns apart
=========================== ============ ======================================

The 10,252 edges are the 10,240 operations and 12 cycles for the entry and
the last compares. Entry waits for the core side to report idle through a
synchronizer. The core's idle flag rises on the fourth ``clk_core`` edge after
``mbist_en`` changes, and when that edge comes after edge 3 the entry takes
one cycle more. In the timing above this happens when the first ``clk_core``
edge after the change comes 8.3 ns or more after it, a window of about
0.4 ns that none of the eight phases of the run falls in. A faulty
cell leaves the count as it is and raises ``mbist_fail`` (a run with bit 7 of
word ``0xa5`` of ``g_ram[7]`` stuck at 0, in the same ``make signoff``).

Constraints by mode
-------------------

The project's constraints count every port budget from the mean clock
arrival at the registers, which a procedure of the sign-off tools measures
on the loaded layout. The hand-off constraints hold that arrival as numbers
instead, so they read in any timer without that procedure. For each clock the
arrival at the register nearest the mean is written as an early and a late
value. Plain SDC holds one such pair a clock, so every mode has a file for
the slow corner (1.08 V, 125 C) and one for the fast corner (1.32 V, -40 C).
Each pair is measured on the final layout in a session that loads only that
corner's libraries and hand-off SPEF (``vdb_top_slow.spef`` or
``vdb_top_fast.spef``), because the procedure mixes the latencies of the
corners in a session that holds several. Each file names its layout and
corner in its header, and inlines the files that the project's file sources,
with every exception and its reason.

====== ============ ============================================================================= ======== ========
corner clock        reference register                                                            early    late
====== ============ ============================================================================= ======== ========
slow   ``clk_core`` ``u_fifo_write.wr_ptr_gray[7]$_DFF_PN0_``                                     1.718 ns 1.933 ns
slow   ``clk_pix``  ``g_ram[2].u_line_ram.rd_data[13]$_DFFE_PN0P_``                               1.875 ns 2.104 ns
slow   ``scan_clk`` ``g_ram[0].u_line_ram.write_data[13]$_DFFE_PN0P_``                            1.559 ns 1.765 ns
fast   ``clk_core`` ``u_resampler.u_interpolator0.g_lane[0].g_tap[0].low_product[14]$_DFF_PN0_``  0.685 ns 0.777 ns
fast   ``clk_pix``  ``u_mbist.fail$_DFFE_PN0P_``                                                  0.723 ns 0.818 ns
fast   ``scan_clk`` ``u_reg_file.force_index[2]$_DFFE_PN0P_``                                     0.624 ns 0.722 ns
====== ============ ============================================================================= ======== ========

The ``func`` and ``mbist`` files share the functional clocks' arrivals, and
the ``shift`` and ``capture`` files that of ``scan_clk``. The slow and fast
SPEF are the typical extraction scaled by the spread of the kit's decks, so
these arrivals are estimates. They are the same arrivals that ``make
check-views`` reports for the slow and fast timing models.

``make handoff-test`` reads each written file in openroad on the scan netlist
with the libraries and hand-off SPEF of its corner, and compares it with the
project's file for that mode at the same corner: the worst setup and hold
slack, the worst slack at every endpoint of a path from an input or to an
output, and the report of ``check_setup``. Any message while reading fails
the check, and so does a difference of more than 0.5 ps. With
``SDC_FAULT=offset`` the check moves one late arrival by 0.1 ns, and with
``SDC_FAULT=corner`` it reads the other corner's file. Either must fail.

====== ======= =========== ========== ================ ==========
corner mode    setup slack hold slack items compared   largest
                                                       difference
====== ======= =========== ========== ================ ==========
slow   func    1.667 ns    0.363 ns   434              0.001 ps
slow   mbist   1.667 ns    0.363 ns   434              0.001 ps
slow   shift   3.659 ns    0.363 ns   13,929           0.002 ps
slow   capture 3.659 ns    0.363 ns   27,403           0.002 ps
fast   func    3.253 ns    0.118 ns   434              0.001 ps
fast   mbist   3.253 ns    0.118 ns   434              0.001 ps
fast   shift   6.816 ns    0.120 ns   13,929           0.002 ps
fast   capture 6.816 ns    0.120 ns   27,403           0.002 ps
====== ======= =========== ========== ================ ==========

The ``func`` and ``mbist`` files time the reset release as recovery and
removal at the synchronizers (``doc/integration.rst``, Reset release). The
release may come up to 4.35 ns after ``clk_core`` on ``rst_core_n`` and up to
6.06 ns after ``clk_pix`` on ``rst_pix_n``, and these input delays stand in
the project's mode constraints themselves, so the written and the project
files time the same check. At the fast corner the recovery of ``rst_core_n``
at the second synchronizer flop sets the setup slack of both modes
(3.253 ns), and the removal of ``rst_pix_n`` keeps 0.120 ns, just above the
hold slack of an internal path (0.118 ns). The ``capture`` files time
``scan_en`` as a tester input (Shift and capture, above) in place of holding
it at 0, which adds 13,474 items at the scan enable pins to those of
``shift``.

The slacks are the same in the written and the project files. They come from
the ``make signoff`` of release 2.0 (commit ``0d1c40d``, run ``r13``) on the
base layout (the scan netlist above). They rest on the scaled SPEF of the
hand-off and not on the sign-off's extraction, so the slow setup slack
(1.667 ns) is not the sign-off's figure (1.950 ns). The bad inputs were not
run on the release 2.0 files. On the ECO layout of release 1.3 (commit
``4724c0e``) ``SDC_FAULT=offset`` made 136 of the 434 items of ``func`` at the
fast corner differ by 0.1 ns, and ``SDC_FAULT=corner`` made 432 of them differ
by up to 1.5 ns. On the files of the release 1.1 layout (``make handoff`` at commit ``015ca96``) each of them
failed. ``SDC_FAULT=offset``
changed 133 of the 434 items of ``func`` at the slow corner and 134 at the
fast corner by 0.1 ns, and ``SDC_FAULT=corner`` made 424 of the 434 items
of ``func`` at the fast corner differ by up to 1.4 ns. The same faults failed
in ``shift`` at the fast corner (6,914 and 13,828 of 13,831 items).

Capture test
------------

``make check-capture`` runs scan patterns through the whole procedure above
on the scan netlist and compares every unloaded bit and every strobed output
with an expected response. The patterns are written by
``scripts/capture_patterns.py`` from the chain description, with seed 1303:
64 with random loads and random functional inputs in the capture cycle and
both resets high, then 8 that also drive a reset low in the capture cycle
(3 ``rst_core_n``, 3 ``rst_pix_n``, 2 both). Each pattern file holds, for
every chain, the value of each flop after the load, and the inputs of the
capture cycle.

The expected response does not come from the scan netlist. We take the
synthesized netlist of the layout's RTL (for a metal-only ECO layout, that
of the patched RTL), move group B's clock pins to ``u_core_root_b`` in a copy of it
as scan stitching does, set its registers to the loaded state through the
chain description, and clock it once as the capture cycle does: group B on
the falling edge and group A 20 ns later. The spare flops are not in that
netlist, and since their data inputs are tied low they are expected low. The
SRAM outputs are unknown in test mode, so every bit that depends on them is
masked, as pattern generation must mask it. The check counts the masked bits
by register, and they are exactly the read data registers beside the macros.

====== ======== =================== ====== ==================== =====
layout patterns chain bits compared masked output bits compared wrong
====== ======== =================== ====== ==================== =====
base   72       478,560             6,144  7,992                0
====== ======== =================== ====== ==================== =====

The figures come from the ``make signoff`` of release 2.0 (commit
``0d1c40d``, run ``r13``), where the simulation of the scan netlist took
28 s. The bad inputs were not run on release 2.0. On the ECO layout of
release 1.3 ``CAPTURE_FAULT=edges`` (group A captures before group B in the
expected response) made 9,899 chain bits and 3,640 output bits wrong, and
``CAPTURE_FAULT=order`` (two neighbouring flops of chain 5 swapped in the
description) made 337 chain bits wrong. That ECO netlist checked against the
synthesized netlist of its base layout also failed (375 chain bits and 110
output bits, in ``u_fifo_read``), so the check sees a metal-only ECO's
change of logic.

Fault coverage
--------------

No ATPG tool is used here. ``make fault-coverage`` measures how many
stuck-at faults the 72 patterns of the capture test detect, by fault
simulation of a uniform random sample of the fault list. The figure is the
random-pattern coverage of these patterns, not the coverage that generated
patterns would reach.

The fault list holds stuck-at 0 and stuck-at 1 on every input and output pin
of every standard cell of the scan netlist. Unused spare cells, tie cells and
antenna diodes are left out. A spare that a metal-only ECO uses is logic and
stays in, but the release 2.0 layout uses none. The netlist holds no fill, decap or tap cell, and the SRAM macros are not
standard cells.

========================= ========= =====
class                     instances pins
========================= ========= =====
unused spare cells        600       1,728
tie cells                 206       206
antenna diodes            15        15
========================= ========= =====

``scripts/fault_sim.cpp`` simulates the scan netlist without delays in three
values, one pattern a bit lane, in the tester cycle of this procedure. The
scan flop and the latch clock gate have models of their own, every other
cell takes its Liberty function, and the SRAM outputs are unknown. Clocks,
scan enable and resets are signals, so a fault in a clock, enable or reset
tree acts as it would on the tester. A fault outside the fan-in of every
flop's scan data, scan enable, clock and reset pin, of every clock gate and
of the scan outputs can't change shift, and it is simulated from the loaded
state through the two capture cycles. Every other fault runs through the
load, the capture and the unload, where each pattern's load starts from the
fault-free state before it. A fault is detected when an unloaded bit or a
strobed output differs from the fault-free run where that run knows the
value. A faulty unknown against a known bit counts as possibly detected, not
as detected. The fault-free run must agree with the expected response of the
capture test on every bit that the reference knows, or the target fails.

Before the sample, the target runs faults whose outcome is known: stuck-at
faults on the scan data net and pin of a flop in the middle of chain 0, on
the input of the ``scan_out[0]`` buffer and on a data net that toggles
across the patterns must be detected, and both faults on the output of an
unused spare must not be. ``COVERAGE_FAULT=order`` swaps two flops of chain 0
as the simulator reads the description, so that the fault-free run differs
from the reference and the target fails.

================================= =========================================
figure                            value
================================= =========================================
fault list                        348,740 faults
sample                            1,000 faults, seed 1307
detected                          871
possibly detected                 0
undetected                        129
coverage                          87.1%, 95% interval 84.9% to 89.0%
                                  (Wilson)
simulated through the whole       219 faults, the other 781 through the
procedure                         capture cycles
fault-free run against the        486,552 bits compared, 0 different,
reference                         6,144 unknown (the masked bits)
run time                          134 s on 4 threads
================================= =========================================

The figures come from the ``make signoff`` of release 2.0 (commit
``0d1c40d``, run ``r13``) on the base layout, with the patterns and expected
response of its capture test. Every fault of known outcome was judged right.
``COVERAGE_FAULT=order`` was not run on release 2.0. It failed with 24 bits
different from the reference at commit ``9e0ed36`` on a copy of the release
1.2 build.

Of the 129 undetected faults, 23 sit on the write data and address inputs of
the SRAMs and their hold buffers, which are disabled in test mode, and 4 sit
where every pattern leaves the value unknown, behind the SRAM outputs. Five
are in the BIST engine, which test mode holds off. Seven are reset nets stuck
at 1. Six of them were excited only by the 5 patterns with the core reset
low, and most flops then load 0 anyway, and one was never excited. The rest
lie in logic that random loads rarely drive to an observable difference,
mostly in the resampler, the channel correction, the level measurement, the
format detector, the sync separator and both FIFO sides. Of all 129, 115 were
excited in more than 3 patterns and never reached a flop or output with a
difference, 2 were excited in at most 3 and 8 never, so generated patterns,
or more random ones, would find most of them. The report in
``build/vdb/handoff_test/faults`` lists each undetected fault with its unit,
cell, pin and how often it was excited.

Checks and what is not covered
------------------------------

============================== ================================================
check                          what it runs
============================== ================================================
``make check-scan``            shift simulation of the scan netlist in the
                               tester cycle above, with the chains, groups and
                               order read from the chain description: every
                               chain bit-exact after its length, every flop
                               checked in its described position, and every
                               SRAM enable and BIST clock low
``make check-bist``            the BIST sequence above on the scan netlist,
                               with good SRAM models at eight ``clk_core``
                               phases and with one stuck cell, each strobe
                               compared and the ``mbist_done`` edge checked
                               against the figure above
``make check-capture``         the capture test above, every unloaded bit and
                               strobed output compared with the synthesized
                               netlist of the layout's RTL
``make fault-coverage``        fault simulation of a sample of stuck-at
                               faults under the capture test's patterns
``make check-handoff-sdc``     the comparison of the constraints above
============================== ================================================

``SCAN_FAULT=chain``, ``enable`` or ``order`` (two flops swapped in the
description), ``BIST_FAULT=1`` (a stuck cell in the runs that must pass),
``CAPTURE_FAULT=edges`` or ``order``, ``COVERAGE_FAULT=order`` and
``SDC_FAULT=offset`` or ``corner`` feed these checks a bad input, on which
each fails.

The simulations use the kit's cell models without delays, and fault
simulation is zero-delay too, so the capture test checks the logic and the
order of the group edges but not timing. Capture runs at 25 MHz, so no path
is tested at speed, and only stuck-at faults are counted, with no transition
or bridging faults. The spare flops are expected from the tie at their data
input rather than simulated in the reference. No pattern set is generated
for the tester here, and the coverage above is a sampled estimate for the
random patterns of the capture test. The BIST count was simulated at the
clock rates above only.
