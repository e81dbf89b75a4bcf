Integration notes
=================

``vdb_top`` is one flat hard block. It sits between the triple ADC of the input
chip and its scaler, and it needs nothing from the chip beyond its pins, two
clocks and the supplies. The chip takes it as a GDS with a LEF abstract,
Liberty timing models, netlists, parasitics, constraints by mode and the scan
hand-off, all written by ``make handoff`` (see Views below). These notes
describe release 2.5. Its RTL mends a fault that a test of release 2.4 at
its ports found (R-23 in ``doc/design_review.rst``), so its layout is new,
placed and routed again by the same scripts inside the frozen outline and
pins, and handed over filled as before (see Changes between releases). The
power, IR, insertion delay and model figures below come from its ``make
signoff`` (run r18), and a few others still come from earlier layouts, with
the run that made them. The notes of release 2.4 stand in this document at
commit ``c24a832``, those of release 2.3 at ``c86543c``, those of release 2.2
at ``b82cdc3``, those of release 2.1 at ``8dda545``, those
of release 2.0 at ``78a5f67``, those of release 1.3 at ``bbd9116``, those of
release 1.2 at ``553ab2a``, those of release 1.1 at ``d8f61fe``, and those
of release 1.0 at ``5f7edf6``.

Placement at the top
--------------------

The die is 2,690.40 by 1,357.02 um (3.651 mm2). The core of 2,650.08 by
1,311.66 um lies 20.16 um inside it on the west and east and 22.68 um on the
north and south. The outline has been frozen since release 1.1
(``flow/config.mk``), so these figures hold for every later layout. The
signal pins are fixed as well. The floorplan puts each of them at the place
that ``flow/pin_positions.tcl`` gives, so a new layout keeps the pin places
below. The ADC bus and ``clk_core`` enter on the west edge, the pixel bus,
``clk_pix`` and ``rst_pix_n`` leave on the east edge, and the register port,
``rst_core_n`` and the test and BIST pins use the north edge through the pin
channel between the two halves of the north SRAM strip. Place the ADC
receivers on the west side and the scaler on the east side, since the port
budgets assume short wires there.

Every signal pin lies on the die edge. Coordinates are pin centres in um from
the die's lower left corner, and the LEF abstract and the final DEF give the
same places.

=================================== ====== ================ ======================
pins                                edge   layer            span
=================================== ====== ================ ======================
``adc_sample[59:0]``                west   Metal3           y 360.78 to 518.70
``adc_hsync``, ``adc_vsync``        west   Metal3           y 663.18, 640.50
``clk_core``                        west   Metal3           y 1,117.62
``pix_hsync``, ``pix_vsync``,       east   Metal3           y 763.14, 774.06,
``pix_field``                                               782.46
``pix_data[71:0]``, ``pix_de``      east   Metal3           y 908.46 to 968.94
``rst_pix_n``, ``clk_pix``          east   Metal3           y 1,021.86, 1,112.58
register port, ``rst_core_n``,      north  Metal2, Metal4   x 1,300.32 to 1,389.60
test, scan and BIST pins
``VDD``, ``VSS``                    north, TopMetal2        x 461.84, 1,345.20,
                                    south                   2,228.56
=================================== ====== ================ ======================

The LEF abstract gives every pin's shape, and it carries antenna figures for
each signal pin (gate area behind each input, diffusion area behind each
output), so the chip's router can keep the antenna rule across the edge.

Signals use Metal1 to Metal5 inside the block, so the block offers the chip
nothing on those layers, and from release 2.1 the abstract covers each of them
whole. The cover leaves open only each signal pin and the strip between the
pin and the die edge, widened by 0.21 um on its three inner sides. A pin is
0.72 by 0.20 um, so its opening reaches 0.93 um into the block and is 0.62 um
wide. The spacing comes from the kit's technology LEF. The chip's router
reaches a pin with a wire of the layer's width straight from the edge. The
cover is wider than 10 um, so the last row of the layer's spacing table
applies, and at a parallel run of 0.93 um (below the table's 1 um column)
that row asks for 0.21 um. The block's own wire leaves each pin through this
gap, so the gap holds metal of the pin's own net, which the chip may touch.
The cover depends only on the outline and the pins, so it stays the same from
one layout to the next.

========== ================== ========================================= ==========
layer      signal pins        obstructions                              rectangles
========== ================== ========================================= ==========
Metal1     none               the whole outline                         1
Metal2     61, north          the outline less 61 openings              63
Metal3     63 west, 78 east   the outline less 141 openings             144
Metal4     37, north          the outline less 37 openings              39
Metal5     none               the whole outline                         1
TopMetal1  none               the whole outline                         1
TopMetal2  supply taps only   the outline less the 12 taps, each cut    10
                              free by 2 um
========== ================== ========================================= ==========

Metal5 over the SRAMs, TopMetal1 and TopMetal2 carry the power grid, and the
block's fill lies between the grid's straps on TopMetal1 and TopMetal2, so
the chip routes nothing over the block on any layer. The chip's own supply
straps end on the TopMetal2 taps. The Metal1 to Metal5 rows of the table come
from the abstract of the release 2.0 base layout written at commit
``e64ac3b`` (94,546 bytes, against 842,903 for the abstract of release 2.0,
whose obstructions followed the wiring in 4,300 to 4,900 rectangles a layer
on Metal2 to Metal4), and the TopMetal1 and TopMetal2 rows from that of
commit ``bda65b8`` (89,956 bytes).

``make check-lef-views`` (``scripts/check_lef_gds.py``) holds the abstract to
the GDS and the routed DEF. Besides the pins, their labels, the outline and
the antenna figures, it checks on Metal1 to Metal5 that every drawn shape and
every cell outline lies under the cover or under a pin of its layer, with only
metal that touches a pin allowed inside that pin's opening, that nothing
beyond the openings is left open, and that the opening of every signal pin,
with the spacing worked out again from the technology LEF, is free of the
cover. Fill shapes count as drawn metal. On TopMetal1 and TopMetal2 every
drawn shape and fill shape must lie under the obstructions or within 2 um of
a supply tap, and nothing further from a tap may be left open.

Supplies
--------

The grid is fed only at three TopMetal2 taps per rail on the north edge and
three on the south edge, at a sixth, a half and five sixths of the core width.
The chip's supply straps must land on all twelve taps. On the north edge the
VDD taps lie at y 1,348.34 um and the VSS taps at 1,341.34 um, and on the
south edge at 8.68 um (VDD) and 15.68 um (VSS), each 10 um wide. The grid
script places them from the outline and the ring, so every layout has them
there.

The specification allows 2% of static drop per rail at 1.25 times the power of
1080p60 random full-swing video, and 2% in shift with random data, for the
block and the chip together. The block's share follows from its own sign-off,
which feeds the grid at the twelve taps as ideal sources.

============================ ============ ============= =========== ============
case                         power        current a tap block drop  left to chip
============================ ============ ============= =========== ============
workload (active video)      74.63 mW     10.4 mA       0.59%       -
workload at 1.25 times       93.29 mW     13.0 mA       0.74%       1.26%
shift, random data           36.27 mW     5.0 mA        0.33%       1.67%
============================ ============ ============= =========== ============

The workload figures come from the power and IR groups of the release 2.5
sign-off (run r18, ``runs/r18_release_2_5.rst``): 74.63 mW, worst drop
7.06 mV (0.59%) on VDD and 6.93 mV (0.58%) on VSS, with the power taken over
the ten active lines of one field of the workload run, between its
``workload_active_start_ns`` and ``workload_active_end_ns``. The row at 1.25
times scales that power and drop, since static drop is proportional to
current. The shift figures come from the project's own check (``make
check-ir-shift``) on the same layout at the typical corner (36.27 mW, worst
drop 3.96 mV on VDD and 3.93 mV on VSS), so they are estimates. The current
a tap assumes the six taps of a rail share the rail's current evenly.

