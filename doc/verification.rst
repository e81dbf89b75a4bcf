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
                  loops on; the activity for power over the ten active lines
                  of one field; ``adc_to_fifo_cycles``
trilevel          720p60, flat fields and ramps, exact pixels
bilevel           480p with the loop-driven step, copy-protection lines
rgbhv             XGA60 on the HS and VS pins, pin polarity, vertical sync,
                  VS exactly three quarters of a line after HS (field 0)
interlaced        480i, field detection, ``pix_field``, interlace flag
format_change     720p60 to 1080p60, loss of signal and relock
core_reset        ``OUT_DELAY`` lengthened to 2.2 lines, core reset alone in
                  mid-traffic with two active lines queued, a 3-cycle reset
                  at a 6.75 MHz pixel clock, a register access in the first
                  cycle after release, a lowered ``OUT_DELAY`` with overdue
                  lines
pixel_reset       pixel reset alone in mid-traffic, access after release
pixel_clock_stop  two stops of 48 core cycles, below the heartbeat timeout,
                  then the pixel clock stopped for three lines and
                  restarted, stale descriptor dropped
bist              ``mbist_en`` in mid-traffic, done without fail, exit and
                  resumed traffic, then entry and exit with the pixel clock
                  stopped: a stale descriptor arriving during BIST, the
                  edge of ``mbist_done``, no descriptor before ``BIST_EN``
                  falls
registers         reset values and access of every register, W1C, a shadow
                  write against a transfer, ``OUT_DELAY`` of 600 at 1080p60
                  over ten lines without slip
peak              forced 1080p60, step 1.0, window of 2048: ``pixels_per_cycle``
================= =========================================================

Besides the lines, the bench checks the pins in every clock: ``pix_data`` is
zero outside ``pix_de``, the syncs change only at line starts and have their
programmed widths, no line starts while BIST holds the read side or after a
core reset before a new line can be due, the outputs are low in the pixel
reset and the two clocks after it and inactive on the third, ``mbist_fail``
is high only with ``mbist_done`` and both are low from the third edge that
samples ``mbist_en`` low, and ``reg_rdata`` is zero while ``reg_ack`` is low.

The gate-level checks in ``tests/`` run on a netlist: scan shift through all
eight chains with every macro enable watched (DR-7), scan patterns with
their capture cycle against the synthesized netlist of the RTL, memory BIST
with a good and a faulty SRAM model, and the four-state reset check. A fault
simulator of our own measures the stuck-at coverage of the capture patterns
(``doc/test_procedure.rst``).

Review bench
------------

The review bench (``tb/vdb_review_tb.sv``) stands beside the locked bench
and drives the block through the same source model (``tb/video_source.sv``).
It covers R-3 to R-5 and R-8 to R-23 of the design review, the manual
gains, a core reset right after a reported drop and the step at lock, in 46
runs, each chosen with ``+case=NAME``. Cases that the source can't draw (pins with
a displaced or missing edge, pulses added to channel 0, other levels) drive
the ADC pins from the bench's own stimulus, which starts from the source's
samples. Every output line is matched
exactly to a source line, as in the locked bench, and from the end of reset
on every output pin must be known, so that a four-state netlist run cannot
pass on an unknown value.

======================== ======================================================
case                     what it checks
======================== ======================================================
``clock_stop``           720p60 with the table window and ``OUT_DELAY`` at its
                         reset value. The pixel clock stops for about 5.5
                         lines, once in the middle of a line's pixels and once
                         while a single line waits in the queue, with more than
                         2,048 pairs written during each stop. ``pix_de`` must
                         be low from the fourth rising edge after the restart,
                         the first two lines out must be the first two that the
                         core announces after it, ``STATUS[10]`` must be clear
                         during the stop and set after it, and ``STATUS[13]``
                         must be set after the stop with the queued line and
                         clear after the other (R-3).
``clock_stop_close``     1080p60 at 82.5 MHz with a window of 512 pixels and
                         ``OUT_DELAY`` at 3,300 clocks (2.7 lines), so three
                         lines wait in the queue. Inside one line and away from
                         every timing edge and line start, the pixel clock
                         stops for 250 core cycles, runs for two rising edges
                         and stops again for 250 core cycles, once after an
                         even and once after an odd count of rising edges. None
                         of the queued lines may start. Up to the second line
                         that the core announces after the restart, the lines
                         out must be the first two announced after it, and the
                         line starts at the pins and ``OUT_LINES`` must both
                         rise by exactly two. ``STATUS[13]`` must be clear in
                         traffic and in the first stop, set after the restart
                         and clear again two lines after a W1C, and
                         ``STATUS[10]`` must be clear in both stops (R-8).
``clock_stop_one``       The geometry of ``clock_stop_close`` with
                         ``OUT_DELAY`` at 4,000 clocks (3.27 lines). The pixel
                         clock stops for 250 core cycles, runs for one rising
                         edge and stops again for 250 core cycles, once after
                         an even and once after an odd count of rising edges.
                         The first stop begins 20 to 22 clocks before the next
                         line's descriptor would arrive, taken as ``OUT_DELAY``
                         clocks before the line start on the three lines
                         before, so that descriptor is in flight with three
                         lines queued. The heartbeat changes on every second
                         edge, so at one parity the core takes the clock as
                         present after the single edge and turns the epoch back
                         in the second stop, and at the other it sees one stop.
                         ``STATUS[10]`` read 8 core cycles after the edge must
                         be set at exactly one parity. The other checks are
                         those of ``clock_stop_close``, with the line in flight
                         among the dropped ones (R-8).
``rgbhv_offset``         720p60 YPbPr with the clamp loop on until the chroma
                         offsets settle away from 0, then XGA60 on the HS and
                         VS pins. Once the block locks on the pins, ``OFFSET0``
                         to ``OFFSET2`` must read 0 and the XGA60 lines must
                         match the source with offsets of 0 (R-4). The first
                         XGA60 pulse comes long after the reset, so its field
                         must be confirmed, and the first line written must be
                         line 6, the first to start after the pulse (R-22).
``latency_slot1``        1080p60 at a step of 1.0 with a window start of 192
                         and lines of 3,407 samples, so line starts alternate
                         in parity. The pair numbering is found from the last
                         pair of a line, then the pair that holds pixel
                         ``hstart`` in s0 and the pair that holds it in s1
                         (with pixel ``hstart - 1``, which is not written, in
                         s0) must both give ``LATENCY`` 0x8000_000C (R-5).
``latency_hstart0``      The same with a window start of 0.
``manual_gain``          720p60 with the loops off and ``GAIN0`` to ``GAIN2``
                         at 1,028, 1,100 and 980, each with bit 2 set. Two
                         consecutive lines must match the source at these
                         gains, and the last one must not match with bit 2 of
                         any gain clear.
``status_reset``         720p60 with a window of 512 pixels. With one line in
                         the queue the pixel clock stops for 300 core cycles,
                         and once ``STATUS[13]`` reports the dropped line,
                         before the next timing edge, the core is reset for
                         four cycles. From the first access after the release
                         ``STATUS[11]`` to ``STATUS[13]`` must read 0 for 40
                         reads, and the block must lock again and match two
                         lines. This is done after one and after two lines of
                         traffic, so that the word reporting the drop crosses
                         at either parity of the status handshake.
