"""Registers whose next state differs between two synthesized netlists, and their new cones as edits.

Registers match by name, gates and nets do not. Endpoints are compared by random simulation and
then by SAT sweeping in ABC (yosys-abc). The new cones are matched against the layout's own
netlist in the same way, so that they read the nets the layout already has and add only the rest.

Usage: cone_diff.py OLD.v NEW.v LIBERTY EDITS --layout LAYOUT.v --work FOLDER
"""
import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 1024
MASK = (1 << WIDTH) - 1


def read_liberty(path):
    """Cells with their pins' directions, output functions and whether they hold state."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
        if match and cell is None:
            cell = {"name": match.group(1), "pins": {}, "state": False}
            cells[cell["name"]] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text)
            if match and depth == cell_depth + 1:
                pin = {"direction": None, "function": None}
                cell["pins"][match.group(1)] = pin
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) and depth == cell_depth + 1:
                cell["state"] = True
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", text)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", text)
                if match:
                    pin["function"] = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def python_function(function):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, function, "eval")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_netlist(path):
    """Ports and instances of a flat structural netlist: {name: (master, {pin: net})}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs, outputs, instances = [], [], {}
    # escaped names end at white space and may hold anything else, ';' aside
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        kind = statement.split(None, 1)[0]
        if kind in ("input", "output", "wire"):
            match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [net_name(name) for name in match.group(4).split(",")]
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = range(min(high, low), max(high, low) + 1)
                names = [f"{name}[{bit}]" for name in names for bit in bits]
            if kind == "input":
                inputs += names
            elif kind == "output":
                outputs += names
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"cone_diff: unparsed statement in {path}: {statement[:80]}")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [net_name(part) for part in value.strip("{} ").split(",")]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = part
            else:
                pins[pin] = net_name(value)
        instances[name] = (master, pins)
    return inputs, outputs, instances


class Design:
    def __init__(self, path, cells):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell["pins"]:
                    if cell["pins"][pin]["direction"] == "output":
                        self.driver[net] = ("cell", name, pin)
                    else:
                        self.loads[net].append((name, pin))
        # macro pins: outputs are the ones on nets that nothing else drives
        for name, (master, pins) in self.instances.items():
            if master in cells:
                continue
            for pin, net in pins.items():
                if net in self.driver:
                    self.loads[net].append((name, pin))
                else:
                    self.driver[net] = ("cell", name, pin)

    def kind(self, instance):
        master = self.instances[instance][0]
        cell = self.cells.get(master)
        if cell is None:
            return "macro"
        if cell["state"]:
            return "state"
        if all(pin["function"] in ("0", "1") for pin in cell["pins"].values() if pin["direction"] == "output"):
            return "tie"
        return "logic"

    def source(self, net):
        """What drives a net, as the layout can find it: a port, a register, a pin or a constant."""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        instance, pin = driver[1], driver[2]
        kind = self.kind(instance)
        if kind == "state" and pin == "Q":
            return ("register", instance)
        if kind in ("state", "macro"):
            return ("pin", instance, pin)
        if kind == "tie":
            master = self.instances[instance][0]
            return ("const", self.cells[master]["pins"][pin]["function"])
        return None

    def simulate(self, value_of):
        """Values of every net, with the logic evaluated in topological order."""
        values = {}
        pending = {}
        ready = []
        for net in self.driver:
            source = self.source(net)
            if source is None:
                continue
            if source[0] == "const":
                values[net] = MASK if source[1] == "1" else 0
            else:
                values[net] = value_of(source)
        for name, (master, pins) in self.instances.items():
            if self.kind(name) != "logic":
                continue
            cell = self.cells[master]
            inputs = [pins[pin] for pin, item in cell["pins"].items() if item["direction"] == "input" and pin in pins]
            pending[name] = sum(1 for net in inputs if net not in values)
            if pending[name] == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = self.instances[name]
            cell = self.cells[master]
            scope = {pin: values[pins[pin]] if pin in pins else 0
                     for pin, item in cell["pins"].items() if item["direction"] == "input"}
            for pin, item in cell["pins"].items():
                if item["direction"] != "output" or pin not in pins:
                    continue
                net = pins[pin]
                values[net] = eval(function_code(cell, pin), {}, scope) & MASK
                for load, load_pin in self.loads[net]:
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            sys.exit(f"cone_diff: {len(stuck)} cells not reached, a loop or an undriven net ({stuck[0]})")
        return values


FUNCTIONS = {}


