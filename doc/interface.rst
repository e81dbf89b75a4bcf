Interface of vdb_top
====================

Everything that can be seen at the ports of ``vdb_top`` is specified here:
the pins, the register port and its protocol, the registers, the pixel
output, test mode, memory BIST and the outcome wherever two requests meet on
one register or resource. The function behind them is in ``plan.rst``.

Pins
----

================== ===== ========= ===========================================
port               dir   clock     meaning
================== ===== ========= ===========================================
clk_core           in              core clock, 115 MHz
rst_core_n         in    async     core reset, active low
adc_sample[59:0]   in    clk_core  {ch2 s1, ch2 s0, ch1 s1, ch1 s0, ch0 s1,
                                   ch0 s0}, 10 bits each, s0 the earlier
adc_hsync          in    clk_core  HS of an RGBHV source, either polarity
adc_vsync          in    clk_core  VS of an RGBHV source, either polarity
reg_req            in    clk_core  register request
reg_write          in    clk_core  1 for a write
reg_addr[7:0]      in    clk_core  register address
reg_wdata[31:0]    in    clk_core  write data
reg_ack            out   clk_core  register acknowledge
reg_rdata[31:0]    out   clk_core  read data, valid while reg_ack is high
clk_pix            in              pixel-pair clock, 4 to 82.5 MHz, may stop
rst_pix_n          in    async     pixel reset, active low
pix_data[71:0]     out   clk_pix   [35:0] even pixel, [71:36] odd pixel, each
                                   {ch2, ch1, ch0} of 12 bits
pix_hsync          out   clk_pix   regenerated horizontal sync
pix_vsync          out   clk_pix   regenerated vertical sync
pix_de             out   clk_pix   pixel pair valid
pix_field          out   clk_pix   field of the line being output
test_mode          in    static    1 in shift and capture, see Test mode
scan_en            in    static    1 in shift
scan_clk           in              scan clock, 25 MHz
scan_in[7:0]       in    scan_clk  chain inputs
scan_out[7:0]      out   scan_clk  chain outputs
mbist_en           in    async     1 runs memory BIST, see Memory BIST
mbist_done         out   clk_pix   BIST finished
mbist_fail         out   clk_pix   BIST found a mismatch (valid with done)
================== ===== ========= ===========================================

Every input and output of the ADC bus, the pixel bus and the register port is
registered at its pin. The clocks, resets and test pins go to the clock
roots, the synchronizers and the scan chains (see Test mode and Memory
BIST). ``adc_sample`` is captured on every ``clk_core`` edge without
stalling. In functional mode ``test_mode``,
``scan_en`` and ``scan_in`` are held low and ``scan_out`` is low.

Register port
-------------

The port is a four-phase handshake on ``clk_core``.

1. The host drives ``reg_write``, ``reg_addr`` and (for a write)
   ``reg_wdata``, and raises ``reg_req``. It holds all of them until it sees
   ``reg_ack``.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high; otherwise it is zero.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. A new request may start in the next cycle.

``reg_ack`` rises three edges after the edge that first samples ``reg_req``
high (the request is registered at the pins, decoded, and the acknowledge is
registered at the pins), and falls three edges after the edge that first
samples ``reg_req`` low. A write takes effect at the edge before ``reg_ack``
rises, so a read started after ``reg_ack`` of a write returns the new value.

While the core is in reset ``reg_ack`` is low and requests are ignored. The
core leaves reset two edges after ``rst_core_n`` rises (reset synchronizer).
A request that is high then is taken at the first edge after that, as a new
request. Reads of unused addresses return zero
and writes to them and to read-only registers are acknowledged and have no
effect.

Registers
---------

Addresses are register numbers (one 32-bit register each). Reset values are
given in hexadecimal; unnamed bits read zero.