Fill and density
----------------

The block is handed over filled, and the kit's density rules pass over its
outline (``doc/plan.rst``, Fill). Its GDS carries fill on every layer that
the rules count, as shapes on datatype 22 in the top cell ``vdb_top``:
Activ and GatPoly in the ring margin, the macro halos and the channels,
never over a cell or a macro, Metal1 to Metal5 between the wires, and
TopMetal1 and TopMetal2 between the grid's straps. The fill is floating and
carries no current, so the grid and the IR drop figures above stay as they
are.

On TopMetal1 and TopMetal2 the fill is squares of up to 10 um at 3 um from
the straps and from each other, about 27% of the outline on each layer. The
abstract therefore covers both layers whole, with only the twelve supply taps
cut free, and the chip routes nothing over the block (see the abstract
above). The chip's own fill must keep out of the block's outline, which the
GDS gives as one prBoundary rectangle (layer 189, datatype 0) in ``vdb_top``,
equal to the abstract's ``SIZE``. Fill that the chip added over the block
would change coupling that the block's timing was not measured with.

The timing effect of the fill is measured with the fill on Metal1 to Metal5
modelled as grounded metal, which bounds its capacitance from above (``make
fill-timing``, ``doc/plan.rst``, Fill). The sign-off's own extraction reads
the DEF, which holds no fill, so its slacks are those of the layout without
fill.

Clocks and resets
-----------------

================ ======================================================
pin              requirement
================ ======================================================
``clk_core``     115 MHz, from the ADC's sample-pair clock
``clk_pix``      4 to 82.5 MHz, asynchronous to ``clk_core``; may stop
``scan_clk``     25 MHz in shift and capture, low otherwise
``rst_core_n``   asynchronous, active low; release needs ``clk_core``
``rst_pix_n``    asynchronous, active low; release needs ``clk_pix``
================ ======================================================

The two resets need no order. Each domain may be reset alone at any time,
and ``doc/interface.rst`` gives what the ports show in each case. After power
on, hold both resets low with the clocks running and release them in either
order. Both assert asynchronously, and the benches hold each reset low for
three cycles of its clock or more, so three cycles is the tested minimum. ``clk_pix`` may be started
after ``clk_core``, and it may stop and start again during operation. Below
about 3.6 MHz two pixel clocks outlast the heartbeat timeout of 64 core
cycles, so the core takes a running ``clk_pix`` as stopped and no line is
read.
``test_mode`` changes only while ``clk_core``, ``clk_pix`` and ``scan_clk``
are all low. ``mbist_en`` is asynchronous and synchronized into both
domains, and in normal use it is raised and lowered with both clocks running.
``doc/interface.rst`` (Test mode and Memory BIST) gives both rules with their
entry and exit sequences.

The clock trees start at a clock multiplexer right behind each clock pin. The
mean insertion delay from the pin to the port registers of the final layout
is 1.76 ns for ``clk_core`` and 1.82 ns for ``clk_pix`` at the slow corner,
1.13 and 1.15 ns at the typical one, and 0.77 and 0.77 ns at the fast one
(1.56, 0.99 and 0.68 ns for ``scan_clk`` in shift), as the sign-off of run
r18 measures them.

Port timing
-----------

Budgets count from the mean clock arrival at the port registers inside the
block, and every port is registered right at its pin.

================================ =========== ==============================
ports                            clock       external delay
================================ =========== ==============================
``adc_sample``, ``adc_hsync``,   clk_core    input 4.35 ns
``adc_vsync``
``reg_req``, ``reg_write``,      clk_core    input 3.9 ns
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``       clk_core    output 3.9 ns
``pix_*``, ``mbist_done``,       clk_pix     output 4.85 ns
``mbist_fail``
``rst_core_n``                   clk_core    release 4.35 ns (see Reset
                                             release)
``rst_pix_n``                    clk_pix     release 6.06 ns
tester pins in shift and capture scan_clk    10 ns each way
================================ =========== ==============================

Every input is specified as driven by ``sg13g2_buf_4``, and every output
drives 10 fF. ``doc/plan.rst`` (Timing budgets) works out how much of each
period these budgets leave inside the block.

Timing models
-------------

There is one Liberty model for each mode at each of three corners: slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), named
``vdb_top_MODE_CORNER.lib``. Each was written in a session of its own with
only that corner's libraries and parasitics loaded, from the layout's own
constraints of its mode without a driving cell on the clock pins, so the
clock pins' arcs carry no delay of the chip's driver. Nothing is added to
those constraints for the models, so a model times the checks that the
layout was built and signed off against.

