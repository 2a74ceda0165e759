#!/usr/bin/env python3
"""Lists the registers of one clock that an asynchronous reset assertion reaches without resetting them.

A reset pin's assertion changes, at once, every register that it clears or presets through
logic, and all that those registers drive through logic. A register of the given clock whose
data, or whose clock gate's enable, takes such a change, and which the same reset does not clear,
can then capture between its clock edges. Synchronizer first stages are expected to and are
listed apart. The netlist is the flat synthesized or final netlist of a level; hardened blocks in
it are taken as changing all their outputs when a reset pin of theirs asserts.
"""

import argparse
import fnmatch
import itertools
import re
import sys
from collections import defaultdict, deque


# Liberty

def liberty_cells(path):
    """{cell: {"pins": {pin: direction}, "functions": {output: expression}, "ff": {...} or None, "gate": bool}}"""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        body = _group(text, match.end() - 1)
        cell = {"pins": {}, "functions": {}, "ff": None, "gate": "clock_gating_integrated_cell" in body}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            pin_body = _group(body, pin.end() - 1)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if direction:
                cell["pins"].setdefault(pin.group(1), direction.group(1))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
            if function and direction and direction.group(1) == "output":
                cell["functions"].setdefault(pin.group(1), function.group(1))
        ff = re.search(r"\bff\s*\(([^)]*)\)\s*\{", body)
        if ff:
            ff_body = _group(body, ff.end() - 1)
            cell["ff"] = {key: (re.search(key + r"\s*:\s*\"([^\"]+)\"", ff_body) or [None, ""])[1]
                          for key in ("clocked_on", "next_state", "clear", "preset")}
            cell["ff"]["states"] = [name.strip() for name in ff.group(1).split(",")]
        cells[match.group(1)] = cell
    return cells


def _group(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:at]
    return text[start + 1:]


def _tokens(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[!()*+^'&|]|[01]", expression)


def evaluate(expression, values):
    """Three-valued: 0, 1 or None for unknown."""
    tokens = _tokens(expression)
    at = 0

    def peek():
        return tokens[at] if at < len(tokens) else None

    def take():
        nonlocal at
        at += 1
        return tokens[at - 1]

    def primary():
        token = take()
        if token == "!":
            value = primary()
            return None if value is None else 1 - value
        if token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values.get(token)
        while peek() == "'":
            take()
            value = None if value is None else 1 - value
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            other = exclusive()
            value = 0 if 0 in (value, other) else (None if None in (value, other) else 1)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            other = primary()
            value = None if None in (value, other) else value ^ other
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            other = conjunction()
            value = 1 if 1 in (value, other) else (None if None in (value, other) else 0)
        return value

    return disjunction()


def names(expression):
    return sorted({token for token in _tokens(expression) if re.match(r"[A-Za-z_]", token)})


def sensitive(expression, inputs, constants):
    """The inputs on which the expression still depends, given the constant ones."""
    free = [name for name in inputs if constants.get(name) is None]
    if len(free) > 10:
        return free
    result = []
    for name in free:
        others = [other for other in free if other != name]
        for values in itertools.product((0, 1), repeat=len(others)):
            assignment = dict(constants) | dict(zip(others, values))
            if evaluate(expression, assignment | {name: 0}) != evaluate(expression, assignment | {name: 1}):
                result.append(name)
                break
    return result


# Verilog netlist

def netlist(path):
    """(ports {name: direction}, instances [(cell, name, {pin: [nets]})], assigns [(left, right)])"""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports, instances, assigns, widths = {}, [], [], {}
    module = re.search(r"\bmodule\s+\w+.*?;(.*?)\bendmodule", text, re.S).group(1)
    for statement in _statements(module):
        declared = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declared:
            for name in re.split(r"\s*,\s*", declared.group(5).strip()):
                name = _net(name)
                bits = [f"{name}[{bit}]" for bit in _range(declared.group(3), declared.group(4))] if declared.group(2) else [name]
                widths[name] = bits
                if declared.group(1) != "wire":
                    for bit in bits:
                        ports[bit] = declared.group(1)
            continue
        assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assigned:
            assigns.append((assigned.group(1), assigned.group(2)))
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)$", statement, re.S)
        if instance:
            pins = {}
            for pin in re.finditer(r"\.([\w\[\]]+)\s*\(", instance.group(3)):
                depth, start = 1, pin.end()
                for end in range(start, len(instance.group(3))):
                    depth += {"(": 1, ")": -1}.get(instance.group(3)[end], 0)
                    if depth == 0:
                        break
                pins[pin.group(1)] = instance.group(3)[start:end]
            instances.append((instance.group(1), _net(instance.group(2)), pins))
    expand = lambda expression: _bits(expression, widths)
    instances = [(cell, name, {pin: expand(value) for pin, value in pins.items()}) for cell, name, pins in instances]
    assigns = [(expand(left), expand(right)) for left, right in assigns]
    return ports, instances, assigns


def _statements(text):
    statement, escaped = [], False
    for char in text:
        if char == "\\" and not escaped:
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == ";" and not escaped:
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)


