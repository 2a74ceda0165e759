#!/usr/bin/env python3
"""Table and verdict of the timing runs with the metal fill counted, by level, run and variant."""

import argparse
import re
import sys

from flat_timing_table import ResultError, read_result as read_flat_result, words

VARIANTS = ["none", "all", "data", "clock"]
VARIANT_TEXT = {
    "none": "no fill, as sign-off extracts",
    "all": "fill on every net",
    "data": "clock nets without fill, data nets with it",
    "clock": "clock nets with fill, data nets without it",
}
RUNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


def read_level_result(path):
    try:
        with open(path) as source:
            lines = [words(line) for line in source if line.strip()]
    except OSError as error:
        raise ResultError(f"{path}: {error.strerror}")
    if not lines or lines[0][0] != "run":
        raise ResultError(f"{path}: no run line")
    run = dict(zip(lines[0][1::2], lines[0][2::2]))
    slack = {}
    macros = {}
    for line in lines[1:]:
        if line[0] == "slack" and len(line) == 5 and line[3] == "failing":
            slack[line[1]] = (float(line[2]), int(line[4]))
        elif line[0] == "macro" and len(line) == 6 and line[2] == "hold" and line[4] == "slew":
            macros[line[1]] = (float(line[3]), float(line[5]))
        elif line[0] != "annotation":
            raise ResultError(f"{path}: unread line: {' '.join(line)}")
    for check in ("setup", "hold"):
        if check not in slack:
            raise ResultError(f"{path}: no {check} slack")
    if not macros:
        raise ResultError(f"{path}: no SRAM input pins")
    return run, slack, macros


