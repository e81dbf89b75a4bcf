Area recovery toward release 1.1
================================

Release 1.0 placed 50,136 cells against the plan's 32,000. We tried three
kinds of change, synthesis and sizing settings, microarchitecture and
layout, and judged each at the clock tree stage with ``make stage-figures``
(cells by kind from ``scripts/cell_kinds.py``, cell area, setup and hold of
every scene with propagated clocks, and a vectorless power estimate at the
slow corner with inputs toggling at 0.1 a cycle). The power figure is an
estimate for comparing layouts. Sign-off power comes from the workload run.
All runs used 8 threads except the builds of A1a and A2b (4 threads).

Figures at the clock tree stage
-------------------------------

Cell area is the standard-cell area without the macros (1,061,779 um2).
Slack is functional mode in ns, setup and hold at the slow and fast corners.

======================== ======= ======= ======= ======= =======
figure                   1.0     A1a     A2b     A3a     1.1
======================== ======= ======= ======= ======= =======
logic from synthesis     40,554  35,907  37,728  40,557  39,369
fanout and slew buffers  6,002   5,577   5,284   5,999   5,874
clock tree               1,189   1,076   1,033   1,189   1,114
hold                     650     414     691     655     692
tie cells                1,250   1,251   206     206     206
port buffers             230     229     229     230     229
placed cells             49,883  44,462  45,179  48,844  47,492
cell area (um2)          835,539 740,642 738,452 827,891 806,793
setup, slow              +1.703  +1.817  +1.375  +1.722  +1.702
setup, fast              +3.388  +3.328  +3.385  +3.388  +3.424
hold, slow               +0.215  +0.222  +0.256  +0.216  +0.172
hold, fast               +0.030  +0.040  +0.049  +0.032  +0.031
power estimate (mW)      85.2    72.0    93.4    85.2    80.2
kept                     -       no      no      yes     yes
======================== ======= ======= ======= ======= =======

1.0 is the clock tree stage of the release build (commit ``5f7edf6``), 1.1
that of commit ``015ca96`` (new channel correction, high synthesis effort,
shared tie cells, the new outline and the group B delay cell). Placed cells count the 8 scan output
gates too.

1. Synthesis and sizing settings
--------------------------------

A1a, registers. Synthesis keeps every register of the RTL
(``set_keep_registers``). Without it, the release RTL synthesizes to 37,542
cells and 5,998 flops in place of 42,210 and 6,767: 802 registers are
constant or equal to others from reset on (the coefficient copies of
channels 1 and 2, the write addresses that the six macros of one bank share,
sign bits of the partial products, unread window bits). The layout was
5,421 cells smaller at the clock tree stage, and the equivalence check
proved the routed netlist. The sign-off comparison with the RTL failed::

    FAIL  structure    6 of 7 items passed
            fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": reg_rdata[29]
    FAIL  rtl          3 of 6 items passed
            fail registers: 1697 of 6424 registers' next states differ from the RTL
            note: 682 registers of the RTL have no partner

The comparison starts both designs from matching register states, not from
reset, so a register that synthesis replaced by its reset value has no
partner. The setting therefore has a sign-off need and stays.

A1b, effort. ``synthesize -effort high`` builds 705 fewer cells (40,923
against 41,628, 8,775 um2 less) on the 1.1 RTL and 680 fewer on the release
RTL, in about two minutes. It is kept. ``-effort max`` saved another 203
cells (0.5%) in four times the time, and ``-goal area`` 41 cells. Neither
is kept.

A1c, power recovery. ``repair_timing -recover_power 100`` after setup repair
spent the setup slack from +1.722 to +0.335 ns for 0.4% of area (809
buffers removed, 380 added). That leaves too little for routing, so it is
not kept.

The release netlist misses the clock by 0.76 ns in the synthesis report,
which times ideal clocks with wires by fan-out alone. Synthesis itself
reports the clock met with 0.28 ns to spare by its layout estimate, and
trades the spare time for area already, so no setting relaxes or tightens
the synthesis clock. ``set_tie_cells -per_port`` gives only the eight scan
outputs their tie cells, which scan stitching replaces, so it costs nothing.

2. Microarchitecture
--------------------

A2a, channel correction (kept, commit ``1402649``). The first stage
registers the 12-bit offset difference and a copy of the gain, and the
second multiplies by the whole 12-bit gain, rounds and clips, in place of
two 6-bit partial products. The channel correction falls from 4,774 to
4,249 cells and from 258 to 174 flops (synthesis at default effort), and the
block from 42,210 to 41,628 cells. The level measurement's offset register
no longer drives a multiplier.

A2b, one-stage tap multiply (not kept, commit ``a3446a5``, reverted in
``267fb61``). Each tap multiplied the sample by the whole coefficient in one
stage, the next stage summed, rounded and clipped, and the pixel waited two
cycles in 12-bit registers. With A2a it synthesized to 39,249 cells and
5,747 flops, and placed 45,179 cells. The bench passed 12 of 12 with the
12-cycle count, and the mutants 27 of 30. The chain balance failed::

    pixel share 14.89% (12.0 to 13.0% for one pixel chain)

The core lost 792 flops while the pixel domain kept 856. Eight chains within
5% with one pixel chain need the pixel domain at 12.0 to 13.0% of the flops,
so the change needs about 125 pixel flops to go with it (``doc/plan.rst``,
Size and Scan). Its vectorless power estimate rose to 93.4 mW, and sign-off
power was not run on it.

3. Layout
---------

A3a, tie cells (kept, commit ``8159a02``). The first design repair gives
every tied pin its own tie cell, and 1,248 of the 1,250 tied pins are unused
SRAM inputs (bit masks and the data inputs of the read port and of the BIST
ports). Pins of one macro within 40 um now share a tie cell, up to 8 pins,
and later repairs keep those nets whole. The tie cells fall to 206, and
nothing else moves.

A3b, hold cells (not kept). Of the hold cells, about 700 end at SRAM inputs,
which need up to 0.85 ns of hold at the slow corner. Most chains are a
``sg13g2_dlygate4sd3_1`` and one or two ``sg13g2_buf_1``. With plain buffers
barred from hold repair the hold cells fell from 702 to 568, but 29 SRAM
inputs missed hold by up to 0.628 ns: the delay cells alone do not meet the
macro pins' slew, so every chain ends in a buffer.

The fanout and slew buffers are mostly the reset trees (about 1,200 buffers
behind the two reset muxes) and the scan enable tree (1,091), against some
860 for an ideal tree of eight loads a buffer. The clock trees (1,113) have
the same cause, the kit's fanout limit of 8, and were left as they are.

Result
------

Release 1.1 keeps A1b, A2a and A3a, and sizes the outline again at 52%
(51.99%). On the shorter core the pixel tree's trunk to the east edge put
the shift skew of group B (core B and pixel flops, one edge) at 0.340 ns
against the project's bound of 0.300 ns, so the clock tree stage now adds a
delay cell to the scan leg of the core B root until the two trees' means
lie within 100 ps (0.154 ns slow, 0.051 ns fast). The final layout of
commit ``015ca96`` places 47,739 cells, 2,397 fewer than release 1.0. Run
``r09`` records its sign-off.
