#!/usr/bin/env python3
# Cycle model of one channel's equalizer loop and sync separator, checked against a trace.

import argparse
import csv
import sys
from collections import deque

TAPS = 8
CURSOR = 2
COEF_ONE = 0x1000
COEF_MIN = -8192
COEF_MAX = 8191
EQ_MIN = -1024
EQ_MAX = 1023
DEAD_ZONE = 16
TIP_TARGET = -224
BLANK_TARGET = 0

INTERVAL = (2240, 2688)
PERIOD_TOLERANCE = 8
CONFIRM = 32
VSYNC_WIDTH = 512
COUNT_IDLE = 4095
RUN_MAX = 4095
WATCHDOG = 16384
TAG_BLANK = 4800
TAG_A = 14400

INPUTS = ("cycle", "rst", "sample", "adapt", "step", "steady", "rate")
OUTPUTS = ("eq", "ten", "ttip", "count", "run", "tip", "blank", "height", "half", "hv",
           "tagsum", "blanksum", "tipsum", "dc") + tuple(f"c{k}" for k in range(TAPS))
CONTEXT = ("count", "eq", "dc", "ten", "ttip")


class TraceError(Exception):
    pass


class Unfollowable(Exception):
    pass


def sign(value):
    return (value > 0) - (value < 0)


def saturate(value, low, high):
    return low if value < low else high if value > high else value


# Equalizer arithmetic
#   The equalized sample of cycle t is built from the coefficients of cycle t - 3
#   (products, sums, rounding in cycles t - 2 .. t) and the clamped samples
#   s(t-4-k) for tap k, so the cursor sample s(t-6) reaches eq six cycles later.
#   x_high is the arithmetic x >> 5 (x[10:5]), x_low is x & 31 (x[4:0]), and
#   floor(c * x_low / 16) is an arithmetic >> 4.
def equalize(coefs, taps):
    high = 0
    low = 0
    for c, x in zip(coefs, taps):
        high += c * (x >> 5)
        low += (c * (x & 31)) >> 4
    return saturate((2 * high + low + 128) >> 8, EQ_MIN, EQ_MAX)


# Choices where the plan leaves a detail open
#   - dead zone: |x| <= 16 gives input sign 0 ("within 16 codes" taken as inclusive)
#   - error sign has three values, and an equalized sample exactly on the target moves nothing
#   - the error stage registers sign(target - eq(t)) at t + 1, gated by ten(t) and adapt(t);
#     the input signs registered with it are those of the samples that made eq(t),
#     s(t-4-k), which is "four samples back" for tap 0
#   - the coefficient register at t + 2 takes step(t + 1), 1 << EQ_STEP, and saturates at
#     -8192 and 8191
#   - near the target (--near-wait): from a step of 4 LSBs, while |target - eq(t)| < 2 * step(t), the error sign
#     of eq(t) is given only if no coefficient register changed at t - 2, t - 1, t or
#     t + 1, the moves that eq(t), built from the coefficients of t - 3, does not show yet;
#     the last of them comes from the error of eq(t - 1) on the same edge
def input_sign(x):
    return 0 if -DEAD_ZONE <= x <= DEAD_ZONE else sign(x)


class Interval:
    def __init__(self, cycle, qualified, trains):
        self.cycle = cycle
        self.qualified = qualified
        self.trains = trains
        self.pulse_open = True
        self.width = CONFIRM
        self.tag = None
        self.tag_relative = None
        self.tip_sum = None
        self.input_tip_sum = None
        self.levels_taken = False

    @property
    def vertical(self):
        return self.width > VSYNC_WIDTH

    @property
    def kind(self):
        if self.pulse_open and self.width <= VSYNC_WIDTH:
            return None
        if self.vertical:
            return "vertical"
        if self.tag is None:
            return None
        return ("blanking", "half A", "half B")[self.tag]


