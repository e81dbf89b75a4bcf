Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and
reported faults that they could show. A second reading of the plan added R-1
and R-2, and a reading of release 1.1 added R-3 to R-5. R-3 and R-4 were
fixed by a metal-only ECO on the base layers of release 1.2, as patches in
``eco/``, and release 2.0 folds both into ``rtl/``. R-5 is fixed in the base
layers of release 1.2. A review case of release 2.0 added R-8, and a test of
release 2.2 at its ports added R-9 to R-19, which release 2.3 fixes in its
base layers, a test of release 2.3 at its ports added R-20 to R-22, and a
test of release 2.4 at its ports added R-23.
The test-mode models and the capture simulation of release 1.3 found R-6
and R-7 in the constraints. Release 1.3 kept the layout of release
1.2 and fixed both in the hand-off views only, and release 2.0 fixes them in
the layout's own constraints. Each row gives the failing case, its severity,
the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A lane-0 pixel at position 1.5 of pair n needs samples up to 2n+3,
       which arrive with pair n+1 (pair n+2 at six taps). Counted from the
       interpolation pair, the write landed at edge 13 or 14 and the count
       depended on ``TAPS``.
     - high
     - The count runs from the capture of the pair holding the interpolation
       point. Two look-ahead cycles are reserved inside the 12. The offset
       subtract takes one stage, and the gain multiply shares the next with
       round and clip.
     - Bench figure ``adc_to_fifo_cycles`` in every format's run (limit 12,
       spread 0).
   * - DR-2
     - With one pixel chain the pixel domain must hold 12.0% to 13.0% of all
       flops. The first estimate gave about 11% (chains 18% apart), and each
       extra tap moves 300 to 500 core flops.
     - high
     - ``TAPS`` is fixed first at trial synthesis. The split is then balanced
       with registers that have a functional reason on the pixel side of a
       crossing (descriptor queue, active output timing copies, second read
       stage). Every trial synthesis reports flops per domain.
     - Chain-balance script on every trial synthesis and on the final
       netlist, and the scan shift simulation of all eight chains.
   * - DR-3
     - A core reset mid-frame dropped the toggle request and cleared the held
       descriptor while the pixel side sampled it, so a phantom descriptor
       could be taken. A long pixel reset released onto a stale descriptor.
     - high
     - Each domain's reset state and the pixel-clock heartbeat reach the
       other domain, which idles its half of every crossing and drops what is
       pending. A receiver leaving reset loads its request detector from the
       synchronized level. After a core reset the pixel side's pointer copy
       and read state are invalid until a new descriptor arrives.
     - Bench runs ``core_reset`` (with two active lines queued at the
       reset), ``pixel_reset`` and ``pixel_clock_stop`` (with stops shorter
       and longer than the heartbeat timeout), and ``bist`` (a descriptor
       sent before a pixel clock stop that arrives during BIST).
   * - DR-4
     - An outline sized from the synthesized area starts placement at 54 to
       55% after scan replacement, and one sized with scan shrinks the core
       below the 2,556 um SRAM strip.
     - high
     - The outline is sized from the scan-replaced area at the start of
       placement, the core is at least 2,600 um wide, and the height comes
       from 52%. The project's own script measures the starting utilization.
     - CI floorplan check (utilization, core width, aspect ratio).
   * - DR-5
     - In the macro LEF every 17.7 um bit slice carries both ports' pins of
       that bit. Registers placed by port halves left half of each bus 130 to
       390 um from its registers.
     - medium
     - Each pin edge is planned by bit slice, with write registers, their
       hold delay cells and read capture registers side by side along the
       whole edge. The blockage covers the whole edge and each bank has its
       own transport register.
     - Floorplan script and CI floorplan check (orientation, keep-outs, pin
       edge toward the logic), routed overflow and timing at the macro pins.
   * - DR-6
     - An asynchronous ``mbist_en`` edge switched ``BIST_EN`` on a live port,
       which can make a runt clock edge and a stray write.
     - medium
     - ``mbist_en`` is synchronized into both domains. The functional ports
       stop and report idle before the engine raises ``BIST_EN`` from a
       register. Exit runs in reverse.
     - Bench run ``bist`` (entry in mid-line, and entry and exit with the
       pixel clock stopped) with the datasheet rule asserted in
       ``line_ram``, and memory BIST on the final netlist.
   * - DR-7
     - The BIST clock gate had a ``scan_en`` test enable, so random shift data
       accessed the macros through their BIST ports in about a quarter of the
       shift cycles.
     - medium
     - The wrapper holds every macro enable and ``BIST_EN`` low while
       ``test_mode`` is high, and the BIST clock gate has no test enable.
     - Scan shift simulation of all eight chains with the assertion in
       ``line_ram``, and the shift-mode IR run.
   * - R-1
     - At 480i the pixel-pair clock period is 148 ns. A core reset of 5 core
       cycles, synchronized, rises and falls between two pixel edges, so the
       pixel side kept its descriptor and pointer copy and output stale
       memory as a good line. With ``clk_pix`` stopped any reset was missed.
     - high
     - The core reset sets a flag in the pixel domain asynchronously
       (``reset_flag``). The pixel side drops its queue and pointer copy
       while the flag is set and clears it only after the core has left reset
       and its request detector has been reloaded.
     - Bench run ``core_reset`` (a reset of a few core cycles with a slow
       pixel clock).
   * - R-2
     - With the descriptor queue before the handshake, the read delay of a
       line counted from the arrival of its descriptor, which waited for the
       previous line's read. At 1080p60 with a delay of 600 each line slipped
       by 460 clocks and the buffer was overwritten before it was read.
     - high
     - The queue sits after the handshake and each entry keeps its own
       arrival time, so each line's delay counts from its own start.
     - Bench run ``registers`` (delay 600 at 1080p60 over ten lines).
   * - R-3
     - At 720p60 with ``OUT_DELAY`` at its reset value, ``clk_pix`` stopped
       for about 5.5 lines between a descriptor's arrival and its line start.
       The core timed the clock out and kept writing the FIFO, but the pixel
       side flushed only on a core reset or BIST. After the restart it read
       the queued line from overwritten space as a good line, with
       ``STATUS[13]`` clear, and a line in progress at the stop went on.
       With 2,048 pairs or more written during the stop a wrong line went
       out with no error at all.
     - high
     - ``fifo_read`` drops its queue and the line in progress while the epoch
       of the last received descriptor differs from the synchronized link
       epoch, and counts the dropped queued lines in ``STATUS[13]``. The
       epoch is already held in the receive register, so no flop is added.
       Metal-only ECO of release 1.2, in ``rtl/fifo_read.v`` from release
       2.0.
     - ``tb/vdb_review_tb.sv``, run ``+case=clock_stop``.
   * - R-4
     - Clamp loop on and a YPbPr source whose chroma offsets settle at 7,
       then an RGBHV source. ``level_measure`` cleared the offsets only with
       the loop off or with no sync, so the RGBHV picture kept the offsets
       of the previous source.
     - high
     - The offsets are held at 0 on every source that is not sync-on-video.
       Metal-only ECO of release 1.2, in ``rtl/level_measure.v`` from release
       2.0.
     - ``tb/vdb_review_tb.sv``, run ``+case=rgbhv_offset``.
   * - R-5
     - At a step of 1.0 with the pair marked whose s0 is pixel ``hstart - 1``
       and whose s1 is pixel ``hstart``, only the s1 pixel is written. The
       marker went with slot 0 alone, so the probe stayed armed and
       ``LATENCY[31]`` stayed 0.
     - low
     - Both pixels of an accumulator cycle come from the same pair, so the
       resampler gives the pair's marker to every valid slot. No flop is
       added. Fixed in the base layers.
     - ``tb/vdb_review_tb.sv``, runs ``+case=latency_slot1`` and
       ``+case=latency_hstart0``.
   * - R-6
     - The layout's functional constraints bound ``rst_core_n`` and
       ``rst_pix_n`` by ``set_max_delay -ignore_clock_latency 8.695`` and drop
       their hold check, while the timing models time recovery and removal
       at the synchronizer flops against the clock pin. The two views timed
       different checks, 1.64 ns and 2.10 ns apart at the slow corner, and
       the removal of the release was timed in neither.
     - low
     - Fixed in the constraints of release 2.0. The func and mbist
       constraints (``constraints/vdb_functional.sdc``) time the release as
       recovery and removal at the synchronizers, with half a period of
       budget from the mean clock arrival, and the delay bound and its hold
       exception are gone. The layout, its sign-off, the models, the
       stand-alone constraints and the model check all read that one file.
       Release 1.3 timed this check in its hand-off views only. On the
       release 2.0 layout the recovery slack is +1.907 ns (``rst_core_n``)
       and +4.590 ns (``rst_pix_n``) at the slow corner, and the removal
       slack +0.180 ns and +0.120 ns at the fast corner (run r13).
     - Sign-off ``slack`` (recovery and removal) in the func and mbist modes,
       and ``make check-timing-views``, which fails a case in which either
       reset pin is not compared on both sides.
   * - R-7
     - ``scan_en`` falls 5 ns into the capture cycle and rises 5 ns into the
       next one, but the shift and capture constraints hold it constant, so
       no mode timed its path to the flops' scan enables against the group
       edges.
     - low
     - Fixed in the constraints of release 2.0. The capture constraints
       (``constraints/vdb_capture.sdc``) time ``scan_en`` as a tester input
       with the 10 ns window, checked at the rising edge for group A and the
       falling edge for group B, in place of holding it at 0. Release 1.3
       timed it in its capture model only.
     - Sign-off ``slack`` in the capture mode, and ``make
       check-timing-views``, capture cases, whose arc check wants ``scan_en``
       setup and hold on both ``scan_clk`` edges.
   * - R-8
     - 720p60 with a line queued, ``clk_pix`` stopped long enough to be
       noticed, run for two pixel clocks and stopped again long enough to be
       noticed. The pixel side drops the queued line and sends the status
       word with the dropped bit a few clocks after the second restart, but
       the core's status receiver followed the request while the heartbeat
       had not yet crossed back, so it discarded the word and ``STATUS[13]``
       stayed clear. With one pixel clock between the stops the core turns
       the one-bit epoch back, and a descriptor sent before the first stop
       arrives in the same clock as the epoch returns on the pixel side, so
       it was taken as current and read from overwritten space.
     - high
     - The core takes status words whenever the pixel side is out of reset,
       since a stopped clock holds the request and the word. ``fifo_read``
       takes a descriptor as current only when its epoch matches the
       synchronized epoch in two clocks in a row (one flop added).
     - ``tb/vdb_review_tb.sv``, run ``+case=clock_stop_close``, with two
       pixel clocks between the stops (fails on the RTL of release 1.3,
       passes on that of 2.0), and run ``+case=clock_stop_one``, with one
       pixel clock between them and a descriptor in flight (fails without
       the two-clock epoch match, passes on the RTL and final netlist of
       2.0).
   * - R-9
     - XGA60 on the pins, VS active high and still high for 106 cycles after
       the core leaves reset, ``LOCK_LINES`` 2. The polarity window stopped
       deciding at that first change, with VS still at its reset polarity,
       and the runs decided only from the third change, so the fall of the
       first VS pulse started the field and it was written four lines late.
       A core reset inside an SXGA60 VS pulse did the same from a window taken
       inside the pulse.
     - medium
     - From its second change on VS takes the shorter of its last two runs as
       active, the run cut by the reset counted from the release, and each
       change is judged by the polarity that it decides. R-22 replaces this
       rule.
     - ``tb/vdb_review_tb.sv``, runs ``+case=vsync_cut_high`` and
       ``+case=vsync_reset_pulse``.
   * - R-10
     - 480p59.94 or 576p50 bi-level sync on channel 0, loops on, with a pulse
       to blank + depth + 24 codes 30 to 90 samples after the sync tip on
       lines 5 to 8 of each field (a copy-protection pulse). The tri-level
       vote took any sample above ``blank + depth / 2`` in the 96 pairs after
       the dip, so the fourth such line turned the sync type to tri-level and
       lock was lost every field. With a pulse on every line the source never
       locked.
     - high
     - The vote looks only at the pair in which the signal rises out of the
       dip and the eight pairs after it (eleven before the levels are valid),
       where a positive half can start. No flop is added.
     - Runs ``+case=cp_four_lines`` and ``+case=cp_every_line``, and
       ``+case=tri_slice_init``, which fails if the window before valid levels
       is too short to recognise a tri-level source sliced at ``SLICE_INIT``.
   * - R-11
     - XGA60 on the pins, locked. One HS edge 100 pairs early, or 600 late,
       after which the source goes on at its period. The loop's next line
       start replaced the start still pending in ``phase_accumulator``, so
       the field had one line start too few and its later lines were written
       one number early. Every edge 44 pairs or more early, or about 80 or
       more late, lost a line.
     - medium
     - A start still pending when the loop schedules the next one is taken
       at once, at its own fraction and with the step of its own line. No
       flop is added.
     - Runs ``+case=line_start_early`` (100, 590, 44 and 43 pairs early) and
       ``+case=line_start_late`` (600, 80, 300 and 78 pairs late).
   * - R-12
     - XGA60 on the pins, ``OUT_DELAY`` 1,200, ``clk_pix`` stopped a few
       clocks before a queued line is due and restarted 70 to 300 core cycles
       later. The head was started while the new link epoch was still in its
       synchronizer, and the flush cut the pairs but not the sync pulse, so
       a stale line began its ``pix_hsync`` pulse on the third edge of the
       restart.
     - medium
     - A line taken from the queue is held a clock before its line start,
       and the line start is suppressed while the read side flushes. A line
       dropped there counts in ``STATUS[13]``. Three pixel flops. A line due
       on the first two edges of the restart, before the epoch can cross,
       still starts, as the interface states.
     - Run ``+case=clock_stop_due`` (eight stops 1 to 5 clocks before the due
       edge).
   * - R-13
     - XGA60 on the pins, fields of 8 lines, locked and written. Lock lost in
       line 2 of a field by HS missing for some periods, with no VS until
       after the relock. ``fifo_write`` kept its line count through the
       unlock, so the lines after the relock were written before any field
       start, from source lines further down the field.
     - high
     - A loss of lock since the last line start stops the count until the
       next field start. One core flop.
     - Runs ``+case=relock_field`` (five losses, ``LOCK_LINES`` 1 to 5) and
       ``+case=relock_numbering`` (1080p60 signal lost for three lines).
   * - R-14
     - SXGA60 on the pins from reset, HS active high, ``LOCK_LINES`` 1. The
       format locked on the trailing edges before the first polarity window
       ended, and the change to the leading edge entered the period filter
       as a line one HS width short, so the first field's lines drifted from
       the source.
     - medium
     - HS edges are taken only at a change into the measured active level,
       from the end of the first window on. A window that changes the HS
       polarity in lock holds the edges off until lock is lost.
     - Runs ``+case=hsync_high_lock`` and ``+case=hsync_flip_lock``.
   * - R-15
     - 1080i50 or 1080i60, loops off, with the field-1 broad pulse ending at
       blank 216 samples before the next line edge and settling 2 codes above
       it, or with 2 codes of noise. That rise was taken as a line edge 0.97
       of a line after the last one, so a line was lost and the rest of the
       field started early. With the loops on it happened without noise.
     - high
     - After a broad pulse a tri-level crossing is an edge only when the
       signal passes ``blank + depth / 2`` by the end of the phase divide.
       One core flop.
     - Runs ``+case=broad_end_overshoot``, ``+case=broad_end_noise`` and
       ``+case=broad_end_loops``.
   * - R-16
     - 480i, 576i, 480p or 576p bi-level, locked, with four to six pulses to
       the sync tip on lines 5 to 8 of each field (an AGC copy-protected
       source). Each pulse was an edge that the half-line guard rejected, and
       each counted as a line that did not match, so lock was lost every
       field.
     - high
     - Only the first rejected edge between two accepted edges is a miss, and
       a matching line clears the misses. One core flop. A change to one and
       a half times the line rate still unlocks.
     - Runs ``+case=pseudo_sync`` and ``+case=line_rate_change``, and the
       locked bench's ``format_change``.
   * - R-17
     - 480p bi-level, blank at ADC code 150, sync 100 codes deep,
       ``LOCK_LINES`` 4 and ``CONTROL`` 0x1007. At the eighth measured line
       the clamp loop moved blank by 130 corrected codes, and the slice
       levels, taken from the levels measured before the update, left the
       next tip above the slice level, so lock was lost and the loops froze.
       A ``CLAMP_LEVEL0`` step of more than half the depth did the same.
     - high
     - The slice levels come from channel 0's tip and blank averaged also in
       input codes and corrected with the offset and gain in use, in stages
       that match the samples'. 73 core flops.
     - Runs ``+case=loops_first_step``, ``+case=loops_clamp_bi`` and
       ``+case=loops_clamp_tri``.
   * - R-18
     - Tri-level 720p, blank at ADC 330, sync 180 deep, loops on, then
       channel 0 flat. At the signal loss the gain fell back a cycle before
       the offset, and the step that this made in corrected channel 0 was
       taken as an edge, so ``STATUS[0]`` cleared 65,536 pairs late.
     - medium
     - The gain choice is registered beside the offsets, both loops step at
       one edge, and the slicer takes ``SLICE_INIT`` three edges after the
       levels become invalid.
     - Runs ``+case=loops_loss_tri``, ``+case=loops_loss_bi`` and
       ``+case=loops_loss_init``.
   * - R-19
     - 480p bi-level, locked and measured, then channel 0 flat until the
       signal is lost, then a source whose blank lies below the old slice
       level. The back-porch test for a broad pulse used the lost source's
       slice level, so every line looked like a broad pulse and none was
       measured.
     - medium
     - The test uses the slice level in force, ``SLICE_INIT`` until the
       levels are valid again.
     - Runs ``+case=loops_new_source`` and ``+case=loops_new_manual``.
   * - R-20
     - VGA60 on the pins, ``clk_pix`` at 6.46 MHz, an odd number of shadow
       transfers, then a core reset of 3 to 8 cycles. The reset cleared the
       request toggle, and the pixel side's receiver saw that change a clock
       before it saw the core in reset, so it took the all-zero word. The set
       that the core sent a few cycles after the release reached the pixel
       side while it still saw the core in reset, and was dropped. After the
       next frame start the syncs stopped and the read delay fell to 4. After
       an even number the old set stayed. Every run at 23.4 MHz or below lost
       the reset set.
     - high
     - The pixel side's ``core_ready`` is synchronized back, and the core
       takes the pixel side as ready only after a low and then a high sample
       of it since its own reset. The shadow and status receivers stop on the
       unregistered reset flag and take the request through a third stage.
       Five core flops and two pixel flops.
     - Runs ``+case=shadow_reset_odd``, ``+case=shadow_reset_even`` and
       ``+case=shadow_reset_write`` (4 to 82.5 MHz, a write in the first
       cycle after the release).
   * - R-21
     - 1080i60 tri-level, ``LOCK_LINES`` 3, locked on format 6, then 1080p60
       with the same levels (or 480i locked, then 480p). The half-line guard
       rejected every other new edge, so each pair of new lines made one line
       that matched the old period with one rejected edge, which cleared the
       misses. Lock and the old format held for good, with ``LINE_PERIOD`` at
       two new lines.
     - high
     - Lock ends at the twelfth matching line in a row whose only rejected
       edge lies at half the period, within a sixteenth of it, above the nine
       such lines of a 525-line field. Five core flops.
     - Runs ``+case=rate_double_tri``, ``+case=rate_double_bi`` and
       ``+case=equalizing_nine``, and ``+case=pseudo_sync``.
   * - R-22
     - XGA60 on the pins, VS active low for 6 lines in fields of 14,
       ``LOCK_LINES`` 2, locked and writing lines 2 to 4. A core reset of 5
       cycles from 20 to 1,500 pairs after VS falls put the first polarity
       window inside the pulse, which took the pulse as the idle level. The
       format locked again before the pulse ended, and its end started a
       field, so source lines 8 to 10 of the field were written as lines 2
       to 4. With SXGA60, VS active high for 3 lines, a release 2,500 to
       5,000 pairs before a pulse judged the fall at its end by the run that
       the reset cut and started a field there, whose lines were written
       after three of five such releases.
     - medium
     - The first VS change after the release starts a tentative field,
       whose lines are not written. The second change confirms it when the
       run between the two is strictly shorter than the run that the reset
       cut, and only its lines that start after the confirmation are
       written. Otherwise it is cancelled and nothing is written up to the
       next field start. The second change starts no field, and from the
       third on a change starts one when the last run of the level that it
       enters is strictly shorter than the run that it ends, so two saturated
       runs start none. The VS polarity window is removed, and the
       tentative mark and its outcome take three flops, 10 core flops fewer
       in all.
     - Runs ``+case=vsync_inside_pulse`` and ``+case=vsync_before_pulse``
       (cancelled and confirmed), ``+case=vsync_cut_high`` and
       ``+case=vsync_reset_pulse`` (cancelled) and ``+case=rgbhv_offset``
       (confirmed).
   * - R-23
     - XGA60 on the pins, HS and VS active low, fields of 8 lines, VS 3
       lines long, ``LOCK_LINES`` 2, locked and writing lines 2 to 5, with
       the VS active edge one pair before an HS edge. The separator reports
       the VS change in the cycle before the edge, but ``format_detector``
       took it a cycle later, after it had accepted the edge. The field
       start waited for the next edge, so every written line carried the
       source line below it. A broad pulse reported in the cycle before an
       edge also counted in the line after the edge.
     - high
     - A broad pulse or VS change is taken in the cycle in which it is
       reported, with its offset in the line formed in that cycle, so one
       reported before an edge counts in the line that the edge ends and
       the field starts with that edge. One reported with an edge counts in
       the line that the edge starts, as before. The two registers that
       delayed it go, 28 core flops fewer.
     - Runs ``+case=vsync_pair_ahead`` (VS one pair ahead of the HS edge,
       on its pair, and two pairs ahead, three fields each).