======= ================ ====== ============ ==================================
address name             access reset        fields
======= ================ ====== ============ ==================================
0x00    ID               RO     0x5644_4201  block identifier
0x01    CONTROL          RW     0x0000_0007  [0] enable: write the FIFO when
                                             locked, from the next line start,
                                             so lines are written whole. [1]
                                             clamp loop on. [2]
                                             gain loop on. [3] step_override.
                                             [4] force: take format
                                             [11:8] as locked. [11:8] format.
                                             [13:12] sync source: 0 auto, 1
                                             channel 0, 2 HS and VS pins.
                                             [14] window override (H_WINDOW,
                                             V_WINDOW in place of the table,
                                             from the next line start)
0x02    STATUS           RO/W1C 0            [0] signal present. [1] locked.
                                             [5:2] format. [6] interlaced.
                                             [8:7] sync type: 0 none, 1
                                             bi-level, 2 tri-level, 3 pins.
                                             [9] field. [10] pixel clock
                                             present. [11] underflow (sticky).
                                             [12] tag error (sticky). [13]
                                             descriptor dropped (sticky). [14]
                                             copy-protection pulse on the last
                                             line. [15] pixel side in reset.
                                             [16] BIST active, from the entry
                                             until the exit after ``mbist_en``
                                             falls, so also while BIST done is
                                             set. [17] BIST done.
                                             [18] BIST fail. Writing 1 to bit
                                             11, 12 or 13 clears it
0x03    LINE_PERIOD      RO     0            [21:0] measured line period in
                                             samples, 6 fraction bits
0x04    FIELD_LINES      RO     0            [10:0] lines in the last field
0x05    STEP             RO     0x0001_0000  [21:0] step in use, 16 fraction
                                             bits, never below 1.0
0x06    STEP_OVERRIDE    RW     0x0001_0000  [21:0] step when
                                             CONTROL.step_override is set,
                                             values below 1.0 act as 1.0
0x07    LOOP             RW     0x0000_1432  [3:0] clamp shift. [7:4] gain
                                             shift. [11:8] period filter
                                             shift. [15:12] reserved, stored
                                             and read back, without effect
0x08    CLAMP_LEVEL0     RW     0x0000_0230  [10:0] corrected back-porch
                                             level of channel 0 (limits under
                                             AGC_DEPTH)
0x09    CLAMP_LEVEL1     RW     0x0000_0400  channel 1
0x0A    CLAMP_LEVEL2     RW     0x0000_0400  channel 2
0x0B    GAIN0            RW     0x0000_0400  [11:0] gain with the gain loop
                                             off, 1.0 = 0x400
0x0C    GAIN1            RW     0x0000_0400  channel 1
0x0D    GAIN2            RW     0x0000_0400  channel 2
0x0E    AGC_DEPTH        RW     0x0000_0200  [10:0] target sync depth in
                                             corrected codes. Values above
                                             CLAMP_LEVEL0, and for tri-level
                                             sync values above 2047 less
                                             CLAMP_LEVEL0, are not allowed,
                                             because the sync tip clips and
                                             edges are lost
0x0F    SLICE_INIT       RW     0x0000_0100  [10:0] slice level before the
                                             levels are measured
0x10    OFFSET0          RO     0            [10:0] offset in use, signed
0x11    OFFSET1          RO     0            channel 1
0x12    OFFSET2          RO     0            channel 2
0x13    GAIN_NOW         RO     0x0000_0400  [11:0] gain of the gain loop
0x14    LEVELS           RO     0            [10:0] sync tip, [26:16] blank,
                                             channel 0, measured and corrected
                                             with the offset and gain in use,
                                             so a loop step shows at once
0x15    H_WINDOW         RW     0            [11:0] hstart, [27:16] hactive
                                             (at most 2048). A write takes
                                             effect at the next line start,
                                             and a line keeps the window it
                                             started with
0x16    V_WINDOW         RW     0            [10:0] vstart, [26:16] vactive,
                                             taken at the next line start as
                                             H_WINDOW
0x17    LOCK_LINES       RW     0x0000_0010  [7:0] matching lines to lock
                                             (0 acts as 1)
