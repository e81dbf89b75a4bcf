Integration notes
=================

``vdb_top`` is one flat hard block. It sits between the triple ADC of the input
chip and its scaler, and it needs nothing from the chip beyond its pins, two
clocks and the supplies.

Placement at the top
--------------------

The block is about 2.7 by 1.4 mm, wider than tall. The ADC bus and
``clk_core`` enter on the west edge, the pixel bus, ``clk_pix`` and
``rst_pix_n`` leave on the east edge, and the register port, ``rst_core_n``
and the test and BIST pins use the north edge through the pin channel between
the two halves of the north SRAM strip. Place the ADC receivers on the west
side and the scaler on the east side, since the port budgets assume it.

Signals use Metal1 to Metal5 inside the block. Metal5, TopMetal1 and
TopMetal2 carry the power grid. The grid is fed only at three TopMetal2 taps
per rail on the north edge and three on the south edge, and the chip's supply
straps must land on those taps.

Clocks and resets
-----------------

================ ======================================================
pin              requirement
================ ======================================================
``clk_core``     115 MHz, from the ADC's sample-pair clock
``clk_pix``      up to 82.5 MHz, asynchronous to ``clk_core``; may stop
``scan_clk``     25 MHz in shift and capture, low otherwise
``rst_core_n``   asynchronous, active low; release needs ``clk_core``
``rst_pix_n``    asynchronous, active low; release needs ``clk_pix``
================ ======================================================

Each domain may be reset alone at any time. ``doc/plan.rst`` states what the
other domain does, and ``doc/interface.rst`` what is seen at the ports.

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
tester pins in shift and capture scan_clk    10 ns each way
================================ =========== ==============================

Every input is specified as driven by ``sg13g2_buf_4``, and every output
drives 10 fF.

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
   next field.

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
are core flops that shift on the rising edge of ``scan_clk`` (group A).
Chains 4 to 6 are core flops and chain 7 pixel flops, all shifting on the
falling edge (group B). Apply scan inputs and strobe scan outputs with
``scan_clk`` low for group A chains and high for group B chains, so the two
groups never race. The chain order is written by the flow to
``build/vdb/scan_stitch/chains.txt`` and handed over with the netlist.

In test mode the reset synchronizers are bypassed, so ``rst_core_n`` and
``rst_pix_n`` reset the flops directly; hold them high while shifting. The
SRAMs are disabled throughout test mode, and the BIST clock gate stays shut.

Memory BIST runs from the pins in functional mode: raise ``mbist_en`` with
both clocks running and wait for ``mbist_done``. ``mbist_fail`` is valid with
it. Both stay until ``mbist_en`` falls.
