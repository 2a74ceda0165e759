#!/usr/bin/env python3
"""Table and verdict of the flat timing runs, one result file for each mode and corner."""

import argparse
import re
import sys

INSTANCES = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
PARTITION_GROUPS = ["internal", "adc", "pix", "cfg", "bist", "rst", "scan"]
TOP_GROUPS = ["internal", "out_", "reg_", "reset", "scan"]
COLUMNS = [("slow", "setup"), ("slow", "hold"), ("fast", "hold")]
TOKEN = re.compile(r"\{([^}]*)\}|(\S+)")


class ResultError(Exception):
    pass


def words(line):
    return [braced if braced else plain for braced, plain in TOKEN.findall(line)]


def read_result(path):
    try:
        with open(path) as source:
            lines = [words(line) for line in source if line.strip()]
    except OSError as error:
        raise ResultError(f"{path}: {error.strerror}")
    if not lines or lines[0][0] != "run":
        raise ResultError(f"{path}: no run line")
    run = dict(zip(lines[0][1::2], lines[0][2::2]))
    result = {"run": run, "slack": {}, "skew": {}, "insertion": None, "annotation": None, "budget": {}, "mean": None,
              "gates": {}}
    for line in lines[1:]:
        kind = line[0]
        if kind == "slack" and len(line) == 5:
            owner, group, check, value = line[1:]
            result["slack"][(owner, group, check)] = None if value == "none" else float(value)
        elif kind == "mean" and len(line) == 5:
            result["mean"] = {line[1]: float(line[2]), line[3]: float(line[4])}
        elif kind == "reference" and len(line) == 5:
            result.setdefault("reference", {})[line[1]] = (line[2], float(line[3]), float(line[4]))
        elif kind == "annotation" and len(line) == 7:
            result["annotation"] = (int(line[2]), int(line[4]), int(line[6]))
        elif kind == "gate" and len(line) == 5 and line[3] == "setup":
            result["gates"][line[2]] = (line[1], None if line[4] == "none" else float(line[4]))
        elif kind == "insertion" and len(line) == 5:
            result["insertion"] = (float(line[2]), line[4])
        elif kind == "budget" and len(line) == 6:
            instance, port, direction, budget, used = line[1:]
            result["budget"][(instance, port)] = (direction, float(budget), None if used == "none" else float(used))
        elif kind == "skew" and len(line) == 11:
            result["skew"][line[1]] = [float(value) for value in (line[2], line[4], line[5], line[6], line[8], line[9], line[10])]
        else:
            raise ResultError(f"{path}: unread line: {' '.join(line)}")
    if result["annotation"] is None:
        raise ResultError(f"{path}: no annotation line")
    return result