def function_code(cell, pin):
    key = (cell["name"], pin)
    if key not in FUNCTIONS:
        FUNCTIONS[key] = python_function(cell["pins"][pin]["function"])
    return FUNCTIONS[key]


def random_value(source):
    generator = random.Random(repr(source))
    return generator.getrandbits(WIDTH)


def endpoints(design):
    """Every input pin of a register, clock gate or macro, and every output port."""
    points = {}
    for name, (master, pins) in design.instances.items():
        kind = design.kind(name)
        if kind not in ("state", "macro"):
            continue
        for pin, net in pins.items():
            if design.driver.get(net) == ("cell", name, pin):
                continue
            points[(name, pin)] = net
    for name in design.outputs:
        points[("port", name)] = name
    return points


def signatures(design):
    values = design.simulate(random_value)
    result = {key: values.get(net) for key, net in endpoints(design).items()}
    return result, values


def structure(design):
    """A hash of each net's cone, leaves by name: equal hashes are equal logic."""
    hashes = {}

    def of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in hashes:
                stack.pop()
                continue
            source = design.source(current)
            if source is not None:
                hashes[current] = hash(source)
                stack.pop()
                continue
            instance, pin = design.driver[current][1], design.driver[current][2]
            master, pins = design.instances[instance]
            missing = [other for other in pins.values() if other != current and other not in hashes
                       and design.driver.get(other, (None, instance))[1] != instance]
            if missing:
                stack.extend(missing)
                continue
            hashes[current] = hash((master, pin, tuple(sorted((name, hashes[other]) for name, other in pins.items()
                                                               if other in hashes))))
            stack.pop()
        return hashes[net]

    return of


def cover(cell, pin):
    """On-set rows of a gate output, for BLIF."""
    inputs = [name for name, item in cell["pins"].items() if item["direction"] == "input"]
    code = function_code(cell, pin)
    rows = []
    for value in range(1 << len(inputs)):
        scope = {name: (value >> index) & 1 for index, name in enumerate(inputs)}
        if eval(code, {}, scope) & 1:
            rows.append("".join(str(scope[name]) for name in inputs))
    return inputs, rows


