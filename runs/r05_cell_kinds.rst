Placed cells by kind, and the hold margin
=========================================

The plan counted about 32,000 placed cells. Synthesis of the frozen RTL gives
42,159 and the layout of commit a32af40 placed 50,297. We counted the placed
cells of that layout by kind with ``scripts/cell_kinds.py`` on the final
DEF of ``make final``, which names each kind by the names that synthesis
and the repair steps give their cells.

================================= ========= ===========
kind                              a32af40   0c169b5
================================= ========= ===========
logic from synthesis              40,437    40,437
fanout and slew buffers           5,998     5,998
tie cells                         1,250     1,250
clock tree                        1,185     1,185
hold cells                        1,178     890
port buffers                      230       230
antenna diodes                    11        10
scan output gates                 8         8
placed cells, fill aside          50,297    50,008
================================= ========= ===========

Synthesis already gives 42,159 cells; its 1,722 buffers are taken out or
resized by the later repair, which leaves 40,437 logic cells. The per-unit
split of the synthesized cells is in ``doc/plan.rst`` (Size). The kit's
Liberty allows a fanout of 8, so every net with more loads gets a buffer
tree: the two reset trees alone take about 1,190 buffers for 6,767 flops,
the scan enable another 850 or so, and the rest are the coefficient and
select nets of the resampler. Every flop without a reset ties its reset pin
high, and repair gives each group of nearby tie pins its own tie cell, so the
1,250 tie cells are a consequence of the kit's flops having a reset pin.

Hold cells were the one kind that a setting inflated. Hold repair padded
every endpoint by 100 ps, although only the SRAM inputs, whose hold times of
0.3 to 1.0 ns move most from estimated to extracted wires, need that. Of the
1,178 hold cells, 809 sat in chains that end at an SRAM input and 369 at
registers. The flow now sets the extra margin as hold uncertainty on the
SRAM clock pins during repair (``MACRO_HOLD_MARGIN`` = 0.1 ns) and keeps
30 ps everywhere else (``HOLD_SLACK_MARGIN``). Sign-off timing of the new
layout (``signoff run --only timing``, commit 0c169b5):

=========================== ========= ==========
figure                      a32af40   0c169b5
=========================== ========= ==========
setup slack, slow corner    +1.727    +1.750
hold slack, fast corner     +0.136    +0.055
hold cells to SRAM inputs   809       630
hold cells to registers     369       260
=========================== ========= ==========

Both corners still close in every mode (84 of 84 slack items). The hold
slack is now set by register-to-register paths. The flow's own final timing
read +0.048 ns there, so sign-off's extraction lies 7 ps on the safe side of
the flow's, and the 30 ps repair margin is kept at sign-off.