def cell(value):
    return "-" if value is None else f"{value:8.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--gates", help="file for the setup slack of every clock gate's enable, func at slow")
    parser.add_argument("results", nargs="+", help="MODE:CORNER=FILE")
    arguments = parser.parse_args()

    runs = {}
    try:
        for item in arguments.results:
            key, _, path = item.partition("=")
            mode, _, corner = key.partition(":")
            runs[(mode, corner)] = read_result(path)
            run = runs[(mode, corner)]["run"]
            if run.get("mode") != mode or run.get("corner") != corner:
                raise ResultError(f"{path}: holds {run.get('mode')} at {run.get('corner')}, not {mode} at {corner}")
    except (ResultError, ValueError) as error:
        print(f"FLAT TIMING ERROR: {error}")
        return 2

    misses = []
    text = []
    first = next(iter(runs.values()))["run"]
    estimate = first.get("parasitics") != "extracted"
    ideal = first.get("clocks") != "propagated"
    text.append("Flat timing of vdec with its four vdec_channel instances, 5% OCV, slack in ns")
    text.append("")
    text.append(f"parasitics: {'ESTIMATED from the placement, not extracted' if estimate else 'extracted'}")
    text.append(f"clocks: {'ideal, no clock tree yet' if ideal else 'propagated through the clock tree'}")
    for (mode, corner), result in runs.items():
        run = result["run"]
        text.append(f"parasitics, {mode} at {corner}: {run.get('top_spef')} and {run.get('partition_spef')} for each instance")
    for (mode, corner), result in runs.items():
        unannotated, loaded, partial = result["annotation"]
        text.append(f"drivers without parasitics, {mode} at {corner}: {unannotated} ({loaded} with loads), "
                    f"{partial} in part")
        if partial:
            misses.append(f"{partial} drivers partly without parasitics, {mode} at {corner}")
        if loaded and not estimate:
            misses.append(f"{loaded} loaded nets without extracted parasitics, {mode} at {corner}")

    modes = sorted({mode for mode, _ in runs}, key=lambda mode: (mode != "func", mode))
    for mode in modes:
        text.append("")
        header = f"{'mode ' + mode:<10} {'group':<10}" + "".join(f" {check + ' ' + corner:>11}" for corner, check in COLUMNS)
        text.append(header)
        text.append("-" * len(header))
        for owner, groups in [(instance, PARTITION_GROUPS) for instance in INSTANCES] + [("top", TOP_GROUPS)]:
            worst = {}
            for group in groups + ["worst"]:
                row = f"{owner if group == groups[0] else '':<10} {group:<10}"
                for corner, check in COLUMNS:
                    result = runs.get((mode, corner))
                    if result is None:
                        row += f" {'not run':>11}"
                        continue
                    if group == "worst":
                        value = worst.get((corner, check))
                    else:
                        key = (owner, group, check)
                        if key not in result["slack"]:
                            print(f"FLAT TIMING ERROR: no {check} slack of {owner} {group} in {mode} at {corner}")
                            return 2
                        value = result["slack"][key]
                        if value is not None:
                            seen = worst.get((corner, check))
                            worst[(corner, check)] = value if seen is None else min(seen, value)
                        if value is not None and value < 0:
                            misses.append(f"{check} {value:.3f} ns: {owner} {group}, {mode} at {corner}")
                    row += f" {cell(value):>11}"
                text.append(row)
        row = f"{'all paths':<21}"
        for corner, check in COLUMNS:
            result = runs.get((mode, corner))
            if result is None:
                row += f" {'not run':>11}"
                continue
            value = result["slack"].get(("design", "all", check))
            grouped = [slack for (owner, group, kind), slack in result["slack"].items()
                       if kind == check and owner != "design" and slack is not None]
            if value is not None and (not grouped or value < min(grouped) - 0.0005):
                misses.append(f"{check} {value:.3f} ns on a path outside every group, {mode} at {corner}")
            row += f" {cell(value):>11}"
        text.append(row)

    text.append("")
    text.append(f"{'clock figure':<48} {'ns':>8} {'limit':>8}")
    for (mode, corner), result in runs.items():
        if ideal:
            break
        if result["insertion"] is None:
            print(f"FLAT TIMING ERROR: no insertion delay in {mode} at {corner}")
            return 2
        value, pin = result["insertion"]
        text.append(f"{'insertion delay, ' + mode + ' at ' + corner:<48} {value:8.3f} {arguments.max_insertion:8.2f}  {pin}")
        if value > arguments.max_insertion:
            misses.append(f"insertion delay {value:.3f} ns at {pin}, {mode} at {corner}")
        for instance in INSTANCES:
            if instance not in result["skew"]:
                print(f"FLAT TIMING ERROR: no port register skew of {instance} in {mode} at {corner}")
                return 2
            skew, inside_low, inside_high, inside_mean, outside_low, outside_high, outside_mean = result["skew"][instance]
            label = f"port register skew {instance}, {mode} at {corner}"
            text.append(f"{label:<48} {skew:8.3f} {arguments.max_skew:8.2f}  "
                        f"partition {inside_low:.3f} .. {inside_high:.3f} (mean {inside_mean:.3f}), "
                        f"top {outside_low:.3f} .. {outside_high:.3f} (mean {outside_mean:.3f})")
            if skew > arguments.max_skew:
                misses.append(f"port register skew {skew:.3f} ns, {instance}, {mode} at {corner}")
    if ideal:
        text.append(f"{'insertion delay and port register skew':<48} {'not measured, no clock tree':>28}")
        misses.append("insertion delay and port register skew not measured: no clock tree")

    # budget use, from the functional run at the slow corner
    budget_run = runs.get(("func", "slow"))
    if budget_run is not None and not ideal:
        uses = budget_run["budget"]
        ports = []
        for instance, port in uses:
            if port not in ports:
                ports.append(port)
        if not ports:
            print("FLAT TIMING ERROR: no budget use in func at slow")
            return 2
        text.append("")
        text.append("Time the top takes on each partition port, func at slow, ns from the mean clock arrival at the")
        text.append("instance's port registers, against the partition budget table")
        text.append("")
        header = f"{'port':<12} {'dir':<7} {'budget':>7}" + "".join(f" {instance:>8}" for instance in INSTANCES) + f" {'margin':>8}"
        text.append(header)
        text.append("-" * len(header))
        for port in ports:
            row = ""
            least = None
            for instance in INSTANCES:
                if (instance, port) not in uses:
                    print(f"FLAT TIMING ERROR: no budget use of {instance} {port}")
                    return 2
                direction, budget, used = uses[(instance, port)]
                if not row:
                    row = f"{port:<12} {direction:<7} {budget:7.2f}"
                row += f" {cell(used)}"
                if used is not None:
                    margin = budget - used
                    least = margin if least is None else min(least, margin)
                    if margin < 0:
                        misses.append(f"the top takes {used:.3f} ns on {instance} {port}, over its budget of {budget:.2f} ns")
            row += f" {cell(least)}"
            text.append(row)

    # every clock gate's enable against its own gate's clock, from the functional run at the slow corner
    gate_run = runs.get(("func", "slow"))
    if gate_run is not None:
        gates = gate_run["gates"]
        if not gates:
            print("FLAT TIMING ERROR: no clock gate enable slack in func at slow")
            return 2
        text.append("")
        text.append("Clock gate enables, func at slow: setup slack in ns against each gate's own clock "
                    f"(every gate in {arguments.gates or 'the run file'})")
        text.append("")
        header = f"{'owner':<10} {'gates':>6} {'untimed':>8} {'worst':>8}  gate"
        text.append(header)
        text.append("-" * len(header))
        for owner in INSTANCES + ["top"]:
            own = {name: slack for name, (who, slack) in gates.items() if who == owner}
            if not own:
                print(f"FLAT TIMING ERROR: no clock gate of {owner} in func at slow")
                return 2
            timed = {name: slack for name, slack in own.items() if slack is not None}
            untimed = len(own) - len(timed)
            worst_name = min(timed, key=timed.get) if timed else "-"
            text.append(f"{owner:<10} {len(own):6d} {untimed:8d} {cell(timed.get(worst_name)):>8}  {worst_name}")
            for name, slack in timed.items():
                if slack < 0:
                    misses.append(f"clock gate enable {slack:.3f} ns: {name}, func at slow")
            if untimed:
                misses.append(f"{untimed} clock gate enables of {owner} with no timed path, func at slow")
        if arguments.gates:
            with open(arguments.gates, "w") as listing:
                listing.write("# setup slack of each clock gate's enable against its own clock, func at slow, ns\n")
                for name, (owner, slack) in sorted(gates.items()):
                    listing.write(f"{owner} {name} {'none' if slack is None else f'{slack:.3f}'}\n")

    text.append("")
    if misses:
        text.append(f"FLAT TIMING FAIL: {len(misses)} misses")
        text.extend(f"  {miss}" for miss in misses)
    else:
        text.append("FLAT TIMING PASS")
    with open(arguments.table, "w") as table:
        table.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