def read_fill(level, counted_log, left_out_log):
    """Fill shapes per layer that the extraction took in, and the count that the other left out."""
    try:
        counted = open(counted_log).read()
        left_out = open(left_out_log).read()
    except OSError as error:
        raise ResultError(f"{error.filename}: {error.strerror}")
    if re.search(r"^extract: fill counted, none in the DEF$", counted, re.M):
        raise ResultError(f"{level}: no fill counted, the DEF holds none ({counted_log})")
    match = re.search(r"^extract: fill counted, (.*) total (\d+)$", counted, re.M)
    if not match:
        raise ResultError(f"{counted_log}: no line of the fill taken in")
    layers = match.group(1).split()
    total = int(match.group(2))
    if len(layers) % 2 or sum(int(count) for count in layers[1::2]) != total or total == 0:
        raise ResultError(f"{counted_log}: unread fill line: {match.group(0)}")
    bare = re.search(r"^extract: fill left out, (\d+) fill shapes in the DEF$", left_out, re.M)
    if not bare:
        raise ResultError(f"{left_out_log}: no line of the fill left out")
    if int(bare.group(1)) != total:
        raise ResultError(f"{level}: {total} fill shapes counted, but {bare.group(1)} left out in the other extraction")
    return " ".join(f"{layer} {count}" for layer, count in zip(layers[0::2], layers[1::2])), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--fill", action="append", default=[], help="LEVEL=COUNTED_LOG,LEFT_OUT_LOG")
    parser.add_argument("--level", action="append", default=[], help="VARIANT:LEVEL:MODE:CORNER=FILE")
    parser.add_argument("--flat", action="append", default=[], help="VARIANT:MODE:CORNER=FILE")
    parser.add_argument("--sram-slew-limit", action="append", required=True,
                        help="CORNER=NS, the SRAM inputs' max_transition at that corner")
    arguments = parser.parse_args()

    faults = []
    fills = {}
    for item in arguments.fill:
        level, _, logs = item.partition("=")
        try:
            fills[level] = read_fill(level, *logs.split(","))
        except (ResultError, TypeError, ValueError) as error:
            faults.append(str(error))

    # rows: (level, mode, corner) -> variant -> (setup, hold, failing setup, failing hold)
    rows = {}
    sram_rows = []
    for item in arguments.level:
        key, _, path = item.partition("=")
        variant, level, mode, corner = key.split(":")
        try:
            run, slack, macros = read_level_result(path)
            if (run.get("level"), run.get("mode"), run.get("corner")) != (level, mode, corner):
                raise ResultError(f"{path}: holds {run.get('level')} {run.get('mode')} at {run.get('corner')}")
            rows.setdefault((level, mode, corner), {})[variant] = (
                slack["setup"][0], slack["hold"][0], slack["setup"][1], slack["hold"][1])
            if variant == "all":
                for name, (hold, slew) in sorted(macros.items()):
                    sram_rows.append((level, mode, corner, name, hold, slew))
        except (ResultError, ValueError) as error:
            faults.append(str(error))
    for item in arguments.flat:
        key, _, path = item.partition("=")
        variant, mode, corner = key.split(":")
        try:
            result = read_flat_result(path)
            run = result["run"]
            if (run.get("mode"), run.get("corner")) != (mode, corner):
                raise ResultError(f"{path}: holds {run.get('mode')} at {run.get('corner')}")
            _, loaded, partial = result["annotation"]
            if loaded or partial:
                raise ResultError(f"{path}: {loaded} loaded drivers without parasitics, {partial} in part")
            setup = result["slack"].get(("design", "all", "setup"))
            hold = result["slack"].get(("design", "all", "hold"))
            if setup is None or hold is None:
                raise ResultError(f"{path}: no constrained setup or hold path")
            rows.setdefault(("flat", mode, corner), {})[variant] = (setup, hold, None, None)
        except (ResultError, ValueError) as error:
            faults.append(str(error))

    levels = ["vdec_channel", "vdec", "flat"]
    for level in levels:
        for mode, corner in RUNS:
            for variant in VARIANTS:
                if variant not in rows.get((level, mode, corner), {}):
                    faults.append(f"no {variant} run of {level}, {mode} at {corner}")

    lines = ["Worst slack in ns with 5% OCV, and failing endpoints, with the metal fill counted in four ways", ""]
    lines += [f"{variant:6} {text}" for variant, text in VARIANT_TEXT.items()]
    lines.append("")
    for level in levels[:2]:
        if level in fills:
            lines.append(f"fill of {level}: {fills[level][0]}, {fills[level][1]} shapes")
    if fills:
        lines.append("")
    lines += [f"{'level':13} {'run':11} {'variant':8} {'setup WNS':>9} {'hold WNS':>9} {'failing setup/hold':>19}"]
    lines.append("-" * len(lines[-1]))
    failing = False
    for level in levels:
        for mode, corner in RUNS:
            for variant in VARIANTS:
                row = rows.get((level, mode, corner), {}).get(variant)
                if row is None:
                    continue
                setup, hold, setup_failing, hold_failing = row
                count = "-" if setup_failing is None else f"{setup_failing}/{hold_failing}"
                lines.append(f"{level:13} {mode + ' ' + corner:11} {variant:8} {setup:9.3f} {hold:9.3f} {count:>19}")
                failing |= setup < 0 or hold < 0 or bool(setup_failing) or bool(hold_failing)
        lines.append("")

    lines += ["Worst of the variants beside none", "",
              f"{'level':13} {'run':11} {'setup none':>10} {'setup worst':>18} {'hold none':>10} {'hold worst':>18}"]
    lines.append("-" * len(lines[-1]))
    for level in levels:
        for mode, corner in RUNS:
            found = rows.get((level, mode, corner), {})
            if "none" not in found:
                continue
            columns = []
            for index in (0, 1):
                worst = min(found, key=lambda variant: found[variant][index])
                columns += [f"{found['none'][index]:10.3f}", f"{found[worst][index]:10.3f} {'(' + worst + ')':7}"]
            lines.append(f"{level:13} {mode + ' ' + corner:11} " + " ".join(columns))
    lines.append("")

    limits = {corner: float(value) for corner, _, value in (item.partition("=") for item in arguments.sram_slew_limit)}
    lines += ["SRAM input pins with all fill counted: worst hold slack and slew, in ns (slew limits "
              + ", ".join(f"{corner} {value:.4f}" for corner, value in sorted(limits.items())) + ")", "",
              f"{'level':13} {'run':11} {'SRAM':32} {'hold':>7} {'slew':>7}"]
    for level, mode, corner, name, hold, slew in sram_rows:
        if corner not in limits:
            faults.append(f"no SRAM slew limit for the {corner} corner")
            continue
        mark = " *" if hold < 0 or slew > limits[corner] else ""
        lines.append(f"{level:13} {mode + ' ' + corner:11} {name:32} {hold:7.3f} {slew:7.3f}{mark}")
        if mark:
            faults.append(f"{name} in {level}, {mode} at {corner}: hold {hold:.3f} ns, slew {slew:.3f} ns")
    if not sram_rows:
        faults.append("no SRAM input pins in the runs with all fill counted")
    lines.append("")

    if failing:
        faults.append("negative slack or failing endpoints in the table")
    lines += [f"fault: {fault}" for fault in faults]
    lines.append("FILL TIMING FAIL" if faults else "FILL TIMING PASS")
    text = "\n".join(lines) + "\n"
    with open(arguments.table, "w") as table:
        table.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