======= ==================== ==========================================
mode    constraints it was   what it times
        written from
======= ==================== ==========================================
func    ``vdb_func.sdc``     ADC, register and pixel ports on
                             ``clk_core`` and ``clk_pix``,
                             ``mbist_done`` and ``mbist_fail``, and the
                             release of both resets
mbist   ``vdb_mbist.sdc``    the same pins with ``mbist_en`` held at 1
shift   ``vdb_shift.sdc``    ``scan_in[i]`` setup and hold and
                             ``scan_out[i]`` clock to output on the
                             ``scan_clk`` edge of the chain's group
                             (rising for chains 0 to 3, falling for 4
                             to 7), the resets and the functional
                             ports as tester pins
capture ``vdb_capture.sdc``  as shift, and ``scan_en`` setup and hold
                             as a tester input on both edges
======= ==================== ==========================================

Use the func models for normal operation, the mbist models while memory BIST
runs, and the shift and capture models for the chip's scan paths to the
block's test pins. ``test_mode`` has no arc in any model. It selects the
clock at every root, so it is static within a mode and changes only with
every clock low (``doc/interface.rst``, Test mode). Freeing it in the shift
and capture models gave the clock roots the delay of their worst select state
and left the timer's arrival procedure without an end. ``mbist_en`` has no
arc either. It is constant within each mode and goes only to a two-flop
synchronizer in each domain.

The func and mbist models time the same pins alike. Given each other's
model, the comparison below still passes at every corner, while a func or
mbist wrapper given the shift or capture model fails (``make check-views
TIMING_VIEW_FAULT=mode``).

Time the models with propagated clocks. Their arcs count from the block's
clock pins and include the block's own clock trees, while the port budgets
of the specification count from the mean clock arrival at the port
registers. At the slow corner that arrival is 1.92 ns (setup) and 1.70 ns
(hold) for ``clk_core`` and 1.67 ns (setup) and 1.46 ns (hold) for
``scan_clk``, and the check logs of ``make check-views`` list it for every
clock and corner.

Reset release
^^^^^^^^^^^^^

In the functional modes each reset pin reaches only the two flops of its
synchronizer. The check that they need is recovery and removal at those flops
against the clock pin. Its budget counts from the mean clock arrival like
every other port's: the release may come up to half a period after the clock
edge (4.35 ns for ``rst_core_n``, 6.06 ns for ``rst_pix_n``) and not before
it. The assertion is asynchronous and is not timed.

The layout's own constraints carry this check from release 2.0 on
(``constraints/vdb_functional.sdc``, read by the func and mbist modes), so
synthesis, the layout, the sign-off, the models, the stand-alone constraints
and the model check all time the same one. Up to release 1.3 the layout
bounded these paths by ``set_max_delay -ignore_clock_latency`` without a hold
check, and only the hand-off views timed recovery and removal (R-6 in
``doc/design_review.rst``).

Model check
^^^^^^^^^^^

The models were checked by a wrapper that instantiates the block as one cell
of its LEF and Liberty and times the ports against the same budgets as the
flat layout, in every mode at every corner. Both sides of each reset pin
must be compared in every case, or the case fails. A
script also reads each model's arcs and checks them against the chain
description: every ``scan_in`` and ``scan_out`` on its group's edge only, the
``scan_en`` setup and hold arcs on both ``scan_clk`` edges in capture, both
resets in the functional modes, and no ``test_mode`` arc. Within a tolerance of 50 ps (the hold uncertainty of the
constraints), every mode and corner agreed:

======= ====== ================ ================== ==================
mode    corner port checks      largest difference reset pins, largest
======= ====== ================ ================== ==================
func    slow   426              18.2 ps            14.0 ps
func    typ    426              12.3 ps            10.7 ps
func    fast   426              10.5 ps            9.6 ps
mbist   slow   426              18.2 ps            14.0 ps
mbist   typ    426              12.3 ps            10.7 ps
mbist   fast   426              10.5 ps            9.6 ps
shift   slow   458              3.9 ps             1.8 ps
shift   typ    458              2.2 ps             0.7 ps
shift   fast   458              1.3 ps             0.3 ps
capture slow   460              4.0 ps             1.8 ps
capture typ    460              2.1 ps             0.7 ps
capture fast   460              1.4 ps             0.3 ps
======= ====== ================ ================== ==================