``lock_step``            576i from reset with ``LOCK_LINES`` at 2. From the
                         first line start in lock, and on the three lines after
                         it, ``STEP`` must equal ``LINE_PERIOD`` over 864
                         pixels within 0.1%.
``vsync_cut_high``       XGA60 on the pins with VS active high, the core
                         released 106 cycles before a VS pulse ends,
                         ``LOCK_LINES`` 2. The bench times the VS runs from
                         the release to the first change and on to the second,
                         and the field of the first change must be cancelled
                         (the idle run is longer). The first lines written must
                         then be lines 6 to 9 of the first field whose VS
                         starts after the second change, at one start offset,
                         with ``pix_vsync`` four lines ahead and ``STEP`` at
                         T / htotal (R-9, R-22).
``vsync_reset_pulse``    SXGA60 on the pins with VS active low, locked, then a
                         core reset released 5,287 cycles before the end of a
                         VS pulse. The same checks (R-9, R-22).
``vsync_inside_pulse``   XGA60 drawn by the bench on the pins, HS active low,
                         VS active low for 6 lines in fields of 14, locked and
                         writing lines 2 to 4 with ``LOCK_LINES`` 2. The core
                         is reset for 5 cycles from 20, 400, 800, 1,289 and
                         1,500 pairs after VS falls, and the registers are
                         written again right after each release. No source
                         line that begins before the second VS change since the
                         release may be written, and then the checks of
                         ``vsync_cut_high`` apply (R-22).
``vsync_before_pulse``   SXGA60 drawn by the bench with VS active high for 3
                         lines in fields of 12, ``LOCK_LINES`` 1, writing lines
                         4 to 6. The core leaves reset 2,500, 3,250, 4,000,
                         4,500 and 5,000 pairs before a VS pulse begins, with
                         the checks of ``vsync_inside_pulse``. Then it leaves
                         reset 12,000, 13,000 and 14,000 pairs before a pulse,
                         a cut run longer than the pulse, so the field of that
                         pulse must be confirmed and its lines 4 to 6 must be
                         the first written (R-22).
``cp_four_lines``        576p50 bi-level with a pulse to blank + depth + 24
                         codes 30 to 90 samples after the sync tip on lines 5
                         to 8 of each field, loops on. For 60 lines every
                         ``STATUS`` read must show lock on format 3 with
                         bi-level sync, and ``STATUS[14]`` must be set exactly
                         on lines 5 to 8 (R-10).
``cp_every_line``        480p59.94 with the source's copy-protection pulse on
                         every line: the same checks, and ``GAIN_NOW`` must
                         stay 0x400 (R-10).
``tri_slice_init``       1080i50 from reset with ``SLICE_INIT`` at 96 must be
                         voted tri-level and lock, with ``LINE_PERIOD`` right
                         on every line. It guards the vote window before the
                         levels are valid.
``window_after_broad``   720p60 field 0, then 1080i60 fields 0 and 1, each
                         from reset with the loops off and ``LOCK_LINES`` 3,
                         fields of 20 lines. Channel 0's back porch is raised
                         by 3 codes times the line number on lines 1 to 8.
                         At mid-line of lines 1 to 6, which start in the run of
                         broad pulses or in the two lines after it, the blank
                         of ``LEVELS`` must still be that of line 0. On lines 7
                         and 8 it must show their own raised porch, the blank
                         of line 0 plus 6 corrected codes per line number
                         within 1 (602 and 608 from 560), and on line 9 the
                         blank of line 0 again.
``vsync_pair_ahead``     XGA60 on the pins, HS and VS active low, fields of 8
                         lines, VS 3 lines long, ``LOCK_LINES`` 2, the window
                         on pixels 200 to 499 of lines 2 to 5. The VS active
                         edge comes one pair before an HS edge, then on the
                         pair of the edge, then two pairs before it, for three
                         fields each, from the second whole field after lock.
                         The four lines written in each field must be source
                         lines 2 to 5 from the line in which VS begins (the
                         line that the edge ends, or with VS on its pair the
                         line that it starts), each of 150 pairs, and the
                         first of them must start the output frame (R-23).
``line_start_early``     XGA60 drawn by the bench on the pins, locked, fields
                         of 8 lines with the window on lines 2 to 5. The HS
                         edge of line 3 of one field comes 100, 590, 44 and 43
                         pairs early, and the lines go on at the period from
                         it. Over 16 HS edges there must be 16 line starts at
                         ``pix_hsync`` and 16 more ``OUT_LINES``, every frame 8
                         line starts, and lines 2 to 5 of the right field in
                         order (R-11).
``line_start_late``      The same with the edge 600, 80, 300 and 78 pairs late
                         (R-11).
``clock_stop_due``       XGA60 at 32.5 MHz with ``OUT_DELAY`` 1,200. Eight
                         noticed stops of the pixel clock 1 to 5 clocks before
                         a queued line is due, restarted after 70 or 300 core
                         cycles. From the third rising edge of each restart no
                         line may start and ``pix_de`` must stay low until the
                         first line announced after the restart is due, and
                         that line must start within 3.5 clocks of its time.
                         Starts on edges 1 and 2 are counted in a note (R-12).
``relock_field``         XGA60 drawn by the bench, fields of 8 lines, window
                         lines 2 to 6. Lock is lost in line 2 of a field by HS
                         missing for 4, 2, 2, 5 and 3 periods, with
                         ``LOCK_LINES`` 1 to 5 and VS held off until the
                         relock. No line may be written from the unlock to the
                         first field start after the relock, and lines 2 to 6
                         must be written in the field after it (R-13).
``relock_numbering``     1080p60, fields of 30 lines, signal lost for three
                         lines from line 10 and relocked in line 17. No line
                         may come out before the next field start, and at least
                         two must come out in lines 0 to 7 of that field
                         (R-13).
``hsync_high_lock``      SXGA60 on the pins from reset with HS active high,
                         ``LOCK_LINES`` 1. ``STEP`` must equal T / htotal on
                         six lines after lock, and every written line of the
                         first two fields must match its source line in order
                         at one start offset (R-14).
``hsync_flip_lock``      HS active low until lock, then active high from
                         mid-line. Lock must be lost within four lines of the
                         window that measures it, and after the new lock the
                         first field must follow the source (R-14).
``broad_end_overshoot``  1080i50, loops off, with the field-1 broad pulses
                         ending at blank before the next line edge and settling
                         2 codes above it on two lines. ``LINE_PERIOD`` must be
                         within 4 samples, and lock, format and tri-level sync
                         held, on every line for four fields (R-15).
``broad_end_noise``      1080i60 with 2 codes of noise on channel 0 and three
                         such lines: the same checks (R-15).
``broad_end_loops``      1080i50 with five such lines and the gain loop on at
                         ``AGC_DEPTH`` 576: the same checks (R-15).
``pseudo_sync``          480i, 576i, 480p and 576p, each locked from reset with
                         ``LOCK_LINES`` 3, then four to six pulses to the sync
                         tip, 520 samples long, at 0.18, 0.28, 0.38 ... of the
                         line on lines 5 to 8 of each field for four fields. No
                         ``STATUS`` read may show the lock off or another
                         format (R-16).
``line_rate_change``     24 locked lines of 720p60, then 1080p60. Lock must be
                         off within 12 lines and come back on 1080p60, so the
                         mend of R-16 keeps the unlock of a change to one and a
                         half times the line rate.