0x18    VSYNC_MIN        RW     0x0000_0800  [15:0] broad-pulse length in
                                             samples before lock
0x19    OUT_DELAY        RW     0x0000_0100  [11:0] pixel clocks from a
                                             descriptor's arrival to its
                                             first read (shadow)
0x1A    OUT_HSYNC        RW     0x0000_0016  [7:0] width in pixel clocks,
                                             [8] active high (shadow)
0x1B    OUT_VSYNC        RW     0x0000_0005  [3:0] lines, [4] active high
                                             (shadow)
0x1C    MARK_PAIR        RW     0            [19:0] pair to mark; a write
                                             arms the latency probe
0x1D    LATENCY          RO     0            [7:0] cycles from the capture of
                                             the marked pair to the write of
                                             its first pixel. [31] valid
0x1E    PAIR_COUNT       RO     0            [19:0] pair index at the input
                                             register
0x1F    PERF_START       WO     0            a write starts a 512-cycle
                                             window
0x20    PERF_COUNT       RO     0            [10:0] channel 0 pixels written
                                             in the window. [31] done
0x21    OUT_LINES        RO     0            [15:0] lines output by the pixel
                                             side
0x22    ERROR_COUNTS     RO     0            [7:0] lines with one or more
                                             underflows, [15:8] lines with
                                             one or more tag errors, each
                                             saturating
======= ================ ====== ============ ==================================

Pair index
~~~~~~~~~~

The input register holds pair number ``PAIR_COUNT``, a 20-bit count that
increments every core cycle. Pair 0 is the pair at the pins at the edge at
which the core leaves reset (the input register still holds its reset value
then), and the next edge captures pair 1. Sample ``2n`` is s0 of pair n and
``2n+1`` is s1. All sample positions in the block (edge times, line starts,
``MARK_PAIR``) use this numbering, modulo 2^20 pairs. A read of
``PAIR_COUNT`` returns the pair captured at the edge after the one that first
samples ``reg_req`` high.

Field
~~~~~

A field starts with the first broad pulse of a run, or with the active edge
of VS on the pins, as the plan's Front end defines it. After a core reset
the field of the first VS change reaches the pixel side as any other, but
its lines are written only once the second change confirms it, from the
first line that starts after that change. A cancelled field writes no line,
so ``pix_de`` stays low up to the next field start. A field is field 1 when its
start lies at least a quarter and less than three quarters of the measured
line period after the last accepted line edge, and field 0 otherwise. The
bounds are ``LINE_PERIOD`` / 4, rounded down, and ``LINE_PERIOD`` less that,
both in samples with 6 fraction bits. A
sliced broad pulse is timed to the sample and a VS edge to the pair, as HS
is. For example, with HS every 2,376 pairs (``LINE_PERIOD`` 304,128) a VS
edge 1,782 pairs after HS lies on the upper bound and starts field 0, and one
a pair earlier starts field 1. ``STATUS[9]`` and ``pix_field`` report the
field, and a field 1 in lock sets ``STATUS[6]``.

Latency probe and throughput counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``MARK_PAIR`` clears ``LATENCY`` and arms the probe. When the input
register captures pair ``MARK_PAIR``, a counter starts at 0 and counts core
edges. It stops at the edge at which the first channel-0 pixel whose
interpolation point lies in that pair is written into its SRAM, and
``LATENCY`` then holds the count with bit 31 set. By design the count is 12.
The pixel may lie at either sample of the pair. For example, at a step of
1.0 with the pair whose s0 is sample ``hstart - 1`` and whose s1 is sample
``hstart`` marked, only the pixel at s1 is written, and ``LATENCY`` reads 12
with bit 31. If no pixel of the pair is written (blanking, or a step that
skips the pair), the probe stays armed until the next write to
``MARK_PAIR``.

A write to ``PERF_START`` clears ``PERF_COUNT`` and counts the channel-0
pixels written in a window of 512 core cycles. The window starts within three
cycles of the edge at which the write takes effect, and the exact edge is
free. At a step of 1.0 inside an active
line the count is 1024, that is 2.0 pixels a cycle.

