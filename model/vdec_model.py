#!/usr/bin/env python3
"""Reference model of the decoder as the testbench sees it.

The model draws the ADC line format of one channel (with a cable, a different
gain and offset on half B, and a sync glitch that breaks the line lock), gives
the decoded pixels that the test patterns must produce, and follows the output
stream word by word (FIFOs, line records, round robin, fill on overflow). The
testbench reads the tables that `python3 model/vdec_model.py cases` writes into
tests/cases, and draws the same signal itself.
"""

import math
import sys
from pathlib import Path

# Line format, in samples of one line interval
SYNC_TIP = 32
BLANK = 256
SYNC_END = 64
VSYNC_END = 1792
BURST = (96, 176)
BURST_AMPLITUDE = 64
TAG = (176, 208)
TAG_LEVEL = {"blank": 0, "a": 300, "b": 600}
ACTIVE = (232, 2216)
PIXEL_ZERO = 240
INTERVAL = {15.0: 2240, 12.5: 2688}

# Line and half geometry, in pixels
LINE_PIXELS = 3840
HALF_PIXELS = 1928
GUARD_PIXELS = 8
B_FIRST = 1912
FILL_PIXEL = 0x8010
WORDS_PER_LINE = 960

# Test patterns: (first pixel, last pixel + 1) and (Y, Cb, Cr)
SEGMENTS = [(0, 256), (256, 700), (700, 1150), (1150, 1600), (1600, 2250),
            (2250, 2700), (2700, 3150), (3150, 3584), (3584, 3840)]
PATTERNS = [
    # 75% bars with half saturation, green across the seam
    [(180, 128, 128), (162, 86, 135), (131, 142, 86), (112, 100, 93),
     (84, 156, 163), (65, 114, 170), (35, 170, 121)],
    # grey steps
    [(60, 128, 128), (100, 128, 128), (140, 128, 128), (120, 128, 128),
     (180, 128, 128), (210, 128, 128), (80, 128, 128)],
    # mid-level colours, coloured across the seam
    [(128, 90, 160), (100, 160, 100), (150, 128, 170), (110, 150, 150),
     (90, 110, 100), (170, 100, 140), (130, 140, 120)],
]
# The same two patterns with a grey field across the seam. Seam matching
# works on the luma of the overlap, so coloured overlaps are the seam run's
# case and the other runs use these.
PATTERNS += [[field if k != 3 else (field[0], 128, 128) for k, field in enumerate(PATTERNS[p])] for p in (0, 2)]
# full saturation, which takes the chroma path near the top of its range; no
# yellow, whose peaks would clip at the ADC
PATTERNS += [
    [(170, 166, 16), (145, 54, 34), (106, 202, 222), (128, 128, 128),
     (81, 90, 240), (41, 240, 110), (65, 200, 60)],
]
# Chroma past the 8-bit range, for a channel whose burst is sent at half level
# and its active chroma at twice the level: the decoder's burst-locked gain then
# scales chroma by four. Every coloured field drives one of Cb and Cr to its
# clip while the other stays 116 codes off 128, and its scaled chroma samples
# peak at about 864 codes, inside the 11-bit range. The middle field of each
# half is the outer two mirrored about the axis of the unclipped part, so that
# a carrier phase error, and a steady drift of it, move that part equally both
# ways. The field across the seam stays well inside the range, and its chroma
# magnitude, which no phase error moves, gives the chroma gain of each half. Its
# components sit 88 codes off grey once scaled, so that their rounding moves the
# gain by at most 0.6%.
PATTERNS += [
    [(97, 232, 157), (97, 24, 157), (97, 232, 157), (97, 150, 150),
     (97, 157, 232), (97, 157, 24), (97, 157, 232)],
]
SATURATION_PATTERN = 6
SATURATION_BURST = 0.5
SATURATION_CHROMA = 2.0
SEAM_PATTERNS = (0, 1, 2)
PLAIN_PATTERNS = (3, 1, 4, 5)
TAGS = 16

# Grey staircases between the tag blocks, in 64 steps of 52 pixels, with their
# levels in ADC codes above blanking spread over 20 .. 679, a different order on
# each line. Flat steps give every equalizer input level its own exact output.
STAIRS = 3
STAIR_STEPS = 64
STAIR_FIRST = 256
STAIR_WIDTH = 52
SINE_ENTRIES = 1024
SINE_SCALE = 1 << 14


def luma_code(y):
    """ADC code above blanking that decodes to luma y."""
    return round((y - 16) * 700 / 219)