``rate_double_tri``      1080i60 tri-level on channel 0 (sync source 1), blank
                         at ADC code 280, sync 256 codes deep, ``LOCK_LINES``
                         3, locked for two fields of 12 lines, then 1080p60
                         from 0.37 of a line with the same levels and fields of
                         80 lines. Lock on format 6 must be off within 30 new
                         lines and come back on format 8 within 12 more (R-21).
``rate_double_bi``       The same from 480i bi-level to 480p, formats 0 and 2
                         (R-21).
``equalizing_nine``      480i locked, with pulses to the sync tip, 540 samples
                         long, at half a line on lines 5 to 8 of every field 1,
                         so lines 0 to 8 hold one half-line edge each, as in a
                         525-line field. No ``STATUS`` read over four fields
                         may show the lock off or another format (R-21).
``loops_first_step``     480p bi-level, blank at ADC code 150, sync 100 deep,
                         ``LOCK_LINES`` 4 and ``CONTROL`` 0x1007. Lock must
                         hold over 240 lines, and blank and depth must reach
                         ``CLAMP_LEVEL0`` and ``AGC_DEPTH`` within 8 codes
                         (R-17).
``loops_clamp_bi``       480p with the source's levels and ``CLAMP_LEVEL0``
                         written from 560 to 1,200 in lock. Lock must hold for
                         60 lines and blank reach 1,200 within 4 codes (R-17).
``loops_clamp_tri``      The same on 720p tri-level sync (R-17).
``loops_loss_tri``       720p tri-level, blank at ADC 330, sync 180 deep, loops
                         on, ``SLICE_INIT`` 480. After 40 lines channel 0 goes
                         flat. ``STATUS[0]`` must clear within 65,536 + 1,000
                         cycles and stay clear to 140,000 (R-18).
``loops_loss_bi``        The same on 480p bi-level sync (R-18).
``loops_loss_init``      Blank at ADC 150, sync 100 deep, with ``SLICE_INIT``
                         400 written in lock, between the corrected blank and
                         the uncorrected one. The same check (R-18).
``loops_new_source``     480p locked and measured (blank at ADC 280, sync 256
                         deep), channel 0 flat until ``STATUS[0]`` clears, then
                         blank at ADC 150 and sync 100 deep. ``LEVELS`` must
                         read 0x012C_0064 three lines after the new lock, and
                         the loops must move within 30 lines (R-19).
``loops_new_manual``     The same with the loops off. ``LEVELS`` as before, and
                         ``OFFSET0`` and ``GAIN_NOW`` must stay at 0 and 1,024
                         (R-19).
``shadow_reset_odd``     VGA60 on the pins at 6.46 MHz, fields of 12 lines
                         written from line 2, with ``OUT_DELAY`` 65,
                         ``OUT_HSYNC`` 0x10 and ``OUT_VSYNC`` 0x11 written and
                         ``OUT_HSYNC`` written once more, five shadow transfers
                         since the reset. A core reset of 3 cycles, and after
                         the same writes one of 8, each followed by the other
                         registers. From the first output frame start after
                         the reset to the third, every ``pix_hsync`` pulse must
                         be 22 clocks active low from a line start, every
                         ``pix_vsync`` pulse 5 line starts active low from a
                         frame start, and every written line must start 256
                         clocks after its source line's timing edge, less the
                         lag measured before the reset, within 1.5 clocks
                         (R-20).
``shadow_reset_even``    The same at 16 MHz with ``OUT_DELAY`` 120 and
                         ``OUT_HSYNC`` 0x0F, four transfers and a reset of 4
                         cycles (R-20).
``shadow_reset_write``   ``OUT_HSYNC`` written in the first cycle after a core
                         reset of 3 to 8 cycles, at 4, 6.46, 16, 26, 40 and
                         82.5 MHz in turn, each after an odd and after an even
                         number of transfers, with widths of 12 to 31 clocks
                         of either polarity. The same checks with that
                         ``OUT_HSYNC`` (R-20).
======================== ======================================================

The cases run in three places. ``make review-rtl`` runs all of them on
``rtl/``, and ``make test`` includes it. The sign-off configuration carries
all of them as an extra bench, which its coverage and mutant checks run on the
RTL. ``make check-review`` runs them on a netlist (``CHECK_NETLIST``, by
default the final one) with the scan inputs held at 0, and ``make
signoff`` runs it with every case on the final netlist of the base
layout. From release 2.0 the base layout is the release, because the fixes
of R-3, R-4 and R-8 are in ``rtl/`` and ``eco/`` holds no patch. Every case
that a run names must pass, and any failing case, a crash, a time-out, a missing
netlist or a run that does not end on its own verdict fails the check. With
``REVIEW_RTL`` naming the folder of another RTL copy (``build/vdb/metal_eco``
after ``make metal-eco-rtl``) ``make review-rtl`` runs them there.

In the ``make signoff`` of release 2.5 (run r18) all 46 cases pass on the
final netlist, and ``make review-rtl`` passes all of them on ``rtl/``. On the
RTL of release 2.4 ``vsync_pair_ahead`` fails with 12 errors, four lines in
each field with VS one pair ahead of the HS edge, and the other 45 pass
there. ``runs/r18_release_2_5.rst`` gives its first error,
``runs/r17_release_2_4.rst`` those of the cases of R-20 to R-22 on the RTL
of release 2.3, and ``runs/r16_release_2_3.rst`` those of the cases of R-9
to R-19 on the RTL of release 2.2.

``window_after_broad`` came after release 2.4 (commit ``b1aed0e``, with the
RTL of 2.4 unchanged), so run r17 does not include it. Run r18 is the first
release run with it, and it passes there on the final netlist in 53 s.

The two tables give the results of the cases on the RTL and netlists of
releases up to 2.0. A case that was not yet in the bench
at a run is marked as not run.

================= ============= ============= ============= ============= =============
case              release 1.1   base RTL      patched RTL   R-8 RTL       release 2.0
                  RTL                                                     RTL
================= ============= ============= ============= ============= =============
clock_stop        fail          fail          pass          pass          pass
clock_stop_close  fail          fail          fail          pass          pass
clock_stop_one    not run       not run       not run       not run       pass
rgbhv_offset      fail          fail          pass          pass          pass
latency_slot1     fail          pass          pass          pass          pass
latency_hstart0   pass          pass          pass          pass          pass
manual_gain       pass          pass          pass          pass          pass
status_reset      not run       not run       not run       not run       pass
lock_step         not run       not run       not run       not run       pass
================= ============= ============= ============= ============= =============

================= ============= ============= =============
case              base final    ECO final     release 2.0
                  netlist       netlist       final netlist
================= ============= ============= =============
clock_stop        fail (32 s)   pass (31 s)   pass (30 s)
clock_stop_close  not run       not run       pass (35 s)
clock_stop_one    not run       not run       pass (111 s)
rgbhv_offset      fail (24 s)   pass (28 s)   pass (23 s)
latency_slot1     pass (20 s)   pass (24 s)   pass (21 s)
latency_hstart0   pass (21 s)   pass (20 s)   pass (17 s)
manual_gain       pass (11 s)   pass (12 s)   pass (11 s)
status_reset      not run       not run       pass (51 s)
lock_step         not run       not run       pass (20 s)
================= ============= ============= =============