Shadow registers
~~~~~~~~~~~~~~~~

``OUT_DELAY``, ``OUT_HSYNC`` and ``OUT_VSYNC`` are sent to the pixel side
through a handshake after each write, and become active there at the first
output frame start (a descriptor flagged first of field) after they arrive.
A write during a transfer in flight is held and sent when that transfer ends,
so the pixel side always ends with the last written values. A write in the
cycle in which a transfer is taken leaves the old values in that transfer
and sends the new ones next. After a pixel reset the set is sent again.
After a core reset the pixel side takes no word at the reset itself, and the
core sends its set only once the pixel side has seen that reset and left it.
The set carries the reset values and any write since the release, so a write
in the first cycle after the release is active from the next output frame
start.

Line 1 of a field comes out before the frame start, which is flagged on line
2, so it is timed by the set in force before that frame start, which after a
pixel reset is the reset set. If the first line of a frame is dropped,
whether a set waiting for it becomes active then is free, and it becomes
active at a later frame start at the latest. In a frame with dropped lines
the number of ``pix_vsync`` lines is free.

Pixel output
------------

Each output line starts ``OUT_DELAY`` pixel clocks after its descriptor
arrives at the pixel side (values below 4 act as 4). The descriptor leaves at
the line's timing edge, while its first pixel is written ``hstart`` pixels
later, so the delay must cover ``hstart / 2`` pixel clocks and the pipeline,
and it must end the read before the next line's writes reach the same
addresses. The reset value of 256 suits every format of the table at its
nominal pixel clock. A new ``OUT_DELAY`` times
the lines from the first line of the next frame on, that line included, so
after a longer delay no line of the new frame starts on the old one. A line
leaves the queue when it starts, so four lines can wait behind the one on the
pins, and a delay of up to about four line periods keeps every line, as long
as the buffer holds the lines in flight. A descriptor that arrives while four
lines wait is dropped and counted in ``STATUS[13]``. ``pix_hsync`` is active for ``OUT_HSYNC`` clocks
from that start, and ``pix_de`` is high for the line's pair count starting 4
clocks after it, with one pixel pair on ``pix_data`` each clock. Outside
``pix_de``, ``pix_data`` is zero. ``pix_vsync`` is active for ``OUT_VSYNC``
lines starting with a line whose descriptor is the first of a field, and
``pix_field`` gives that descriptor's field for the whole line. Before the
first descriptor, and after a core reset until the next one, the outputs are
inactive. During the pixel reset, and for the two clocks in which its
synchronizer releases it, the output pins are low. They take their inactive
levels (``pix_hsync`` and ``pix_vsync`` high, with the reset values of
``OUT_HSYNC`` and ``OUT_VSYNC``) at the third rising edge of ``clk_pix`` after
``rst_pix_n`` rises.

A core reset sets the pixel outputs inactive, with ``pix_field`` low, within
five pixel clocks, which can cut short a sync pulse in progress. The pixel
side drops the lines that wait in its queue, so no line starts again until one
whose descriptor was sent after the reset is due. The core's copies of
``OUT_LINES`` and ``ERROR_COUNTS`` read 0 after a core reset until the pixel
side's next status word brings back its running totals. ``OUT_DELAY``,
``OUT_HSYNC`` and ``OUT_VSYNC`` return to their reset values, which are sent to
the pixel side and become active at its next output frame start, whatever
the pixel clock and the number of transfers before the reset. Until then the
pixel side keeps its set. While BIST holds the read
side no line starts either: ``pix_de`` stays low, a sync pulse in progress
ends at its full width, ``pix_vsync`` keeps its level until the next line
start and ``pix_field`` keeps the field of the last line.