def decoded_luma(code):
    return round(16 + code * 219 / 700)


def tag_luma(tag):
    """Luma of the tag blocks at both ends of a line; tag = frame % 2 * 8 + line % 8."""
    return 30 + 12 * tag


def line_content(pattern, tag):
    """Per-pixel (Y, Cb, Cr) of one line; patterns past the list are the staircases."""
    if pattern >= len(PATTERNS):
        return stair_content(pattern - len(PATTERNS), tag)
    grey = (tag_luma(tag), 128, 128)
    fields = [grey] + PATTERNS[pattern] + [grey]
    pixels = []
    for (first, end), field in zip(SEGMENTS, fields):
        pixels.extend([field] * (end - first))
    return pixels


def stair_codes(stair):
    return [20 + (step * 263 + stair * 97) % 660 for step in range(STAIR_STEPS)]


def stair_content(stair, tag):
    grey = (tag_luma(tag), 128, 128)
    pixels = [grey] * STAIR_FIRST
    for code in stair_codes(stair):
        pixels.extend([(decoded_luma(code), 128, 128)] * STAIR_WIDTH)
    pixels.extend([grey] * (LINE_PIXELS - len(pixels)))
    return pixels


def equalized(coefficients, sample):
    """Equalizer output for a flat input: each tap's product split at bit 5 of the sample, the
    low product without its 4 LSBs, the sum rounded to whole codes and saturated."""
    high = sum(c * (sample >> 5) for c in coefficients)
    low = sum((c * (sample & 31)) >> 4 for c in coefficients)
    return min(1023, max(-1024, (2 * high + low + 128) >> 8))


def scaled_luma(level):
    """8-bit Y of an equalized level, Y = 16 + L * 1281 / 4096, rounded and clipped."""
    return min(255, max(0, (16 * 4096 + level * 1281 + 2048) >> 12))


def sine_table():
    return [round(SINE_SCALE * math.sin(2 * math.pi * i / SINE_ENTRIES)) for i in range(SINE_ENTRIES)]


def line_pixel(kind, n):
    """Line pixel held at sample n of active video. Pixel p of a half is centred on sample
    240 + p / 0.98, and the nearest one is held, rounding half up. The eight guard pixels at each
    end of a half are the line's own pixels, or repeat pixel 0 or 3,839 beyond the line's ends."""
    p = ((n - PIXEL_ZERO) * 98 + 50) // 100
    p = min(max(p, -GUARD_PIXELS), HALF_PIXELS + GUARD_PIXELS - 1)
    if kind == "b":
        p += B_FIRST
    return min(max(p, 0), LINE_PIXELS - 1)


class Cable:
    """Flat gain and a three-tap low-pass (taps a, b, a over a + b + a), one sample of delay."""

    def __init__(self, gain=1.0, side=0, centre=1):
        self.gain = gain
        self.side = side
        self.centre = centre
        self.history = [BLANK, BLANK]

    def step(self, level):
        total = self.side * (level + self.history[1]) + self.centre * self.history[0]
        self.history = [level, self.history[0]]
        filtered = total / (2 * self.side + self.centre)
        return BLANK + self.gain * (filtered - BLANK)


class Source:
    """One channel's line format, interval by interval, with its subcarrier running on."""

    def __init__(self, rate=15.0, subcarrier_ppm=0.0, phase=0.0, cable=None, burst=1.0, chroma=1.0):
        self.interval = INTERVAL[rate]
        self.step_phase = 2 * math.pi / 8 * (1 + subcarrier_ppm * 1e-6)
        self.phase = phase
        self.cable = cable or Cable()
        self.burst = burst
        self.chroma = chroma

    def interval_samples(self, kind, pixels=None, gain=1.0, offset=0.0, glitch_at=None):
        """kind is 'vsync', 'blank', 'a', 'b' or 'lost' (no signal, blanking level); pixels the
        line content for a and b."""
        samples = []
        for n in range(self.interval):
            if kind == "lost":
                level = BLANK
            elif kind == "vsync":
                level = SYNC_TIP if n < VSYNC_END else BLANK
            elif n < SYNC_END:
                level = SYNC_TIP
            elif BURST[0] <= n < BURST[1]:
                level = BLANK + self.burst * BURST_AMPLITUDE * math.sin(self.phase)
            elif TAG[0] <= n < TAG[1]:
                level = BLANK + TAG_LEVEL[kind]
            elif ACTIVE[0] <= n < ACTIVE[1] and kind in ("a", "b"):
                y, cb, cr = pixels[line_pixel(kind, n)]
                chroma = 2 * (cb - 128) * math.sin(self.phase) + 2 * (cr - 128) * math.cos(self.phase)
                level = BLANK + luma_code(y) + self.chroma * chroma
            else:
                level = BLANK
            if glitch_at is not None and glitch_at <= n < glitch_at + SYNC_END and kind != "lost":
                level = SYNC_TIP
            level = BLANK + gain * (level - BLANK) + offset
            self.phase += self.step_phase
            sample = self.cable.step(level)
            samples.append(min(1023, max(0, math.floor(sample + 0.5))))
        return samples