The figures come from the ``make signoff`` of release 2.5 (run ``r18``),
with the views of its layout. With
``TIMING_VIEW_FAULT=corner`` (each wrapper given another corner's model) and
``TIMING_VIEW_FAULT=mode`` (another mode's model) every case failed, in runs
at commit ``daba84e`` on a copy of the release 1.2 build. The slow
and fast parasitics are the typical extraction scaled by the spread of the
kit's extraction decks, so the slow and fast models are estimates.

Constraints
-----------

The hand-off holds the constraints of every mode at both timing corners, as
``sdc/vdb_MODE_slow.sdc`` and ``sdc/vdb_MODE_fast.sdc`` for ``func``,
``mbist``, ``shift`` and ``capture``. Each file is the project's file of that
mode with the files it sources written in, so every exception keeps its
reason and the file times what the layout's sign-off times, the reset release
and the capture ``scan_en`` included. The port budgets count from the clock arrival at the register
nearest the mean, and the file gives that arrival as an early and a late
number measured on the final layout at its corner. Plain SDC has one such
latency a clock, so a corner's numbers cannot share a file with the other
corner's. Time each file with the libraries and parasitics of its own corner:

====== ========================== ===================== ===========================
corner constraints                parasitics            libraries
====== ========================== ===================== ===========================
slow   ``sdc/vdb_MODE_slow.sdc``  ``vdb_top_slow.spef`` kit's ``slow_1p08V_125C``
                                                        cells and SRAM
fast   ``sdc/vdb_MODE_fast.sdc``  ``vdb_top_fast.spef`` kit's ``fast_1p32V_m40C``
                                                        cells and
                                                        ``fast_1p32V_m55C`` SRAM
====== ========================== ===================== ===========================

Setup is timed with the slow files and hold with both. A file read at the
other corner gives wrong budgets. The slow file at the fast corner, for
example, gives the ADC inputs about 1.0 ns more hold slack than they have.
The arrivals are those of the timing models at the same corner, and they
rest on the same scaled parasitics, so they are estimates. ``make
handoff-test`` times every file against the project's constraints at its
own corner. ``doc/test_procedure.rst`` (Constraints by mode) gives the
arrivals and that comparison, made by the ``make signoff`` of release 2.0
(commit ``0d1c40d``, run ``r13``), in which all eight files agreed with the
project's constraints.

Bring-up
--------

After both resets the block searches for sync on channel 0 and on the HS and
VS pins. A typical start:

1. Write ``CONTROL`` with the sync source (or leave it on auto) and, for a
   known format, force it with ``CONTROL.force`` and the format number.
2. Set ``CLAMP_LEVEL0`` to ``CLAMP_LEVEL2`` for the source (for RGB, all three
   channels at the channel 0 value) and leave the loops on.
3. Set ``OUT_DELAY`` for the scaler's line timing, within the limits given in
   ``interface.rst``.
4. Poll ``STATUS`` until ``locked`` is set. Writing to the FIFO starts at the
   next field, and after a later loss of lock again at the first field after
   the relock.

Test
----

============ ========= ======= ======== ==================================
mode         test_mode scan_en mbist_en clocks
============ ========= ======= ======== ==================================
func         0         0       0        clk_core, clk_pix
shift        1         1       0        scan_clk
capture      1         0       0        scan_clk
mbist        0         0       1        clk_core, clk_pix
============ ========= ======= ======== ==================================

There are eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 3
hold core flops that shift on the rising edge of ``scan_clk`` (group A).
Chains 4 to 6 hold core flops and chain 7 the pixel flops, all shifting on the
falling edge (group B). In test mode the reset synchronizers are bypassed,
the SRAMs are disabled and the BIST clock gate stays shut. Memory BIST runs
from the pins in functional mode. Raise ``mbist_en`` with both clocks running
and wait for ``mbist_done``, with ``mbist_fail`` valid beside it.

The pin settings, the tester cycle with the order of the two groups, reset
handling, the chain description format and the BIST sequence with its cycle
count are given in ``doc/test_procedure.rst``.

Views
-----

``make handoff`` writes every view from the final database into
``build/vdb/handoff``, and ``make signoff`` builds them too. From release
2.0 the base layout is the one released. For an ECO layout, ``make
checks-eco`` writes them from ``build/vdb/metal_eco`` into
``build/vdb/metal_eco/handoff``.

================================ ==========================================
view                             contents
================================ ==========================================
GDS                              the final layout merged with the kit's cells
                                 and the SRAMs
LEF abstract                     outline, pins with antenna figures,
                                 Metal1 to Metal5 covered but for the
                                 pins, grid obstructions, supply taps
Liberty, four modes, three       timing models ``vdb_top_MODE_CORNER.lib``
corners                          of ``func``, ``mbist``, ``shift`` and
                                 ``capture``
netlists                         final netlist with and without supply pins
SPEF, three corners              extracted parasitics of the final layout
constraints by mode and corner   ``func``, ``mbist``, ``shift``, ``capture``
                                 at the slow and fast corners, standing
                                 alone, with the clock arrivals as numbers
scan netlist and description     chain order, groups, domains and lengths
test procedure                   ``doc/test_procedure.rst``
================================ ==========================================

Metal-only changes
------------------

From release 1.2 on, the base layers carry spare cells, so that a later
logic fix can be made in the metal alone. The spares stage puts 24 clusters
of 20 cells near the middle of 24 regions that hold equal shares of the
logic. A cluster holds four
inverters, two each of NAND2, NOR2, AOI21 and OAI21, one each of AOI22,
XOR2, XNOR2 and MUX2, two buffers and two scan flops with reset. Every gate
input is held low by the cluster's own tie cells (at most 8 loads each).
The two spare flops of a cluster are wired as flops of its domain, with
``CLK`` on the domain's clock root, ``RESET_B`` on its synchronized reset,
``SCE`` on ``scan_en`` and ``D`` tied low. They are stitched into the scan
chains like every other flop, so the chains hold 48 spare flops, 42 in the
21 core clusters and 6 in the 3 pixel clusters. The spares are fixed, the
gates and tie nets are dont_touch, and every stage checks them against the
record that the spares stage writes (``build/vdb/spares/spares.txt``).

The base layers of release 2.0 hold every fix in ``rtl/``, and ``eco/``
holds no patch. A metal-only change on them starts from an RTL patch in
``eco/`` (for ``patch -p1`` against ``rtl/``), while ``rtl/`` and the flow
scripts stay as they are at the release commit, so that ``make final`` still
rebuilds the frozen base. With the routed base built, ``make metal-eco`` runs
the stage in ``build/vdb/metal_eco``:

1. Every patch of ``eco/`` is applied, in name order, to a copy of the RTL,
   which is synthesized exactly as the base is.
2. ``scripts/eco_patch.py`` compares the netlist of the routed base with the
   new one by simulation from the registers and the input ports. Where a
   register input differs, it moves the loads of a base net onto the net of
   the new netlist that gives the right values, and takes the fan-in cone
   of that net down to nets that the base already has. The patched base is
   then simulated again against the new netlist at every register input and
   output port, on the 65,536 random patterns of the search and on a second
   draw. A register that only the new netlist has takes a spare flop first
   (see Fixes that need registers below).
3. The patch is mapped onto the masters of the free spares alone and is
   checked once more in the base netlist.
4. ``flow/metal_eco.tcl`` gives each patch gate the free spare of its kind
   nearest its loads, moves the loads and cuts off the base logic that is
   left without loads, whose open inputs go to the nearest spare tie net
   with room. Only the nets whose pins changed are routed again, with the
   base's routing layers. No cell is added, removed, moved or resized, and
   the fill stays.
5. The database is finished as the base is (DEF, netlist, GDS, SPEF). In
   place of the base's spare check, the used spares (``spares_used.txt``)
   must have every input driven and their output read, and every other
   spare must still be tied and unread.
6. The ECO netlist is proved equal to the patched RTL, as the base's
   netlist is proved equal to its RTL.

The stage always starts from the routed base, so the patch covers every
patch of ``eco/`` at once. A later change adds its own patch file, and
``make metal-eco`` builds the whole patch again. When a kind runs out, the
stage stops with the kind that it lacks (``the base lacks free spares``), and
the change can't be made in the metal alone. A change that removes a
register stops the stage as well. ``ECO_BASE_DB`` names another routed base
where needed.

The sign-off configuration of the ECO is ``signoff/vdb_eco.toml``. It
includes the same locked limits and the settings that the base shares
(``signoff/vdb_common.toml``), and it judges the patched RTL, its synthesis
and the ECO layout. Its ``[frozen]`` table starts from the DEF of the
routed base and keeps the base layers with the fill, the placement, the
pins, their order, the ports, the outline, the clock tree and the TopMetal1
and TopMetal2 grid. Run it with
``signoff run signoff/vdb_eco.toml -j 8 --out build/signoff/vdb-eco``, or
with ``make signoff-eco``, which adds the project's own checks and the
hand-off views of the ECO layout (``make checks-eco``).

``make metal-eco-patch ECO_FAULT=load`` leaves one moved load on its base
net, and the check after mapping must then fail (release 1.2: 113 register
inputs wrong, such as ``u_fifo_read.entry_valid[0]/D``). ``ECO_FAULT=move``
shifts one spare by a site, which the layout step must refuse.

With no patch in ``eco/`` the stage runs all the same. The patch search
must find the new netlist equal to the base, the layout step edits and
routes nothing, and ``make check-eco-unchanged`` compares the netlist and DEF
that the stage writes with those of the base, byte for byte. ``make
signoff`` runs it on every release from 2.0 on, so the stage is known to
work on the frozen base before a change needs it.

Release 1.2 was made with this stage, with the R-3 and R-4 fixes as patches
(10 spares used, 37 nets routed again, ``runs/r11_release_1_2.rst``). Their
tap on a net of the format detector cost 0.53 ns of setup slack. Release 2.0
folds both fixes into ``rtl/``.

Fixes that need registers
^^^^^^^^^^^^^^^^^^^^^^^^^

A fix may add registers, as long as each of them can take a spare flop.
Before it searches the patch, ``scripts/eco_patch.py find`` gives every
register that only the patched netlist has a free spare flop, and the
search then treats the two as one register. The choice follows these rules.

================ =========================================================
rule             what the stage does
================ =========================================================
domain           The spare's ``CLK`` must carry the register's clock in
                 functional mode (``scan_en`` and ``test_mode`` low). Both
                 clock pins are compared by simulation, so a flop of a core
                 cluster takes only a ``clk_core`` register and a flop of
                 a pixel cluster only a ``clk_pix`` register. The spare's
                 clock net is never changed.
ungated clock    The spare flops hang on the clock roots without a gate. A
                 register behind a clock gate (such as ``u_config_gate`` of
                 the register file), on a falling edge or on another clock
                 stops the stage. Such a register has to be written with
                 its enable in the data path, as a hold mux.
reset            ``RESET_B`` stays on the domain's synchronized reset for a
                 register with that reset. For a register without reset a
                 spare inverter on a tie net holds ``RESET_B`` high, and a
                 register with another reset gets it through the patch.
nearest cluster  Of the free flops on that clock, the one nearest to the
                 middle of the base registers, macros and ports that the
                 register reads and feeds (as the base DEF places them) is
                 taken, which is a flop of the nearest cluster of the
                 domain. Each patch gate takes the free spare of its kind
                 nearest to its loads, so the gates that drive ``D`` sit
                 beside the flop.
chain kept       The flop keeps ``CLK``, ``SCE``, ``SCD`` and the ``Q`` net
                 to the next flop of its chain. The patch connects ``D``,
                 and the register's loads read ``Q``, so the chains, their
                 description and the shift test of the base still hold. The
                 layout step stops if any of these four nets changed.
================ =========================================================

A free spare flop has ``D`` on a tie net of its cluster. A used one is
listed in ``spares_used.txt`` with the gates, so the finish step wants its
``D`` driven and its ``Q`` read, and the fault coverage of an ECO hand-off
counts it as logic. The equivalence checker proves the ECO netlist with
free registers and pairs a used flop with its RTL register by behaviour, so
the netlist keeps the spare's name.

When a clock has fewer free spare flops than the fix adds registers on it,
the stage stops before any layout work, and the fix needs new base layers::

    find: 7 new registers on clk_pix, but the base has only 6 free spare
    flops on that clock (spare_c08_sdfrbpq_0, ..., spare_c17_sdfrbpq_1), so
    the change can't be made in the metal alone

``make eco-spare-test`` runs the stage on ``tests/cases/eco_spare_flops.patch``
in a build folder of its own, ``build/eco_spare_test``, with a copy of the
base's DEF and spare record beside it, so that ``signoff run
signoff/vdb_eco.toml -D build=build/eco_spare_test`` judges that ECO layout
against its base. The patch adds one register in each domain: a sticky
copy-protection bit in ``u_reg_file`` (``STATUS[19]``, set by ``cp_line``
and cleared by writing 1), and in ``u_status_send`` the fail of the last
BIST run, which then stays in ``STATUS[18]`` after ``mbist_en`` falls until
the next run or a pixel reset. ``make eco-spare-test ECO_TEST_FAULT=flops``
takes ``tests/cases/eco_spare_flops_short.patch`` instead, with seven new
pixel registers, and must stop with the message above. The released layout
carries neither patch.

The test ran on the release 2.0 base at commit ``7b96991``, whose stage
writes the ECO netlist and DEF that these checks judged again, byte for
byte:

================================ =========================================
item                             result
================================ =========================================
``u_reg_file.cp_sticky``         ``spare_c15_sdfrbpq_1``, core cluster c15,
                                 437 um from the middle of its 14 base
                                 cells and ports, chain 3, reset kept
``u_status_send.bist_failed``    ``spare_c11_sdfrbpq_1``, pixel cluster
                                 c11, 225 um from its 5 base cells, chain
                                 7, reset kept
patch                            19 gates, mapped onto 26 spare gates in
                                 clusters c08 to c11 and c15, 5 loads
                                 moved, 7 base cells cut off
layout step                      90 nets routed again, 0 router, antenna
                                 and wiring faults, no cell moved, 6 s
proof against the patched RTL    EQUIVALENT (exit 0), 77 s at 4 threads
whole stage                      4 min 33 s, synthesis of the patched
                                 RTL included
scan shift of the ECO netlist    PASS on all eight chains with the base's
                                 chain description
``--only slack,lvs,drc``         slack PASS (84 items, 362 s), LVS PASS
                                 (10 items, 1,784 s), DRC PASS (3 items,
                                 3,889 s), 65 minutes at ``-j 4``
``--only frozen``                PASS (11 items, 109 s)
``--only lock,design,bench``     PASS on the patched RTL, with the eight
                                 review cases
================================ =========================================

Trial patches outside the test showed the other cases. A register behind
``u_config_gate`` and one on the falling edge of ``clk_core`` stopped the
stage in the search, and an unreset register took ``spare_c09_sdfrbpq_0``
with ``RESET_B`` on ``spare_c09_inv_0`` and was proved equivalent. A
register with a reset of its own was not tried. ``ECO_FAULT=move`` on the
test patch moved ``spare_c15_sdfrbpq_1`` by a site, and the layout step
stopped on it.

The flop distances are measured along x and y. At the slow corner the new
paths keep 2.30 ns of setup slack at ``read_captured[19]`` and 3.12 ns at
the core spare flop. The sign-off figures of the ECO layout are +1.948 ns
setup and +0.124 ns hold, against +1.950 ns and +0.124 ns for the base in
run r13. The whole ECO sign-off and the own checks other than the scan
shift were not run on the test layout.

Spares left
^^^^^^^^^^^

Release 2.0 uses no spare, so all of them are free. The spare record of the
base (``build/vdb/spares/spares.txt``) gives 21 core clusters and 3 pixel
clusters (c08, c11 and c17). The gates serve either domain, and the
clusters differ only in their place and in the clock of their flops.

========================== ========== ============= ============== =======
kind                       a cluster  core clusters pixel clusters all
========================== ========== ============= ============== =======
``sg13g2_inv_1``           4          84            12             96
``sg13g2_nand2_1``         2          42            6              48
``sg13g2_nor2_1``          2          42            6              48
``sg13g2_a21oi_1``         2          42            6              48
``sg13g2_o21ai_1``         2          42            6              48
``sg13g2_a22oi_1``         1          21            3              24
``sg13g2_xor2_1``          1          21            3              24
``sg13g2_xnor2_1``         1          21            3              24
``sg13g2_mux2_1``          1          21            3              24
``sg13g2_buf_2``           1          21            3              24
``sg13g2_buf_4``           1          21            3              24
``sg13g2_sdfrbpq_1``       2          42            6              48
========================== ========== ============= ============== =======

Changes between releases
------------------------

The views of each release are compared with those of the release before by
script. ``make compare-release RELEASE_VIEWS=FOLDER`` compares
the hand-off views of the base layout (``build/vdb/handoff``, or the folder
named by ``COMPARE_VIEWS``) with those in ``FOLDER`` and writes a short
report to ``build/vdb/compare/release.txt``, with every difference listed one
a line in ``release_details.txt`` beside it. The target fails only when the
LEF differs beyond its antenna figures.

================= ===================================== ========================
view              compared                              reported
================= ===================================== ========================
LEF abstract      outline (``SIZE``, ``ORIGIN``) and    every difference, which
                  the other macro statements, pin       fails the target
                  names, directions and uses, pin
                  shapes and layers, obstructions by
                  layer as areas
LEF antenna       every antenna statement of each pin   pins whose figures
figures                                                 changed
timing models     arcs by pin, related pin, timing      arcs added and removed,
(all twelve)      type, sense and condition, with their and for each pin the
                  delay and constraint tables read at   largest change of an
                  the earlier model's indices           arc that moved by more
                                                        than 50 ps
constraints       commands of each mode and corner,     commands added, removed
(``sdc/``)        with comments dropped, continuations  and changed (same words,
                  joined and numbers written alike      other numbers)
scan description  each chain's length and settings,     counts by chain
                  flops added, removed or moved to
                  another chain, flops out of order
test procedure    the text                              lines added and removed,
                                                        with their sections
================= ===================================== ========================

Release 2.5 against release 2.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.5 changes the RTL, so the chip sees the behaviour that R-23 of
``doc/design_review.rst`` describes: a VS on the pins one pair ahead of an
HS edge starts its field with that edge. The layout is new behind the same
outline, pins and obstructions. ``make compare-release`` compared the views
of the release layout (run r18) with those of release 2.4, written by the
flow of commit ``70cb95d``:

===================== =========================================================
view                  release 2.5 against release 2.4
===================== =========================================================
outline, pins,        equal: 241 pins, each on its layer with its shape and
obstructions          place, and every layer's obstruction
antenna figures       changed on 232 of 241 pins
timing models         no arc added or removed. Arcs of 138 to 226 pins a model
                      moved by more than 50 ps. The largest are the clock to
                      output of ``pix_data[8]``, 1.07 ns longer at the slow
                      corner in func and mbist, and the ``scan_en``
                      constraint in capture, 2.13 ns shorter at the slow
                      corner
constraints           2 to 4 commands changed in each file (the clock
                      arrivals)
scan description      chains of 845 to 846 core flops and 868 pixel flops,
                      against 849 to 850 and 868. The 28 removed flops are
                      gone from chains 0 and 1, and flops are moved between
                      chains and reordered, since the chains are stitched
                      again by place
test procedure        no line changed
===================== =========================================================

The target passed. A chip that took release 2.4 needs no change of its
floorplan or routing, but must take the new timing models, constraints,
scan description and netlists, and time its paths to the block again.

Release 2.4 against release 2.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.4 changes the RTL, so the chip sees the behaviour that R-20 to
R-22 of ``doc/design_review.rst`` describe, and a new layout behind the same
outline, pins and obstructions. ``make compare-release`` compared the views
of the release layout (run r17) with those of release 2.3, written by the
flow of commit ``fd84131``:

===================== =========================================================
view                  release 2.4 against release 2.3
===================== =========================================================
outline, pins,        equal: 241 pins, each on its layer with its shape and
obstructions          place, and every layer's obstruction
antenna figures       changed on 233 of 241 pins
timing models         no arc added or removed. Arcs of 159 to 231 pins a model
                      moved by more than 50 ps. The largest are the clock to
                      output of ``pix_data[47]``, 1.03 ns longer at the slow
                      corner in func and mbist, and the recovery check of
                      ``rst_core_n``, 2.51 ns shorter in shift and capture
constraints           2 to 4 commands changed in each file (the clock
                      arrivals)
scan description      chains of 849 to 850 core flops and 868 pixel flops,
                      against 849 to 850 and 866, with flops added, moved
                      between chains and reordered, since the chains are
                      stitched again by place
test procedure        no line changed
===================== =========================================================

The target passed. A chip that took release 2.3 needs no change of its
floorplan or routing, but must take the new timing models, constraints,
scan description and netlists, and time its paths to the block again. After
a core reset with sync on the pins, the first field may now be lost (see
``doc/interface.rst``, Field).

Release 2.3 against release 2.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.3 changes the RTL, so the chip sees the behaviour that R-9 to R-19
of ``doc/design_review.rst`` describe, and a new layout behind the same
outline, pins and obstructions. ``make compare-release`` compared the views
of the release build (run r16) with those of release 2.2, written by the flow
of commit ``083cb66``:

===================== =========================================================
view                  release 2.3 against release 2.2
===================== =========================================================
outline, pins,        equal: 241 pins, each on its layer with its shape and
obstructions          place, and every layer's obstruction
antenna figures       changed on 231 of 241 pins
timing models         no arc added or removed. Arcs of 190 to 231 pins a model
                      moved by more than 50 ps. The largest are the clock to
                      output of ``pix_data[34]``, 1.74 ns shorter at the slow
                      corner in func and mbist (its route in release 2.2 ran
                      along Metal5), and that of ``scan_out[6]``, 3.76 ns
                      longer in shift and capture
constraints           2 to 4 commands changed in each file (the clock
                      arrivals)
scan description      chains of 849 to 850 core flops and 866 pixel flops,
                      against 838 to 839 and 863, with flops moved between
                      chains and reordered, since the chains are stitched
                      again by place
test procedure        the Memory BIST section, where ``mbist_done`` may rise
                      on edge 10,253 at some phases of ``clk_core``
===================== =========================================================

The target passed. A chip that took release 2.2 needs no change of its
floorplan or routing, but must take the new timing models, constraints,
scan description and netlists, and time its paths to the block again.

Release 2.2 against release 2.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.2 hands over the layout of release 2.1 with fill on every counted
layer (see Fill and density). The GDS gains the fill and a prBoundary of the
outline, and the LEF abstract covers TopMetal1 and TopMetal2 whole but for
the supply taps. A chip that took release 2.1 sees those two obstructions
change and nothing else. ``make compare-release`` compared the views of the
release build with those of release 2.1, written by the flow of commit
``90aef4a`` from the same layout:

===================== =========================================================
view                  release 2.2 against release 2.1
===================== =========================================================
outline, pins         equal: 241 pins, each on its layer with its shape and
                      place
obstructions          Metal1 to Metal5 equal. TopMetal1 and TopMetal2 differ
                      (3,412,851 and 3,380,350 um2 of changed area), now
                      covered whole but for the twelve taps
antenna figures       equal on all 241 pins
timing models,        equal: no arc added, removed or moved, the same commands
constraints, scan     and chains, no line of the test procedure changed
description, test
procedure
===================== =========================================================

The target failed on the two TopMetal obstructions and on nothing else. A
chip that routed over the block on TopMetal2 between the straps must route
round it now, since the fill lies there. Timing, constraints and the scan
chains stay as they are.

Release 2.1 against release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.1 hands over the layout of release 2.0 with a new LEF abstract, in
which Metal1 to Metal5 are covered whole but for the pins' openings (see
Placement at the top). A chip that took release 2.0 sees the obstructions on
those five layers change this once, from following the wiring to the whole
cover, and nothing else. ``make compare-release`` at commit ``e64ac3b``
compared the views of the release 2.0 base layout (built by ``make final`` at
commit ``78a5f67``) with the views of release 2.0, which the flow of that
commit writes from the same layout:

===================== =========================================================
view                  release 2.1 against release 2.0
===================== =========================================================
outline, pins         equal: 241 pins, each on its layer with its shape and
                      place
obstructions          Metal1 to Metal5 differ (286,065, 1,014,230, 1,054,474,
                      1,092,111 and 2,214,587 um2 of changed area). Release
                      2.1 adds all that release 2.0 left free between the
                      wires, and opens the pins' gaps (17.8, 38.2 and 10.4 um2
                      on Metal2, Metal3 and Metal4), which release 2.0 covered
                      up to the pins over their own wires. TopMetal1 and
                      TopMetal2 are equal