class Channel:
    def __init__(self, near_wait=False):
        self.near_wait = near_wait
        self.reset()

    def reset(self):
        self.coefs = [COEF_ONE if k == CURSOR else 0 for k in range(TAPS)]
        self.coef_history = deque([list(self.coefs)] * 4, maxlen=4)
        self.samples = deque([0] * 13, maxlen=13)
        self.error = 0
        self.error_signs = [0] * TAPS
        self.step_value = 1
        self.moves = deque([False] * 4, maxlen=4)
        self.eq = 0

        self.run = 0
        self.count = COUNT_IDLE
        self.tip_sum = 0
        self.input_tip_sum = 0
        self.blank_sum = 0
        self.tag_sum = 0
        self.tip = TIP_TARGET
        self.blank = BLANK_TARGET
        self.height = 0
        self.half = 0
        self.hv = 0
        self.quiet = 0
        self.current = None
        self.ten = 0
        self.ttip = 0
        self.adapt = 0
        self.steady = 0

    def outputs(self):
        values = {
            "eq": self.eq, "ten": self.ten, "ttip": self.ttip, "count": self.count,
            "run": self.run, "tip": self.tip, "blank": self.blank, "height": self.height,
            "half": self.half, "hv": self.hv, "tagsum": self.tag_sum,
            "blanksum": self.blank_sum, "tipsum": self.tip_sum, "dc": sum(self.coefs),
        }
        for k in range(TAPS):
            values[f"c{k}"] = self.coefs[k]
        return values

    # One rising edge: every register of cycle t from those of t - 1 and the inputs of t.
    def clock(self, cycle, sample, adapt, step, steady, period):
        eq_before = self.eq
        ten_before = self.ten
        ttip_before = self.ttip

        # coefficient update
        if self.error:
            for k in range(TAPS):
                move = self.step_value * self.error * self.error_signs[k]
                self.coefs[k] = saturate(self.coefs[k] + move, COEF_MIN, COEF_MAX)
        self.moves.append(self.coefs != self.coef_history[-1])
        self.coef_history.append(list(self.coefs))

        # error slicer
        taps_before = [self.samples[-5 - k] for k in range(TAPS)]
        target = TIP_TARGET if ttip_before else BLANK_TARGET
        error = sign(target - eq_before) if ten_before and self.adapt else 0
        if (self.near_wait and self.step_value >= 4 and abs(target - eq_before) < 2 * self.step_value
                and any(self.moves)):
            error = 0
        self.error = error
        self.error_signs = [input_sign(x) for x in taps_before]
        self.step_value = 1 << step

        # equalized sample
        self.samples.append(sample)
        self.eq = equalize(self.coef_history[0], [self.samples[-5 - k] for k in range(TAPS)])

        self.separate(cycle, eq_before, period)
        self.adapt = adapt
        self.steady = steady
        self.gate(period)

    # Sync separator choices
    #   - below the slice: 2 * eq < tip + blank, with no rounding of the half-way level
    #   - run(t) counts the samples below the slice up to and including eq(t-1), and
    #     saturates at 4095 (the trace shows only that it passes 1,792); count(t) is n of
    #     eq(t) and stays at 4095 once it gets there
    #   - a sync is confirmed on the edge that brings run to 32, which loads count with 32
    #   - before confirmation a sample below the slice is at n = run; the tip sum starts
    #     afresh at n = 16, the blanking sum at n = 72 and the tag sum at n = 176, and
    #     each sum register holds the samples up to and including eq(t-1)
    #   - one line period after the previous sync: the distance between the two samples
    #     n = 0 is within T - 8 .. T + 8 (count at confirmation minus 31); the first sync
    #     after a reset has no previous one and qualifies for nothing
    #   - levels are taken on the edge after n = 87 (visible at n = 89), from a qualified
    #     sync whose pulse has already ended: tip = tip sum >> 5, blank = blank sum >> 4
    #     (both floor), height = blank - tip
    #   - the tag is read on the edge after n = 207 (hv at n = 209) for every confirmed sync,
    #     as tag sum - 2 * blank sum of the same interval against 4,800 and 14,400
    #     (below 4,800 blanking, below 14,400 half A, from 14,400 on half B)
    #   - half is the type of the current interval, read at n = 209 and 0 from each
    #     confirmation until then (the trace showed this; the plan does not say)
    #   - a pulse wider than 512 samples makes its interval vertical whatever its tag
    def separate(self, cycle, eq, period):
        below = 2 * eq < self.tip + self.blank
        run = self.run
        count = self.count
        current = self.current

        # tip mean window n = 16 .. 47
        if below and run == 16:
            self.tip_sum = eq
            self.input_tip_sum = self.samples[-8]
        elif below and 17 <= run < CONFIRM:
            self.tip_sum += eq
            self.input_tip_sum += self.samples[-8]
        elif CONFIRM <= count <= 47:
            self.tip_sum += eq
            self.input_tip_sum += self.samples[-8]
        if count == 48 and current is not None:
            current.tip_sum = self.tip_sum
            current.input_tip_sum = self.input_tip_sum

        # blanking and tag windows
        if count == 72:
            self.blank_sum = eq
        elif 73 <= count <= 87:
            self.blank_sum += eq
        if count == 176:
            self.tag_sum = eq
        elif 177 <= count <= 207:
            self.tag_sum += eq

        # levels
        self.quiet += 1
        if count == 88 and current is not None and current.qualified and not current.pulse_open:
            self.tip = self.tip_sum >> 5
            self.blank = self.blank_sum >> 4
            self.height = self.blank - self.tip
            current.levels_taken = True
            self.quiet = 0
        if self.quiet >= WATCHDOG:
            raise Unfollowable(f"cycle {cycle}: {WATCHDOG} samples without a level update, "
                               "where the level watchdog and search would act (not modelled)")

        # interval type
        self.hv = 0
        if count == 208 and current is not None:
            relative = self.tag_sum - 2 * self.blank_sum
            self.half = 0 if relative < TAG_BLANK else 1 if relative < TAG_A else 2
            self.hv = 1
            current.tag = self.half
            current.tag_relative = relative

        # pulse width
        if current is not None and current.pulse_open:
            if below:
                current.width = min(run + 1, RUN_MAX)
            else:
                current.pulse_open = False

        # run and count
        self.run = min(run + 1, RUN_MAX) if below else 0
        if below and run == CONFIRM - 1:
            distance = None if count == COUNT_IDLE else count - (CONFIRM - 1)
            qualified = distance is not None and abs(distance - period) <= PERIOD_TOLERANCE
            trains = (qualified and current is not None and current.qualified
                      and current.kind == "blanking")
            self.current = Interval(cycle, qualified, trains)
            self.count = CONFIRM
            self.half = 0
        elif count < COUNT_IDLE:
            self.count = count + 1

    # Training gates
    #   - ten and ttip belong to eq(t) and count(t) of the same cycle
    #   - the sync trains at n = 32 .. 63 (tip) and 64 .. 95 (blanking) when it and the
    #     interval before it qualified and that interval was a horizontal blanking interval
    #   - the predicted edge trains at n = T - 8 .. T - 1 (blanking) and T .. T + 31 (tip)
    #     of a qualified horizontal blanking interval, in every cycle where steady(t) is 1;
    #     it ends when the next sync is confirmed, which restarts n
    #   - half B gets no gate of its own: its tag is read after the sync has trained, and
    #     a half B follows a half A in normal order, which never trains
    def gate(self, period):
        current = self.current
        count = self.count
        self.ten = 0
        self.ttip = 0
        if current is None:
            return
        if current.trains and CONFIRM <= count <= 95:
            self.ten = 1
            self.ttip = int(count <= 63)
        elif (current.qualified and current.kind == "blanking" and self.steady
              and period - 8 <= count <= period + CONFIRM - 1):
            self.ten = 1
            self.ttip = int(count >= period)