The core takes ``clk_pix`` as stopped when its heartbeat, which changes every
second pixel clock, has not changed for 64 core cycles. A stop shorter than 63
core cycles less two pixel clocks is therefore never noticed, and one longer
than 65 core cycles always is. The pins hold their values during any stop.
After a stop that is not noticed, the pixel side goes on where it stopped. A
line in progress is completed with all its pairs, and a line whose descriptor
had arrived before the restart starts later by the part of the stop after that
arrival, because its delay counts pixel clocks. Later lines keep their timing.
Nothing is dropped, ``STATUS[10]`` stays set, and no status bit or count
records the stop. For example, a stop of 48 core cycles (417 ns) that begins
after a line's descriptor has arrived delays that line by 417 ns.

When ``clk_pix`` stops for longer than 64 core cycles,
a descriptor in flight is dropped when the clock returns and counted in
``STATUS[13]``, unless BIST holds the read side then: a descriptor that
arrives while BIST holds the read side is dropped without being counted.
The core keeps writing the FIFO during such a stop, so the pixel side also
drops the lines in its queue and the line in progress once the new link
epoch has crossed, which ends ``pix_de`` at most three pixel clocks after
the first rising edge of the restart. Each dropped queued line counts in
``STATUS[13]`` as a dropped descriptor, and the line in progress is cut
without being counted. The pixel side then resumes as after a pixel reset.
From the third rising edge of the restart on, no line starts until one whose
descriptor was sent after the restart is due, so every line read after a
stop was written after it. A line that was due on the first or second rising
edge after the stop began still starts there with its full sync pulse,
because the new epoch has not crossed yet. It has no ``pix_de`` and, like
the line in progress, is not counted. For example, at
720p60 with ``OUT_DELAY`` at its reset value, a stop of 1,280 core cycles
between a descriptor's arrival and its line start drops that line, sets
``STATUS[13]``, and the next line out is the first one that the core
announces after the restart.
``ERROR_COUNTS`` and ``OUT_LINES`` change only on their events and on a reset,
so they keep their values while the pixel clock is stopped.

Even pixel k of a line is the pixel numbered ``hstart + 2k`` from the line's
timing edge, and odd pixel k is ``hstart + 2k + 1``.

Test mode
---------

``test_mode`` is high in shift and capture and low in the functional and
memory BIST modes. It selects ``scan_clk`` at every clock root, bypasses both
reset synchronizers so that the reset pins reach the flops directly, holds
every SRAM disabled with its BIST clock shut, and lets ``scan_out`` through.
The clock roots are plain multiplexers, not glitch-free switches, so
``test_mode`` is static within a mode and may change only while
``clk_core``, ``clk_pix`` and ``scan_clk`` are all low. ``clk_core`` and
``clk_pix`` stay low for the whole of test mode, and ``mbist_en`` is low
while ``test_mode`` is high. Outside test mode ``scan_clk`` reaches no flop.

Test mode is entered from the functional mode:

1. Stop ``clk_core``, ``clk_pix`` and ``scan_clk`` low, with ``mbist_en``
   low.
2. Raise ``test_mode``, and ``scan_en`` with it for the first load.
3. Start ``scan_clk`` one tester cycle (40 ns) later.

Note that the group B roots (chains 4 to 7) take ``scan_clk`` inverted, so
they rise with ``test_mode`` in step 2 and the group B flops take one edge,
whose state the first load overwrites.

To leave test mode, stop ``scan_clk`` low, hold ``rst_core_n`` and
``rst_pix_n`` low and lower ``test_mode`` and ``scan_en``. Then start the
functional clocks and release the resets as after power on, because every
flop still holds scan data. The scan shift bench and the capture bench of
the scan netlist enter test mode as above, once from power on, and no bench
leaves it.

Memory BIST
-----------

``mbist_en`` is asynchronous. A two-flop synchronizer takes it into each
domain, one for the core write side and one for the BIST engine on the
pixel side, so it may change at any time while ``test_mode`` is low. In
normal use it is raised and lowered with both clocks running and both resets
released. Entry and exit wait for the core side, so ``clk_core`` must run for
them to complete. A stopped ``clk_pix`` only delays them, as described at the
end of this section.

