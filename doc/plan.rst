Video digitizer back end
========================

The block ``vdb_top`` takes the triple 10-bit ADC of a projector input chip
and hands line-locked 12-bit pixels to the scaler. Each core cycle it receives
two samples per channel (230 MSPS), separates sync on Y or G (or takes the HS
and VS pins of an RGBHV source), corrects offset and gain per channel,
resamples every channel onto the pixel grid of the detected format and writes
the pixels into a line FIFO of twelve two-port SRAMs. The FIFO is read as
72-bit pixel pairs on the scaler's pixel clock, a programmed delay after each
line start, with regenerated syncs. The block is built flat in IHP SG13G2 and
closes at 115 MHz.

Ports and registers are specified in ``interface.rst``. This document covers
the function, the pipeline, the crossings, the floorplan, the budgets and
the build flow.

Clocks and resets
-----------------

========== ========== ============================================ ============
clock      period     source                                       domain
========== ========== ============================================ ============
clk_core   8.695 ns   ADC sample-pair clock, 115 MHz                core
clk_pix    12.121 ns  scaler pixel-pair clock, up to 82.5 MHz       pixel
scan_clk   40 ns      tester, 25 MHz, in shift and capture          both
========== ========== ============================================ ============

``clk_pix`` is asynchronous to ``clk_core`` and may stop. Each domain has its
own reset pin (``rst_core_n``, ``rst_pix_n``), asserted asynchronously and
released through a two-flop reset synchronizer. In test mode the
synchronizers are bypassed, so the pin drives the flops directly.

Each domain root is a clock mux wrapper (``clock_mux``) that selects the scan
clock while ``test_mode`` is high. The core domain has two roots: group A
takes ``scan_clk`` and group B takes ``scan_clk`` inverted. The pixel domain
has one root, in group B. In functional mode both core roots pass
``clk_core`` through the same mux cell, so their trees balance. Because
``test_mode`` is static, group B captures on the falling scan edge as well,
and paths between the groups in capture are half-cycle paths of 20 ns.

Core flops are assigned to group A or B at scan insertion by location, so
that the four group A chains and the three group B core chains come out whole.
In the RTL every core register is clocked from the group A root. The group B
root is instantiated and kept, and the scan step moves the clock pins of the
group B flops (and of the clock gates that feed them) onto it.

Data path and latency
---------------------

The data path is a fixed pipeline of exactly 12 core cycles in every format
and at every ``TAPS`` value. The count runs from the edge that captures the
ADC pair holding a pixel's interpolation point (the integer part of its
position) to the edge at which that pixel is written into its SRAM.

===== ===================================================================
edge  stage
===== ===================================================================
0     ADC input register (``adc_capture``)
1     offset subtract (``channel_correct``)
2     gain multiply, round and clip to 11 bits
3     corrected pair enters the sample window and the measurement units
4, 5  look-ahead, until the pairs that hold the last taps are in the window
6     tap samples selected per lane, first half of the tap multiply
7     second half of the tap multiply
8     adder tree
9     final add, round and clip to 12 bits
10    lane steering, tag and address (``fifo_write``)
11    transport register beside each macro (``line_ram``, one per bank)
12    SRAM write edge
===== ===================================================================

A filter of up to six taps reaches two pairs past the pair that holds the
interpolation point, so the window at edge 5 holds pairs n-1 to n+2 around
the centre pair n. For example, at 1080p60 a lane-0 pixel at position 2n+1.5
needs samples 2n to 2n+3 with four taps, which arrive with pair n+1.

The gain multiply (12 by 12 bits) takes a whole stage and shares edge 2
with round and clip. The gain is registered at edge 1 next to the offset
difference, so every sample keeps the gain that was in force when it was
captured. The tap multiply keeps its two stages, with the coefficient split
into 5-bit halves. A one-stage tap multiply would save about 790 core flops,
but the chain plan needs the pixel domain to hold 12.0% to 13.0% of all
flops (see Scan), so it waits for a pixel domain that shrinks with it.

The phase accumulator does not depend on sample values, so it runs a fixed
number of cycles ahead of the window. Its outputs are delayed to match. The
coefficient lookup and one register copy of the coefficients per channel sit
in that lead, outside the count.

The bench measures the count with the latency probe (``MARK_PAIR`` and
``LATENCY`` in ``interface.rst``): the probe starts a counter at the edge that
captures the marked pair and stops it at the write edge of the first pixel
whose interpolation point lies in that pair. That pixel can come from either
sample of the pair, so the marker travels with both pixel slots of the
phase accumulator.

Arithmetic
~~~~~~~~~~

Correction, per channel and sample (s is the 10-bit ADC code)::

    d   = s - offset                  offset: signed 11 bits
    p   = d * gain                    gain: unsigned 12 bits, 1.0 = 1024
    out = clip((p + 256) >>> 9, 0, 2047)

So at unit gain the corrected code is twice the input code less the offset.

Interpolation, per channel and pixel at position x = i + f/64 (i the integer
sample index, f the 6-bit phase)::

    acc = sum over k = 0 .. TAPS-1 of c[f][k] * y[i - TAPS/2 + 1 + k]
    out = clip((acc + 64) >>> 7, 0, 4095)

The phase f is the top six fraction bits of the position, truncated. The
coefficients are signed 10-bit values whose sum is 256 in every phase, so a
flat input of code y gives 2y. Each phase is rounded by largest remainders:
the taps are rounded down, and the units still missing from 256 go to the
taps with the largest fractions. The table for ``TAPS`` = 4 is a Catmull-Rom
cubic, and for 6 taps a Lanczos window of radius 3, each rounded so that every
phase sums to exactly 256. ``model/coefficients.py`` generates the table and
``rtl/coefficient_table.v`` from it.

Resampling
----------

Pixel positions are kept in samples with 16 fraction bits. The step is the
distance between pixels in samples (``htotal`` pixels per line period), at
least 1.0 and below 64. Each cycle the window advances by two samples. The
accumulator holds the position of the next pixel relative to the current
pair. While that position is below 2 it emits a pixel on the next free lane
slot (slot 0 first) and adds the step, so each cycle gives 0, 1 or 2 pixels.
The recurrence closes in one cycle: with p the position, ``p + step`` and
``p + 2 * step`` are formed in parallel and the number of pixels taken
selects the result, less 2.

The accumulator numbers pixels from 0 at each line start. The line loop
(``line_lock``) gives it the line start as an absolute sample position one
line ahead, so every correction is applied at a sample index. When the pair
counter reaches the pair of a scheduled start, the accumulator restarts at
pixel 0 at the scheduled fraction. It holds one scheduled start. If the loop
schedules the next start while one is still pending, the pending start is
taken at once, at its own fraction and with the step of its own line, and
the new one takes its place. This happens when an edge comes more than about
43 pairs (the loop's latency) before its own scheduled start, or when the
phase correction after a late edge puts a start past the next edge. Every
accepted edge therefore gives exactly one line start.

The loop works once a line on each accepted line edge E (sample position with
a 6-bit phase):

* the period estimate T is filtered, ``T += (E - E_prev - T) >>> LOOP.period``,
  where T and the measured period ``E - E_prev`` carry 16 fraction bits of a
  sample and the shift rounds toward minus infinity at that precision;
* the step is ``T / htotal``, truncated to 16 fraction bits and formed by a
  serial divider within the line;
* the next start is ``E + T``, corrected by the phase error of the previous
  prediction, ``(E - predicted) >>> 1``, and rounded to the nearest 1/64
  sample (the grid of the edge times), halves up.

With ``CONTROL.step_override`` set the step comes from ``STEP_OVERRIDE``, and
line starts still come from the loop. Without lock and without the override
nothing is written. A line start leaves the loop together with the step of
its own line, which holds for the whole line. Before lock, and in lock until
a measured line agrees with the filtered period within 2 samples, the period
is the last measured line, without the filter and the phase correction. A
phase error of more than 1,024 samples drops the loop back to that state.
``STEP`` reads 1.0 until the first line start after reset. ``LINE_PERIOD``
is the last measured line, not T.

Front end
---------

Sync separation works on the corrected channel 0 at edge 3.

* Bi-level sync: the timing edge is the falling crossing of the slice level
  ``(tip + blank) / 2``. The end of a broad pulse is a rising crossing, so it
  is never a bi-level edge.
* Tri-level sync: a dip below ``blank - depth / 2`` arms the detector, and the
  timing edge is the following rising crossing of ``blank``. When the dip was
  a broad pulse, the crossing is an edge only if the signal also passes
  ``blank + depth / 2`` in the crossing pair or the six pairs after it, as it
  does where a broad pulse runs straight into a sync. A broad pulse that ends
  at blank, with noise or overshoot across it, gives no edge. A tri-level
  source is recognised by a rise above ``blank + depth / 2`` in the pair in
  which the signal rises out of the dip or the eight pairs after it (eleven
  while ``SLICE_INIT`` stands in for the levels). A copy-protection pulse
  after a bi-level sync starts only once the signal has settled at blank, so
  it never counts as a positive half.
* RGBHV: the timing edge is the active edge of the ``adc_hsync`` pin, with
  phase 0, so its time has the resolution of one pair. The active level of
  HS is the one held for less than half of the time, measured over 4,096
  cycles. HS edges are used from the end of the first window after reset, so
  the first edge comes at least 4,096 cycles after the release. A window that
  changes the HS polarity while locked holds the HS edges off until lock is
  lost, so no line is measured across a change of the edge used. VS pulses
  outlast that window, so VS is judged by its runs instead, each counted in
  cycles up to 65,535. A change of VS starts a field when the last run of
  the level that it enters is shorter than the run that it ends. Runs of
  equal count start no field, so neither a VS stuck for longer than the
  count nor a pulse of 65,535 cycles (570 us) or more starts one.

  The reset cuts the run that ends at the first change after the release,
  so that run's true length is only known to be at least its count. The
  first change therefore starts a field tentatively. Its field start goes
  out as usual and numbers the lines, but no line of the field is written
  while it is unconfirmed. At the second change the run between the two
  changes is whole. When it is strictly shorter than the cut run, the level
  entered at the first change is the active one, and the field is confirmed,
  so its lines that start after the second change are written. Otherwise
  the field is cancelled, and no line is written until the next field start.
  The second change starts no field, and from the third change on the rule
  above holds. With VS stuck after the first change the field stays
  unconfirmed. For example, after a release in the idle level seven lines
  before a VS pulse of five lines, the field of that pulse is confirmed when
  the pulse ends, and its lines that start after that are written. A release
  inside a pulse, or shortly before a pulse that is longer than the cut
  run, cancels the first field, and the first field written is that of the
  next VS pulse to begin after the second change. The detector takes a
  field start only after the fourth HS edge since the release, so a first
  change within about 4,096 cycles and four lines of the release starts no
  field at all.

The sub-sample phase of a sliced edge is ``64 * (a - L) / (a - b)``, for the
samples a and b on either side of the slice level L, from a six-step serial
divider. Before the levels are valid the slice level comes from
``SLICE_INIT``, which then stands in for blank too. The crossing of
``SLICE_INIT`` can then lie far below blank, so the edge of a sync that a
broad pulse runs straight into may be dropped until the levels are valid.
After any edge, new edges are ignored for 32 pairs. In auto mode (``CONTROL``
sync source 0) the pins are used while ``adc_hsync`` has changed within the
last 8,191 cycles. HS polarity is measured again every 4,096 cycles. A
tri-level source is told from a bi-level one after four pulses that agree.

A sync pulse longer than a quarter of the format's line period (or longer than
``VSYNC_MIN`` samples before lock) is a broad pulse. The first broad pulse of
a run starts a field. A field whose first broad pulse begins within the
middle half of a line is field 1, otherwise field 0. Edges closer than three
quarters of the selected format's table period to the previous accepted edge
(equalizing and serration pulses) are not accepted as line edges once locked.
This half-line guard holds for a forced format too, so a forced source faster
than 4/3 of the table rate loses every other line.