def expected_pixels(pattern, tag, b_gain=1.0, chroma_gain=1.0):
    """Decoded 16-bit pixels of a line. Seam matching corrects the luma of half B only, so the
    chroma of half B keeps its gain. chroma_gain is the active chroma over the burst, both
    relative to the line format, which the burst-locked gain passes on to Cb and Cr."""
    out = []
    for p, (y, cb, cr) in enumerate(line_content(pattern, tag)):
        cb = min(255, max(0, round(128 + chroma_gain * (cb - 128))))
        cr = min(255, max(0, round(128 + chroma_gain * (cr - 128))))
        if p >= HALF_PIXELS:
            cb = round(128 + b_gain * (cb - 128))
            cr = round(128 + b_gain * (cr - 128))
        y = decoded_luma(luma_code(y))
        out.append(((cb if p % 2 == 0 else cr) << 8) | y)
    return out


def expected_sync_heights(b_gain=1.0):
    return BLANK - SYNC_TIP, round(b_gain * (BLANK - SYNC_TIP))


def seam_gain_q14(b_gain):
    """SEAM bits 15:0 for half B at b_gain: g = hA / hB, limited to 0.5 .. 2.0."""
    return round(min(2.0, max(0.5, 1 / b_gain)) * (1 << 14))


class Stream:
    """Output side, one cycle at a time: each channel's line is read at 7 pixels in 8 cycles into
    its FIFO, and the interleaver sends one word a cycle while ready is high."""

    def __init__(self, depth=256, records=4):
        self.depth = depth
        self.records = records
        self.fifo = [0] * 4
        self.lines = [[] for _ in range(4)]
        self.turn = 0
        self.lost = [0] * 4
        self.dropped = [0] * 4
        self.sent = []

    def start_line(self, channel):
        queue = self.lines[channel]
        if len(queue) >= self.records:
            self.dropped[channel] += 1
            queue.append(None)
            return
        queue.append({"written": 0, "kept": None, "sent": 0})

    def produce_word(self, channel):
        if not self.lines[channel]:
            return
        line = self.lines[channel][-1]
        if line is None or line["written"] == WORDS_PER_LINE:
            return
        if line["kept"] is None and self.fifo[channel] < self.depth:
            self.fifo[channel] += 1
        elif line["kept"] is None:
            line["kept"] = line["written"]
        if line["kept"] is not None:
            self.lost[channel] += 1
        line["written"] += 1

    def end_line(self, channel):
        if self.lines[channel] and self.lines[channel][-1] is None:
            self.lines[channel].pop()

    def _ready_word(self, channel):
        queue = [line for line in self.lines[channel] if line is not None]
        if not queue:
            return None
        line = queue[0]
        kept = line["kept"] if line["kept"] is not None else WORDS_PER_LINE
        if line["sent"] < kept:
            return line if self.fifo[channel] > 0 else None
        return line if line["kept"] is not None else None

    def cycle(self, ready):
        if not ready:
            return None
        for step in range(4):
            channel = (self.turn + step) % 4
            line = self._ready_word(channel)
            if line is None:
                continue
            kept = line["kept"] if line["kept"] is not None else WORDS_PER_LINE
            fill = line["sent"] >= kept
            if not fill:
                self.fifo[channel] -= 1
            word = line["sent"]
            line["sent"] += 1
            if line["sent"] == WORDS_PER_LINE:
                self.lines[channel].remove(line)
            self.turn = (channel + 1) % 4
            self.sent.append((channel, word, fill))
            return channel, word, fill
        return None