The release 1.1 RTL is that of ``9363dfe``, and the base RTL that of
``dbd9712``, whose RTL and patches release 1.3 (``4724c0e``) keeps, with the
patches of ``eco/`` applied to a copy for the patched columns. The R-8 RTL
is that of ``6edfc69``, which carries both patches in ``rtl/`` and the R-8
fix. The earlier RTL columns come from ``make review-rtl`` with every case, where
each case takes 1 to 3 s in the simulator, build included. The
``clock_stop_close`` row and the R-8 column come from the bench of commit
``b870cd4``, which was run with all six cases on every RTL column (the
patched one is the copy in the release 1.3 build), and the five older cases
gave their earlier results again. The earlier netlist columns come from
``make check-review`` with the time of each case, on the final netlist of
the base layers of ``dbd9712`` and on the ECO netlist of release 1.2 in its
``make signoff`` (commit ``0c34a34``, ``runs/r11_release_1_2.rst``). Before
the ECO netlist existed, the patched RTL synthesized as the base passed all
five cases as well.

The release 2.0 columns come from commit ``0d1c40d``. Its ``rtl/`` is the
same as that of ``6edfc69``, so the R-8 and release 2.0 RTL columns differ
only in the bench, which now holds all eight cases. ``make review-rtl``
passes all eight on it in about 15 s in all. The netlist column comes from ``make
check-review`` in the ``make signoff`` of that commit
(``runs/r13_release_2_0.rst``), on the final netlist of the release layout,
with the time of each case taken from its summary line::

    review: PASS, clock_stop PASS (30 s), clock_stop_close PASS (35 s), rgbhv_offset PASS (23 s), latency_slot1 PASS (21 s), latency_hstart0 PASS (17 s), manual_gain PASS (11 s), status_reset PASS (51 s), lock_step PASS (20 s)

On the patched copy of release 1.3, ``clock_stop_close`` fails only after
the even edge count, and only on ``STATUS[13]``::

    BENCH ERROR 489633.7 ns: stops after an even edge count: STATUS descriptor dropped after the stops, with 3 queued lines dropped is 0x0, expected 0x1
    BENCH SUMMARY 47 output lines, 1 errors

The three queued lines are dropped there, and the first two lines out are
the first two announced after the restart, so only the report of the drop is
lost. The unpatched RTL of release 1.3 and of release 1.1 also read the three
queued lines after the stops at both edge counts, so the line starts at the
pins and ``OUT_LINES`` rise by 5 instead of 2. On the R-8 RTL all six cases
pass, ``clock_stop_close`` in 3 s.

The ``clock_stop_one`` row was added after the release. The case was run
on the ``rtl/`` of commit ``78a5f67``, which is that of ``0d1c40d``, and on
the final netlist of the base layout rebuilt by ``make final`` at that
commit, whose RTL and flow are those of ``0d1c40d``. ``make review-rtl``
passes all nine cases, ``clock_stop_one`` in 4 s, and ``make
check-review`` on that netlist gives::

    review: PASS, clock_stop_one PASS (111 s)

On both, the odd edge count is the one at which the core takes the clock as
present after the single edge (``STATUS`` 0x523, then 0x123 in the second
stop). At either count the three queued lines and the line in flight are
dropped, ``STATUS[13]`` is set, and the line starts at the pins and
``OUT_LINES`` rise by 2. The case also passes with ``+seed`` 1 to 3 and
``+period_ns`` from 8.6 to 8.8, and in the coverage check of the sign-off
configuration (Verilator, ``+period_ns=8.695``).

To see it fail, the case was run on a copy of ``rtl/`` in which
``fifo_read`` takes a descriptor as current when its epoch matches the
synchronized epoch in one clock, as in release 1.3. It fails at the odd
edge count only, where the descriptor in flight arrives as the epoch turns
back and is read as a line::

    BENCH ERROR 1089276.0 ns: one edge after an odd edge count: output line 0 after the stops carries source line 68 (edge at 1007756 ns, start -0.0080 samples from it), not a line written after them
    BENCH ERROR 1090579.9 ns: one edge after an odd edge count: line starts at the pins from the first stop to the second line after the restart is 0x3, expected 0x2
    BENCH SUMMARY 45 output lines, 5 errors

``clock_stop_close`` passes on that copy, so only the new case covers the
second part of the R-8 fix.