Entry runs in this order:

1. The core stops writing the FIFO and reports idle, and the pixel side
   stops reading. A line cut by the entry is not completed.
2. Once both ports are idle, the engine raises ``BIST_EN`` on every macro
   from a register, with ``MEN`` and ``BIST_MEN`` low in the cycle before.
3. A cycle later it starts March C- on all twelve macros at the pixel clock.
   ``mbist_done`` rises at the end and stays high with ``mbist_fail`` until
   ``mbist_en`` falls.

Exit is sequenced in the same way. Lowering ``mbist_en`` ends BIST and
clears both outputs, and two pixel clocks after the engine sees the
synchronized level low it lowers ``BIST_EN``, with every macro enable low
around the change. The core restarts once it has seen both ``mbist_en`` and
``BIST_EN`` low, and writing resumes at the next line start. The read side
restarts after the core has left idle.

``mbist_en`` must stay high at least until ``mbist_done`` rises for a result.
Lowering it earlier aborts the test with ``mbist_done`` low. The test runs
March C- twice, on a background of zeros and then of ones, one operation a
pixel clock, which takes about 10,250 pixel clocks.

``mbist_fail`` is never high while ``mbist_done`` is low. Both are low during
the pixel reset and from the third rising edge of ``clk_pix`` that samples
``mbist_en`` low. The time to ``mbist_done`` is exact when both ports are
already idle at the first edge that sees ``mbist_en``: two edges of its
synchronizer, one to stop the read side, one for the read side to report idle,
one to raise ``BIST_EN`` and one to start, 10,240 operations, and six edges
until the last read is compared. This is the case when ``mbist_en`` rises while
``clk_pix`` is stopped, at least 16 core cycles before the clock restarts, and
no line was being read when it stopped (a line is read from its line start to
its last ``pix_de``). ``mbist_done`` then rises on the 10,252nd rising edge of
``clk_pix`` after the restart. With both clocks running from reset and no
traffic, it rises on the 10,252nd edge after ``mbist_en`` rises, or on the
10,253rd at some phases of ``clk_core``, when the core's idle flag arrives
after the third ``clk_pix`` edge (``doc/test_procedure.rst``, Memory BIST).

``BIST_EN`` is a register of the pixel side, so it holds while ``clk_pix`` is
stopped, and so do ``mbist_done`` and ``mbist_fail``. Lowering ``mbist_en``
during such a stop keeps the write side stopped over every line start until
the clock runs again: it sends no descriptor and drops none. Both outputs fall
on the third edge after the restart, and writing resumes at the first line
start after the pixel side has lowered ``BIST_EN``.

Requests that meet
------------------

================================== ==========================================
case                               outcome
================================== ==========================================
register write and shadow transfer the transfer carries the values before the
in the same cycle                  write; the write is sent next
two writes to a shadow register    the pixel side ends with the last value
before the output frame start
read of STATUS and a sticky event  the read returns the bit as it was before
in the same cycle                  the edge; the event sets it
W1C of a sticky bit and its event  the event wins and the bit stays set
in the same cycle
request while the core is in reset ignored; taken after release if still high
write to a shadow register in the  active at the next output frame start,
first cycle after a core reset     with the reset values of the others
``mbist_en`` during traffic        the current line is cut, BIST starts once
                                   both ports are idle
``mbist_en`` lowered while         BIST ends when the clock runs again; the
``clk_pix`` is stopped             write side stays stopped until then
descriptor sent before a clock     dropped when it arrives; not counted if
stop of more than 64 core cycles   BIST holds the read side then
``MARK_PAIR`` written again while  the probe restarts on the new pair
armed
pixel reset or stopped clock       pending descriptors and shadow transfers
during traffic                     are dropped; STATUS[13] counts a dropped
                                   descriptor; after a stop of more than 64
                                   core cycles the queued lines are dropped
                                   and counted, and the line in progress is
                                   cut
================================== ==========================================