def stream_run(offsets, cycles, ready, interval=2240, gaps=()):
    """Runs the stream model with line reads starting at offsets[c] + k * 2 * interval; line
    periods k in gaps have no line (frame blanking)."""
    stream = Stream()
    read_cycles = WORDS_PER_LINE * 4 * 8 // 7 + 8
    first_fill = {}
    counts = [0] * 4
    for t in range(cycles):
        for c in range(4):
            phase = (t - offsets[c]) % (2 * interval)
            if t < offsets[c] or (t - offsets[c]) // (2 * interval) in gaps:
                continue
            if phase == 0:
                stream.start_line(c)
            if phase < read_cycles and phase % 32 in (4, 9, 13, 18, 22, 27, 31):
                stream.produce_word(c)
            if phase == read_cycles:
                stream.end_line(c)
        sent = stream.cycle(ready(t))
        if sent:
            c, word, fill = sent
            if fill and (c, counts[c]) not in first_fill:
                first_fill[(c, counts[c])] = word
            if word == WORDS_PER_LINE - 1:
                counts[c] += 1
    return stream, first_fill


def write_cases(folder):
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["// Generated by model/vdec_model.py (python3 model/vdec_model.py cases); do not edit.",
             "// Per segment: [63:52] first pixel, [51:40] end pixel, [39:30] ADC code above",
             f"// blanking, [23:16] Y, [15:8] Cb, [7:0] Cr. {len(PATTERNS)} patterns of 7 segments, the 16 line tags,",
             f"// then {STAIRS} staircases of {STAIR_STEPS} steps."]
    for pattern in range(len(PATTERNS)):
        for (first, end), (y, cb, cr) in zip(SEGMENTS[1:-1], PATTERNS[pattern]):
            code = luma_code(y)
            word = first << 52 | end << 40 | code << 30 | decoded_luma(code) << 16 | cb << 8 | cr
            lines.append(f"{word:016x}")
    for tag in range(TAGS):
        code = luma_code(tag_luma(tag))
        first, end = SEGMENTS[0]
        word = first << 52 | end << 40 | code << 30 | decoded_luma(code) << 16 | 128 << 8 | 128
        lines.append(f"{word:016x}")
    for stair in range(STAIRS):
        for step, code in enumerate(stair_codes(stair)):
            first = STAIR_FIRST + step * STAIR_WIDTH
            word = first << 52 | (first + STAIR_WIDTH) << 40 | code << 30 | decoded_luma(code) << 16 | 128 << 8 | 128
            lines.append(f"{word:016x}")
    (folder / "patterns.hex").write_text("\n".join(lines) + "\n")

    sine = ["// Generated by model/vdec_model.py (python3 model/vdec_model.py cases); do not edit.",
            f"// sin(2 pi i / {SINE_ENTRIES}) times {SINE_SCALE}, 16-bit two's complement."]
    sine += [f"{value & 0xFFFF:04x}" for value in sine_table()]
    (folder / "sine.hex").write_text("\n".join(sine) + "\n")


# Carrier loop, per burst: phase by 320 * S_cos units of 2^-24 cycle, frequency by 1/4,096 of
# that up to 48.4 degrees (|S_cos| <= 1.125 S_sin), quarter and half turns beyond, and the chroma
# gain on reference intervals, by a quarter of a small error once the phase has settled
BURST_NOMINAL = 8192
BURST_PRESENT = 2048
FINE_LIMIT = 7000
PHASE_STEP = 320
FREQUENCY_SHIFT = 12
PHASE_TOLERANCE = 2.0
GAIN_TOLERANCE = 0.01
GAIN_CLOSE = 128


def acquisition_trace(interval, ppm, phase, kinds, burst=1.0):
    """Carrier phase error (degrees, worst over the active pixels) and chroma gain in force over
    each interval's active video. kinds holds 'v' (vertical sync, no burst), 'k' (blanking), 'a' and 'b' (halves);
    the first interval's burst is the first under lock. phase is the start error in cycles."""
    error = phase
    drift = 0.125 * ppm * 1e-6
    gain = 1024
    gain_settled = False
    trace = []
    for kind in kinds:
        if kind != "v":
            scale = BURST_NOMINAL * burst * gain / 1024
            sine_sum = round(scale * math.cos(2 * math.pi * error))
            cosine_sum = round(scale * math.sin(2 * math.pi * error))
            fine = sine_sum >= 0 and sine_sum + (sine_sum >> 3) >= abs(cosine_sum)
            settled = abs(cosine_sum) < (abs(sine_sum) >> 4)
            if abs(sine_sum) + abs(cosine_sum) >= BURST_PRESENT:
                if fine:
                    correction = PHASE_STEP * min(FINE_LIMIT, max(-FINE_LIMIT, cosine_sum))
                    error -= correction / 2 ** 24
                    drift -= (correction >> FREQUENCY_SHIFT) / 2 ** 24
                    if kind in "ka":
                        gain_error = BURST_NOMINAL - sine_sum
                        if settled and gain_settled and -GAIN_CLOSE <= gain_error < GAIN_CLOSE:
                            step = (gain_error + 16) >> 5
                        else:
                            step = gain_error >> 3
                        gain = min(4095, max(512, gain + step))
                        gain_settled = settled
                elif abs(cosine_sum) > abs(sine_sum):
                    error -= 0.25 if cosine_sum >= 0 else -0.25
                else:
                    error -= 0.5
            error = (error + 0.5) % 1 - 0.5
        # active video n = 232 .. 2215, measured from the burst's middle at n = 136
        worst = max(abs(error + drift * (n - 136)) for n in (232, 2215)) * 360
        trace.append((kind, worst, gain))
        error = (error + drift * interval + 0.5) % 1 - 0.5
    return trace


