#!/usr/bin/env python3
"""The vdec timing models in a chip context, pin by pin beside the flat layout under the same
constraints, with the port groups of the sign-off flat run beside them."""

import argparse
import re
import sys

INSTANCES = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
GROUPS = {"adc": r"adc\d_data", "out_": r"out_", "reg_": r"reg_", "reset": r"[vr]rst_n$", "scan": r"scan_"}
CHECKS = ["setup", "hold"]
TOKEN = re.compile(r"\{([^}]*)\}|(\S+)")

# The block bounds reset assertion by one vclk period without clock latency. A model arc counts
# from the clock pin, so it gains the latency of the synchronizer's clock, and the reset pins are
# only reported.
REPORTED_ONLY = "reset"
# the sign-off flat run's figures that this table does not read
FLAT_OTHER = {"annotation", "insertion", "skew", "budget", "gate"}


class ResultError(Exception):
    pass


def words(line):
    return [braced if braced else plain for braced, plain in TOKEN.findall(line)]


def number(text):
    return None if text == "none" else float(text)


def read_lines(path):
    try:
        with open(path) as source:
            lines = [words(line) for line in source if line.strip()]
    except OSError as error:
        raise ResultError(f"{path}: {error.strerror}")
    if not lines or lines[0][0] != "run":
        raise ResultError(f"{path}: no run line")
    return dict(zip(lines[0][1::2], lines[0][2::2])), lines[1:]


def read_chip(path, block):
    run, lines = read_lines(path)
    if run.get("block") != block:
        raise ResultError(f"{path}: holds the {run.get('block')} block, not the {block}")
    result = {"run": run, "pins": {}, "reference": {}, "mean": None}
    for line in lines:
        if line[0] == "pin" and len(line) == 4 and line[2] in CHECKS:
            result["pins"][(line[1], line[2])] = number(line[3])
        elif line[0] == "reference" and len(line) == 5:
            result["reference"][line[1]] = (line[2], float(line[3]), float(line[4]))
        elif line[0] == "mean" and len(line) == 5:
            result["mean"] = {line[1]: float(line[2]), line[3]: float(line[4])}
        else:
            raise ResultError(f"{path}: unread line: {' '.join(line)}")
    if set(result["reference"]) != {"vclk", "rclk"} or not result["pins"]:
        raise ResultError(f"{path}: no reference registers or no pins")
    return result


def read_signoff_flat(path):
    run, lines = read_lines(path)
    result = {"run": run, "slack": {}}
    for line in lines:
        if line[0] == "slack" and len(line) == 5:
            result["slack"][(line[1], line[2], line[3])] = number(line[4])
        elif line[0] not in FLAT_OTHER | {"mean", "reference"}:
            raise ResultError(f"{path}: unread line: {' '.join(line)}")
    return result


def signoff_group(flat, group, check):
    if flat is None:
        return None
    keys = [(instance, "adc", check) for instance in INSTANCES] if group == "adc" else [("top", group, check)]
    values = [flat["slack"].get(key) for key in keys]
    values = [value for value in values if value is not None]
    return min(values) if values else None


def group_of(pin):
    for group, pattern in GROUPS.items():
        if re.match(pattern, pin):
            return group
    return None


def cell(value, width=9, digits=3):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns a pin's model slack may lie from the flat one")
    parser.add_argument("runs", nargs="+", help="MODE:CORNER=MODEL_RESULT,FLAT_RESULT[,SIGNOFF_FLAT_RESULT]")
    arguments = parser.parse_args()

    misses = []
    text = ["Timing models of vdec in a chip context beside the flat layout under the same constraints, slack in ns",
            f"a pin passes when its model slack lies within {arguments.tolerance * 1000:.0f} ps of the flat slack", ""]
    try:
        for item in arguments.runs:
            key, _, paths = item.partition("=")
            mode, _, corner = key.partition(":")
            files = paths.split(",")
            model = read_chip(files[0], "model")
            flat = read_chip(files[1], "flat")
            signoff = read_signoff_flat(files[2]) if len(files) > 2 else None
            for path, run in ((files[0], model["run"]), (files[1], flat["run"])) + \
                    (((files[2], signoff["run"]),) if signoff else ()):
                if run.get("mode") != mode or run.get("corner") != corner:
                    raise ResultError(f"{path}: holds {run.get('mode')} at {run.get('corner')}, not {mode} at {corner}")
            if model["reference"] != flat["reference"]:
                raise ResultError(f"{files[0]}: reference registers differ from the flat layout's")
            if set(model["pins"]) != set(flat["pins"]):
                raise ResultError(f"{files[0]}: its pins differ from the flat layout's")

            # pin by pin
            worst = {}
            for (pin, check), reference in sorted(flat["pins"].items()):
                group = group_of(pin)
                if group is None:
                    raise ResultError(f"{files[1]}: pin {pin} is in no group")
                value = model["pins"][(pin, check)]
                slot = worst.setdefault((group, check), {"flat": None, "model": None, "difference": None, "pin": "", "pins": 0})
                slot["pins"] += 1
                for side, figure in (("flat", reference), ("model", value)):
                    if figure is not None and (slot[side] is None or figure < slot[side]):
                        slot[side] = figure
                if group == REPORTED_ONLY:
                    continue
                if (reference is None) != (value is None):
                    misses.append(f"{pin} has {'no' if value is None else 'a'} {check} path in the model "
                                  f"and {'none' if reference is None else cell(reference).strip()} in the flat layout, "
                                  f"{mode} at {corner}")
                    continue
                if reference is None:
                    continue
                difference = value - reference
                if slot["difference"] is None or abs(difference) > abs(slot["difference"]):
                    slot["difference"], slot["pin"] = difference, pin
                if abs(difference) > arguments.tolerance:
                    misses.append(f"{pin} {check}: model {difference * 1000:+.1f} ps from the flat layout, {mode} at {corner}")

            text.append(f"{mode} at {corner}")
            header = (f"  {'group':<6} {'check':<6} {'pins':>4} {'flat':>9} {'model':>9} {'sign-off':>9}  "
                      f"{'largest pin difference':<32}")
            text.append(header)
            text.append("  " + "-" * (len(header) - 2))
            for group in GROUPS:
                for check in CHECKS:
                    slot = worst.get((group, check))
                    if slot is None:
                        continue
                    if group == REPORTED_ONLY:
                        largest = "reported only"
                    elif slot["difference"] is None:
                        largest = "no path"
                    else:
                        largest = f"{slot['difference'] * 1000:+6.1f} ps  {slot['pin']}"
                    text.append(f"  {group:<6} {check:<6} {slot['pins']:>4} {cell(slot['flat'])} {cell(slot['model'])} "
                                f"{cell(signoff_group(signoff, group, check))}  {largest}")
            for clock, (pin, early, late) in flat["reference"].items():
                mean = f"mean {flat['mean'][clock]:.3f} ns, " if flat["mean"] else ""
                text.append(f"  {clock}: {mean}reference {pin} at {early:.3f} .. {late:.3f} ns")
            text.append("")
    except (ResultError, ValueError, KeyError, IndexError) as error:
        print(f"CHIP TIMING ERROR: {error}")
        return 2

    text.extend(f"miss: {miss}" for miss in misses)
    text.append("CHIP TIMING FAIL" if misses else "CHIP TIMING PASS")
    with open(arguments.table, "w") as table:
        table.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