After release 2.1, ``clock_stop_close`` and ``clock_stop_one`` share their
checks after the second restart (``restart_checks``) and their 1080p60
traffic up to the stops (``stop_pair_traffic``). Both cases print the same
``BENCH`` lines as the bench of ``8dda545``, on ``rtl/`` and on the final
netlist of the release 2.1 layout (a rebuild whose netlist has the
release's SHA-256, ``0ca0abb2...``), and ``clock_stop_one`` still fails on
the copy with the one-clock epoch match. ``make review-rtl`` passes all
nine cases in 7 s, and ``make check-review`` on that netlist gives::

    review: PASS, clock_stop PASS (14 s), clock_stop_close PASS (15 s), clock_stop_one PASS (45 s), rgbhv_offset PASS (11 s), latency_slot1 PASS (7 s), latency_hstart0 PASS (6 s), manual_gain PASS (5 s), status_reset PASS (24 s), lock_step PASS (6 s)

The bench has these known weaknesses:

* ``clock_stop`` checks only the sticky ``STATUS[13]`` bit after each stop,
  with one line queued at the reset value of ``OUT_DELAY``.
  ``clock_stop_close`` counts the dropped lines with three queued, but
  ``STATUS[13]`` is one bit, so no case sees how many drops were counted.
* The bound of three clocks is read as ``pix_de`` low from the fourth rising
  edge of the restart. The RTL with the R-3 fix ends the line after two.
* R-4 is tested only from YPbPr to RGBHV. Only channels 1 and 2 have
  offsets away from 0 there, and the gain is not checked after the change.
* A window start of 0 cannot show R-5 in this geometry, so
  ``latency_hstart0`` passes on the release 1.1 RTL too.
* Pixel matching assumes that the interpolator truncates the phase to 1/64
  of a sample.
* ``clock_stop_one`` places its first stop at one distance before the
  descriptor's arrival at each parity. A copy of the bench with that
  distance set from 3 to 36 clocks gave the same verdicts on ``rtl/`` and on
  the RTL without the two-clock epoch match, but the committed case runs
  only the 20 clocks.
* The release 2.3 cases check what their fault broke and little beside it.
  ``line_start_early`` and ``line_start_late`` displace only line 3 of a
  field on the pins, judge lines by their middle pixel, and print but do not
  check ``ERROR_COUNTS``. ``relock_field`` and ``relock_numbering`` count
  lines without matching their pixels, and the ``broad_end`` cases check
  ``LINE_PERIOD`` and lock, not pixel positions, with one noise seed. The
  copy-protection and pseudo-sync pulses are rectangular, and the
  copy-protection cases use the source's levels (blank 280, depth 256).
* ``clock_stop_due`` predicts a line's due edge from measured lags to about
  one clock and does not read ``STATUS[13]``. ``line_rate_change`` allows 12
  lines for the unlock, and the block takes 11.
* ``rate_double_tri`` and ``rate_double_bi`` allow 30 new lines for the
  unlock, and the block takes 25, with no broad pulse of the new source before
  the relock. The source draws five half-line lines a field in every
  interlaced format (field 1 of 480i and 576i, field 0 of 1080i50 and
  1080i60) and in every field of 720p and 1080p, so only
  ``equalizing_nine`` reaches the nine lines of a 525-line field, with
  rectangular pulses and in field 1 only. A copy of the RTL that ends lock at
  the ninth such line fails it and one that ends at the tenth passes. In
  ``pseudo_sync`` the pulse lines 5 to 8 hold four to six rejected edges each
  and follow the five half-line lines of field 1 directly.
* ``loops_loss_init`` fails on the release 2.2 RTL through R-17 first. That
  the slicer needs its three-edge delay was seen only on a copy of the RTL
  without it, where the case fails. No case steps ``AGC_DEPTH`` in
  traffic, since such a step did not break lock on release 2.2.
* The bench's VS of a set length (``pulse_source``) begins with a pulse
  when it starts, because the source's VS is high then, so a reset right
  after the start falls inside a pulse. ``vsync_pair_ahead`` resets there
  and checks from the second whole field after lock, and the older cases
  wait for matched lines before their resets. ``vsync_pair_ahead`` moves the
  VS edge by one pair on one source, XGA60, with VS 3 lines long, and
  checks the line numbers on the pins only. No case puts a broad pulse of a
  bi-level or tri-level source in the cycle before an edge.

Faults found by the bench
-------------------------

The ``core_reset`` run lengthens ``OUT_DELAY`` from 479 to 4,033 pixel clocks
(2.2 lines at 720p60). With the RTL of commit ``7427552`` the second line of
the next frame started right after the first one, about 1,700 clocks early.
``fifo_read`` registers the threshold of the next line from ``out_delay`` in
the clock in which the frame's first line starts, and ``output_timing`` made
the new set active only one clock later, so that line became due on the old
delay. ``output_timing`` now passes the new delay in that clock (commit
``ece869d``), and the run passes. The netlists of the layout of that time
predate this change. The gate-level simulation of the release 2.0 sign-off
(``0d1c40d``) runs the present bench, ``core_reset`` included, on the
synthesized and final netlists and passes all 24 items.

Known gaps
----------

These weaknesses were found by reasoning or by probes and are not yet closed.

* The first line after each restart sets the bench's reference lag. An
  overdue first line would make later lines fail loudly, not pass silently.
* The datasheet rule around ``BIST_EN`` (DR-6) and the test-mode holds (DR-7)
  are assertions inside ``line_ram``. The mutant check reads the RTL without
  assertions, so only what reaches the ports counts there.
* Every core reset of the bench falls in progressive video, so ``pix_field``
  is already low when the check after a core reset looks at it. The check
  was seen to fail only on an RTL changed to drive it high.
* The field bound is hit on the pins, where HS and VS are timed to the pair.
  A sliced broad pulse must last more than a quarter of a line, so one that
  starts three quarters into a line would swallow the next line edge, and
  the bound is not tested at the 1/64-sample resolution of sliced sync.
* The edge of ``mbist_done`` is checked exactly only for an entry with the
  pixel clock stopped. With the clock running it depends on when the core's
  idle flag crosses, and the bench only waits for it.
* The capture check and its reference both use the kit's cell models, so a
  fault in a model would not show. It masks every bit that the reference
  does not know, and only its count by register (all of them SRAM read
  registers today) guards against a wider mask. The spare flops are expected
  low from the tie at their data input, not simulated, and the strobes of the
  first load after the reset pulse and the group A bit strobed in the
  capture cycle are not compared.
* A line due on the first or second rising edge of a restart after a
  noticed pixel clock stop still starts there with its sync pulse, because
  the link epoch has not crossed yet (``doc/interface.rst``, Pixel output).
  Holding it would need a flag that the core sets in the pixel domain and
  that the pixel side reads without a synchronizer. In a sweep outside the
  bench, stops of 62 to 65 core cycles could go unnoticed and gave a start
  on the third edge, as an unnoticed stop does.
* The shadow and status receivers stop on the unregistered reset flag and
  take the request through a third stage, so that a request cleared by a
  reset never beats the flag. A simulation resolves both synchronizers at
  the same edge, so no case fails without these, and the cases of R-20 cover
  only the set sent after the release. A descriptor cleared by a core reset
  could still be taken when its synchronizer resolves first, and is then
  dropped by the flush, which the bench cannot see either.
* The tentative first VS field after a reset is tested with runs that
  differ by more than 32 cycles. Runs of equal count, which cancel the field,
  and a change of the sync source while the field is tentative are argued
  from the RTL, not simulated.
* The half-line run that ends lock is read from one rejected edge a line.
  A disturbance locked to the line that puts exactly one edge near half a
  line into twelve lines in a row would end lock too, and a source at three
  times the line rate, with two rejected edges a line, would not. The table
  has no pair of formats three times apart with one sync type.
* A single missing HS edge in lock gives a phase error of a line, past the
  1,024-sample bound, so the loop drops to the last measured line and one
  line runs at twice the step while lock holds. This is read from
  ``line_lock``, not simulated.
* The broad pulses of 1080p60 (about 1,560 samples) are shorter than the
  reset ``VSYNC_MIN`` of 2,048, so a relock in mid-field finds no field start
  before the next vertical interval under lock.
* At the bench's 82.5 MHz pixel clock with the table windows, 480i, 480p and
  720p at the reset ``OUT_DELAY`` read words that are not written yet, and
  ``pix_data`` is unknown on the RTL of releases 2.2 and 2.3. The cases run
  these formats at their nominal pixel clocks.
* The fault simulation loads each pattern of a fault in the shift path from
  the fault-free state before it, holds the functional inputs at 0 while
  shifting as the capture check does, and counts over the uncollapsed list of
  pin faults, so its figure is an estimate for these patterns.

Bad inputs
----------

Each check we wrote ourselves, and each check of the hand-off views, has a
switch that feeds it a deliberately bad input, on which it must fail. ``make
check-bad-inputs`` (``flow/bad_inputs.mk``) runs each switch once on one
build: the base layout, or the ECO layout with ``make
check-bad-inputs-eco``, which passes the variables of ``make checks-eco``. A
switch counts only when its check exits with an error and prints its own
failure line, such as ``scan FAIL`` or ``check_sdc: FAIL``. A check that
passes, stops without that line (a crash or a missing tool), or lacks one of
its input files fails the target. ``make signoff`` runs it last, after the
checks that write those files. Each switch writes to a folder of its own in
``build/vdb/check/bad_inputs`` and prints one line with its verdict and
time. Two switches run side by side on up to 4 threads each, and
``BAD_INPUTS="scan-chain bist"`` runs only the switches named.

============================ ================================== =======================
switch                       what it spoils                     check that fails
============================ ================================== =======================
``SDC_FAULT=offset``         one clock arrival of the written   ``check-handoff-sdc``
                             constraints, by 0.1 ns
``SDC_FAULT=corner``         the corner, as each check reads    ``check-handoff-sdc``
                             the other corner's file
``FILL_FAULT=spacing``       one Metal2 fill shape, 0.2 um      ``check-fill``
                             beside another
``FILL_FAULT=macro``         one Metal3 fill shape over a macro ``check-fill``
``DENSITY_FAULT=Metal3``     the filled GDS's Metal3 fill, left ``density``
                             out of the table
``FILL_GDS``                 the filled GDS, given as the SPEF  ``density``
``FILL_TIMING_FAULT=unseen`` the fill, not loaded before the    ``fill-timing``
                             second extraction
``FILL_SLACK_MIN_NS=1``      the slack bar, above the 0.12 ns   ``fill-timing``
                             of hold at the fast corner
``IR_LIMIT_PCT=0.2``         the limit, below the 0.33% drop in ``check-ir-shift``
                             shift
``CLOCK_SKEW_PS=50``         the skew bound, below the 66 to 90 ``check-clocks``
                             ps measured
``CLOCK_FAULT=buffer``       one leaf buffer of the group A     ``check-clocks``
                             tree, removed in memory
``ECO_FAULT=load``           one moved load of the test patch,  ``metal-eco-patch``
                             left on its base net
``ECO_FAULT=load``, no patch the stage with no patch, where no  ``metal-eco-patch``
                             load moves, so the fault has none
                             to leave
``ECO_FAULT=move``           one spare, moved by a site before  ``metal-eco-step``
                             the layout step's cell check
``ECO_TEST_FAULT=flops``     the stage's test patch, with seven ``eco-spare-test``
                             new pixel registers against six
                             free pixel spare flops
``ECO_BASE_DB``              the base of the ECO stage, the     ``check-eco-unchanged``
                             placed database in place of the
                             final one
``ECO_BASE_FILLED``          the base's fill, the unfilled      ``check-eco-unchanged``
                             final GDS in its place
``COVERAGE_FAULT=order``     two flops of chain 0, swapped as   ``fault-coverage``
                             the fault simulator reads them
``BIST_FAULT=1``             the SRAM model of the runs that    ``check-bist``
                             must pass, given a stuck cell
``CAPTURE_FAULT=edges``      the group edges of the reference,  ``check-capture``
                             swapped
``CAPTURE_FAULT=order``      two neighbouring flops of one      ``check-capture``
                             chain in the description, swapped
``SCAN_FAULT=chain``         one chain of a copy of the         ``check-scan``
                             netlist, broken
``SCAN_FAULT=enable``        one SRAM enable of a copy of the   ``check-scan``
                             netlist, driven from a flop
``SCAN_FAULT=order``         two flops of the description,      ``check-scan``
                             swapped
``RESET_FAULT``              the reset of the BIST fail flag,   ``check-reset``
                             left out of a copy of the RTL
``LEF_VIEW_FAULT``           the LEF in memory: a pin shifted   ``check-lef-views``
                             or on another layer, the outline,
                             an obstruction, a pin's antenna
                             area or layer, part of the wiring
                             uncovered (``uncover``) or a pin
                             covered (``cover-pin``), eight
                             switches
``TIMING_VIEW_FAULT=corner`` the model of each wrapper, that of ``check-timing-views``
                             another corner
``TIMING_VIEW_FAULT=mode``   the model of each wrapper, that of ``check-timing-views``
                             another mode
``COMPARE_FAULT=pin``        one pin of the views compared with ``compare-release``
                             themselves, moved a track
``FLOORPLAN_FAULT=side``     the pin positions, with            ``floorplan-fault``
                             ``adc_hsync`` on the east edge
``FLOORPLAN_FAULT=drop``     the pin positions, with            ``floorplan-fault``
                             ``adc_hsync`` left out
``START_DEF``                the start of placement, taken      ``check-floorplan-def``
                             before scan replacement
``PLACE_DEF``                the placed layout, taken without   ``check-floorplan-def``
                             its grid
``CHAIN_LIMIT_PCT=2``        the limit, below the 2.98% spread  ``chains-limit``
                             of the chains
``UNIT_FAULT=drop``          one cell, left out of the units    ``unit-sizes``
``UNIT_FAULT=master``        one cell, given an unknown master  ``unit-sizes``
============================ ================================== =======================

``ECO_FAULT=load`` needs a patch that moves a load, and release 2.0 has none
in ``eco/``, so it runs on the one-gate test patch
``tests/faults/eco_read_idle.patch`` (one ``nor2`` spare, one load moved) in
a stage folder of its own. With no patch (``ECO_PATCHES`` empty, as with an
empty ``eco/``) the same fault used to end the spare mapping in a bare
``StopIteration``. It now stops with ``spares: the load fault needs a patch
that moves a load, and this patch moves none``, and that case is a switch
of its own (``eco-load-empty``). ``RESET_FAULT`` applies
``tests/faults/reset_mbist_fail.patch``. The floorplan check has no switch,
so it is handed the floorplan stage's DEF, and the chain balance and unit
size scripts are reached through ``make chains-limit`` and ``make
unit-sizes``.

On the release 2.0 base layout (the layout of ``0d1c40d``, rebuilt from
``main`` at ``78a5f67``) all 30 switches failed as expected, in 805 s two at
a time (commit ``7487d45``). The longest were the two constraint faults (249
and 254 s, with all eight modes and corners failing), the IR limit (216 s)
and the coverage fault (150 s). The timing-view faults failed in all twelve
cases each. This was the first run of ``SDC_FAULT``, ``CAPTURE_FAULT``,
``COVERAGE_FAULT`` and ``TIMING_VIEW_FAULT`` on a release 2.0 build. On the
ECO layout of the same base with no patch all 30 failed as expected too, in
830 s (commit ``6576bd8``). A run with the chain limit set back to 5%
reported ``NOT seen, the check passed`` and failed, one with
``ECO_FAULT=load`` and no patch stopped in the spare mapping without its
failure line and failed, and one on the ECO layout before its hand-off views
existed reported the missing files and failed.

Release 2.1 adds ``LEF_VIEW_FAULT=uncover``, ``LEF_VIEW_FAULT=cover-pin``
and ``ECO_TEST_FAULT=flops``, 33 switches in all. The three new ones failed
as expected on a copy of the 2.0 base build at commit ``750b9c9`` (40, 40
and 92 s). In the ``make signoff`` of release 2.1 (commit ``90aef4a``, run r14) all 33
failed as expected, in 790 s two at a time.

After release 2.1, ``FLOORPLAN_FAULT=side`` and ``drop`` and
``ECO_FAULT=load`` with no patch (``eco-load-empty``) were added, 36
switches in all. On a rebuild of the release 2.1 layout (final netlist
``0ca0abb2...``) they ran one at a time with ``make check-bad-inputs
BAD_INPUTS="..." THREADS=4``, beside the switches whose folders or files
changed with them, and each failed as expected:

======================= ===== =============================================
switch                  time  failure line
======================= ===== =============================================
``floorplan-side``      0 s   ``pin adc_hsync is off its side``
``floorplan-drop``      0 s   ``port adc_hsync has no position in ...``
``eco-load-empty``      43 s  ``spares: the load fault needs a patch that
                              moves a load, and this patch moves none``
``eco-load``            49 s  ``spares: the mapped patch leaves ... points``
``timing-view-corner``  8 s   12 of 12 cases with port checks outside
``timing-view-mode``    8 s   12 of 12 cases with port checks outside
``scan-chain``          2 s   ``scan FAIL``
``scan-enable``         3 s   ``scan FAIL``
``scan-order``          2 s   ``scan FAIL``
``bist``                20 s  ``bist FAIL``
``reset``               0 s   ``reset FAIL``
======================= ===== =============================================

The five simulation switches now write below ``LAYOUT_CHECK_DIR`` in place
of a build folder of their own. The two timing-view faults write their
wrappers beside their own logs, so they no longer share a wrapper with the
good check, and the good check passed all twelve cases again (14.8 ps at
most) with the fault wrappers beside its own. The whole set of 36 was not
run together on this change.

Release 2.2 adds the fill check (``FILL_FAULT=spacing`` and ``macro``), the
density table (``DENSITY_FAULT=Metal3`` and a SPEF given as the filled GDS),
the timing with fill (``FILL_TIMING_FAULT=unseen`` and
``FILL_SLACK_MIN_NS=1``) and the ECO's fill held to the unfilled base GDS
(``eco-fill``), 43 switches in all. In the ``make signoff`` of release 2.2
(commit ``083cb66``, run r15) all 43 failed as expected, in 676 s two at a
time.

The fold proof against a wrong reference (``flow/fold_proof.mk``) is left
out, because it takes about 28 minutes and ends undecided rather than on a
counterexample.

The floorplan stage stops on a port without a position and on a pin off its
side. ``make floorplan-fault`` runs the stage script as it stands on the
synthesized netlist, with the pin positions of
``tests/faults/pin_positions_side.tcl`` or ``pin_positions_drop.tcl``, in a
folder of its own, so the good floorplan and its stamp are left as they
are. Before these switches the stop had been seen to fail by hand only, in
release 2.0 (``runs/r13_release_2_0.rst``).

Surviving mutants
-----------------

Release 2.5 draws its mutants from its own RTL. The draw comes from each
expression's text, and the mend of R-23 changes none of the drawn places, so
the draw of release 2.5 holds the same mutants with the same numbers as that
of release 2.4, and every verdict is the same. In the whole sign-off of
release 2.5 (run r18), with all 46 review cases in the extra bench, the
mutant check catches 28 of 30 in the general draw and all 20 in the control
draw (the bars are 26 and 14), as in release 2.4 (run r17, 44 cases). The
locked bench alone catches 25 (83.3%) and 17 (85.0%), and the general figure
is what counts at a release, so ``signoff run --release`` fails on it, one
mutant short. Five mutants of the general draw pass the locked bench:

=========== ================================================ =====================
draw        mutant                                           verdict
=========== ================================================ =====================
general 4   ``vsync_rise`` stuck at 1 where it clears        caught by
            ``vsync_tentative``                              ``rgbhv_offset``
general 13  ``line_lock`` ``MEASURE`` case match inverted    survives, equivalent
            as the enable of ``error``                       at the ports
general 18  bit 2 of the channel 0 gain copy stuck at 0      caught by
                                                             ``manual_gain``
general 21  ``stage1`` of bit 1 of the write pointer         survives, equivalent
            synchronizer in ``fifo_read`` never reset        at the ports
general 31  ``since_samples < half_high`` stuck at 0 in the  caught by
            half-line edge test                              ``rate_double_tri``
=========== ================================================ =====================

Mutants 4 and 31 sit in the logic of the R-22 and R-21 mends. With mutant 4
the first field after a reset is never held, so its lines that start before
the second VS change are written. In the locked bench only ``rgbhv`` starts
a field on the pins after a reset, and its window begins long after that
change, so the written lines are the same. With mutant 31 no rejected edge
counts as a half-line edge, and no run of the locked bench changes to twice
the line rate. The review bench catches both, and each has a row in
``tb/pending``. The locked bench has its twelve runs, the most that the
sign-off takes, so no run can be added to it for them.

A one-line fault from outside the draw passed every case of release 2.4:
``quiet_line`` in ``format_detector`` loaded with ``line_open ||
!broad_in_line`` in place of ``&&``. The last line of a run of broad pulses
then counts as a quiet line, so the run ends a line early and the second
line after it gets a window. ``window_after_broad`` catches it in all three
fields that it checks, first with::

    BENCH ERROR 1125177.3 ns: 720p60 field 0: LEVELS blank 596 at mid-line of line 6, expected 560, since line 6 gets no window after the broad pulses

The same fault ends the run that a reset or a loss of signal opens one
accepted edge early. The specification does not state how long that run
lasts, so no case checks it.

Release 2.3
~~~~~~~~~~~

Release 2.3 draws its mutants from its own RTL, so the draw differs from
that of release 2.2. On the development build of that RTL with the 34 review
cases of the fixes, the mutant check caught 28 of 30 in the general draw and
18 of 20 in the control draw, and two control mutants survived that earlier
cases had caught in other draws. Two cases were added for them, and with all
36 review cases the check catches 28 of 30 and all 20 (the bars are 26 and
14). The locked bench alone catches 27 (90.0%) and 17 (85.0%), which is what
counts at a release.

=========== ================================================ =====================
draw        mutant                                           verdict
=========== ================================================ =====================
general 13  ``line_lock`` ``MEASURE`` case match inverted    survives, equivalent
            as the enable of ``error``                       at the ports
general 21  ``stage1`` of bit 1 of the write pointer         survives, equivalent
            synchronizer in ``fifo_read`` never reset        at the ports
control 90  ``line_lock`` ``COMPARE`` case match stuck at 0  caught by
            as the enable of ``delta``                       ``step_filter``
control 98  ``u_reg_file.u_status_rx.settle`` never reset    caught by
                                                             ``status_reset_rounds``
=========== ================================================ =====================

With ``delta`` never loaded, the filtered period equals the last measured
line once the loop tracks, so it no longer follows a change of the source's
period. ``step_filter`` locks 720p60 with ``LOOP.period`` at 2, checks
``STEP`` against ``LINE_PERIOD`` over 1,650 pixels within 0.02% on four
lines, lengthens the source's lines by 0.1% and checks again, where the
mutant fails::

    BENCH ERROR 1345865.1 ns: 720p60 with lines 0.1% longer: STEP 0x318ff on line 0 is not LINE_PERIOD over 1650 pixels, 0x319c9 within 0.02%

The settle count mutant differs only when the status request level is 1 at
the core reset, and the two rounds of ``status_reset`` both meet level 0 in
this RTL. ``status_reset_rounds`` makes three rounds with 0, 0 and 1 extra
lines, so that both levels are met whatever the number of transfers in a
round. It relies on each round adding the same number of transfers besides
its extra lines. In Verilator's random start the count reaches 3 during the
reset, since the core clock runs in reset, and in the four-state simulator it
stays unknown and takes the same branch.

The write pointer mutant leaves ``stage1`` sampling the pointer bit on every
pixel edge, in reset too, so at the release of the pixel reset it holds the
live bit. The synchronized pointer can then differ for one clock, the one
after the second release edge, and neither of its readers looks then: the
underflow check waits for ``pointer_valid``, which a received descriptor
sets, and the descriptor receiver's settle count holds the first descriptor
off for longer. Only a scan capture could see the lost reset. The ``MEASURE``
mutant is argued below. Both have rows in ``tb/pending``.

Release 2.0
~~~~~~~~~~~

Release 2.0 (commit ``0d1c40d``, with R-3 and R-4 folded into ``rtl/`` and
the R-8 fix) draws its mutants from that RTL. The mutant check of its whole
sign-off (``make signoff``, ``runs/r13_release_2_0.rst``), with all eight
review cases in the extra bench, catches 29 of 30 in the general draw and
all 20 in the control draw, against the bars of 26 and 14. The locked bench
alone catches 28 (93.3%) and 18 (90.0%), which is what counts at a release.
The same run gives 98.2% of the lines and 97.1% of the branches by the
locked bench alone, and its bench and gate-level checks pass 17 of 17 and
24 of 24 items. One mutant survives, and three are caught only by the
review bench (``build/signoff/vdb/mutants/mutants.csv`` of that run):

=========== ================================================ =====================
draw        mutant                                           verdict
=========== ================================================ =====================
general 13  ``line_lock`` ``MEASURE`` case match inverted    survives, equivalent
                                                             at the ports
general 18  ``gain_copy[2]`` of channel 0 in                 caught by
            ``channel_correct`` stuck at 0                   ``manual_gain``
control 99  ``u_reg_file.u_status_rx.settle`` never reset    caught by
                                                             ``status_reset``
control 102 ``result_valid`` inverted as the enable of       caught by
            ``candidate`` in ``format_detector``             ``lock_step``
=========== ================================================ =====================

Before they joined the sign-off, ``status_reset`` and ``lock_step`` were
run on the mutant check's own mutated netlist, built with its compile
command and started as it starts them, with each of the three survivors of
the six-case bench (13, 99 and 102) selected in turn. With no mutant both pass, and each fails
on its own mutant and on no other survivor.

The settle count of the status receiver makes the request detector follow
the synchronized request for three edges after a core reset. Without its
reset the count stays at 3 from the last transfer, and the receiver reads
the sender's request level as a new word on the first edge after it
takes the pixel side as out of reset. When that level is 1, the word still
held from before the reset is taken again, so any event bit in it sets its
sticky bit in a core that has just been reset::

    BENCH ERROR 319246.5 ns: core reset after a drop, 0 lines later: STATUS 0x2400 in read 1 after the release of the core reset, bits 11 to 13 must be clear

The count and line fields of that word are the pixel side's current values,
so ``OUT_LINES`` and ``ERROR_COUNTS`` show nothing. Only the parity of the
request decides whether the word is taken, which is why the case makes its
stop once after one line and once after two lines of traffic. On this RTL
the first one catches the mutant and the second does not.

The candidate of the format detector chooses the table entry used while
searching. With its enable inverted it takes each new result one cycle
late, so for one cycle after a first match the selected entry is still the
previous result. The line loop's serial divider reads ``htotal`` in that
cycle, at the quotient bit of weight 16. Only the interlaced SD formats
have a step above 16, so only they are hit. On 576i from reset the previous
result is entry 0 (480i, 858 pixels) and the first step is formed with
858 in place of 864 at that bit. With ``LOCK_LINES`` at 2 that step is the
first step used in lock::

    BENCH ERROR 129921.6 ns: STEP 0x1125ed on line 0 of lock is not LINE_PERIOD over 864 pixels, 0x11097b within 0.1%

The pixels of that line are not written, because lines are numbered from
a field start in lock, so only ``STEP`` shows the fault. The locked bench
never locks 576i at ``LOCK_LINES`` 2, and its 480i run follows entry 0,
which has the same ``htotal``.

The ``MEASURE`` mutant of ``line_lock`` is equivalent at the ports.
``error`` then takes the phase error in every state but ``MEASURE``. Its
only reader is the ``CORRECT`` state, which always follows ``COMPARE``, and
``COMPARE`` writes the value that ``MEASURE`` would have written, because
the edge time and the predicted start change only in ``IDLE`` and
``PREDICT``. A comparison of every output pin in every clock of all twelve
runs of the locked bench, between the RTL and this mutant built from the
mutant check's own mutated netlist, found no difference.

At a release only the locked bench counts, and it still misses the gain copy
mutant, so its row in ``tb/pending`` stays.

Earlier releases
~~~~~~~~~~~~~~~~

The mutant check of commit ``ece869d`` (sign-off run ``bench_final``)
catches 28 of 30 mutants of the general draw (26 are needed) and 18 of 20 in
control logic (14 are needed). Four earlier survivors are now caught: bit 3
of the three-quarter bound in ``format_detector`` by ``rgbhv``, and
``fifo_read`` ``read_idle`` stuck at 1, ``fifo_read`` counting a descriptor
dropped during BIST and ``bist_write_stop`` with ``BIST_EN`` ignored by
``bist``. The two survivors of the general draw are equivalent at the ports.

* ``line_lock`` with the ``MEASURE`` state's match inverted: ``error`` then
  takes the phase error in every state but ``MEASURE``. Its only reader is
  the ``CORRECT`` state, which always follows ``COMPARE``, and ``COMPARE``
  writes the value that ``MEASURE`` would have written, because the edge
  time and the predicted start change only in ``IDLE`` and ``PREDICT``.
* ``phase_accumulator`` ``valid`` never reset: the core's reset synchronizer
  keeps the internal reset low over at least one clock edge, and at that
  edge ``valid`` is loaded from an enable (lock or
  ``CONTROL.step_override``) that is itself in reset, so it is 0 as in the
  RTL, and the metadata pipeline behind it is in reset too. Only with
  ``test_mode`` high, where the pin drives the reset directly, could a reset
  end between two edges, and no functional run does that.

Both arguments were made by reasoning and then checked by a comparison,
outside the bench, of every output pin (pixel outputs, BIST pins,
``reg_ack`` and ``reg_rdata``) in every clock of all twelve runs between the
RTL and each mutant, built from the mutant check's own mutated netlist. No
pin differs. The same comparison shows each caught mutant, for example the
``read_idle`` mutant raises ``mbist_done`` one clock early. The two survivors
of the control draw (the status receiver's settle count never reset, and
``result_valid`` inverted as the condition of ``candidate`` in
``format_detector``) are left, since that bar is met.

The same run gives 98.2% of the lines and 97.1% of the branches, and all
twelve runs take 22.2 s together in the simulator.

The RTL of release 1.1 (the channel correction of commit ``1402649``, the
rest as in release 1.0) draws its mutants anew. The mutant check catches 27
of 30 in the general draw and 18 of 20 in control logic, with 98.2% of the
lines and 97.1% of the branches (``signoff run --only
lock,design,bench,coverage,mutants`` at commit ``267fb61``). The two
survivors above stay, and the draw now holds one that is not equivalent at
the ports: bit 2 of the gain
copy of channel 0 in ``channel_correct`` stuck at 0. The gain loop measures
the sync depth on the corrected channel 0, so it makes up for the lost bit
itself. In the workload run it settles at 1,040 instead of 1,039, where bit
2 is clear, and the reference follows ``GAIN_NOW``, so every checked pixel
matches. The run only bounds the settled depth (520 to 527), and the manual
gains of the other runs (960, 1,056, 1,008 and 1,024) all have bit 2 clear.
A run with the loops off and a channel 0 gain with bit 2 set would catch it.
The bench is locked, so the survivor stands in ``tb/pending``.

The base RTL of release 1.2 (``dbd9712``, with the latency probe fix of
R-5) draws its mutants anew. ``signoff run signoff/vdb.toml --only mutants``
(output folder ``build/signoff/mutants-base``) catches 28 of 30 in the
general draw and 18 of 20 in control logic, against the bars of 26 and 14,
with the locked bench alone catching the same. The survivors are the four
known ones: the ``MEASURE`` match in ``line_lock`` and bit 2 of the channel 0
gain copy in the general draw, and the status receiver's settle count never
reset and ``result_valid`` inverted in ``format_detector`` in the control
draw. The ``phase_accumulator`` ``valid`` survivor of release 1.1 is no
longer drawn, because the R-5 fix changed the accumulator's text, and no new
survivor appears. The review bench's ``manual_gain`` case, added to the extra
bench, catches the gain copy mutant (29 of 30 in the general draw, output
folder ``build/signoff/mutants-gain``). At a release only the locked bench
counts, and it still misses that mutant, so its row in ``tb/pending`` stays.