Format detection
~~~~~~~~~~~~~~~~

The detector measures the line period between accepted edges, the lines per
field and the field order, and looks the period and the sync type up in the
format table. An entry matches when the period lies within 0.25% of its
nominal value and the sync type is the entry's. The detector locks after
``LOCK_LINES`` consecutive matching lines and drops lock after four misses
with no matching line between them, or when no edge arrives within twice the
locked period. A forced format (``CONTROL.force``) is taken as locked as long
as edges arrive. While searching, a broad pulse restarts the count of matching
lines, because the half-line pulses around it look like a format of half the
period (the equalizing pulses of 480i match 480p). A VS on the pins does the
same, so a field must hold at least ``LOCK_LINES`` lines to lock. The signal
is taken as lost after 65,536 pairs without an edge. Once locked, a line runs
from one accepted edge to the next, and it gives a miss when its period does
not match the locked format. The first edge in a line that the half-line guard
rejects gives a miss too, and later ones in the same line give none. A line
that matches clears the misses, whatever edges were rejected inside it, so the
pseudo-sync pulses of a copy-protected source never unlock it. A source that
changes to a format of one and a half times the line rate (720p60 to 1080p60)
gives two misses for every two of its lines and unlocks within four of its
lines outside its vertical interval. A source that changes to the progressive
format of twice its line rate (1080i60 to 1080p60, 480i to 480p) puts one
edge at half the period into every line, and each of those lines matches.
Lock therefore also ends at the twelfth matching line in a row that holds
exactly one rejected edge, lying half a period after the line's accepted edge
within a sixteenth of the period. A line without such an edge, with a
second rejected edge or that does not match ends the run. A legal source has
these lines only in its vertical interval, and the nine equalizing and
serration lines of a 525-line field are the longest run among the table's
formats. A pseudo-sync line holds several rejected edges, so copy protection
next to the vertical interval does not lengthen a run. Such a change unlocks
about 25 lines of the new format after it. A forced format counts as locked
only on edges of its own sync type. Interlace is measured only while locked.
At each field start in lock the flag is set when that field or the one
before it in the same lock is a field 1, and cleared otherwise. A field seen before the
lock does not count, and unlock clears the flag. Lines per field, interlace
and field are measured and reported. They set the vertical window and the
tags, not the match.

===== ========= ====== ====== ==== ====== ======= ====== ======= =======
index format    period htotal sync hstart hactive vstart vactive interl.
===== ========= ====== ====== ==== ====== ======= ====== ======= =======
0     480i59.94 14618  858    bi   122    720     18     240     yes
1     576i50    14720  864    bi   132    720     22     288     yes
2     480p59.94 7309   858    bi   122    720     36     480     no
3     576p50    7360   864    bi   132    720     44     576     no
4     720p60    5111   1650   tri  260    1280    25     720     no
5     720p50    6133   1980   tri  260    1280    25     720     no
6     1080i60   6815   2200   tri  192    1920    20     540     yes
7     1080i50   8178   2640   tri  192    1920    20     540     yes
8     1080p60   3407   2200   tri  192    1920    41     1080    no
9     1080p50   4089   2640   tri  192    1920    41     1080    no
10    VGA60     7309   800    hv   144    640     35     480     no
11    XGA60     4756   1344   hv   296    1024    35     768     no
12    SXGA60    3595   1688   hv   360    1280    41     1024    no
===== ========= ====== ====== ==== ====== ======= ====== ======= =======

The period is in samples at 230 MSPS, ``htotal``, ``hstart`` and ``hactive``
in pixels from the timing edge, and ``vstart`` and ``vactive`` in lines from
the line in which the field's first broad pulse (or VS) begins. The table
also holds the measurement windows, in samples from the timing edge, each 32
samples long: the sync tip window at 256 for bi-level and 24 for tri-level
sync, and the back-porch window at 1,400 for the interlaced SD formats, 720
for 480p and 576p and 200 for tri-level sync. Each back-porch window lies
between the end of the sync pulse and the first active pixel of its format
(for 480p, sync ends at 528 and the picture starts at 1,039 samples). RGBHV
formats measure nothing.

Clamp and gain
~~~~~~~~~~~~~~

``level_measure`` averages 32 samples of each channel in the back-porch
window, and 32 samples of channel 0 in the tip window, once a line. The clamp
loop moves each channel's offset by ``(average - CLAMP_LEVEL) >>> LOOP.clamp``
(in input codes, limited to the signed 11-bit range). The gain loop, on sync
sources only, moves the gain of all three channels by
``(AGC_DEPTH - depth) >>> LOOP.agc`` where depth is ``blank - tip`` for
bi-level and ``tip - blank`` for tri-level sync (the positive half), limited
to 256 .. 4095. Both loops update at the same edge, at the end of the
back-porch window. The slice levels come from the tip and blank of channel 0
averaged also in input codes (over the same windows, three pairs later,
before correction) and corrected with the offset and gain in use, in two
stages like the samples. Every change of the correction (a loop step,
``GAIN0``, ``CONTROL`` or the return at a signal loss) so reaches the slice
levels at the same edge as the first sample that it corrects, and a flat
signal stays on its side of them. An update uses
``CLAMP_LEVELn``, ``AGC_DEPTH`` and ``LOOP`` as written before the end of its
back-porch window, and a write within a few cycles of that end counts from
this update or the next. The clamp
loop runs on sync-on-video sources only, like the gain loop. With no sync or
an RGBHV source the offsets are 0, so a change from a YPbPr source to an
RGBHV one clears them as soon as the sync type reads 3 (pins), and every
RGBHV source gets the same black level whatever was connected before. The
levels are valid after two measured lines of one sync type, and the loops
start after eight. A bi-level source shows sync type 1 from its first edge,
``LEVELS`` from its third and the first loop update at its ninth. A
tri-level source counts as bi-level until four pulses agree, so it shows
sync type 2 from its fifth edge, where the counts restart, ``LEVELS`` from
its fifth and the first update at its eleventh. Both loops skip a line whose
depth is below a quarter of ``AGC_DEPTH``, or with any back-porch sample
below the slice level in force, which is ``SLICE_INIT`` until the levels are
valid (a broad pulse). While searching, a bi-level line that
matches no format is not measured. Locked or not, a tri-level line that
starts during a run of broad pulses, or in the two lines after it, gets no
window. When the signal is lost the offsets return to 0 and ``GAIN_NOW`` to
1.0, while the gain in use comes from ``GAIN0`` .. ``GAIN2``, as with no sync,
an RGBHV source or the gain loop off. The offsets and the gain in use change
at one edge, and the slicer keeps the levels corrected with the returned
values for three edges before it takes ``SLICE_INIT``, so the return makes
no edge and ``STATUS[0]`` clears 65,536 pairs after the last sync edge.

With the reset values blank sits at code 560 and the sync is 512 codes deep.
Picture white lies 7/3 of the sync depth above blank, so bi-level tips (48),
tri-level peaks (1072) and white (1755) all stay inside the 11-bit range. A bi-level line
in which channel 0 rises more than ``AGC_DEPTH`` above blank between the tip
window and the end of the back-porch window carries a copy-protection pulse,
and the gain loop skips it. With
the loops off (``CONTROL``) the offsets are 0 and the gains come from
``GAIN0`` .. ``GAIN2``. Switched on again, the clamp loop starts from offsets
of 0 and the gain loop from the gain it had when it was switched off.

Line FIFO
---------

Twelve ``RM_IHPSG13_2P_512x16_c2_bm_bist`` macros hold the FIFO, one for each
channel (3), pixel lane (2) and bank (2). Each (channel, lane) pair is a
1024-word circular buffer in which the bank is address bit 9, so a line of up
to 2048 pixels (1024 pairs) fits. A word is a 12-bit pixel with a 4-bit tag:
start of line (bit 12), end of line (bit 13), field (bit 14) and line parity
(bit 15).

Lines are numbered from the line in which the field's first broad pulse (or
VS) begins, line 0. The detector knows a broad pulse only once it has lasted
long enough, so it reports the field start with the next line edge, and it
does the same for VS on the pins. Line 0 is therefore the line in which VS
begins, wherever in the line it begins: a VS that begins in the last pair
before an HS edge begins in the line that the edge ends, and one that begins
on the pair of the edge in the line that the edge starts. The
write side takes a line that started within 255 cycles before the field
start as line 1 (the HS and VS pins can report the field start a few cycles
ahead of the line), and otherwise the next line to start. The descriptor
flagged first of field is therefore that of line 2. Lines are numbered only
while the format is locked. Lines before the first field start with lock are
not written, and after a loss of lock no line is written until the first
field start after lock returns, because the count does not carry over the
unlock. Without
``CONTROL.step_override`` a line in progress when lock is lost is cut. The
rest of its pairs are not written, so the pixel side reads them stale and
counts one underflow and one tag error. With the override set that line is
written to its end.

``fifo_write`` writes the pixels of each active line, that is pixel numbers
``hstart`` to ``hstart + hactive - 1`` of lines ``vstart`` to
``vstart + vactive - 1``. Line 0 has started before the field start is
known, so a vstart of 0 (``V_WINDOW``) writes lines 1 to ``vactive - 1``.
Active pixel k of a line goes to lane ``k mod 2`` at
pair address ``base + k / 2``, where base is the write pointer at the line's
start. Two pixels of one cycle are always of different parity, so each macro
sees at most one write a cycle. At the start of every line, active or not,
and so once for every accepted line edge, ``fifo_write`` sends a line descriptor to the pixel side: base address, pair
count (0 for a blank line), field, line number and a flag for the first line
of a field. The write pointer then advances by the pair count, and its Gray
code goes to the pixel side through two-flop synchronizers.

The read side reads the six macros of one bank at one address, which gives 72
pixel bits and six tags per pixel clock. The macro's read access at the slow
corner is about 6.5 ns, so read data is registered beside the macro, then
selected by bank and registered a second time for the run to the east pins.

Pixel side
~~~~~~~~~~

A descriptor is taken through a toggle handshake into a queue of four entries
on the pixel side, with the pixel-clock count at its arrival. The queue sits
after the handshake and each entry keeps its own arrival time, so the delay
counts from each line's own start and long delays do not slip. Reading of the
head entry starts ``OUT_DELAY`` pixel clocks after its arrival. With a delay
of 600 at 1080p60 (1100 clocks a line) line 0 is read from 600 to 1560 and
line 1 from 1700, as expected. The queue holds up to four lines, which covers
the longest delay that the buffer can hold for any format of the table.