def prove_equal(old, new, pairs, work, tag="miter"):
    """For each (key, old net, new net): True where the logic solver proves the two nets equal.

    Both cones go into one combinational miter, inputs shared by name, one output for each pair,
    and SAT sweeping reduces every output that it proves to constant 0."""
    leaves = {}
    lines = []

    def emit(design, tag):
        names = {}

        def name_of(net):
            if net in names:
                return names[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in names:
                    stack.pop()
                    continue
                source = design.source(current)
                if source is not None:
                    if source[0] == "const":
                        names[current] = f"{tag}c{len(names)}"
                        lines.append(f".names {names[current]}" + ("\n1" if source[1] == "1" else ""))
                    else:
                        if source not in leaves:
                            leaves[source] = f"l{len(leaves)}"
                        names[current] = leaves[source]
                    stack.pop()
                    continue
                instance, pin = design.driver[current][1], design.driver[current][2]
                master, pins = design.instances[instance]
                cell = design.cells[master]
                inputs, rows = cover(cell, pin)
                missing = [pins[other] for other in inputs if other in pins and pins[other] not in names]
                if missing:
                    stack.extend(missing)
                    continue
                if any(other not in pins for other in inputs):
                    sys.exit(f"cone_diff: {instance} has an open input")
                names[current] = f"{tag}{len(names)}"
                lines.append(f".names {' '.join(names[pins[other]] for other in inputs)} {names[current]}")
                lines.extend(f"{row} 1" for row in rows)
                stack.pop()
            return names[net]

        return name_of

    old_name, new_name = emit(old, "o"), emit(new, "n")
    outputs = []
    for index, (key, old_net, new_net) in enumerate(pairs):
        left, right = old_name(old_net), new_name(new_net)
        outputs.append(f"p{index}")
        lines += [f".names {left} {right} p{index}", "01 1", "10 1"]
    with open(f"{work}/{tag}.blif", "w") as out:
        out.write(".model miter\n.inputs " + " ".join(sorted(set(leaves.values()))) + "\n")
        out.write(".outputs " + " ".join(outputs) + "\n")
        out.write("\n".join(lines) + "\n.end\n")
    script = f"read_blif {work}/{tag}.blif; strash; &get -n; &fraig -x; &put; write_blif {work}/{tag}_swept.blif"
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(f"{work}/{tag}_swept.blif"):
        sys.exit(f"cone_diff: the logic solver failed: {result.stdout[-400:]} {result.stderr[-400:]}")
    zero = set()
    text = open(f"{work}/{tag}_swept.blif").read()
    for match in re.finditer(r"^\.names (p\d+)\n(?! *1)", text + "\n", re.M):
        zero.add(match.group(1))
    return [f"p{index}" in zero for index in range(len(pairs))]


def tcl(*words):
    return " ".join("{" + str(word) + "}" for word in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty")
    parser.add_argument("edits")
    parser.add_argument("--layout", help="netlist of the layout, whose own nets the new cones may read")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--work", default=".", help="folder for the miter")
    parser.add_argument("--fanout", type=int, default=8, help="most loads of a new net")
    parser.add_argument("--buffer", default="sg13g2_buf_2", help="buffer for a signal whose tree is nearly full")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(args.old, cells)
    new = Design(args.new, cells)
    old_points, _ = signatures(old)
    new_points, new_values = signatures(new)

    registers_old = {name for name in old.instances if old.kind(name) == "state"}
    registers_new = {name for name in new.instances if new.kind(name) == "state"}
    added = sorted(registers_new - registers_old)
    gone = sorted(registers_old - registers_new)
    if gone:
        sys.exit(f"cone_diff: registers only in the old netlist: {' '.join(gone[:10])}")
    # Random values miss changes that show in few states (a compare near its limit, say), so
    # every endpoint whose cone differs in structure and not in value goes to the solver.
    old_shape, new_shape = structure(old), structure(new)
    old_nets, new_nets_by_key = endpoints(old), endpoints(new)
    shared = sorted(set(old_nets) & set(new_nets_by_key))
    only = sorted(set(old_nets) ^ set(new_nets_by_key))
    differ = [key for key in shared if old_points[key] != new_points[key]]
    same = [key for key in shared if old_points[key] == new_points[key]]
    unsure = [key for key in same if old_shape(old_nets[key]) != new_shape(new_nets_by_key[key])]
    os.makedirs(args.work, exist_ok=True)
    answers = prove_equal(old, new, [(key, old_nets[key], new_nets_by_key[key]) for key in unsure], args.work)
    undecided = [key for key, answer in zip(unsure, answers) if not answer]
    print(f"cone_diff: the solver leaves {len(undecided)} of {len(unsure)} open: "
          + " ".join(f"{name}/{pin}" for name, pin in undecided[:20]))
    differ += undecided
    print(f"cone_diff: {len(shared)} endpoints in both, {len(same) - len(unsure)} alike in structure, "
          f"{len(unsure)} proved by the solver, {len(differ)} differ")
    changed = sorted(key for key in differ if key[0] in registers_old)
    other = sorted(key for key in differ if key[0] not in registers_old)
    other += [key for key in only if key[0] not in added]
    if other:
        sys.exit(f"cone_diff: other endpoints differ (ports, macros, clock gates): {other[:10]}")
    for name, pin in changed:
        if pin != "D":
            sys.exit(f"cone_diff: {name} differs at {pin}; only D cones are patched")

    print(f"cone_diff: {len(registers_new)} registers, {len(changed)} with a new next state, {len(added)} new")
    for name, pin in changed:
        print(f"  changed {name}/{pin}")
    for name in added:
        print(f"  new {name} ({new.instances[name][0]})")

    # a new register's clock and reset are the same signals as those of an existing register
    by_signature = defaultdict(list)
    for (name, pin), value in old_points.items():
        if name in registers_old:
            by_signature[(pin, value)].append(name)

    # Synthesis buffers in the cone are left out, and their loads read the buffered signal,
    # unless that would give a new net more loads than the library's fanout limit.
    def is_buffer(instance):
        master, pins = new.instances[instance]
        if master not in cells:
            return False
        outputs = [item for item in cells[master]["pins"].values() if item["direction"] == "output"]
        return new.kind(instance) == "logic" and len(outputs) == 1 and outputs[0]["function"] == "A"

    kept_buffers = set()

    def through(net):
        while new.source(net) is None:
            instance = new.driver[net][1]
            if not is_buffer(instance) or instance in kept_buffers:
                break
            net = new.instances[instance][1]["A"]
        return net

    def cone(roots):
        members, loads, stack = [], defaultdict(int), list(roots)
        seen = set()
        while stack:
            net = through(stack.pop())
            loads[net] += 1
            if new.source(net) is not None:
                continue
            instance = new.driver[net][1]
            if instance in seen:
                continue
            seen.add(instance)
            members.append(instance)
            master, pins = new.instances[instance]
            stack += [pins[pin] for pin, item in cells[master]["pins"].items()
                      if item["direction"] == "input" and pin in pins]
        return members, loads

    roots = [new.instances[name][1]["D"] for name in added] + [new.instances[name][1][pin] for name, pin in changed]
    while True:
        members, loads = cone(roots)
        crowded = {net for net, count in loads.items() if count > args.fanout and new.source(net) is None}
        extra = {instance for instance in new.instances if is_buffer(instance) and instance not in kept_buffers
                 and through(new.instances[instance][1]["A"]) in crowded}
        if not extra:
            break
        kept_buffers |= extra

    # Nets of the new cones that the layout already has, found by value and then proved: the
    # cone stops there and reads the layout's net (the root of its buffer tree).
    reuse = {}
    if args.layout:
        layout = Design(args.layout, cells)
        layout_values = layout.simulate(random_value)

        def root(net):
            while layout.source(net) is None:
                instance = layout.driver[net][1]
                master, pins = layout.instances[instance]
                outputs = [item for item in cells[master]["pins"].values() if item["direction"] == "output"]
                if len(outputs) != 1 or outputs[0]["function"] != "A" or "A" not in pins:
                    break
                net = pins["A"]
            return net

        by_value = defaultdict(list)
        for net, value in layout_values.items():
            if net in layout.driver and layout.source(net) is None:
                by_value[value].append(net)
        candidates = []
        for net in [through(root_net) for root_net in roots] + [
                through(pins[pin]) for instance in members for pin, pins in [(p, new.instances[instance][1])
                for p, item in cells[new.instances[instance][0]]["pins"].items() if item["direction"] == "output"]
                if pin in pins]:
            if new.source(net) is not None or net in [pair[2] for pair in candidates]:
                continue
            found = sorted({root(other) for other in by_value.get(new_values[net], [])})
            found = [other for other in found if layout.source(other) is None]
            if found:
                candidates.append((None, found[0], net))
        os.makedirs(args.work, exist_ok=True)
        answers = prove_equal(layout, new, candidates, args.work, "layout")
        reuse = {net: other for (_, other, net), answer in zip(candidates, answers) if answer}
        print(f"cone_diff: {len(reuse)} nets of the new cones are in the layout ({len(candidates)} alike in value)")

    def unit(name):
        return name.split(".", 1)[0] + "." if "." in name else ""

    # Room for loads on the layout's tree of a signal: the free fanout of its nets of the same
    # parity, through buffers and inverters, as the patch stage picks them
    def layout_net(words):
        kind = words[0]
        if kind == "register":
            return layout.instances[words[1]][1].get("Q") if words[1] in layout.instances else None
        if kind == "port":
            return words[1]
        if kind == "layout":
            return words[1]
        if kind == "pin":
            return layout.instances[words[1]][1].get(words[2])
        return None

    def tree_room(net):
        parity = 0
        while layout.source(net) is None:
            instance = layout.driver[net][1]
            match = re.match(r"sg13g2_(buf|inv)_\d+$", layout.instances[instance][0])
            if not match or "A" not in layout.instances[instance][1]:
                break
            parity ^= match.group(1) == "inv"
            net = layout.instances[instance][1]["A"]
        room, queue = 0, [(net, 0)]
        while queue:
            current, level = queue.pop()
            if level == parity:
                room += max(0, args.fanout - len(layout.loads[current]) - (current in layout.outputs))
            for instance, pin in layout.loads[current]:
                match = re.match(r"sg13g2_(buf|inv)_\d+$", layout.instances[instance][0])
                if match and pin == "A":
                    output = layout.instances[instance][1].get("X" if match.group(1) == "buf" else "Y")
                    if output:
                        queue.append((output, level ^ (match.group(1) == "inv")))
        return room

    def emit(buffered):
        lines = []
        cone_cells = {}
        new_nets = {}
        uses = defaultdict(int)

        def source_words(net, owner):
            net = through(net)
            source = new.source(net)
            if source is None and net in reuse:
                words = ("layout", reuse[net])
            elif source is None:
                if net not in new_nets:
                    new_nets[net] = f"{unit(owner)}{args.prefix}n{len(new_nets)}"
                    grow(new.driver[net][1], owner)
                return ("net", new_nets[net])
            elif source[0] in ("register", "port", "const"):
                words = (source[0], source[1])
            elif source[0] == "pin":
                words = ("pin", source[1], source[2])
            else:
                sys.exit(f"cone_diff: {net} is undriven")
            if words in buffered:
                words = ("net", buffered[words][1])
            uses[words] += 1
            return words

        def grow(instance, owner):
            if instance in cone_cells:
                return
            master, pins = new.instances[instance]
            name = f"{unit(owner)}{args.prefix}g{len(cone_cells)}"
            cone_cells[instance] = name
            connections = []
            for pin, net in pins.items():
                if cells[master]["pins"][pin]["direction"] == "output":
                    if net not in new_nets:
                        new_nets[net] = f"{unit(owner)}{args.prefix}n{len(new_nets)}"
                    connections.append((pin, ("net", new_nets[net])))
                else:
                    connections.append((pin, source_words(net, owner)))
            lines.append(tcl("cell", name, master, instance))
            for pin, words in connections:
                lines.append(tcl("pin", name, pin, *words))

        for name in added:
            master, pins = new.instances[name]
            lines.append(tcl("register", name, master))
            for pin, net in pins.items():
                if cells[master]["pins"][pin]["direction"] == "output":
                    continue
                if pin == "D":
                    lines.append(tcl("pin", name, pin, *source_words(net, name)))
                    continue
                value = new_points[(name, pin)]
                twins = by_signature.get((pin, value))
                if not twins:
                    sys.exit(f"cone_diff: no existing register has the signal of {name}/{pin}")
                twin = sorted(twins, key=lambda other: (other not in [item[0] for item in changed],
                                                        unit(other) != unit(name), other))[0]
                lines.append(tcl("pin", name, pin, "like", twin, pin))
        for name, pin in changed:
            lines.append(tcl("pin", name, pin, *source_words(new.instances[name][1][pin], name)))
        for words, (cell_name, net_name_) in buffered.items():
            lines.append(tcl("cell", cell_name, args.buffer, "-"))
            lines.append(tcl("pin", cell_name, "A", *words))
            lines.append(tcl("pin", cell_name, "X", "net", net_name_))
        return lines, cone_cells, new_nets, uses

    # A signal of the layout whose tree has no room left is computed anew, and one with less room
    # than the cones' loads feeds them through a buffer of their own.
    buffered = {}
    owner = unit(changed[0][0] if changed else added[0])
    while True:
        lines, cone_cells, new_nets, uses = emit(buffered)
        if not args.layout:
            break
        full = []
        grown = False
        for words, count in uses.items():
            net = layout_net(words)
            if net is None:
                continue
            room = tree_room(net)
            if room >= count:
                continue
            if room == 0 and words[0] == "layout":
                full.append(words[1])
            elif room == 0:
                sys.exit(f"cone_diff: the layout's {words} has no room for another load")
            elif count > args.fanout:
                sys.exit(f"cone_diff: {count} loads of {words} are more than one buffer drives")
            else:
                buffered[words] = (f"{owner}{args.prefix}b{len(buffered)}", f"{owner}{args.prefix}bn{len(buffered)}")
                grown = True
        for net in [key for key, value in reuse.items() if value in full]:
            del reuse[net]
        if not full and not grown:
            break
    print(f"cone_diff: {len(buffered)} signals of the layout feed the cones through a buffer of their own")

    # gates of the layout (or the old netlist) left without loads once the changed registers read
    # their new cones
    base = layout if args.layout else old
    kept = set(reuse.values())
    taken = defaultdict(int)
    stack = [base.instances[name][1][pin] for name, pin in changed]
    dead = set()
    for net in stack:
        taken[net] += 1
    while stack:
        net = stack.pop()
        if net in kept or base.source(net) is not None or taken[net] < len(base.loads[net]) or net in base.outputs:
            continue
        instance = base.driver[net][1]
        master, pins = base.instances[instance]
        outputs = [pins[pin] for pin, item in cells[master]["pins"].items() if item["direction"] == "output" and pin in pins]
        if instance in dead or any(taken[other] < len(base.loads[other]) for other in outputs):
            continue
        dead.add(instance)
        for pin, item in cells[master]["pins"].items():
            if item["direction"] == "input" and pin in pins:
                taken[pins[pin]] += 1
                stack.append(pins[pin])
    print(f"cone_diff: {len(dead)} cells of the {'layout' if args.layout else 'old netlist'} are left without loads")

    masters = defaultdict(int)
    for instance in cone_cells:
        masters[new.instances[instance][0]] += 1
    masters[args.buffer] += len(buffered)
    print(f"cone_diff: {len(cone_cells) + len(buffered)} cells in the new cones, {len(new_nets) + len(buffered)} nets: "
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    with open(args.edits, "w") as out:
        out.write(f"# {args.new} against {args.old}\n")
        for line in lines:
            out.write(line + "\n")


if __name__ == "__main__":
    main()
