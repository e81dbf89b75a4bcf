#!/usr/bin/env python3
"""Reference model of the video digitizer back end and the bench's test vectors."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/vdb_model.py vectors"

SAMPLE_RATE = 230e6
CORE_NS = 2e9 / SAMPLE_RATE
PHASES = 64
SCALE = 256
TAP_COUNTS = (4, 5, 6)

SYNC_NONE, SYNC_BI, SYNC_TRI, SYNC_PINS = 0, 1, 2, 3
SYNC_NAMES = {"bi": SYNC_BI, "tri": SYNC_TRI, "hv": SYNC_PINS}

# Format table, with the sync tip and back-porch windows in samples from the timing edge (0: none)
FORMATS = [
    # name, period, htotal, sync, hstart, hactive, vstart, vactive, interlaced, tip, porch
    ("480i59.94", 14618, 858, "bi", 122, 720, 18, 240, True, 256, 1400),
    ("576i50", 14720, 864, "bi", 132, 720, 22, 288, True, 256, 1400),
    ("480p59.94", 7309, 858, "bi", 122, 720, 36, 480, False, 256, 720),
    ("576p50", 7360, 864, "bi", 132, 720, 44, 576, False, 256, 720),
    ("720p60", 5111, 1650, "tri", 260, 1280, 25, 720, False, 24, 200),
    ("720p50", 6133, 1980, "tri", 260, 1280, 25, 720, False, 24, 200),
    ("1080i60", 6815, 2200, "tri", 192, 1920, 20, 540, True, 24, 200),
    ("1080i50", 8178, 2640, "tri", 192, 1920, 20, 540, True, 24, 200),
    ("1080p60", 3407, 2200, "tri", 192, 1920, 41, 1080, False, 24, 200),
    ("1080p50", 4089, 2640, "tri", 192, 1920, 41, 1080, False, 24, 200),
    ("VGA60", 7309, 800, "hv", 144, 640, 35, 480, False, 0, 0),
    ("XGA60", 4756, 1344, "hv", 296, 1024, 35, 768, False, 0, 0),
    ("SXGA60", 3595, 1688, "hv", 360, 1280, 41, 1024, False, 0, 0),
]

WINDOW_LENGTH = 32

# Source timing of each standard: pixel clock in MHz and sync width in pixels
# (the whole bi-level pulse, one half of the tri-level pulse, the HS pulse).
SOURCE_TIMING = [
    (13.5, 63.45), (13.5, 63.45), (27.0, 62.0), (27.0, 64.0),
    (74.25, 40.0), (74.25, 40.0), (74.25, 44.0), (74.25, 44.0),
    (148.5, 44.0), (148.5, 44.0),
    (25.175, 96.0), (65.0, 136.0), (108.0, 112.0),
]

# Source levels in ADC codes: at unit gain blank is 560 and the sync 512 deep, as the reset values expect
Y_BLANK = 280
SYNC_DEPTH = 256
Y_WHITE = 877
CHROMA_BLANK = 512
RGB_BLACK = 40
CP_HEIGHT = 320
CP_DEPTH = 8
CP_LENGTH = 200
BROAD_LEAD_PIXELS = 88
VSYNC_LINES = 5

# Line kinds of the source waveform, as flags
LINE_NORMAL = 0
LINE_BROAD_FIRST = 1
LINE_BROAD_SECOND = 2
LINE_AFTER_BROAD = 4
LINE_CP = 8
LINE_NO_SIGNAL = 16


class Format:
    def __init__(self, index):
        (self.name, self.period, self.htotal, sync, self.hstart, self.hactive,
         self.vstart, self.vactive, self.interlaced, self.tip_offset,
         self.porch_offset) = FORMATS[index]
        self.index = index
        self.sync = SYNC_NAMES[sync]
        self.pixel_mhz, self.sync_pixels = SOURCE_TIMING[index]

    @property
    def line_samples(self):
        """True line period of the standard in samples (fractional)."""
        return self.htotal / (self.pixel_mhz * 1e6) * SAMPLE_RATE

    @property
    def pixel_samples(self):
        return self.line_samples / self.htotal

    @property
    def nominal_step(self):
        return self.period / self.htotal

    @property
    def rise_samples(self):
        """Sync edge duration: 4 pixels for HD tri-level, 140 or 70 ns for SD."""
        if self.sync == SYNC_TRI:
            return 4.0 * self.pixel_samples
        if self.pixel_mhz < 20:
            return 140e-9 * SAMPLE_RATE
        return 70e-9 * SAMPLE_RATE

    @property
    def porch_clear(self):
        """The back-porch window lies between the end of the sync pulse and the first active pixel."""
        if self.sync == SYNC_PINS:
            return self.porch_offset == 0 and self.tip_offset == 0
        sync_end = self.sync_pixels * self.pixel_samples + self.rise_samples / 2
        picture = self.hstart * self.pixel_samples
        return sync_end < self.porch_offset and self.porch_offset + WINDOW_LENGTH <= picture


def format_by_name(name):
    for index, entry in enumerate(FORMATS):
        if entry[0].lower() == name.lower():
            return Format(index)
    raise SystemExit("unknown format %s" % name)


# Channel correction

def correct(sample, offset, gain):
    product = (sample - offset) * gain
    return min(max((product + 256) >> 9, 0), 2047)


# Coefficients

def catmull_rom(t):
    return [(-t ** 3 + 2 * t ** 2 - t) / 2, (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
            (-3 * t ** 3 + 4 * t ** 2 + t) / 2, (t ** 3 - t ** 2) / 2]


def lanczos3(x):
    if abs(x) >= 3:
        return 0.0
    if x == 0:
        return 1.0
    return 3 * math.sin(math.pi * x) * math.sin(math.pi * x / 3) / (math.pi * x) ** 2


def own_row(phase, taps):
    t = phase / PHASES
    if taps == 4:
        ideal = catmull_rom(t)
    else:
        ideal = [lanczos3(k - taps // 2 + 1 - t) for k in range(taps)]
        total = sum(ideal)
        ideal = [w / total for w in ideal]
    row = [int(math.floor(w * SCALE + 0.5)) for w in ideal]
    largest = max(range(taps), key=lambda k: abs(ideal[k]))
    row[largest] += SCALE - sum(row)
    return row


def own_table(taps):
    return [own_row(phase, taps) for phase in range(PHASES)]


def coefficient_table(taps):
    """The generator's table when model/coefficients.py is present, else our own."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    try:
        import coefficients
    except ImportError:
        return own_table(taps)
    finally:
        sys.path.pop(0)
    return coefficients.table(taps)