Each line is timed by the ``OUT_DELAY`` in force when it reaches the head of
the queue, and the first line of a frame by the new set that it takes at its
own start. A line starts at its due time, or if that has passed, on the
second clock after the previous line's sync pulse and last pixel pair have
left the pins, so one clock lies between them. Two line starts are at least
three clocks apart, so after a line of one clock (an ``OUT_HSYNC`` width of 1
and no pairs) two clocks lie between them. The head is taken from the queue
three clocks before its due time and held for a clock before its line start,
which the read side suppresses while it flushes. A link epoch that
crosses in the first two clocks of a restart therefore drops the line before
its sync pulse begins.

``output_timing`` restarts its horizontal counter at each read start. It
drives ``pix_hsync`` for ``OUT_HSYNC.width`` clocks, ``pix_de`` for the pair
count, ``pix_vsync`` for ``OUT_VSYNC.lines`` lines from a descriptor flagged
first of field, and ``pix_field`` from the descriptor. ``pix_data`` is zero
outside ``pix_de``. The output timing registers are shadows: the core sends
them through a handshake whenever they are written, and the pixel side makes
them active at the next output frame start.

The read side checks each line's tags (start of line on the first pair, end
of line on the last, field and parity as in the descriptor) and compares its
read address with the synchronized write pointer. A read of a pair that is not
written yet is an underflow. Both are counted and returned to the core.

Crossings
---------

================== ================================ ==========================
from, to           what                             scheme
================== ================================ ==========================
core to pixel      line descriptor                  toggle handshake, held data
core to pixel      output timing shadow registers   toggle handshake, held data
core to pixel      Gray write pointer               two-flop synchronizers
core to pixel      link epoch                       two-flop synchronizer
core to pixel      core reset state                 asynchronous set flag,
                                                    then two-flop synchronizer
core to pixel      core idle for BIST               two-flop synchronizer
pixel to core      status (underflow and tag error  toggle handshake, held data
                   counts, line count, BIST result)
pixel to core      pixel clock heartbeat            two-flop synchronizer
pixel to core      pixel reset state, BIST_EN       two-flop synchronizers
pixel to core      core reset state as the pixel    two-flop synchronizer
                   side sees it (``core_ready``)
pins to both       ``mbist_en``                     two-flop synchronizers
pins               ``rst_core_n``, ``rst_pix_n``    reset synchronizers
================== ================================ ==========================

``test_mode`` and ``scan_en`` are static within a mode.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other running, and no port accepts a
transfer while the logic behind it is in reset.

* Core reset. Every core register returns to its reset value, the register
  port ignores ``reg_req``, and nothing is written to the FIFO until the
  format locks again. The core reset sets a flag in the pixel domain
  asynchronously, so even a reset of one core cycle with ``clk_pix`` slow or
  stopped is seen. While the flag is set the pixel side accepts no descriptor,
  drops its queue and marks its write pointer copy invalid. It clears the flag
  once the core has left reset, after it has reloaded its request detectors
  from the synchronized request levels. Reading then resumes with the first
  new descriptor, and the outputs stay inactive until then. The core's copies
  of ``OUT_LINES`` and ``ERROR_COUNTS`` read 0 until the pixel side's next
  status word brings back its running totals. The reset values of
  ``OUT_DELAY``, ``OUT_HSYNC`` and ``OUT_VSYNC`` are sent to the pixel side and
  become active at its next output frame start, and until then the pixel side
  keeps its set. The pixel side's ``core_ready`` is synchronized back into
  the core, and the core takes the pixel side as ready only after it has
  sampled it low and then high since its own reset. The core therefore sends
  nothing until the pixel side has seen the reset and left it, which takes
  four pixel clocks and a few core cycles (up to about 1 us at 4 MHz). The
  synchronizer resets to 1, so only a real sample counts as the low. Even the
  shortest core reset keeps ``core_ready`` low for at least three pixel
  clocks (36 ns at 82.5 MHz, over four core cycles), and a pixel clock
  stopped during the reset holds the core until it runs again and the pixel
  side has seen the reset.
* Pixel reset. The pixel side returns to its reset state: outputs low, queue
  empty, BIST idle. The core sees the synchronized reset state, drops a
  pending descriptor or shadow transfer, keeps writing the FIFO, and sends
  the next descriptor once the pixel side is out of reset. The shadow set is
  sent again at release, so the pixel side always holds the last written
  values.
* Pixel clock stopped. The core detects the missing heartbeat (no change for
  64 core cycles), shows it in ``STATUS``, treats the pixel side as in reset
  for every crossing but the status words, and resumes as after a pixel
  reset when the heartbeat returns. Status words are taken whenever the
  pixel side is out of reset, because a stopped clock holds their request
  and data, and the first words after a restart report the lines that the
  stop dropped. The core keeps a one-bit link epoch that changes whenever it stops
  treating the pixel side as ready, and sends it in every descriptor. The
  pixel side drops a descriptor whose epoch differs from the core's epoch as
  synchronized into the pixel domain, and counts it as dropped, so a
  descriptor that was in flight when the clock stopped is not read when it
  returns. The epochs must agree in two pixel clocks in a row, because two
  noticed stops a clock apart turn the epoch back and can show the old
  value for a single clock. The core goes on writing the FIFO during the stop, so the lines
  that waited in the pixel side's queue and the line being read may have
  been overwritten. The pixel side therefore also compares the synchronized
  epoch with the epoch of the last descriptor it received, in every cycle,
  and while they differ it drops its queue and the line in progress, as the
  core reset flag does. A line taken from the queue but not yet started is
  dropped with them and counted. The first descriptor of the new epoch ends this. A
  stop shorter than the heartbeat timeout goes unnoticed, and its descriptor
  is read late by the length of the stop.

A receiver leaving reset loads its request detector from the synchronized
request level, never from zero, so a release makes no phantom transfer.

A reset also clears the sender's request toggle, which after an odd number
of transfers is a change, in the same instant as it sets the reset flag in
the other domain. The shadow and status receivers stop on the flag as it
leaves its two-flop synchronizer and take the request through three stages,
so the cleared request reaches the detector no earlier than the flag even if
the two synchronizers resolve an edge apart. The descriptor receiver keeps
two request stages, because the link epoch check is timed against them. It
stops on the same unregistered flag, so a cleared descriptor can only be
taken when its synchronizer resolves an edge ahead of the flag's, and the
flush on ``core_ready`` then drops it within two pixel clocks, before a line
can start from it.

After a pixel reset the status word is sent on the fourth pixel clock after
the release at the earliest (48.5 ns at 82.5 MHz). The core's status
receiver stops following within about six core cycles of the release (52
ns, with the pixel reset flag resolving late), and a request needs three
core edges to reach it, so the first word is taken with about 20 ns to spare
at the fastest pixel clock. After a core reset the same word is sent no
earlier than the fifth pixel clock after the release, while the status
receiver has settled on the request level of the first core edge. Both
orders hold for any pixel clock below the core clock.

Memory BIST
-----------

BIST runs in the pixel domain on ``clk_pix``. ``A_BIST_CLK`` and ``B_BIST_CLK``
come from a clock gate that only the synchronized ``mbist_en`` opens, with no
scan test enable, so it stays closed in shift and capture. Entry is sequenced:
``mbist_en`` is synchronized into both domains, the core write side stops and
reports idle, the read side stops, and only then does the engine raise
``BIST_EN`` from a register and start a cycle later. ``MEN`` and ``BIST_MEN``
are low for at least one cycle before and after every change of ``BIST_EN``.
Exit runs the other way round, and neither functional port restarts until it
sees ``BIST_EN`` low. The engine runs March C- (``up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; down r0``) over all twelve macros in parallel, with
data backgrounds of all zeros and all ones, and raises ``mbist_done`` with
``mbist_fail`` for any mismatch. The write port is tested at the pixel rate,
and its 115 MHz timing rests on static timing analysis.

While ``test_mode`` is high the wrapper holds ``A_MEN``, ``B_MEN``,
``A_BIST_MEN``, ``B_BIST_MEN``, ``A_BIST_EN`` and ``B_BIST_EN`` low, so random
scan data never accesses a macro or switches its clock select.

Scan
----

Every flop is replaced by a scan flop after synthesis, and eight chains are
stitched by location after the first global placement: four core chains in
group A, three core chains in group B and one pixel chain in group B, all
within 5% in length. With one pixel chain the core must hold 6.67 to 7.35
times the pixel domain's flops, so the pixel domain holds 12.0% to 13.0% of
all flops.

The window follows from the 5% limit. With C core flops in seven chains of
about C / 7 and P flops in the pixel chain, P must lie between
(C / 7) / 1.05 and 1.05 x C / 7. As a share of all flops that is
1 / (1 + 7 x 1.05) = 11.98% to 1.05 / (1.05 + 7) = 13.04%. The synthesis of
release 1.1 gives::

    flops           6,683 = 5,827 core + 856 pixel
    pixel share     856 / 6,683 = 12.81%
    core chains     5,827 / 7 = 832.4, so three chains of 833 and four of 832
    pixel chain     856
    spread          (856 - 832) / 832 = 2.88% of the shortest chain, limit 5%

At 5,827 core flops the pixel chain may hold 793 to 874 flops, which leaves
the split 18 flops of room above and 63 below. Put the other way, with 856
pixel flops the core may hold 5,707 to 6,291 flops, so it may lose no more
than 120 flops unless the pixel domain loses its share with them. The new
channel correction of release 1.1 took 84 core flops. A fifth tap would add
410 core flops by the RTL (55 for the new tap in each of the 6 lanes, and 20
coefficient bits in the table and in each of the 3 copies), and 856 would
fall out of the window. The shift-mode drop is worked under Power.
``scripts/chain_balance.py`` prints these figures for any netlist.
The spare flops join the chains at layout in proportion to the domains'
flops, which keeps the pixel share (see Spare cells).

Clock gates are wrapped ``sg13g2_slgcp_1`` cells whose test enable is
``scan_en``, so they are open in shift. The register file's configuration
registers are clocked only on a register write, and each entry of the
descriptor queue only when a descriptor is stored in it. The BIST clock gate
is the exception: it has no test enable and test mode holds it shut.

Size
----

The plan counted about 32,000 placed cells. Release 1.0 synthesized to
42,210 cells and placed 50,136. Release 1.1 synthesizes to 40,923 cells (12
of them macros) with 6,683 flops (5,827 core, 856 pixel), and its layout
places the figure that ``runs/r09_release_1_1.rst`` records. The new
planned size is about 41,000 cells after synthesis and 48,000 placed, inside
the ceiling of 64,000 cells in ``signoff/vdb.limits.toml``. No logic was
added or removed to move the count. Release 2.3 synthesizes to 42,764 cells
with 6,762 flops (5,902 core, 860 pixel) and places 51,048 (run r16). Most
of the growth since release 1.1 is in ``level_measure`` (4,922 cells and 514
flops against the 3,215 and 441 below), which corrects the slice levels with
the offset and gain in use (R-17 of ``doc/design_review.rst``). Release
2.4 synthesizes to 42,947 cells with 6,764 flops (5,902 core, 862 pixel) and
places 51,509 (run r17), and release 2.5 to 43,119 cells with 6,736 flops
(5,874 core, 862 pixel), placing 51,537 (run r18).