def acquisition_bursts(interval, ppm, lines, steps=720):
    """Most bursts under lock, over start phases, after which an interval's active video still
    sees more than the phase or gain tolerance; 60 intervals of frames of `lines` lines."""
    kinds = (("v" * 3 + "k" + "ab" * lines) * 30)[3:63]
    most = 0
    for sign in (1, -1):
        for k in range(steps):
            trace = acquisition_trace(interval, sign * ppm, k / steps, kinds)
            late = [j for j, (kind, worst, gain) in enumerate(trace)
                    if kind != "v" and (worst >= PHASE_TOLERANCE or abs(gain / 1024 - 1) >= GAIN_TOLERANCE)]
            if late:
                most = max(most, sum(1 for kind, _, _ in trace[:late[-1] + 1] if kind != "v"))
    return most


def report_stall(start, stall, recovery, repeats, offsets, gaps=()):
    def ready(t):
        for k in range(repeats):
            first = start + k * (stall + recovery)
            if first <= t < first + stall:
                return False
        return True

    cycles = start + repeats * (stall + recovery) + 4 * 4480
    stream, first_fill = stream_run(offsets, cycles, ready, gaps=gaps)
    print(f"stall {stall} x {repeats}, recovery {recovery}: lost words {stream.lost}, dropped {stream.dropped}")
    for (c, line), word in sorted(first_fill.items()):
        print(f"  channel {c} line {line}: fill from word {word}")


def main(argv):
    if len(argv) > 1 and argv[1] == "cases":
        write_cases(Path(__file__).resolve().parent.parent / "tests" / "cases")
    elif len(argv) > 1 and argv[1] == "stall":
        # line reads of the four channels 200 cycles apart, as in the stall run
        offsets = [2300, 2500, 2700, 2900]
        report_stall(2900 + 200, 1400, 0, 1, offsets)
        report_stall(2900 + 200, 1100, 7700, 2, offsets)
        # channel 0 alone from the fourth line before a frame gap of two line periods,
        # out_ready low until just past the next frame's first line start
        report_stall(2300 + 230, 28000, 0, 1, [2300, 10 ** 9, 10 ** 9, 10 ** 9], gaps=(4, 5))
    elif len(argv) > 1 and argv[1] == "saturation":
        # expected Cb and Cr of each field, and the peak of the scaled chroma samples
        gain = SATURATION_CHROMA / SATURATION_BURST
        pixels = expected_pixels(SATURATION_PATTERN, 0, chroma_gain=gain)
        for (first, end), (y, cb, cr) in zip(SEGMENTS[1:-1], PATTERNS[SATURATION_PATTERN]):
            peak = 2 * gain * math.hypot(cb - 128, cr - 128)
            print(f"pixels {first} .. {end - 1}: Cb {pixels[first] >> 8}, Cr {pixels[first + 1] >> 8}, "
                  f"scaled chroma peak {peak:.0f}")
    elif len(argv) > 1 and argv[1] == "acquisition":
        # bursts under lock until the carrier phase holds within the tolerance, worst case
        for ppm in (0, 50, 100, 150, 200):
            counts = [acquisition_bursts(interval, ppm, lines) for interval in INTERVAL.values() for lines in (2, 3, 4, 5, 30)]
            print(f"{ppm:3d} ppm: at most {max(counts)} bursts")
    elif len(argv) > 1 and argv[1] == "line":
        source = Source(cable=Cable(0.96, 1, 14))
        pixels = line_content(0, 3)
        for kind in ("a", "b"):
            samples = source.interval_samples(kind, pixels)
            print(kind, samples[:8], samples[ACTIVE[0]:ACTIVE[0] + 16], samples[1000:1008])
    else:
        print("usage: vdec_model.py cases | stall | saturation | acquisition | line")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