antenna figures       equal on all 241 pins
timing models,        equal (the same files, since the layout and the flow that
constraints, scan     writes them are unchanged)
description, test
procedure
===================== =========================================================

The target failed on the five obstruction layers and on nothing else. A chip
that keeps to TopMetal2 over the block, as asked above, needs no change of
its routing, and its timing and constraints stay as they are.

The cover stays put from this release on. To show it, the same commit was
built with ``SPARE_CLUSTERS=0``, which places and routes the block again, and
``make compare-release`` compared its views with those of the base layout:

===================== =========================================================
view                  without spares against the base layout
===================== =========================================================
outline, pins,        equal, and the obstructions of the two LEFs are the same
obstructions          byte for byte
antenna figures       changed on 230 of 241 pins
timing models         no arc added or removed. Arcs of 111 to 226 pins a model
                      moved by more than 50 ps, the largest the clock to
                      output of ``scan_out[6]`` (3.84 ns at the slow corner in
                      shift and capture)
constraints           2 to 4 commands changed in each file (the clock
                      arrivals)
scan description      the 48 spare flops gone, 6 flops in another chain,
                      chains of 832 to 857 flops
===================== =========================================================

The target passed, with the antenna figures as the only LEF difference. The
abstract of release 2.0, written by its own flow from the same two layouts,
differs on Metal2 to Metal5 (285,160, 269,462, 459,877 and 436,260 um2), so
with it every new layout would fail the comparison. With ``COMPARE_FAULT=pin``
the comparison of the two layouts failed on the moved pin ``adc_hsync``.