Release 1.1 took three kinds of step, each judged at the clock tree stage
with ``make stage-figures`` (``runs/r08_area_recovery.rst``):

* The gain multiply of ``channel_correct`` takes a whole stage after the
  offset subtract, in place of two 6-bit partial products (84 core flops and
  582 cells less), and synthesis builds at high effort (705 cells less).
* Tied SRAM inputs share tie cells, up to 8 pins within 40 um (1,044 cells
  less in the layout).
* The outline is sized again at 52%, so only the height falls.

Three limits keep the block above the plan:

* ``set_keep_registers`` keeps 802 registers that are constant or equal to
  others from reset on, and their 4,668 cells (release 1.0 RTL). Without it
  the sign-off comparison with the RTL finds 682 RTL registers without a
  partner, although the equivalence check proves the netlist.
* The chain plan pins the core flops to 5,707 to 6,291 while the pixel
  domain holds 856 (see Scan). A one-stage tap multiply saves 792 core flops
  and about 2,300 cells, and placed 45,179 cells at the clock tree stage
  with the new channel correction, but it takes the pixel share to 14.9%.
  It needs about 125 pixel flops to go with it, and the largest pixel group,
  the 192 read capture flops beside the macros, is also where memory BIST
  compares all twelve macros at once.
* The kit's fanout limit of 8 sets the layout's own cells. For 6,683 flops
  the reset trees take about 1,200 buffers together, the scan enable tree
  about 1,100 and the clock trees about 1,100, against some 860 for an ideal
  tree of eight loads a buffer. Hold into the SRAM inputs takes about 700
  cells, since the macros need up to 0.85 ns of hold at the slow corner and
  every delay chain into a macro pin ends in a buffer for the pin's slew.

The table comes from ``scripts/unit_sizes.py`` on the synthesized netlist of
release 1.1. Registers keep their hierarchical names there, so each named
cell belongs to the unit of its instance path. The other 34,215 cells are
anonymous. Each of them goes to the unit whose registers (or output ports)
its fan-out reaches first, counted at the nearest logic depth. Where two
units reach the same count there, the following depths decide, and 34 cells
that stay tied after four depths go to the unit whose name sorts first.
Areas are the LEF sizes of the kit, before scan replacement. The script
names each unit by its instance path (``u_resampler.u_interpolator.g_lane``
holds the tap multipliers), and it fails when its units do not add up to
the netlist.

============================================== ====== ===== ======== =====
unit                                           cells  flops area um2 share
============================================== ====== ===== ======== =====
``interpolator`` tap multipliers (24 taps)     13,659 1,320 181,342  28.0%
``interpolator`` adder trees (6 lanes)         2,500  360   38,032   5.9%
``interpolator`` windows and coefficients (3)  477    477   23,368   3.6%
``line_lock``                                  2,312  361   35,618   5.5%
``phase_accumulator``                          1,100  287   21,546   3.3%
``coefficient_table``                          635    80    8,756    1.4%
``resampler`` metadata delay                   164    164   8,038    1.2%
resampler in all                               20,847 3,049 316,700  48.8%
``channel_correct`` (3)                        4,102  174   46,548   7.2%
``level_measure``                              3,215  441   47,294   7.3%
``format_detector``                            2,408  460   40,459   6.2%
``sync_separator``                             2,281  432   37,859   5.8%
``fifo_write``                                 1,862  381   32,510   5.0%
``reg_file``                                   1,859  441   34,608   5.3%
``line_ram`` wrappers (12)                     1,658  520   36,283   5.6%
``fifo_read``                                  1,059  342   23,444   3.6%
``output_timing``                              543    148   10,700   1.7%
``mbist``                                      486    65    7,210    1.1%
``status_send``                                268    80    5,715    0.9%
``adc_capture``                                132    82    4,476    0.7%
clock roots, resets, synchronizers, handshakes 191    68    4,581    0.7%
block                                          40,911 6,683 648,389  100%
============================================== ====== ===== ======== =====

The resampler holds half of the block, and most of it is multiplication.
Each of the 24 tap multipliers (3 channels, 2 lanes, 4 taps) selects an
11-bit sample, multiplies it by each 5-bit half of its 10-bit coefficient in
one stage and adds the two partial products in the next, with 55 pipeline
flops. That comes to 13,659 / 24 = 569 cells a tap. The six gain multipliers
of ``channel_correct`` add 4,102 cells, so the 30 multipliers with their
registers hold 17,761 cells, 43% of the block. On top of that, the
coefficients reach each channel through a register copy of 80 flops, and
each lane sums its four 22-bit products in a two-stage adder tree. ``TAPS``
stays at 4, the value nearest the plan (run r01).

Floorplan
---------

The SRAMs form two strips along the long edges with their pins facing the
logic: the six bank 0 macros in the north strip in orientation R0, three on
each side of the pin channel, and the six bank 1 macros in the south strip in
orientation MX. The two banks of each (channel, lane) pair sit one above the
other across the logic band. Each macro has a 20 um hard halo on its pin edge
and a partial placement blockage in front of it for the write and read buses.

The outline is about 2:1, wider than tall, at 52% starting utilization,
counted as the standard-cell area at the start of placement (after scan
replacement) plus the macro area, over the core area. Release 1.0 sized it
from the synthesis of ``9db0038``. Release 1.1 sizes it again from the
synthesis of its own netlist (see Size), which is 18,500 um2 smaller at the
start of placement. Scan replacement turns ``sg13g2_dfrbpq_1`` (12.96 by
3.78 um) into ``sg13g2_sdfrbpq_1`` (16.80 by 3.78 um), which adds 14.515 um2
a flop, and the floorplan stage adds up every flop at its scan twin's size::

    cells after synthesis     648,228 um2 (40,923 cells, 6,683 flops)
    cells at placement        745,394 um2, as the floorplan stage counts them
    macros                    12 x 402.61 x 219.77 = 1,061,779 um2
    core area at 52%          (745,394 + 1,061,779) / 0.52 = 3,475,333 um2
    width                     2,650.08 um (5,521 sites), kept from release 1.0 for the strips
    height                    3,475,333 / 2,650.08 = 1,311.4 um, rounded up to 347 rows = 1,311.66 um
    utilization               1,807,173 / (2,650.08 x 1,311.66) = 51.99%

The floorplan stage prints the same 745,394 um2 and 51.99%. The core is
2.02 times as wide as it is tall. The die adds 42 sites (20.16 um) on the
west and east and 6 rows (22.68 um) on the north and south for the ring,
which needs 4.5 + 5 + 2 + 5 = 16.5 um (offset, two rings of 5 um and their
spacing), so the die is 2,690.40 by 1,357.02 um (3.651 mm2, under the die
area goal of 3.7 mm2). These figures are frozen in ``flow/config.mk``, and
the feed points in ``signoff/vdb.toml`` follow the north edge. A later
change of 10,000 um2 in cell area moves the starting utilization by 0.29
points. Release 1.0 had a core of 2,650.08 by 1,326.78 um at 51.92%.

The width also has to hold the strips. A strip of six macros with four 10 um
gaps and the 100 um pin channel is 6 x 402.61 + 4 x 10 + 100 = 2,555.66 um
long, which leaves 47 um of core at each end, so the width stays and the
height takes the whole saving. Between the strips the core keeps 1,311.66
less 2 x 219.77 = 872.12 um of height, or 832 um of rows once the two
pin-edge halos are taken off. For example, the bank 0 and bank 1 macros of
one (channel, lane) pair face each other across these 872 um, and their
write bus runs straight between them.

The logic band follows the data flow: input registers and the front end at
the west, the phase accumulator, coefficients and multipliers at mid-width,
write and read registers in front of each macro's pins, and the read side and
output registers at the east.

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a gate-level fix
after release can be made in the metal layers alone. They stand in 24
clusters of one template of 20 cells, spread over the logic in proportion to
it, and every later stage keeps them where and as they were placed. The
figures below come from the ``make signoff`` of release 2.0 (commit
``3ee2e8a``).

Kinds and count
~~~~~~~~~~~~~~~

The template follows what the block is built of and what a small fix needs.
In the synthesis of release 1.1 the most common cells are ``o21ai`` (4,724),
``a22oi`` (4,249), inverters (4,003), ``nor2`` (3,791), ``nand2`` (3,417),
``a21oi`` (3,028) and ``xnor2`` (2,525), with ``xor2`` at 1,169. A typical
fix adds a term to an enable or a select, inverts a condition or compares
two bits, so each cluster holds inverters, NAND and NOR gates, the AND-OR
and OR-AND gates ``a21oi``, ``o21ai`` and ``a22oi``, and an XOR and an XNOR.
A multiplexer gives a bypass or a new source in one cell, and buffers of two
strengths mend a slow or heavily loaded net. The flops are the block's own
``sg13g2_sdfrbpq_1`` with reset, so a new register resets and shifts like
its neighbours.

===================== =========== ========
cell                  per cluster in all
===================== =========== ========
``sg13g2_inv_1``      4           96
``sg13g2_nand2_1``    2           48
``sg13g2_nor2_1``     2           48
``sg13g2_a21oi_1``    2           48
``sg13g2_o21ai_1``    2           48
``sg13g2_a22oi_1``    1           24
``sg13g2_xor2_1``     1           24
``sg13g2_xnor2_1``    1           24
``sg13g2_mux2_1``     1           24
``sg13g2_buf_2``      1           24
``sg13g2_buf_4``      1           24
``sg13g2_sdfrbpq_1``  2           48
spare cells           20          480
``sg13g2_tielo``      5           120
===================== =========== ========

The 480 spare cells are 1% of the block's 48,000 or so placed cells. The
count sets how far a fix must reach: each cluster serves a 24th of the
logic, about 1,650 cells and 280 flops, and of the logic cells of the first
placement half lie within 118 um of a cluster (Manhattan distance to its
centre) and 90% within 188 um, where a Metal2 or Metal3 wire adds a few tens
of picoseconds. The template is set in ``flow/config.mk`` (``SPARE_CELLS``,
``SPARE_CLUSTERS``).

Places
~~~~~~