def _net(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def _range(high, low):
    high, low = int(high), int(low)
    return range(high, low - 1, -1) if high >= low else range(high, low + 1)


def _bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts, depth, current = [], 0, ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += {"{": 1, "}": -1}.get(char, 0)
            current += char
        return [bit for part in parts + [current] for bit in _bits(part, widths)]
    constant = re.match(r"(\d+)'([bhd])(\w+)$", expression)
    if constant:
        size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search("[xzXZ]", digits) else None
        return [f"CONST{(value >> bit) & 1}" if value is not None else "CONSTX" for bit in range(size - 1, -1, -1)]
    sliced = re.match(r"(\\\S+|[\w$\.]+)\s*\[(\d+):(\d+)\]$", expression)
    if sliced:
        return [f"{_net(sliced.group(1))}[{bit}]" for bit in _range(sliced.group(2), sliced.group(3))]
    bit = re.match(r"(\\\S+|[\w$\.]+)\s*(\[\d+\])?$", expression)
    if bit:
        name = _net(bit.group(1)) + (bit.group(2) or "")
        return widths.get(name, [name]) if not bit.group(2) else [name]
    return [_net(expression)]


# The check

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reset", required=True, help="reset port, asserted low")
    parser.add_argument("--clock", required=True, help="clock port whose registers are judged")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held by the mode, as scan_en=0")
    parser.add_argument("--first-stage", action="append", default=[], help="pattern of synchronizer first stages")
    parser.add_argument("--reset-pin", action="append", default=["*rst*"], help="pattern of a hardened block's reset pins")
    parser.add_argument("--allow", action="append", default=[], help="pattern of a register judged harmless elsewhere")
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    ports, instances, assigns = netlist(args.netlist)
    if args.reset not in ports or args.clock not in ports:
        sys.exit(f"check-reset-reach: FAIL, the netlist has no port {args.reset} or {args.clock}")

    # constants: ties, held ports, then logic
    constants = {"CONST0": 0, "CONST1": 1}
    for hold in args.hold:
        port, value = hold.split("=")
        constants[port] = int(value)
    drivers, readers = {}, defaultdict(list)
    unknown = set()
    for index, (cell, name, pins) in enumerate(instances):
        model = library.get(cell)
        if model is None:
            unknown.add(cell)
        for pin, nets in pins.items():
            for net in nets:
                if model and model["pins"].get(pin) == "output":
                    drivers[net] = (index, pin)
                else:
                    readers[net].append((index, pin))
    # A hardened block drives the nets on its pins that nothing else drives.
    block_outputs = {index: [net for nets in pins.values() for net in nets
                             if net not in drivers and ports.get(net) != "input" and not net.startswith("CONST")]
                     for index, (cell, name, pins) in enumerate(instances) if cell not in library}
    aliases = defaultdict(list)
    for left, right in assigns:
        for target, source in zip(left, right):
            aliases[source].append(target)

    def value_of(net):
        return constants.get(net)

    changed = True
    while changed:
        changed = False
        for left, right in assigns:
            for target, source in zip(left, right):
                if value_of(source) is not None and value_of(target) is None:
                    constants[target] = value_of(source)
                    changed = True
        for cell, name, pins in instances:
            model = library.get(cell)
            if not model or model["ff"] or model["gate"]:
                continue
            for output, function in model["functions"].items():
                nets = pins.get(output, [])
                if not nets or value_of(nets[0]) is not None:
                    continue
                values = {pin: value_of(pins[pin][0]) for pin in names(function) if pins.get(pin)}
                result = evaluate(function, values)
                if result is not None:
                    constants[nets[0]] = result
                    changed = True

    # clock of each register and clock gate, back through buffers and gates to a port
    def clock_port(net, seen=None):
        seen = seen or set()
        while net not in ports:
            if net in seen or net not in drivers:
                return None
            seen.add(net)
            index, pin = drivers[net]
            cell, _, pins = instances[index]
            model = library[cell]
            if model["gate"]:
                net = pins["CLK"][0]
                continue
            inputs = [pin for pin in names(model["functions"].get(pin, "")) if pins.get(pin)]
            live = sensitive(model["functions"][pin], inputs, {p: value_of(pins[p][0]) for p in inputs})
            if len(live) != 1:
                return None
            net = pins[live[0]][0]
        return net

    # what the reset assertion changes at once
    reached = {}
    queue = deque()

    def reach(net, via):
        for target in [net] + aliases.get(net, []):
            if target not in reached and value_of(target) is None:
                reached[target] = via
                queue.append(target)

    reach(args.reset, None)
    cleared = set()
    while queue:
        net = queue.popleft()
        for index, pin in readers.get(net, []):
            cell, name, pins = instances[index]
            model = library.get(cell)
            if model is None:
                if any(fnmatch.fnmatch(pin, pattern) for pattern in args.reset_pin):
                    cleared.add(index)
                    for out in block_outputs[index]:
                        reach(out, (name, pin, net))
                continue
            if model["gate"]:
                continue
            if model["ff"]:
                ff = model["ff"]
                if pin in names(ff["clear"]) + names(ff["preset"]):
                    cleared.add(index)
                    for output in model["functions"]:
                        for out in pins.get(output, []):
                            reach(out, (name, pin, net))
                continue
            for output, function in model["functions"].items():
                inputs = [p for p in names(function) if pins.get(p)]
                if pin in sensitive(function, inputs, {p: value_of(pins[p][0]) for p in inputs}):
                    for out in pins.get(output, []):
                        reach(out, (name, pin, net))

    def path(net):
        steps = []
        while net in reached and reached[net] and len(steps) < 40:
            name, pin, source = reached[net]
            steps.append(f"{name}/{pin}")
            net = source
        return " <- ".join(steps + [args.reset])

    # registers and clock gates of the judged clock
    gated = defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        model = library.get(cell)
        if model and model["ff"]:
            clock = names(model["ff"]["clocked_on"])[0]
            net = pins[clock][0]
            if net in drivers and library[instances[drivers[net][0]][0]]["gate"]:
                gated[drivers[net][0]].append(index)
    findings, first_stages, allowed = [], [], []
    judged = 0
    for index, (cell, name, pins) in enumerate(instances):
        model = library.get(cell)
        if not model or not (model["ff"] or model["gate"]):
            continue
        if model["ff"]:
            clock = names(model["ff"]["clocked_on"])[0]
            if clock_port(pins[clock][0]) != args.clock:
                continue
            judged += 1
            if index in cleared:
                continue
            data = [p for p in names(model["ff"]["next_state"]) if pins.get(p)]
            live = sensitive(model["ff"]["next_state"], data, {p: value_of(pins[p][0]) for p in data})
            hits = [pins[p][0] for p in live if pins[p][0] in reached]
            if not hits:
                continue
            if any(fnmatch.fnmatch(name, pattern) for pattern in args.first_stage):
                first_stages.append(f"{name}: {path(hits[0])}")
            elif any(fnmatch.fnmatch(name, pattern) for pattern in args.allow):
                allowed.append(f"{name}: {path(hits[0])}")
            else:
                findings.append(f"register {name} (data): {path(hits[0])}")
        else:
            if clock_port(pins["CLK"][0]) != args.clock:
                continue
            enable = pins["GATE"][0]
            behind = [instances[other][1] for other in gated[index] if other not in cleared]
            if enable in reached and behind:
                findings.append(f"clock gate {name} (enable), clocking {len(behind)} registers that the reset leaves, "
                                f"{behind[0]} first: {path(enable)}")

    if not judged:
        sys.exit(f"check-reset-reach: FAIL, no register is clocked from {args.clock}")
    if unknown:
        print(f"note: taken as hardened blocks: {', '.join(sorted(unknown))}")
    print(f"{args.reset} asserted: {len(cleared)} registers and blocks cleared, {len(reached)} nets change at once, "
          f"{judged} registers on {args.clock}")
    for line in first_stages:
        print(f"synchronizer first stage, expected: {line}")
    for line in allowed:
        print(f"allowed: {line}")
    unused = [pattern for pattern in args.allow if not any(fnmatch.fnmatch(line.split(": ")[0], pattern) for line in allowed)]
    if unused:
        print(f"check-reset-reach: FAIL, --allow {', '.join(unused)} matches no reached register")
        sys.exit(1)
    for line in findings:
        print(f"REACHED {line}")
    if findings:
        print(f"check-reset-reach: FAIL, {len(findings)} {args.clock} registers or clock gates take the assertion of "
              f"{args.reset} between clock edges")
        sys.exit(1)
    print(f"check-reset-reach: passed, no {args.clock} register takes the assertion of {args.reset} but those it clears, "
          f"{len(first_stages)} synchronizer first stages and {len(allowed)} allowed")


if __name__ == "__main__":
    main()