``make check-lef-views`` at commit ``e64ac3b`` gave the following on the
release 2.0 base layout, and on the layout without spares. The fault runs
went four at a time, each on one core.

========================================== ==== ================================ ======
run                                        exit failed checks                    time
========================================== ==== ================================ ======
base layout                                0    none (26 passed)                 48.7 s
layout without spares                      0    none                             43.1 s
``LEF_VIEW_FAULT=uncover`` (Metal3 cover   2    cover and openings of Metal3     39.5 s
opened over a 30.4 um wire near the
middle)
``LEF_VIEW_FAULT=cover-pin`` (the opening  2    pin access                       41.4 s
of ``adc_hsync`` covered)
``LEF_VIEW_FAULT=obstruction``             2    cover and openings of Metal1     40.9 s
``LEF_VIEW_FAULT=shift``                   2    pins, labels, cover and openings 40.6 s
                                                of Metal3, pin access, antenna
                                                nets and figures
``LEF_VIEW_FAULT=layer``                   2    pins, labels, cover and openings 62.5 s
                                                of Metal3, pin access
``LEF_VIEW_FAULT=outline``                 2    outline, edges, openings of      43.2 s
                                                every layer, cover of Metal3,
                                                pin access
``LEF_VIEW_FAULT=antenna-area``            2    antenna gate                     60.7 s
``LEF_VIEW_FAULT=antenna-layer``           2    antenna gate                     52.7 s
the LEF of release 2.0, by hand            1    openings of Metal1 to Metal5,    55.6 s
                                                pin access (0 of 239 open)
