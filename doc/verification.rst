Verification
============

The top-level testbench (``tb/vdb_tb.sv``) is written from ``plan.rst`` and
``interface.rst``, and the reference model (``model/vdb_model.py``) makes the
vectors in ``tests/cases`` that the bench checks its own source and arithmetic
against at start-up. The bench drives the ADC bus with sampled waveforms of
each format at 230 MSPS, with fractional line periods, and checks every output
pixel exactly against the source samples through the specified correction and
interpolation arithmetic, with the block's own line start and step read back.
It also checks line order and timing, the sync pulses, the field, the
registers and the status. Each run ends on ``BENCH PASS`` or ``BENCH FAIL``
and has a watchdog. All runs give the same log from a zero start, random
starts and all ones.

Runs
----

================= =========================================================
run               what it covers
================= =========================================================
workload          1080p60 tri-level, random full-swing video, clamp and gain
                  loops on; the activity for power; ``adc_to_fifo_cycles``
trilevel          720p60, flat fields and ramps, exact pixels
bilevel           480p with the loop-driven step, copy-protection lines
rgbhv             XGA60 on the HS and VS pins, pin polarity, vertical sync
interlaced        480i, field detection, ``pix_field``, interlace flag
format_change     720p60 to 1080p60, loss of signal and relock
core_reset        core reset alone in mid-traffic, a 3-cycle reset at a
                  6.75 MHz pixel clock, a register access in the first cycle
                  after release, a lowered ``OUT_DELAY`` with overdue lines
pixel_reset       pixel reset alone in mid-traffic, access after release
pixel_clock_stop  pixel clock stopped and restarted, stale descriptor dropped
bist              ``mbist_en`` in mid-traffic, done without fail, exit and
                  resumed traffic
registers         reset values and access of every register, W1C, a shadow
                  write against a transfer, ``OUT_DELAY`` of 600 at 1080p60
                  over ten lines without slip
peak              forced 1080p60, step 1.0, window of 2048: ``pixels_per_cycle``
================= =========================================================

The gate-level checks in ``tests/`` run on a netlist: scan shift through all
eight chains with every macro enable watched (DR-7), memory BIST with a good
and a faulty SRAM model, and the four-state reset check.

Known gaps
----------

These weaknesses were found by reasoning or by probes and are not yet closed.

* The core reset run never resets the core while the pixel side holds queued
  lines, so dropping a non-empty queue (DR-3) is not exercised.
* For one clock after a frame's first line starts, ``fifo_read`` compares the
  next line against the old delay threshold. If the new delay is longer, that
  line could start early. No run lengthens the delay.
* The first line after each restart sets the bench's reference lag. An
  overdue first line would make later lines fail loudly, not pass silently.
* The datasheet rule around ``BIST_EN`` (DR-6) and the test-mode holds (DR-7)
  are assertions inside ``line_ram``. The mutant check reads the RTL without
  assertions, so only what reaches the ports counts there.
* A pixel clock stop shorter than the 64-cycle heartbeat timeout is not
  noticed, and its descriptor is read late.
