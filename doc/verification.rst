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

Surviving mutants
-----------------

The mutant check catches 24 of 30 mutants of the general draw (26 are
needed) and 18 of 20 in control logic. The survivors of the general draw:

* ``fifo_read`` ``read_idle`` stuck at 1: ``BIST_EN`` can then rise on the
  same edge on which the read enable falls. That line is cut and never
  shown, and BIST writes every word before reading it, so nothing reaches a
  port. Only the assertion in ``line_ram`` sees it.
* ``format_detector`` bit 3 of the three-quarter bound: it moves the end of
  the middle half of a line, which decides field 1, by 1/8 sample.
* ``line_lock`` with the ``MEASURE`` state's match inverted: the error it
  writes is rewritten with the same value before the ``CORRECT`` state reads
  it, so the mutant is equivalent at the ports.
* ``phase_accumulator`` ``valid`` never reset: the stale value is replaced a
  cycle after release, while the write side is still stopped.
* ``bist_write_stop`` with BIST_EN ignored: the write side restarts while
  ``BIST_EN`` is still high, but that line's descriptor reaches the pixel side
  while BIST still holds the read side and is dropped.
* ``fifo_read`` counting a dropped descriptor during BIST: it differs only for
  a stale-epoch descriptor arriving during BIST after a pixel clock stop.