def compare_tables():
    lines = []
    for taps in TAP_COUNTS:
        used = coefficient_table(taps)
        own = own_table(taps)
        differ = [p for p in range(PHASES) if used[p] != own[p]]
        lines.append("taps %d: %d of %d phases differ from the plain rounding"
                     % (taps, len(differ), PHASES))
        for phase in differ[:4]:
            lines.append("  phase %2d generator %s plain %s" % (phase, used[phase], own[phase]))
        moment_error = 0.0
        for phase in range(PHASES):
            assert sum(used[phase]) == SCALE
            moment = sum(c * (k - taps // 2 + 1) for k, c in enumerate(used[phase])) / SCALE
            moment_error = max(moment_error, abs(moment - phase / PHASES))
        lines.append("  largest error of the first moment %.4f samples" % moment_error)
    return lines


# Interpolation

def interpolate(table, taps, samples, position):
    """Pixel at position (16 fraction bits) over corrected samples indexed from 0."""
    index = position >> 16
    phase = (position >> 10) & 63
    acc = 0
    for k in range(taps):
        acc += table[phase][k] * samples[index - taps // 2 + 1 + k]
    return min(max((acc + 64) >> 7, 0), 4095)


def pixel_positions(start, step, first, count):
    """Positions of pixels first .. first+count-1 of a line that starts at start."""
    return [start + (first + k) * step for k in range(count)]


# Format detection

def match(period, sync):
    """Table index whose period lies within 0.25% and whose sync type agrees."""
    for index, entry in enumerate(FORMATS):
        nominal = entry[1]
        if SYNC_NAMES[entry[3]] == sync and abs(period - nominal) <= 0.0025 * nominal:
            return index
    return None


def detect(lines, lock_lines):
    """Lock state after each accepted line edge.

    Each line is (period, sync, broad), or None where no edge came within twice the locked period.
    While searching, a broad pulse restarts the count of matching lines.
    """
    locked, index, run, misses, states = False, None, 0, 0, []
    lock_lines = max(lock_lines, 1)
    for line in lines:
        found = match(line[0], line[1]) if line else None
        if locked:
            misses = 0 if found == index else misses + 1
            if misses >= 4 or line is None:
                locked, run = False, 0
        elif line and line[2]:
            run = 0
        else:
            if found is not None and found == index:
                run += 1
            else:
                index, run = found, (1 if found is not None else 0)
            if run >= lock_lines:
                locked, misses = True, 0
        states.append((locked, index if locked else None))
    return states


def field_of(offset, line_period):
    """Field started by a broad pulse or VS edge at offset after the last line edge.

    Both are in samples with 6 fraction bits, as LINE_PERIOD. The middle half of the line, from a
    quarter (rounded down) up to but not including three quarters, gives field 1.
    """
    quarter = line_period >> 2
    return 1 if quarter <= offset < line_period - quarter else 0


# Line FIFO

FIELD_START_LINE = 2


def fifo_lines(fmt, field_lines, field=0, base=0, hstart=None, hactive=None,
               vstart=None, vactive=None):
    """Descriptors and SRAM words of the lines of a field from its line 2 on.

    The field start is known with the edge of line 1, so line 2 carries the first-of-field flag.
    """
    hstart = fmt.hstart if hstart is None else hstart
    hactive = fmt.hactive if hactive is None else hactive
    vstart = fmt.vstart if vstart is None else vstart
    vactive = fmt.vactive if vactive is None else vactive
    result = []
    for line in range(FIELD_START_LINE, field_lines):
        active = vstart <= line < vstart + vactive
        pairs = hactive // 2 if active else 0
        descriptor = {"base": base, "pairs": pairs, "field": field, "line": line,
                      "first": line == FIELD_START_LINE}
        words = []
        for k in range(2 * pairs):
            pair = k // 2
            address = (base + pair) % 1024
            tag = 0
            if pair == 0:
                tag |= 1
            if pair == pairs - 1:
                tag |= 2
            tag |= field << 2
            tag |= (line & 1) << 3
            words.append({"pixel": hstart + k, "lane": k % 2, "address": address,
                          "bank": address >> 9, "macro_address": address & 511, "tag": tag})
        result.append((descriptor, words))
        base = (base + pairs) % 1024
    return result


# Pixel output timing

def output_line(arrival, delay, hsync_width, pairs):
    """Clock numbers of the HS pulse and of the DE pairs of one line."""
    start = arrival + max(delay, 4)
    return {"hsync": (start, start + hsync_width), "de": (start + 4, start + 4 + pairs)}


def output_delay(fmt, pixel_period_ns, hstart=None, hactive=None, step=None, margin_ns=400.0):
    """Shortest safe OUT_DELAY when a descriptor leaves at the line's timing edge."""
    hstart = fmt.hstart if hstart is None else hstart
    hactive = fmt.hactive if hactive is None else hactive
    step = fmt.line_samples / fmt.htotal if step is None else step
    sample_ns = 1e9 / SAMPLE_RATE
    write_pair_ns = 2 * step * sample_ns
    catch_up = max(0.0, hactive / 2 * (write_pair_ns - pixel_period_ns))
    return int(math.ceil((hstart * step * sample_ns + catch_up + margin_ns) / pixel_period_ns))


# Pixel clock stops

HEARTBEAT_TIMEOUT = 64


def clock_stop(stop_ns, pixel_ns, core_ns=CORE_NS):
    """Whether the core notices a stop of clk_pix: never, always or either.

    The heartbeat changes every second pixel clock and the core times it out after 64 core cycles
    without a change, to within a cycle of its synchronizer.
    """
    if stop_ns + 2 * pixel_ns < (HEARTBEAT_TIMEOUT - 1) * core_ns:
        return "never"
    if stop_ns > (HEARTBEAT_TIMEOUT + 1) * core_ns:
        return "always"
    return "either"


def stop_lateness(arrival_ns, stop_ns, length_ns):
    """How much later a line starts after a stop that is not noticed, from its descriptor's arrival.

    The pixel side counts OUT_DELAY in pixel clocks, so the part of the stop after the arrival
    adds to the line's start. A line in progress goes on where it stopped, and nothing is dropped.
    """
    restart_ns = stop_ns + length_ns
    return max(0.0, min(length_ns, restart_ns - arrival_ns))


CUT_CLOCKS = 3


def noticed_stop(queued, reading, in_flight=0, sent_during=0):
    """Outcome of a stop of clk_pix that the core notices, from what the pixel side held at the stop.

    The core keeps writing the FIFO during such a stop, so every line that waits for its start may
    have been overwritten. Once the new link epoch has crossed after the restart, the pixel side drops
    its queued lines and counts each as a dropped descriptor, and it cuts the line being read, whose
    pix_de ends at most CUT_CLOCKS pixel clocks after the first rising edge of the restart, without
    counting it. The core drops the descriptors of the line starts during the stop, and the pixel
    side drops one that was in flight when it arrives; both count too. The next line out is the first
    one that the core announces after the restart.
    """
    dropped = queued + in_flight + sent_during
    return {"dropped": dropped, "status_dropped": dropped > 0, "cut": reading,
            "de_clocks_after_restart": CUT_CLOCKS if reading else 0,
            "next_line": "the first line announced after the restart"}


# Memory BIST

MARCH_OPERATIONS = 10
BIST_WORDS = 512


def bist_done_edge():
    """Rising edge of clk_pix at which mbist_done rises, from the first one that sees mbist_en.

    This holds when both ports are idle by then: two edges of the synchronizer, one to stop the read
    side, one for it to report idle, one to raise BIST_EN and one to start, then March C- on two
    backgrounds and six edges until the last read has been compared.
    """
    return 2 + 1 + 1 + 1 + 1 + 2 * BIST_WORDS * MARCH_OPERATIONS + 6


# Source waveform on channel 0

def ramp(t, t0, t1, v0, v1):
    if t <= t0:
        return v0
    if t >= t1:
        return v1
    return v0 + (v1 - v0) * (t - t0) / (t1 - t0)


def wave_ch0(fmt, kind, tau):
    """Channel 0 level outside active video at time tau (samples) from the timing edge."""
    line = fmt.line_samples
    px = fmt.pixel_samples
    rise = fmt.rise_samples
    width = fmt.sync_pixels * px
    half = rise / 2
    blank = Y_BLANK if fmt.sync != SYNC_PINS else RGB_BLACK
    tip = Y_BLANK - SYNC_DEPTH
    top = Y_BLANK + SYNC_DEPTH
    # A line with a copy-protection pulse also has a deeper sync, which the gain loop must ignore
    if kind & LINE_CP:
        tip -= CP_DEPTH
        top += CP_DEPTH
    if kind & LINE_NO_SIGNAL or fmt.sync == SYNC_PINS:
        return float(blank)

    # Bi-level: falling timing edge, broad pulses start on a half line
    if fmt.sync == SYNC_BI:
        level = ramp(tau, -half, half, blank, tip)
        end = width
        if kind & LINE_BROAD_FIRST:
            end = line / 2 - width if fmt.interlaced else line - width
        if tau > half:
            level = ramp(tau, end - half, end + half, tip, blank)
        if kind & LINE_BROAD_SECOND and tau > line / 2 - half:
            level = ramp(tau, line / 2 - half, line / 2 + half, blank, tip)
            if tau > line / 2 + half:
                level = ramp(tau, line - width - half, line - width + half, tip, blank)

    # Tri-level: rising timing edge through blank in mid pulse
    else:
        level = ramp(tau, -width - half, -width + half, blank, tip)
        if kind & LINE_AFTER_BROAD and tau < -width + half:
            level = float(tip)
        if tau > -width + half:
            level = ramp(tau, -rise, rise, tip, top)
        if tau > rise:
            level = ramp(tau, width - half, width + half, top, blank)
        if kind & LINE_BROAD_FIRST:
            start = BROAD_LEAD_PIXELS * px
            middle = line / 2
            if tau > start - half:
                level = ramp(tau, start - half, start + half, blank, tip)
            if tau > middle - rise:
                level = ramp(tau, middle - rise, middle + rise, tip, top)
            if tau > middle + rise:
                level = ramp(tau, middle + width - half, middle + width + half, top, blank)
        if kind & LINE_BROAD_SECOND:
            start = line / 2 + BROAD_LEAD_PIXELS * px
            if tau > start - half:
                level = ramp(tau, start - half, start + half, blank, tip)

    # Copy-protection pulse after the sync, clear of the back-porch window and active video
    if kind & LINE_CP and fmt.sync == SYNC_BI:
        begin = width + rise + 24
        end = min(begin + CP_LENGTH, fmt.porch_offset - 24, fmt.hstart * px - 24)
        if begin - half < tau < end + half:
            pulse = min(ramp(tau, begin - half, begin + half, blank, blank + CP_HEIGHT),
                        ramp(tau, end - half, end + half, blank + CP_HEIGHT, blank))
            level = max(level, pulse)
    return level


def quantize(level):
    return min(max(int(math.floor(level + 0.5)), 0), 1023)


def edge_phase(fmt, kind, offset):
    """Sliced edge of a line whose timing edge lies offset samples after a sample."""
    blank = 2 * Y_BLANK
    tip = 2 * (Y_BLANK - SYNC_DEPTH)
    slice_level = (blank + tip) // 2 if fmt.sync == SYNC_BI else blank
    samples = [2 * quantize(wave_ch0(fmt, kind, j - offset)) for j in range(-8, 9)]
    for j in range(len(samples) - 1):
        a, b = samples[j], samples[j + 1]
        falling = fmt.sync == SYNC_BI and a > slice_level >= b
        rising = fmt.sync == SYNC_TRI and a < slice_level <= b
        if falling or rising:
            return j - 8 + (64 * (a - slice_level) // (a - b)) / 64.0
    return None


# Vectors

def write_lines(name, lines):
    path = os.path.join(CASES, name)
    with open(path, "w") as handle:
        handle.write("// generated by %s\n" % GENERATOR)
        for line in lines:
            handle.write(line + "\n")
    return path


def hex_field(value, digits):
    return "%0*x" % (digits, value & ((1 << (4 * digits)) - 1))


def vectors():
    for index in range(len(FORMATS)):
        if not Format(index).porch_clear:
            raise SystemExit("back-porch window of %s is not clear of its sync and picture" % FORMATS[index][0])
    os.makedirs(CASES, exist_ok=True)
    written = []
    rng = random.Random(20261220)

    for taps in TAP_COUNTS:
        rows = coefficient_table(taps)
        written.append(write_lines("coefficients_taps%d.hex" % taps,
                                   [" ".join(hex_field(c, 3) for c in row) for row in rows]))

    table = []
    for index in range(len(FORMATS)):
        fmt = Format(index)
        fields = [fmt.period, fmt.htotal, fmt.hstart, fmt.hactive, fmt.vstart, fmt.vactive,
                  fmt.sync, int(fmt.interlaced)]
        table.append("".join(hex_field(f, 4) for f in fields))
    written.append(write_lines("format_table.hex", table))

    cases = []
    for _ in range(256):
        sample = rng.randrange(1024)
        offset = rng.randrange(-1024, 1024)
        gain = rng.randrange(4096)
        fields = [sample, offset, gain, correct(sample, offset, gain)]
        cases.append("".join(hex_field(f, 4) for f in fields))
    for sample, offset, gain in ((0, 1023, 4095), (1023, -1024, 4095), (512, 0, 1024), (1023, 0, 1024)):
        cases.append("".join(hex_field(f, 4) for f in (sample, offset, gain, correct(sample, offset, gain))))
    written.append(write_lines("correct_check.hex", cases))

    cases = []
    for taps in TAP_COUNTS:
        rows = coefficient_table(taps)
        for _ in range(128):
            samples = [rng.choice((0, 2047, rng.randrange(2048))) for _ in range(6)]
            phase = rng.randrange(64)
            position = ((taps // 2 - 1) << 16) | (phase << 10)
            expected = interpolate(rows, taps, samples, position)
            fields = [taps, phase] + samples + [expected]
            cases.append("".join(hex_field(f, 4) for f in fields))
    written.append(write_lines("interp_check.hex", cases))

    cases = []
    kinds = (LINE_NORMAL, LINE_BROAD_FIRST, LINE_BROAD_SECOND, LINE_AFTER_BROAD,
             LINE_BROAD_SECOND | LINE_AFTER_BROAD, LINE_CP, LINE_NO_SIGNAL)
    for index in range(len(FORMATS)):
        fmt = Format(index)
        for kind in kinds:
            if kind & LINE_BROAD_SECOND and not fmt.interlaced:
                continue
            points = [rng.uniform(-fmt.sync_pixels * fmt.pixel_samples - 16, fmt.line_samples * 0.99)
                      for _ in range(24)]
            points += [0.0, 1.0, -1.0, fmt.line_samples / 2, fmt.tip_offset + 8.0,
                       fmt.porch_offset + 8.0, fmt.sync_pixels * fmt.pixel_samples + fmt.rise_samples + 60.0]
            for tau in points:
                code = quantize(wave_ch0(fmt, kind, tau))
                fields = [index, kind, int(round(tau * 256)), code]
                cases.append(hex_field(fields[0], 4) + hex_field(fields[1], 4)
                             + hex_field(fields[2], 8) + hex_field(fields[3], 4))
    written.append(write_lines("wave_check.hex", cases))
    return written


# Command line

def show_format(args):
    fmt = format_by_name(args.name)
    print("index %d %s" % (fmt.index, fmt.name))
    print("table period %d htotal %d sync %d hstart %d hactive %d vstart %d vactive %d interlaced %d"
          % (fmt.period, fmt.htotal, fmt.sync, fmt.hstart, fmt.hactive, fmt.vstart, fmt.vactive,
             fmt.interlaced))
    print("windows tip %d porch %d, porch clear of sync and picture: %s"
          % (fmt.tip_offset, fmt.porch_offset, fmt.porch_clear))
    print("source line %.4f samples, pixel %.5f samples, rise %.3f samples"
          % (fmt.line_samples, fmt.pixel_samples, fmt.rise_samples))
    print("nominal step %.6f (0x%06x), true step %.6f (0x%06x)"
          % (fmt.nominal_step, int(fmt.nominal_step * 65536), fmt.line_samples / fmt.htotal,
             int(fmt.line_samples / fmt.htotal * 65536)))
    print("match of the source period: %s" % match(fmt.line_samples, fmt.sync))
    for period_ns in (12.121, 13.468):
        print("OUT_DELAY at %.3f ns: %d" % (period_ns, output_delay(fmt, period_ns)))
    if fmt.sync != SYNC_PINS:
        for offset in (0.0, 0.25, 0.5, 0.75):
            print("edge at %.2f sliced at %.4f" % (offset, edge_phase(fmt, LINE_NORMAL, offset)))


def show_pixel(args):
    taps = args.taps
    rows = coefficient_table(taps)
    gains = args.gain
    samples = [correct(s, args.offset, gains) for s in args.samples]
    position = ((taps // 2 - 1) << 16) | (args.phase << 10)
    print("corrected %s" % samples)
    print("coefficients %s" % rows[args.phase])
    print("pixel %d" % interpolate(rows, taps, samples, position))


def show_fifo(args):
    fmt = format_by_name(args.name)
    for descriptor, words in fifo_lines(fmt, args.lines, field=args.field, base=args.base,
                                        vstart=args.vstart, vactive=args.vactive):
        print("line %(line)d base %(base)d pairs %(pairs)d field %(field)d first %(first)d"
              % {k: int(v) for k, v in descriptor.items()})
        for word in words[:2] + words[-2:]:
            print("  pixel %(pixel)d lane %(lane)d address %(address)d bank %(bank)d tag %(tag)x"
                  % word)


def show_timing(args):
    line = output_line(args.arrival, args.delay, args.hsync, args.pairs)
    print("hsync clocks %d to %d, de clocks %d to %d" % (line["hsync"] + line["de"]))


def show_stop(args):
    print("stop of %.1f ns at a pixel clock of %.3f ns: %s noticed"
          % (args.length, args.pixel, clock_stop(args.length, args.pixel)))
    if clock_stop(args.length, args.pixel) == "never":
        print("line whose descriptor arrived %.1f ns before the stop starts %.1f ns later"
              % (args.before, stop_lateness(-args.before, 0.0, args.length)))
    else:
        outcome = noticed_stop(args.queued, args.reading, args.in_flight, args.sent)
        print("if noticed: descriptors dropped and counted %d, STATUS[13] %d" % (outcome["dropped"], outcome["status_dropped"]))
        if outcome["cut"]:
            print("line in progress cut, pix_de ends at most %d pixel clocks after the first rising edge"
                  % outcome["de_clocks_after_restart"])
        print("next line out: %s" % outcome["next_line"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("format", help="table entry and source timing of a format")
    command.add_argument("name")
    command.set_defaults(run=show_format)

    command = commands.add_parser("pixel", help="one interpolated pixel from ADC codes")
    command.add_argument("--taps", type=int, default=4, choices=TAP_COUNTS)
    command.add_argument("--phase", type=int, default=0)
    command.add_argument("--offset", type=int, default=0)
    command.add_argument("--gain", type=int, default=1024)
    command.add_argument("samples", type=int, nargs="+")
    command.set_defaults(run=show_pixel)

    command = commands.add_parser("correct", help="corrected code of one sample")
    command.add_argument("sample", type=int)
    command.add_argument("offset", type=int)
    command.add_argument("gain", type=int)
    command.set_defaults(run=lambda a: print(correct(a.sample, a.offset, a.gain)))

    command = commands.add_parser("match", help="format table match of a period and sync type")
    command.add_argument("period", type=float)
    command.add_argument("sync", choices=sorted(SYNC_NAMES))
    command.set_defaults(run=lambda a: print(match(a.period, SYNC_NAMES[a.sync])))

    command = commands.add_parser("fifo", help="descriptors, addresses and tags of a field")
    command.add_argument("name")
    command.add_argument("--lines", type=int, default=4)
    command.add_argument("--field", type=int, default=0)
    command.add_argument("--base", type=int, default=0)
    command.add_argument("--vstart", type=int, default=1)
    command.add_argument("--vactive", type=int, default=2)
    command.set_defaults(run=show_fifo)

    command = commands.add_parser("timing", help="output HS and DE clocks of one line")
    command.add_argument("--arrival", type=int, default=0)
    command.add_argument("--delay", type=int, default=64)
    command.add_argument("--hsync", type=int, default=22)
    command.add_argument("--pairs", type=int, default=960)
    command.set_defaults(run=show_timing)

    command = commands.add_parser("stop", help="outcome of a pixel clock stop")
    command.add_argument("length", type=float, help="stop in ns")
    command.add_argument("--pixel", type=float, default=12.121, help="pixel clock period in ns")
    command.add_argument("--before", type=float, default=0.0, help="descriptor arrival, ns before the stop")
    command.add_argument("--queued", type=int, default=0, help="lines waiting in the queue at the stop")
    command.add_argument("--reading", action="store_true", help="a line is being read at the stop")
    command.add_argument("--in-flight", type=int, default=0, help="descriptors in flight at the stop")
    command.add_argument("--sent", type=int, default=0, help="line starts during the stop")
    command.set_defaults(run=show_stop)

    command = commands.add_parser("field", help="field of a field start")
    command.add_argument("offset", type=int, help="from the last line edge, in 1/64 samples")
    command.add_argument("period", type=int, help="LINE_PERIOD, in 1/64 samples")
    command.set_defaults(run=lambda a: print(field_of(a.offset, a.period)))

    command = commands.add_parser("bist", help="clk_pix edge of mbist_done with both ports idle")
    command.set_defaults(run=lambda a: print(bist_done_edge()))

    command = commands.add_parser("coefficients", help="compare the table with plain rounding")
    command.set_defaults(run=lambda a: print("\n".join(compare_tables())))

    command = commands.add_parser("vectors", help="write the bench's vectors to tests/cases")
    command.set_defaults(run=lambda a: print("\n".join(vectors())))

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