class Figures:
    def __init__(self, write, listing):
        self.write = write
        self.listing = listing
        self.open = None

    def track(self, cycle, channel):
        dc = sum(channel.coefs)
        if channel.ten:
            if self.open is None:
                self.open = {"cycle": cycle, "before": dc, "peak": dc, "low": dc, "last": cycle}
            self.open["last"] = cycle
        if self.open is not None:
            if cycle <= self.open["last"] + 2:
                self.open["peak"] = max(self.open["peak"], dc)
                self.open["low"] = min(self.open["low"], dc)
                self.open["after"] = dc
        if channel.hv and self.listing:
            self.list_interval(cycle, channel)
        if channel.hv and self.open is not None and cycle > self.open["last"] + 2:
            self.emit(channel.current, channel.height)

    def list_interval(self, cycle, channel):
        interval = channel.current
        tip = "-" if interval.tip_sum is None else f"{interval.tip_sum / 32:.2f}"
        flags = [name for name, value in (("qualified", interval.qualified),
                                          ("trains", interval.trains),
                                          ("levels", interval.levels_taken)) if value]
        self.write(f"INTERVAL {cycle}: sync {interval.cycle}, {interval.kind or 'pulse on'}, "
                   f"tag sum {interval.tag_relative}, tip mean {tip}, "
                   f"blank mean {channel.blank_sum / 16:.2f}, height {channel.height}, "
                   f"dc {sum(channel.coefs)}, {' '.join(flags) or '-'}")

    def emit(self, interval, height, note=""):
        episode = self.open
        self.open = None
        if interval is not None and interval.tip_sum is not None:
            tip = f"{interval.tip_sum / 32:.2f}"
            target = ""
            if interval.input_tip_sum and interval.input_tip_sum < -32 * DEAD_ZONE:
                target = f", target {round(COEF_ONE * TIP_TARGET * 32 / interval.input_tip_sum)}"
        else:
            tip = "-"
            target = ""
        if interval is not None and interval.tag_relative is not None:
            tag = f"{interval.tag_relative} against {TAG_BLANK}/{TAG_A} ({interval.kind})"
        else:
            tag = "-"
        after = episode.get("after", episode["before"])
        self.write(f"FIGURE interval {episode['cycle']}: dc before {episode['before']}, "
                   f"peak {episode['peak']}, low {episode['low']}, after {after}{target}; "
                   f"tip mean during n=16..47 {tip}; tag sum {tag}; height {height}{note}")

    def flush(self, channel, note):
        if self.open is not None:
            self.emit(channel.current, channel.height, note)