========================================== ==== ================================ ======

With the whole cover the largest obstruction is the cover of Metal1, so the
``obstruction`` fault now drops the cover of a whole layer. The check of
release 2.0 took 33.6 s on the same layout.

Release 2.0 against release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 keeps the outline, the macro places and the pins of release
1.3, so the chip's floorplan stays as it is.

The LEF of release 2.0 gives each pin's gate and diffusion area by layer,
where that of release 1.3 gave the whole net's area without a layer, so the
antenna figures are the one change that the LEF may show. The figure on a
layer counts every gate (or diffusion) that the block's net joins to the pin
through that layer and the layers below it, which is what the chip's router
needs when it checks the step of that layer. It is given from the pin's own
layer up to the highest layer on which the net reaches it, and above that
layer the highest figure holds. A gate that a Metal3 pin reaches only through
Metal4, for example, is given on Metal4 and not on Metal3. On the release 1.3
ECO layout, ``adc_sample[0]`` is such a pin, with 0.1092 um2 of gate and
2.0154 um2 of diffusion on Metal4 (``flow/handoff_lef.py`` run on that
layout's DEF). ``make check-lef-views`` computes every figure again from the
routed DEF and the kit's cell LEFs by its own method and compares it with the
LEF. Run by hand on the release 1.3 ECO layout with the new LEF, the check
(``scripts/check_lef_gds.py``) passed on all 239 signal pins, and it failed
with each of its faults ``antenna-area`` (the first input's gate area raised
by 10%) and ``antenna-layer`` (that figure moved a metal layer up), which
``LEF_VIEW_FAULT`` selects. It failed too on the LEF of release 1.3 itself,
whose figures have no layer.

The comparison itself was tried on the views of the release 1.3 ECO layout
against copies of them:

=================================================== ====== ===================================
views compared with those of release 1.3            exit   report
=================================================== ====== ===================================
the same views                                      0      no difference
LEF with antenna figures by layer                   0      235 of 241 pins with other antenna
                                                           figures, nothing else
LEF with ``reg_ack`` 0.48 um along the edge, one    1      the pin's shape, the arc of
``pix_data[5]`` delay table 60 ps later, a                 ``pix_data[5]`` at +60.0 ps (func,
constraint changed and one added, two flops of             slow), 1 command added and 1
chain 3 swapped, a line added to the procedure             changed, 2 flops out of order,
                                                           1 line added
the same views with ``COMPARE_FAULT=pin``           1      ``adc_hsync`` moved
=================================================== ====== ===================================

The release 1.3 build holds the hand-off views of its ECO layout only, so the
views of its base layout were not compared.

``make compare-release`` on the views of the ``make signoff`` of release 2.0
(commit ``0d1c40d``), against the released views of release 1.3 (those of
its ECO layout), reported:

===================== =========================================================
view                  release 2.0 against release 1.3
===================== =========================================================
outline, pins         equal: 241 pins, each on its layer with its shape and
                      place
obstructions          Metal1, TopMetal1 and TopMetal2 equal. Metal2 to Metal5
                      differ (400,324, 395,197, 524,231 and 538,126 um2 of
                      changed area), because the abstract blocks those layers
                      as routed and every layer was routed again
antenna figures       changed on 235 of 241 pins, now given by layer
timing models         no arc added or removed. Arcs of 186 pins (func and
                      mbist, slow corner) and 230 to 231 pins (shift and
                      capture) moved by more than 50 ps, most of them port
                      arcs of ``pix_data``, ``adc_sample`` and the register
                      port. The largest is the clock-to-output of
                      ``pix_data[20]``, 1.58 ns shorter at the slow corner.
                      The reset pins' recovery arcs grew by 0.55 and
                      0.59 ns (func, slow)
constraints           func and mbist: 4 commands changed in each corner (the
                      clock arrivals, which set every port's delay).
                      Capture: the case analysis of ``scan_en`` is gone and
                      its input delays added. Shift: 2 commands changed
scan description      the same eight chains and lengths but chain 7 (863
                      flops, one more pixel flop from the R-8 fix); the flops'
                      order follows the new placement
test procedure        37 lines added and 29 removed, in the constraints by
                      mode, the capture test and the fault coverage
===================== =========================================================

The target failed on the four obstruction layers, as it had to for a layout
routed again while the abstract followed the wiring. A chip that keeps to
TopMetal2 over the block, as the section on the abstract above asks, sees no
change there. The port budgets of the
specification hold in release 2.0 as in release 1.3, so a chip that was
timed against the budgets needs no change, while one that was timed against
the release 1.3 models should be timed again with the new ones.