The stage ``spares`` (``flow/spares.tcl``) runs after the first global
placement. It splits the placed logic (synthesized cells and flops, the
placer's buffers left out) into 24 regions of equal cell count by recursive
bisection. Each cut runs across the axis along which the region's cells
spread more, so the dense middle of the band gets narrow regions and the
sparse ends wide ones, and the registers in front of the SRAMs count like
any other logic. A cluster is four rows of 22.56 um (15.12 um tall), put at
the free place nearest the centroid of its region's logic: on whole rows,
clear of the macros, their halos and every placement blockage, the partial
ones in front of the SRAM pin edges too, since those hold room for the
buses. Every cluster landed within 3.7 um of its centroid.

The cost of the spares is measured on the same RTL and settings built
without them, with ``SPARE_CLUSTERS=0`` on the make command line, which
leaves the spares record empty. The cluster count is part of the spares
stage's stamp, but such a build is best kept in a build folder of its own
(``BUILD_DIR``). With the settings of release 1.3, on its RTL at 8 threads,
the sign-off setup slack at the slow corner is +1.430 ns with the spares
and +1.522 ns without, so the spares cost 0.09 ns there. Clusters moved to
the emptiest place of the first placement within 60 um of the centroid read
+1.218 ns at the clock tree stage (against +0.760 ns) but +1.352 ns at
sign-off, so the centroid stays the place. With the repair margins of
release 2.0 the release reads +1.950 ns with the spares and +2.037 ns
without, while an earlier pair, with other pins, read +1.956 ns and
+1.927 ns. The cost is therefore within about 0.1 ns, which is what another
placement moves (``runs/r13_release_2_0.rst``).

A cluster's two flops take a domain from its region. Pixel flops go to
every cluster whose region holds more pixel than core flops, and to at
least the pixel domain's share of the clusters (12.82% of 24, so 3), taken
in order of pixel share. The spare flops then keep the pixel share of the
flops on which the chain plan rests (see Scan). No region is mostly pixel
here, since the read capture registers and the read side lie among core
logic, and clusters 11, 8 and 10 have the largest pixel shares (37%, 34%
and 32%).

======= ====== ================== ================ ===== ============ ==============
cluster domain region x (um)      region y (um)    cells flops        place (um)
                                                         core / pixel
======= ====== ================== ================ ===== ============ ==============
00      core   20.2 to 536.4      22.7 to 657.3    1,649 351 / 17     419.0, 517.9
01      core   536.4 to 815.1     22.7 to 475.0    1,649 163 / 0      649.9, 385.6
02      core   536.4 to 815.1     475.0 to 657.3   1,649 234 / 0      661.0, 551.9
03      core   20.2 to 547.2      657.3 to 1,334.3 1,649 365 / 38     436.3, 812.7
04      core   547.2 to 815.1     657.3 to 875.7   1,649 283 / 3      667.2, 763.6
05      core   547.2 to 815.1     875.7 to 1,334.3 1,649 231 / 16     676.3, 963.9
06      core   815.1 to 978.1     22.7 to 616.5    1,649 216 / 0      890.9, 453.6
07      core   978.1 to 1,108.0   22.7 to 616.5    1,649 113 / 27     1,034.4, 412.0
08      pixel  1,108.0 to 1,345.2 22.7 to 616.5    1,649 146 / 74     1,179.4, 480.1
09      core   815.1 to 965.7     616.5 to 1,334.3 1,649 356 / 14     875.0, 812.7
10      pixel  965.7 to 1,345.2   616.5 to 828.9   1,649 300 / 138    1,125.6, 714.4
11      pixel  965.7 to 1,345.2   828.9 to 1,334.3 1,649 354 / 205    1,150.1, 948.8
12      core   1,345.2 to 1,571.0 22.7 to 684.3    1,649 241 / 0      1,491.8, 514.1
13      core   1,571.0 to 1,847.3 22.7 to 480.6    1,649 203 / 0      1,691.0, 385.6
14      core   1,571.0 to 1,847.3 480.6 to 684.3   1,649 231 / 0      1,689.6, 585.9
15      core   1,345.2 to 1,552.2 684.3 to 1,334.3 1,649 340 / 154    1,428.5, 854.3
16      core   1,552.2 to 1,847.3 684.3 to 851.0   1,649 197 / 0      1,675.7, 759.8
17      core   1,552.2 to 1,847.3 851.0 to 1,334.3 1,649 163 / 62     1,681.4, 926.1
18      core   1,847.3 to 1,994.7 22.7 to 639.7    1,649 228 / 2      1,904.2, 461.2
19      core   1,994.7 to 2,670.2 22.7 to 480.0    1,649 202 / 11     2,124.0, 396.9
20      core   1,994.7 to 2,670.2 480.0 to 639.7   1,649 225 / 6      2,143.2, 559.4
21      core   1,847.3 to 2,011.2 639.7 to 1,334.3 1,649 271 / 25     1,911.4, 831.6
22      core   2,011.2 to 2,670.2 639.7 to 811.9   1,649 192 / 9      2,125.9, 714.4
23      core   2,011.2 to 2,670.2 811.9 to 1,334.3 1,649 222 / 56     2,121.1, 926.1
======= ====== ================== ================ ===== ============ ==============

The place is the lower left corner of the cluster, and the cells are the
logic cells of the region at the first placement.

Connections
~~~~~~~~~~~

Every gate input and the data input of each flop are tied low by an
``sg13g2_tielo`` of their own cluster, at most 8 inputs a tie cell (the
kit's fanout limit), and gate outputs are left open. A spare flop is
connected like any other register of its domain: ``CLK`` on the clock root
(the output net of ``u_core_root_a.u_mux`` or ``u_pix_root.u_mux``),
``RESET_B`` on the synchronized reset (the output net of
``u_core_reset.u_bypass`` or ``u_pix_reset.u_bypass``) and ``SCE`` on
``scan_en``. Scan stitching then handles it like every other flop: a core
spare east of the group split moves to ``u_core_root_b``, and each one joins
the chain of its place. The tree builder and the repair of the reset and
scan enable trees buffer the spares with the rest.

=================== ============================ ==========================================
object              name                         example
=================== ============================ ==========================================
spare gate or flop  ``spare_c<NN>_<kind>_<n>``   ``spare_c07_nand2_0``, ``spare_c07_sdfrbpq_1``
tie cell            ``spare_c<NN>_tie_<n>``      ``spare_c07_tie_0``
tie net             ``spare_c<NN>_tie_<n>_net``  ``spare_c07_tie_0_net``
=================== ============================ ==========================================

The kind is the master without ``sg13g2_`` and its drive strength, and n
counts from 0 within the cluster. A Verilog netlist cannot hold a net and a
cell of the same name, so a tie net is named after its tie cell with
``_net`` added.

Gates, tie cells and tie nets are dont_touch, so repair, buffer removal and
the tie sharing of the clock tree stage leave them alone, and every spare is
fixed (FIRM), so no placement step moves it. The flops are not dont_touch,
because the tree builder refuses a dont_touch sink. Repair has no cause to
resize or remove them either: the data input sits on a dont_touch tie net,
and the output drives one short scan hop without any slew, load or fanout
violation. Every stage from the second placement on compares each spare with
the record ``build/vdb/spares/spares.txt`` (master, place, orientation,
dont_touch, tie nets of its own cluster within the fanout limit) and stops
on any difference. Note that the database refuses to connect or disconnect
a pin of a dont_touch cell or net, so a fix clears dont_touch on the spares
and tie nets that it uses first.

Utilization and chains
~~~~~~~~~~~~~~~~~~~~~~

The starting utilization stays a figure of the logic, and the spares are
counted beside it, since they come after the first placement::

    cells at placement        745,189 um2 (40,894 cells, 6,683 flops)
    macros                    1,061,779 um2
    utilization               51.98% at the start of placement
    spares                    480 cells and 120 tie cells, 7,969 um2
    with the spares           52.21%

The 48 spare flops (42 core, 6 pixel) take the block to 6,731 flops, with
5,869 core and 862 pixel flops (12.81%). The chains hold 839, 839, 838 and
838 flops in group A, 839, 838 and 838 in group B and 862 in the pixel
chain, a spread of 2.86% (``make chains-final``).

Timing budgets
--------------

Figures in this section come from the Liberty files of the kit, read at
0.1 ns input and clock slews and 10 fF of load: the macro at its slow corner
(1.08 V, 125 C) and fast corner (1.32 V, -55 C), and the cells at their slow
corner (1.08 V, 125 C) and fast corner (1.32 V, -40 C). Late paths get the 5%
OCV derate (times 1.05) and early paths lose 5% (times 0.95). These are hand
calculations, and the sign-off timing of the layout replaces them.

=============================== ============ ============
cell figure (ns)                slow         fast
=============================== ============ ============
``sg13g2_dfrbpq_1`` clock to Q  0.32 to 0.33 0.15
``sg13g2_dfrbpq_1`` setup       0.19 to 0.21 0.08 to 0.09
``sg13g2_dlygate4sd3_1``        0.64 to 0.67 0.29 to 0.31
``sg13g2_dlygate4sd1_1``        0.27 to 0.29 0.12 to 0.14
``sg13g2_and2_1``               0.16 to 0.19 0.08 to 0.09
``sg13g2_mux2_1``, data input   0.21 to 0.24 0.10 to 0.11
=============================== ============ ============

SRAM paths
~~~~~~~~~~

Port A writes on ``clk_core`` and port B reads on ``clk_pix``. At moderate
slews the macro needs no setup on address and data, since its setup figures
there are negative, but it needs a long hold. The table gives the larger of
the rise and fall values at 0.1 ns slews on both pins, with the largest value
of the whole table in parentheses. The BIST pins have the same figures as the
functional ones.

=============================== ============ ============
macro figure (ns)               slow         fast
=============================== ============ ============
address setup                   -0.60        -0.18
address hold                    0.85 (1.38)  0.34 (0.64)
data setup                      -0.58        -0.15
data hold                       0.76 (0.98)  0.28 (0.39)
``MEN`` setup                   0.45 (0.97)  0.21 (0.51)
``MEN`` hold                    0.38 (0.91)  0.18 (0.48)
``B_CLK`` to ``B_DOUT``         6.42 (6.67)  2.35 (2.45)
=============================== ============ ============

The largest hold values go with a clock slew of 0.6 ns, so the clock trees
must keep the slew at the macro clock pins near 0.1 ns.

The write path starts at the transport register beside the macro, and its
hold at ``A_ADDR`` shapes it::

    required, slow     0.85 + 0.05 uncertainty + 0.10 flow margin = 1.00 ns
    register, slow     0.32 x 0.95 = 0.31 ns, so 0.69 ns is missing
    padded, slow       0.31 + 0.64 x 0.95 + 0.27 x 0.95 = 1.16 ns (one dlygate4sd3, one dlygate4sd1)
    required, fast     0.34 + 0.05 + 0.10 = 0.49 ns
    padded, fast       (0.15 + 0.29 + 0.12) x 0.95 = 0.53 ns

So each address and data pin of the write port gets about 0.9 ns of delay
at the slow corner, and the fast corner is the tighter of the two. The macro
hold falls by a factor of 2.5 from slow to fast, while the cells speed up by
only about 2.2. The delay costs no setup. The padded path takes
0.34 + (0.67 + 0.29) x 1.05 = 1.35 ns late against 8.695 - 0.261 = 8.434 ns,
and ``A_MEN`` takes 0.34 + 0.20 (test-mode gate) + 0.45 (setup) = 0.99 ns.
The read address from ``fifo_read`` gets the same padding at ``B_ADDR``.
Skew between a register and its macro clock pin adds to the hold
requirement, so each macro clock pin is a leaf of the same tree as its
registers.

The read data is captured beside the macro::

    available          12.121 - 0.364 uncertainty = 11.757 ns
    access             6.67 x 1.05 = 7.00 ns (largest value of the table)
    enable mux         0.24 x 1.05 = 0.25 ns
    setup              0.21 ns
    slack              11.757 - 7.00 - 0.25 - 0.21 = 4.30 ns

On ``clk_core`` the same path would keep 8.434 - 7.46 = 0.97 ns, so the read
port stays on the pixel clock and its data is registered before anything
else is done with it. The next stage, from the capture register through the
bank select into the output register at the east pins, has
11.757 - 0.34 - 0.25 - 0.21 = 10.96 ns for a run of up to about 3 mm. At the
fast corner the access takes at least 2.29 ns, so the capture register has
no hold concern.

Ports
~~~~~

Each port is registered at its pin, and the budgets count from the mean
clock arrival at the port registers, so the insertion delay of the trees is
not charged. What is left for the port buffer and the wire between pin and
register is the period less the external delay, the setup uncertainty and,
for an input, the register setup of 0.21 ns. An output spends 0.34 ns of its
share on the register. The table gives ns at the slow corner.

=================================== ======== ========= ======== =========== ======
ports                               clock    period    external uncertainty left
=================================== ======== ========= ======== =========== ======
``adc_*``                           clk_core 8.695     4.35     0.261       3.87
``reg_*`` inputs                    clk_core 8.695     3.9      0.261       4.32
``reg_*`` outputs                   clk_core 8.695     3.9      0.261       4.53
``pix_*``, ``mbist_*``              clk_pix  12.121    4.85     0.364       6.91
tester inputs, group A              scan_clk 40        10       1.2         28.6
tester outputs, group A             scan_clk 40        10       1.2         28.8
tester inputs, group B              scan_clk 20 (half) 10       1.2         8.6
tester outputs, group B             scan_clk 20 (half) 10       1.2         8.8
=================================== ======== ========= ======== =========== ======

The pin-side paths are short (a port buffer and tens of microns of wire), so
the functional ports keep more than 3 ns. The group B tester ports are the
tight ones, since a group B chain captures on the falling scan edge, 10 ns
after the tester input is valid, and launches on that edge 10 ns before its
output must be valid. Chains are stitched by location, so a group B chain end
can lie far from the north pins, and the 8.6 ns must cover a buffered run
across the core. Run r04 closes shift and capture with +2.93 ns of slack.
The minimum external delays are 0, so hold at a port register needs only the
port buffer to cover the uncertainty and the register's clock offset from
the mean (half the port skew, which r04 measures at 0.107 ns).

Power
-----

Metal1 followpins feed the rows, TopMetal1 straps run vertically and
TopMetal2 straps horizontally, with a ring on both. Metal5 straps cross each
macro's Metal4 supply pins. Signals stay on Metal1 to Metal5. The grid is fed
only at three TopMetal2 taps per rail on each of the north and south edges,
at a sixth, a half and five sixths of the core width. Static drop must stay
within 2% per rail at 1.25 times the power of the 1080p60 random full-swing
workload, which is 1.6% at the workload's power, and within 2% in shift with
random patterns. At the typical 1.20 V that the IR checks use, 2% is 24 mV
and 1.6% is 19.2 mV.

========= ======================= ======== ======== ==============
layer     use                     width um pitch um ohm per square
========= ======================= ======== ======== ==============
TopMetal2 ring, horizontal straps 5.0, 2.2 75.6     0.0145
TopMetal1 ring, vertical straps   5.0, 2.2 75.6     0.021
Metal5    straps over the SRAMs   3.0      30       0.103
Metal1    followpins              0.44     7.56     0.135
========= ======================= ======== ======== ==============

Widths and pitches are the ``PDN_*`` settings in ``flow/config.mk`` and the
followpins of ``flow/pdn.tcl``, and the sheet resistances come from the
technology LEF of the kit. A followpin rail serves the row on each side, so
each rail repeats every two rows.

Workload
~~~~~~~~

The workload is the locked bench's 1080p60 run with random full-swing
video, and its power is taken over the ten active lines of one field
(148 us), since 1080p60 carries picture on 1,080 of its 1,125 lines. The
sign-off of release 2.4 (run r17) gives 74.6 mW there at the typical corner.
The drop below takes that power with the current spread evenly over the
core, so it is an estimate::

    current per rail        74.6 mW / 1.20 V = 62.2 mA (77.7 mA at 1.25 times)
    current per tap         62.2 / 6 = 10.4 mA (13.0 mA at 1.25 times)

    TopMetal1 straps        35 per rail, each feeding a 75.6 um column
      current               62.2 mA x 75.6 / 2,650 = 1.77 mA
      resistance            0.021 x 1,326.8 / 2.2 = 12.7 ohm
      drop at mid-height    1.77 mA x 12.7 ohm / 8 = 2.8 mV (fed at both ends, uniform load)
    ring, tap to midpoint   2,650 / 6 = 441.7 um of 5 um TopMetal2
      resistance            0.0145 x 441.7 / 5 = 1.28 ohm
      drop                  10.4 mA / 2 x 1.28 ohm / 2 = 3.3 mV (current spread along it)
    followpins              0.135 x 75.6 / 0.44 = 23 ohm between straps, 10 uA, 0.03 mV
    in all                  about 6.1 mV = 0.51% at 74.6 mW, 7.7 mV = 0.64% at 1.25 times

That is a third of the 19.2 mV allowed at the workload's power. The
sign-off analysis of run r17 finds 7.13 mV (0.59%) on VDD and 6.85 mV on
VSS, 17% above the estimate, because the current is not uniform, and 0.74%
at 1.25 times. On drop alone the straps could shrink to the TopMetal1
minimum width of 1.64 um (3.8 mV in the straps). We keep 2.2 um at 75.6 um
(20 rows), since TopMetal1 and TopMetal2 carry no signals here and the
margin covers denser spots.

The macros take part of this current through the Metal5 straps. At 1080p60
each channel writes and reads 1,920 x 1,080 x 60 words a second, 373 million
words in all each way, at 23.5 pJ a write and 19.6 pJ a read in the macro
Liberty at the typical corner (1.20 V, 25 C). That is 16 mW (an estimate,
against 17.5 mW for the macros in the sign-off of run r17), or 1.1 mA per
macro and rail. Each macro has 7 Metal5 straps per rail
(219.77 / 30), and each of them is tied to the 5 or 6 TopMetal1 straps that
cross the macro, so about 35 feed points share 1.1 mA and the Metal5
segments drop less than 0.1 mV. The 30 um pitch gives each Metal4 supply pin
of the macro seven connections along its height, and the 3.0 um width leaves
room for a via array at each crossing. The connections set these figures,
and the drop does not.

Shift
~~~~~

The project's IR check in shift gives 36.3 mW at the typical corner with
random scan data (run r17, of which 0.6 mW in the macros), which is an
estimate, since the activity is assumed rather than simulated::

    current per rail        36.3 mW / 1.20 V = 30.3 mA
    current per tap         30.3 / 6 = 5.0 mA
    drop, uniform model     6.1 mV x 36.3 / 74.6 = 3.0 mV = 0.25%
    drop, the check (r17)   4.14 mV = 0.34% on VDD, 3.91 mV on VSS, against 24 mV (2%)

Shift has the full 2% without the factor of 1.25 and draws less current than
the workload, so the workload case sets the grid.

Fill
----

The kit's density rules count Activ, GatPoly, Metal1 to Metal5 and both top
metals over the die, globally and in 800 um windows at a 400 um step. The
routed layout alone misses every one of them but GatPoly (table below), so
the fill stage (``make fill``, ``flow/fill.py``) adds fill to the final GDS
and writes ``build/vdb/fill/vdb_filled.gds``, which sign-off reads. The
DEF and the netlist stay as routed. Fill exists only in the GDS, as shapes
on datatype 22 of each layer in ``vdb_top``, with one prBoundary (189/0)
rectangle of the die, over which the density deck measures.

Fill keeps out of these places on every layer:

- each macro and 3 um around it. That is the largest space that any fill
  must keep from drawn shapes, so nothing inside the macro needs reading;
- the pin openings of the LEF abstract (each signal pin and its strip to
  the die edge, widened by 0.21 um), taken from the functions of
  ``flow/handoff_lef.py``, so the chip's wire to a pin meets no fill on its
  own layer or beside it in the layers above and below;
- a band along the die edge as wide as the layer's keep-out, so shapes of
  the chip that touch the edge stay clear of it.

Activ and GatPoly fill never lie over a cell, filler cells included,
because sign-off allows no device layer over a cell. They go into the ring
margin, the macro halos, the channels between the macros and the pin
channel, which hold no cell. Metal fill
may lie over cells wherever the space rules allow, for example Metal1
between the followpins of the filler cells.

========== =========== ===== ========================================== ======================
layer      shape um    gap   keep-out from drawn shapes (um)            kit rules
========== =========== ===== ========================================== ======================
Activ      1.0 to 5.0  0.42  Activ 0.42, Cont and GatPoly 1.1, NWell,   AFil.a, a1, b, c, c1,
                             pSD, TRANS 1.0, PWell:block 1.5            d, e, i
GatPoly    0.7 to 5.0  0.8   Activ, GatPoly, Cont, pSD, NWell, Activ    GFil.a, b, c, d, e, f
                             fill 1.1
Metal1-5   1.0 to 5.0  0.42  the same metal 1.0, 0.7 or 0.42 by tile    MnFil.a1, a2, b, c, d
TopMetal   5.0 to 10.0 3.0   the same metal 3.0                         TMnFil.a, a1, b, c, d
========== =========== ===== ========================================== ======================

Each layer's fill is cut from its free area by a grid of gaps at the
largest shape plus the gap, laid from the die origin, so no shape is
larger than the rule allows and two runs of the same layer line up. Parts
narrower than the minimum width are opened away, and only rectangles are
kept. Where the opening parts a piece at a short neck, the two halves can
lie closer than the gap, so both are dropped. The first sign-off run with
fill found 208 such pairs on Metal2 to Metal5 (MnFil.b), which the fill
check now finds too. Activ fill stays outside NWell and pSD, so every
shape is bare substrate and needs no well or implant enclosure.

Fill beside a signal wire adds to its capacitance, so metal fill keeps
more than the kit's 0.42 um from drawn metal where the density allows.
Each 400 um tile of the die starts at a keep-out of 1.0 um, about four
times the wire spacing, so a fill shape never sits on the next track. As
long as a window holding the tile stays under 30% (the 25% limit plus 5
points), or the layer's global density under 38% (35% plus 3), the
emptiest such tile goes down to 0.7 um and then to 0.42 um. In the run
below Metal1, Metal4 and Metal5 keep 1.0 um everywhere, Metal3 takes
0.7 um in 2 tiles and 0.42 um in 3, and Metal2 takes 0.42 um in 12 of the
28 tiles. Its worst window, at (400, 400), reaches 26.2% with all four of
its tiles at 0.42 um. The timing effect of the fill is measured by ``make
fill-timing`` (below).

The GatPoly of the cells alone is 21.4% of the die against a minimum of
15%, with no window rule, so GatPoly fill gets only what the Activ fill
leaves, 1.1 um away from it so that no fill forms a gate. TopMetal fill
stays off the macros as the other layers do, and still reaches about 34%
against a minimum of 25%.

``fill_area`` in ``flow/fill.py`` fills one layer inside a given region,
clear of the fill kept around it. The metal-only ECO stage uses it
(``flow/eco_fill.py``). It keeps the base's Activ, GatPoly and TopMetal fill
as they are, and on each of Metal1 to Metal5 it takes out every fill shape
within 6 um (the largest shape and its keep-out) of metal that the ECO
added or removed, then fills that area again at the 1.0 um keep-out, clear
of the fill that stays. The fill check runs on the result as on the base.
With no patch nothing changes, and ``make check-eco-unchanged`` holds the
ECO's filled GDS to the base's with ``strmcmp``.

The stage takes about 95 s on 6 threads (Metal1 and Metal2 about 85 s
each, the other layers under 20 s), and its check about 20 s.
``scripts/check_fill.py`` then holds every fill shape to the die, the
macros, the pin openings and, for Activ and GatPoly, the cells, and to the
kit's width and space rules, among fill and to drawn shapes, with the values
read from the kit's rule file and its table of extra rules. Only then does
the file take its name. ``make density`` (``scripts/density_table.py``)
measures every counted layer, drawn plus fill, globally and in every window
that the kit's deck places, against the limits read from the kit at run
time.

Density of the final GDS of release 2.1 (DEF ``56fe6807``) before fill and
after ``make fill`` at commit ``74d017e``, from ``make density``, in
percent of the die of 3,650,927 um2:

========== ====== ====== ====== ====== ============ ============
layer      global before after  window windows      windows
           limit                limit  before       after
========== ====== ====== ====== ====== ============ ============
Activ      35-55  31.26  40.41  25-65  28.7 to 34.3 37.5 to 44.5
GatPoly    >= 15  21.41  21.46
Metal1     35-60  24.96  39.43  25-75  21.4 to 28.4 38.2 to 41.3
Metal2     35-60  14.90  38.08  25-75  7.7 to 20.4  26.3 to 45.2
Metal3     35-60  17.95  41.23  25-75  9.4 to 24.7  30.4 to 47.8
Metal4     35-60  16.66  42.99  25-75  7.9 to 23.4  31.7 to 50.7
Metal5     35-60  9.14   38.28  25-75  5.6 to 11.4  32.3 to 48.4
TopMetal1  25-70  6.38   34.46
TopMetal2  25-70  7.11   34.70
========== ====== ====== ====== ====== ============ ============

Timing with fill
~~~~~~~~~~~~~~~~

The sign-off extracts its parasitics from the DEF, which holds no fill, so
its slacks are those of the layout without fill. ``make fill-timing``
(``flow/fill_timing.tcl``) measures what the fill does. It reads the final
database with the four modes at the slow and fast corners, extracts once
without fill, then adds the Metal1 to Metal5 fill of the filled GDS
(``scripts/fill_rectangles.py``) as special wires of a grounded net of its
own and extracts again. Grounded fill bounds the load of floating fill from
above. The router's extraction also counts fill given as fill objects of the
database, but it added only about half as much capacitance that way, so the
grounded form is the one used. The check fails if any slack with fill is
negative, or if the extraction did not see the fill (no rise of total
capacitance, or a layer with fill that added none).

Both extractions use the flow's single rules file at both corners, so the
slacks below are the flow's, not the sign-off's (whose functional setup
slack reads +1.950 ns). The change is the figure to read. Run on the fill
above:

============= ======= ========= ======== ======= ========= ========
mode, corner  setup   with fill change   hold    with fill change
============= ======= ========= ======== ======= ========= ========
func, slow    1.736   1.720     -0.017   0.352   0.352     -0.000
func, fast    3.226   3.171     -0.056   0.122   0.120     -0.002
mbist, slow   1.736   1.720     -0.017   0.352   0.352     -0.000
mbist, fast   3.226   3.171     -0.056   0.122   0.120     -0.002
shift, slow   3.827   3.578     -0.249   0.361   0.352     -0.009
shift, fast   6.771   6.673     -0.097   0.122   0.120     -0.002
capture, slow 3.827   3.578     -0.249   0.361   0.352     -0.009
capture, fast 6.771   6.673     -0.097   0.122   0.120     -0.002
============= ======= ========= ======== ======= ========= ========

Total net capacitance rises from 372.1 to 408.7 pF (9.8%), on 46,259 of
49,483 nets, most on Metal4 and Metal5 (10.7 and 10.8 pF), where the fill
keeps 1.0 um from the wires. The largest change, 0.249 ns in shift and
capture at the slow corner, is on the recovery path from ``rst_core_n``
through a chain of small reset buffers into the SRAM write registers. Every
change is far inside the repair margins of the flow (1.5 ns of setup and
80 ps of hold), and every slack stays positive. The run takes about 25 s.

The final GDS has no prBoundary, so the table measures it over its extent,
which is the die. The tables stand in ``build/vdb/fill/density_before`` and
``density_after`` (text and CSV).

On that filled GDS, ``signoff run signoff/vdb.toml --only drc -j 6`` passed
all 3 items in 1,637 s with the density deck on (862 rules, no marker). The
deck's own global figures agree with the table within 0.03 points (Activ
40.44%, Metal1 39.45%). The run before it, on a fill without the drop of
close pairs, failed only on MnFil.b (98 markers on Metal2, 71 on Metal3, 26
on Metal4 and 13 on Metal5), the same counts that the fill check then gave
on that file. ``signoff run signoff/vdb.toml --only lvs -j 4`` passed all 10
items in 374 s. The four bad inputs of the fill check and the density table
each failed as expected (``make check-bad-inputs`` with ``BAD_INPUTS`` set to
them). The ``make signoff`` of release 2.2 (commit ``083cb66``, run r15)
gave the same density table and a fill of the same bytes, and its whole
sign-off passed with the density deck on (drc in 1,924 s).

Build and flow
--------------

The block builds from its own checkout with make. The tools named in
``tools/README.rst``, the IHP SG13G2 kit in ``$PDK_ROOT``, the flow scripts
in ``$FLOW_HOME`` (for the LEF, layer map, RC settings and extraction rules
of its ihp-sg13g2 platform) and the sign-off command ``signoff`` must be
installed. Every output goes to ``build/``, with one folder per stage under
``build/vdb`` that holds the stage's checkpoint (database and DEF) and its
log. A layout stage runs again only when the content of its input or its
script changes, or that of ``Makefile``, ``flow/config.mk``,
``flow/setup.tcl``, ``tools/tools.mk`` or the constraints, or the tool
version or thread count. Synthesis runs again when the RTL,
``design.json``, the constraints or the synthesis files of ``tools/``
change. The make rules in ``flow/*.mk`` are not part of these stamps, so a
change there rebuilds nothing.

The checks write their results apart from the stages, in folders of the
layout that they check, so a check of an ECO layout never overwrites a
result of the base. ``LAYOUT_CHECK_DIR`` names the check folder of a run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - layout
     - results
   * - base
     - ``build/vdb/check`` (own checks, simulations and bad inputs),
       ``build/vdb/handoff`` and ``build/vdb/handoff_test`` (hand-off views
       and their checks)
   * - metal-only ECO
     - ``check``, ``handoff`` and ``handoff_test`` below
       ``build/vdb/metal_eco``
   * - ECO spare test
     - ``build/eco_spare_test/metal_eco`` (the stage) and its ``check``
       folder (scan shift)

``make checks-base`` and ``make checks-eco`` write the verdict of each check
into ``verdicts.txt`` of the check folder. ``make signoff`` lists, at its
end, the verdict of each of its parts with the folders that hold its
results, and keeps the list in ``build/vdb/check/release.txt``.

Repository
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - folder
     - contents
   * - ``doc/``
     - this specification, ports and registers (``interface.rst``), design
       review, integration notes, test procedure and verification notes
   * - ``rtl/``
     - Verilog, one module per file, listed in ``design.json``
   * - ``model/``
     - reference model and the coefficient generator
   * - ``tb/``
     - self-checking top-level testbench with twelve runs, and the review
       bench
   * - ``tests/``
     - gate-level benches (scan shift, scan capture and its reference,
       memory BIST, reset), test inputs (``cases/``) and deliberate faults
   * - ``constraints/``
     - SDC by mode: ``func``, ``mbist``, ``shift``, ``capture``
   * - ``flow/``
     - one Tcl script per layout stage with its settings in ``config.mk``,
       the fill script, and the make rules of the fill, the hand-off, the
       capture and coverage checks, the metal-only ECO, the release
       comparison, the fold proof, the layout picture and the bad inputs
   * - ``eco/``
     - RTL patches of a metal-only change (none in releases 2.0 and 2.1)
   * - ``scripts/``
     - the project's own checks (floorplan and scan targets, chain balance,
       simulations, capture patterns and fault simulation, IR drop in
       shift, clock trees, hand-off views, view comparison, fill and
       density) and the layout picture
   * - ``tools/``
     - the tool commands, the synthesis script and the tool versions
   * - ``signoff/``
     - sign-off configurations and the specification's limits
   * - ``runs/``
     - run table, run records and the layout picture of the README
   * - ``.ci/``
     - the CI script ``run``, which calls ``make test``

Commands
~~~~~~~~

Synthesis and the layout stages have targets of their own (``synth``,
``floorplan``, ``spares``, ``place``, ``cts``, ``route``, ``eco`` and
``final``), and each builds the stages before it as needed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - command
     - what it does
   * - ``make test``
     - the CI test: lock, design description, testbench, coverage and
       mutants (``make function``), the review bench on the RTL, then the
       flow through placement with the floorplan and scan check, the
       equivalence of the placed netlist with the RTL and the early
       sign-off of the constraints (``make ci``)
   * - ``make place``
     - synthesis, floorplan, scan replacement, power grid, first placement,
       spare cells, scan stitching and placement
   * - ``make final``
     - clock trees, routing, repair, then the final database, DEF, netlist,
       SPEF, GDS and a 1,600 px picture in ``build/vdb/final``
   * - ``make fill``
     - metal and device fill of the final GDS in
       ``build/vdb/fill/vdb_filled.gds``, with its check (see Fill)
   * - ``make density``
     - the density table of every counted layer, before and after fill,
       against the kit's limits
   * - ``make fill-timing``
     - slack of every mode and corner without and with the fill (see Fill)
   * - ``make signoff``
     - the release: the layout and its fill, the whole sign-off run
       (``signoff/vdb.toml``) on the filled GDS on 6 threads beside
       every own check and the hand-off views with their checks (``make
       checks-base``), the metal-only ECO stage with
       no patch (``make check-eco-unchanged``) and on its test patch
       (``make check-eco-spare-test``), and last every bad input (``make
       check-bad-inputs``). Every part runs, and the target fails if one
       of them failed. At its end it lists each part's verdict and results
       folders
   * - ``make checks-base``
     - the own checks and the hand-off views alone, on the final layout,
       which make builds first if its inputs changed
   * - ``make handoff``
     - the hand-off views in ``build/vdb/handoff`` (GDS, LEF abstract,
       Liberty models of every mode at three corners, netlists, SPEF,
       constraints by mode at the slow and fast corners, scan netlist and
       chain description, test procedure), then their checks and the scan
       shift, capture, fault coverage and memory BIST simulations on the
       scan netlist
   * - ``make compare-release RELEASE_VIEWS=FOLDER``
     - the hand-off views against those of an earlier release: LEF (fails
       on any change but the antenna figures), models, constraints, scan
       description and test procedure
   * - ``make metal-eco``
     - a metal-only ECO of the patches in ``eco/`` on the routed base, in
       ``build/vdb/metal_eco``, with its proof and its fill. ``make signoff-eco`` signs
       it off with ``signoff/vdb_eco.toml`` and runs the own checks on it
       (``make checks-eco``)
   * - ``make check-eco-unchanged``
     - the metal-only ECO stage with no patch, whose netlist and DEF must
       equal those of the base byte for byte, and its filled GDS the base's
       shape for shape
   * - ``make eco-spare-test``
     - the metal-only ECO stage on the test patch
       ``tests/cases/eco_spare_flops.patch``, which adds one core register
       (``STATUS[19]``) and one pixel register (``STATUS[18]``), each mapped
       onto a free spare flop of its clock, with its proof. It runs in
       ``build/eco_spare_test`` beside a copy of the base's DEF and spare
       record, so ``signoff/vdb_eco.toml`` can judge it with ``-D
       build=build/eco_spare_test``. The base is read where it stands
   * - ``make check-eco-spare-test``
     - ``make eco-spare-test``, then the scan shift of that ECO netlist
       through the chains of the base's scan description, since every
       spare flop that the patch takes keeps its place in its chain
   * - ``make equivalence-fold FOLD_REFERENCE=FOLDER``
     - the synthesis of ``rtl/`` against another RTL copy, and that copy's
       synthesis against ``rtl/``
   * - ``make stage-figures STAGE=cts``
     - placed cells by kind, cell area, slack by scene and a power estimate
       of one stage's database, for judging a change before routing
   * - ``make check-scan check-bist check-reset``
     - scan shift, memory BIST and four-state reset simulations on a
       netlist (``CHECK_NETLIST``, by default the placed one), the reset
       check on the RTL too
   * - ``make check-review``, ``make review-rtl``
     - the review bench on a netlist (by default the final one) and on the
       RTL
   * - ``make check-capture``
     - scan patterns with their capture cycle on the hand-off scan netlist,
       against the synthesized netlist of the RTL
   * - ``make fault-coverage``
     - stuck-at coverage of the capture patterns, by fault simulation of a
       sample of 1,000 faults
   * - ``make check-views``
     - the LEF against the GDS, die and routed nets, and the timing models
       of every mode against the flat layout at each corner
   * - ``make check-ir-shift check-clocks``
     - static IR drop in shift and the clock trees of the final layout
   * - ``make check-bad-inputs``
     - every bad-input switch run once on the base layout
       (``flow/bad_inputs.mk``), each in a folder of its own below
       ``build/vdb/check/bad_inputs``. Each must fail with its check's own
       failure line. The files that a switch reads must exist already, and
       no file of the good flow is rebuilt. ``make check-bad-inputs-eco``
       runs them on the ECO layout
   * - ``make layout-picture``
     - the README's picture, 800 px wide, drawn from the final GDS into
       ``runs/vdb_layout.png`` (``PICTURE_GDS`` and ``PICTURE`` name other
       files)

These variables change a build or a check from the command line.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - variable
     - effect
   * - ``BUILD_DIR``
     - build folder, ``build/vdb`` by default
   * - ``THREADS``
     - threads of synthesis, layout and the sign-off run, 8 by default.
       The count is part of every stage's stamp, so another count rebuilds
       the layout
   * - ``SPARE_CLUSTERS=0``
     - the layout without spare cells (see Spare cells)
   * - ``CHECK_NETLIST``, ``CHECK_DEF``, ``CHECK_SPEF``
     - the netlist, DEF and SPEF that the simulation and layout checks read
   * - ``LAYOUT_CHECK_DIR``
     - the folder of the checks' results, ``build/vdb/check`` by default
   * - ``REVIEW_CASES``, ``REVIEW_RTL``
     - a subset of the review cases, and an RTL copy for ``make
       review-rtl``
   * - ``SIGNOFF_ARGS``
     - further options of the sign-off run of ``make signoff`` and ``make
       signoff-eco``
   * - ``ECO_BASE_DB``
     - the routed base of the metal-only ECO, by default this build's final
       database
   * - ``IR_TAPS``
     - feeds each rail from its first N taps only in ``make
       check-ir-shift``
   * - ``BAD_INPUTS``
     - the switches that ``make check-bad-inputs`` runs, by name (such as
       ``BAD_INPUTS="scan-chain bist"``), all of them by default

Own checks
~~~~~~~~~~

The sign-off command is ``signoff``, configured by ``signoff/vdb.toml`` for
the layout and ``signoff/vdb_eco.toml`` for a metal-only ECO on it, which
share ``signoff/vdb_common.toml``. Only its SIGNOFF PASS counts as signed
off. The project's own scripts cover what it does not measure. Each of them
but the review bench has a bad input, on which it must fail, and ``make
check-bad-inputs`` runs every one of them. The table gives the switches by
check. ``doc/verification.rst`` (Bad inputs) lists each switch with what it
spoils and its runs.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - what it checks
     - bad input
   * - ``floorplan``
     - the stage stops on a port without a position or a pin off its side
     - ``FLOORPLAN_FAULT=side`` or ``drop``, through ``make
       floorplan-fault``, with spoiled pin positions
   * - ``check-floorplan``
     - the flow's settings, then starting utilization, outline, macro
       places and orientation, keep-outs, pin sides, supply taps, grid
       layers, spare cells and chain balance of the placed design
     - the floorplan stage's DEF, read by the same script as the start of
       placement (``START_DEF``, no scan flops) and as the placed layout
       (``PLACE_DEF``, no grid), through ``make check-floorplan-def``
   * - ``chains``, ``chains-final``
     - chain balance of the synthesized or final netlist
     - ``CHAIN_LIMIT_PCT=2``, through ``make chains-limit`` on the final
       netlist
   * - ``unit-sizes``
     - cells, flops and area per unit of the synthesized netlist, which
       must add up to the netlist with a LEF size for every master
     - ``UNIT_FAULT=drop`` or ``master``
   * - ``check-scan``
     - scan shift through every chain, with every macro enable watched
     - ``SCAN_FAULT=chain``, ``enable`` or ``order``
   * - ``check-capture``
     - scan capture against the synthesized netlist
     - ``CAPTURE_FAULT=edges`` or ``order``
   * - ``fault-coverage``
     - sampled stuck-at coverage of the capture patterns
     - ``COVERAGE_FAULT=order``
   * - ``check-bist``
     - memory BIST with good and faulty SRAM models
     - ``BIST_FAULT=1``
   * - ``check-reset``
     - four-state reset on the RTL and a netlist
     - ``RESET_FAULT=tests/faults/reset_mbist_fail.patch``
   * - ``check-review``
     - the review bench on the final netlist
     - none. Every case but ``latency_hstart0`` was seen to fail on
       faulty RTL instead (that of an earlier release, a changed copy of
       ``rtl/`` or a mutant), as ``doc/verification.rst`` records
   * - ``check-ir-shift``
     - static IR drop in shift with random scan data
     - ``IR_LIMIT_PCT``
   * - ``check-clocks``
     - insertion delay and skew of every clock root and the SRAM clock
       pins, in both modes at both corners
     - ``CLOCK_SKEW_PS``, ``CLOCK_FAULT=buffer``
   * - ``check-views``
     - LEF against GDS and routed nets, with the cover of Metal1 to Metal5
       and the pins' openings, timing models against the flat layout
     - ``LEF_VIEW_FAULT=shift``, ``layer``, ``outline``, ``obstruction``,
       ``uncover``, ``cover-pin``, ``antenna-area`` or ``antenna-layer``,
       ``TIMING_VIEW_FAULT=corner`` or ``mode``
   * - ``check-fill``
     - every fill shape inside the die, off the macros, the pin openings
       and, for Activ and GatPoly, the cells, and within the kit's width
       and space rules
     - ``FILL_FAULT=spacing`` or ``macro``, through ``make fill`` into a
       folder of their own
   * - ``density``
     - density of every counted layer after fill against the kit's limits
     - ``DENSITY_FAULT=Metal3`` (its fill left out), and the SPEF handed
       over as the filled GDS
   * - ``fill-timing``
     - setup and hold slack of every mode at both corners with the Metal1
       to Metal5 fill taken as grounded, all positive, and that the
       extraction saw the fill
     - ``FILL_TIMING_FAULT=unseen`` (no fill loaded),
       ``FILL_SLACK_MIN_NS=1``
   * - ``check-handoff-sdc``
     - stand-alone constraints against the project's
     - ``SDC_FAULT=offset`` or ``corner``
   * - ``compare-release``
     - views against those of an earlier release
     - ``COMPARE_FAULT=pin``
   * - ``metal-eco-patch``, ``metal-eco``
     - the ECO patch after mapping, and that no cell moved
     - ``ECO_FAULT=load`` (on the one-gate test patch
       ``tests/faults/eco_read_idle.patch``, and with no patch),
       ``ECO_FAULT=move``
   * - ``eco-spare-test``, ``check-eco-spare-test``
     - new registers on free spare flops of their clocks, the proof, and
       the scan shift of the ECO netlist with the base's chains
     - ``ECO_TEST_FAULT=flops``, seven new pixel registers against the six
       pixel spare flops, on which the stage must stop
   * - ``check-eco-unchanged``
     - the ECO stage with no patch leaves the base's netlist, DEF and
       filled GDS as they are
     - another base (``ECO_BASE_NETLIST`` or ``ECO_BASE_DB``), the
       unfilled GDS as the base's fill (``ECO_BASE_FILLED``)

RTL and outline freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``a32af40``. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit:
``ece869d``, found by the bench, ``1402649``, the channel correction of
release 1.1, for its area, ``f90f637``, the latency probe fix of release
1.2 (R-5), ``d289bea``, the R-3 and R-4 fixes of the metal-only ECO folded
into ``rtl/``, ``6edfc69``, the R-8 fix, shown by the review bench, and the
mends of R-9 to R-19 of release 2.3, found by a test of release 2.2 at its
ports (``c1b5ba4``, ``90d8bee``, ``645f1cd``, ``ad677a5``, ``bac8365``,
``5c97d6d``, ``5604367``, ``f3b6cec`` and ``1bd061c``), and the mends of
R-20 to R-22 of release 2.4, found by a test of release 2.3 at its ports
(``627aa4d``, ``a3975da``, ``fb7df29``, ``d228cf7`` and ``dc14941``), and
the mend of R-23 of release 2.5, found by a test of release 2.4 at its ports
(``6206afe``). The
outline of release 1.1 is frozen in ``flow/config.mk``, and the macro places
with it. The signal pins stand at the places of release 1.3 in
``flow/pin_positions.tcl``.