def read_trace(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise TraceError(f"cannot open {path}: {error.strerror}")
    reader = csv.reader(handle)
    header = next(reader, None)
    if header is None:
        raise TraceError(f"{path}: empty trace")
    missing = [name for name in INPUTS + OUTPUTS if name not in header]
    if missing:
        raise TraceError(f"{path}: missing column {', '.join(missing)}")
    index = {name: header.index(name) for name in INPUTS + OUTPUTS}
    for line, fields in enumerate(reader, start=2):
        if len(fields) != len(header):
            raise TraceError(f"{path} line {line}: {len(fields)} fields, header has {len(header)}")
        try:
            yield {name: int(fields[column]) for name, column in index.items()}
        except ValueError:
            raise TraceError(f"{path} line {line}: unparsed value in {','.join(fields)}")


def check_inputs(row, previous_cycle):
    cycle = row["cycle"]
    if previous_cycle is not None and cycle != previous_cycle + 1:
        raise Unfollowable(f"cycle {cycle} follows cycle {previous_cycle}")
    if row["rst"] not in (0, 1) or row["adapt"] not in (0, 1) or row["steady"] not in (0, 1):
        raise Unfollowable(f"cycle {cycle}: rst, adapt and steady must be 0 or 1")
    if row["step"] not in range(4) or row["rate"] not in (0, 1):
        raise Unfollowable(f"cycle {cycle}: step {row['step']} or rate {row['rate']} out of range")
    if not EQ_MIN <= row["sample"] <= EQ_MAX:
        raise Unfollowable(f"cycle {cycle}: sample {row['sample']} outside 11 bits")


def run(arguments, write):
    columns = OUTPUTS
    if arguments.columns:
        columns = tuple(name.strip() for name in arguments.columns.split(","))
        unknown = [name for name in columns if name not in OUTPUTS]
        if unknown:
            raise TraceError(f"--columns: {', '.join(unknown)} is not a compared column")

    channel = Channel(near_wait=arguments.near_wait)
    figures = Figures(write, arguments.intervals)
    history = deque(maxlen=8)
    started = False
    previous_cycle = None
    compared = 0
    departure = None
    after = 0

    for row in read_trace(arguments.trace):
        check_inputs(row, previous_cycle)
        previous_cycle = row["cycle"]
        cycle = row["cycle"]

        # start at a reset
        if not started:
            if cycle < arguments.start or row["rst"]:
                continue
            started = True
            write(f"model starts in the reset at cycle {cycle}")

        if row["rst"] == 0:
            figures.flush(channel, " (cut by reset)")
            channel.reset()
        else:
            try:
                channel.clock(cycle, row["sample"], row["adapt"], row["step"], row["steady"],
                              INTERVAL[row["rate"]])
            except Unfollowable:
                if departure is None:
                    raise
                break
            figures.track(cycle, channel)
        model = channel.outputs()
        history.append((cycle, model, row))

        if departure is None:
            compared += 1
            wrong = [name for name in columns if model[name] != row[name]]
            if wrong:
                departure = (cycle, wrong)
        else:
            after += 1
            if after >= 3:
                break

    if not started:
        raise Unfollowable(f"no reset at or after cycle {arguments.start} to start from")
    if departure is None:
        figures.flush(channel, " (end of trace)")
        write(f"no departure in {compared} cycles")
        return 0

    cycle, wrong = departure
    model, rtl = next(entry[1:] for entry in history if entry[0] == cycle)
    name = wrong[0]
    also = f" (also {', '.join(wrong[1:])})" if wrong[1:] else ""
    write(f"DEPARTURE at cycle {cycle}: column {name}, model {model[name]}, RTL {rtl[name]}{also}")
    names = CONTEXT + tuple(name for name in wrong[:2] if name not in CONTEXT)
    write("context, model/RTL:")
    write(f"  {'cycle':>7} " + "  ".join(f"{name:>13}" for name in names))
    for entry_cycle, model, rtl in history:
        cells = "  ".join(f"{model[name]:>6}/{rtl[name]:<6}" for name in names)
        mark = "<" if entry_cycle == cycle else " "
        write(f"  {entry_cycle:>7} {cells} {mark}")
    return 1


def main():
    parser = argparse.ArgumentParser(
        description="Run the equalizer and sync separator model over a trace's inputs and "
                    "compare every output column cycle by cycle.")
    parser.add_argument("trace", help="trace CSV")
    parser.add_argument("--from", dest="start", type=int, default=0, metavar="CYCLE",
                        help="start at the first reset at or after CYCLE")
    parser.add_argument("--columns", help="compare only these columns (comma separated)")
    parser.add_argument("--near-wait", action="store_true",
                        help="near the target, give an error sign only when no coefficient "
                             "move is still in the loop")
    parser.add_argument("--intervals", action="store_true",
                        help="also list every interval when its tag is read")
    parser.add_argument("--report", metavar="FILE", help="also write the output to FILE")
    arguments = parser.parse_args()

    lines = []

    def write(text):
        print(text, flush=True)
        lines.append(text)

    try:
        status = run(arguments, write)
    except (TraceError, Unfollowable) as error:
        write(f"ERROR: {error}")
        status = 2
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
