#!/usr/bin/env python3
# The top's chip abstract held to its routed DEF, merged GDS and pin table
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# bottom to top, each cut layer between its two metals
LAYERS = [name for pair in zip(METALS, CUTS + [None]) for name in pair if name]
# the layer of the chip's overlap checks, on which the abstract gives the block's footprint
OVERLAP = "OVERLAP"
# how far from the keep-out the nearest shape of each layer is reported
KEEPOUT_SEARCH_UM = 10
# Fill keeps this far from the keep-out, the strap-end strips and the die's edge, because the
# chip's own shapes there may lie at their minimum space, which is below the fill's (TM1Fil.c and
# TM2Fil.c 3 um). The halo is square at its corners.
FILL_LAYERS = ["Activ"] + METALS
FILL_HALO_UM = 3
FILL_ZONES = {"keep-out": "the keep-out", "strips": "a strap-end strip", "edge": "the die's edge"}
# failures of one kind printed in full, the rest counted
SHOWN = 10


class Unreadable(Exception):
    pass


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|\(|\)|[^\s;()]+', text)


class Stream:
    def __init__(self, items, source):
        self.items = items
        self.position = 0
        self.source = source

    def peek(self):
        if self.position >= len(self.items):
            raise Unreadable(f"{self.source} ends early")
        return self.items[self.position]

    def next(self):
        item = self.peek()
        self.position += 1
        return item

    def expect(self, *words):
        for word in words:
            item = self.next()
            if item != word:
                raise Unreadable(f"{self.source}: '{word}' expected, '{item}' found")

    def until_semicolon(self):
        items = []
        while (item := self.next()) != ";":
            items.append(item)
        return items


def to_dbu(text, dbu, source):
    try:
        value = float(text) * dbu
    except ValueError:
        raise Unreadable(f"{source}: '{text}' is not a number") from None
    if abs(value - round(value)) > 1e-6:
        raise Unreadable(f"{source}: {text} is off the {1 / dbu} um grid")
    return round(value)


# -----------------------------------------------------------------------------------------------
# abstract

def read_lef(path):
    try:
        with open(path) as handle:
            stream = Stream(tokens(handle.read()), path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from None
    lef = {"dbu": None, "macros": []}
    while stream.position < len(stream.items):
        word = stream.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            stream.until_semicolon()
        elif word == "UNITS":
            while (item := stream.next()) != "END":
                if item != "DATABASE":
                    raise Unreadable(f"{path}: unit '{item}' not read")
                stream.expect("MICRONS")
                lef["dbu"] = int(stream.next())
                stream.expect(";")
            stream.expect("UNITS")
        elif word == "MACRO":
            if lef["dbu"] is None:
                raise Unreadable(f"{path}: MACRO before UNITS")
            lef["macros"].append(read_macro(stream, lef["dbu"]))
        elif word == "END":
            stream.expect("LIBRARY")
            if stream.position != len(stream.items):
                raise Unreadable(f"{path}: text after END LIBRARY")
            return lef
        else:
            raise Unreadable(f"{path}: statement '{word}' not read")
    raise Unreadable(f"{path}: no END LIBRARY")


def read_macro(stream, dbu):
    macro = {"name": stream.next(), "pins": {}, "obstructions": {}}
    where = f"{stream.source}, MACRO {macro['name']}"
    while True:
        word = stream.next()
        if word == "CLASS":
            macro["class"] = " ".join(stream.until_semicolon())
        elif word == "ORIGIN":
            macro["origin"] = [to_dbu(value, dbu, where) for value in stream.until_semicolon()]
        elif word == "SIZE":
            width, by, height = stream.until_semicolon()
            if by != "BY":
                raise Unreadable(f"{where}: SIZE not read")
            macro["size"] = (to_dbu(width, dbu, where), to_dbu(height, dbu, where))
        elif word in ("FOREIGN", "SYMMETRY", "SITE"):
            stream.until_semicolon()
        elif word == "PIN":
            name = stream.next()
            if name in macro["pins"]:
                raise Unreadable(f"{where}: pin {name} given twice")
            macro["pins"][name] = read_pin(stream, name, dbu, f"{where}, PIN {name}")
        elif word == "OBS":
            for layer, boxes in read_geometry(stream, dbu, f"{where}, OBS").items():
                macro["obstructions"].setdefault(layer, []).extend(boxes)
        elif word == "END":
            stream.expect(macro["name"])
            return macro
        else:
            raise Unreadable(f"{where}: statement '{word}' not read")


def read_pin(stream, name, dbu, where):
    pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
    while True:
        word = stream.next()
        if word == "DIRECTION":
            pin["direction"] = " ".join(stream.until_semicolon())
        elif word == "USE":
            pin["use"] = " ".join(stream.until_semicolon())
        elif word.startswith("ANTENNA"):
            pin.setdefault("antenna", set()).add(word)
            stream.until_semicolon()
        elif word == "SHAPE":
            stream.until_semicolon()
        elif word == "PORT":
            for layer, boxes in read_geometry(stream, dbu, where).items():
                pin["shapes"].setdefault(layer, []).extend(boxes)
        elif word == "END":
            stream.expect(name)
            return pin
        else:
            raise Unreadable(f"{where}: statement '{word}' not read")


def read_geometry(stream, dbu, where):
    shapes = {}
    layer = None
    while True:
        word = stream.next()
        if word == "LAYER":
            values = stream.until_semicolon()
            if len(values) != 1:
                raise Unreadable(f"{where}: LAYER {' '.join(values)} not read")
            layer = values[0]
            shapes.setdefault(layer, [])
        elif word == "RECT":
            values = stream.until_semicolon()
            if layer is None or len(values) != 4:
                raise Unreadable(f"{where}: RECT {' '.join(values)} not read")
            x0, y0, x1, y1 = (to_dbu(value, dbu, where) for value in values)
            shapes[layer].append(db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word == "CLASS":
            stream.until_semicolon()
        elif word == "END":
            return shapes
        else:
            raise Unreadable(f"{where}: geometry '{word}' not read")


# -----------------------------------------------------------------------------------------------
# routed DEF: outline, block pins, blockages and supply straps

# DEF orientations as KLayout transformations
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def section(text, name, path):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(1)


def point(stream, where):
    stream.expect("(")
    values = []
    while (item := stream.next()) != ")":
        values.append(item)
    if len(values) not in (2, 3):
        raise Unreadable(f"{where}: point ( {' '.join(values)} ) not read")
    return values


def read_def(path, strap_layer):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
    routed = {"dbu": int(units.group(1)), "outline": db.Box(*map(int, die.groups()))}
    routed["pins"] = read_def_pins(Stream(tokens(section(text, "PINS", path)), f"{path}, PINS"))
    routed["blockages"] = read_def_blockages(Stream(tokens(section(text, "BLOCKAGES", path)), f"{path}, BLOCKAGES"))
    routed["straps"] = read_def_straps(Stream(tokens(section(text, "SPECIALNETS", path)), f"{path}, SPECIALNETS"),
                                       strap_layer)
    return routed


def read_def_pins(stream):
    pins = {}
    while stream.position < len(stream.items):
        stream.expect("-")
        name = stream.next()
        where = f"{stream.source}, {name}"
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        local = []
        while (word := stream.next()) != ";":
            if word != "+":
                raise Unreadable(f"{where}: '{word}' not read")
            key = stream.next()
            if key in ("NET", "DIRECTION", "USE"):
                value = stream.next()
                if key != "NET":
                    pin[key.lower()] = value
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                if local:
                    raise Unreadable(f"{where}: port without a place")
            elif key == "LAYER":
                layer = stream.next()
                if stream.peek() != "(":
                    raise Unreadable(f"{where}: LAYER {layer} {stream.peek()} not read")
                (x0, y0), (x1, y1) = (map(int, point(stream, where)) for _ in range(2))
                local.append((layer, db.Box(x0, y0, x1, y1)))
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = map(int, point(stream, where))
                orientation = stream.next()
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"{where}: orientation {orientation} not read")
                place = db.Trans(db.Vector(x, y)) * ORIENTATIONS[orientation]
                for layer, box in local:
                    pin["shapes"].setdefault(layer, []).append(box.transformed(place))
                local = []
            else:
                raise Unreadable(f"{where}: '+ {key}' not read")
        if local:
            raise Unreadable(f"{where}: pin shapes without a place")
        pins[name] = pin
    return pins


def read_def_blockages(stream):
    placement = []
    while stream.position < len(stream.items):
        stream.expect("-")
        kind = stream.next()
        soft = False
        if kind == "LAYER":
            stream.next()
        elif kind != "PLACEMENT":
            raise Unreadable(f"{stream.source}: blockage '{kind}' not read")
        while (word := stream.next()) != "RECT":
            option = stream.next() if word == "+" else word
            if option == "SOFT":
                soft = True
            elif option in ("PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                stream.next()
            elif option not in ("PUSHDOWN", "EXCEPTPGNET", "FILLS", "SLOTS"):
                raise Unreadable(f"{stream.source}: blockage option '{option}' not read")
        (x0, y0), (x1, y1) = (map(int, point(stream, stream.source)) for _ in range(2))
        stream.expect(";")
        if kind == "PLACEMENT" and not soft:
            placement.append(db.Box(x0, y0, x1, y1))
    return placement


def read_def_straps(stream, strap_layer):
    straps = {}
    keywords = {"ROUTED", "FIXED", "COVER", "NEW"}
    while stream.position < len(stream.items):
        stream.expect("-")
        net = stream.next()
        where = f"{stream.source}, {net}"
        boxes = straps.setdefault(net, [])
        layer = width = last = None
        via = False
        while (word := stream.next()) != ";":
            if word == "(":
                stream.position -= 1
                if layer is None:
                    # connections ( * NAME ) before the routes
                    point(stream, where)
                    continue
                values = point(stream, where)
                if len(values) == 3 or via or (last is None and "*" in values):
                    raise Unreadable(f"{where}: point ( {' '.join(values)} ) not read")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and layer == strap_layer:
                    if x != last[0] and y != last[1]:
                        raise Unreadable(f"{where}: diagonal wire not read")
                    half = width // 2
                    boxes.append(db.Box(min(x, last[0]) - (half if x == last[0] else 0),
                                        min(y, last[1]) - (half if y == last[1] else 0),
                                        max(x, last[0]) + (half if x == last[0] else 0),
                                        max(y, last[1]) + (half if y == last[1] else 0)))
                last = (x, y)
            elif word == "+":
                key = stream.next()
                if key in keywords:
                    layer = stream.next()
                    width = int(stream.next())
                    last = None
                    via = False
                elif key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT"):
                    stream.next()
                elif key in ("RECT", "POLYGON"):
                    shape_layer = stream.next()
                    if shape_layer == strap_layer:
                        raise Unreadable(f"{where}: {key} on {strap_layer} not read")
                    while stream.peek() == "(":
                        point(stream, where)
                    layer = last = None
                else:
                    raise Unreadable(f"{where}: '+ {key}' not read")
            elif word == "NEW":
                layer = stream.next()
                width = int(stream.next())
                last = None
                via = False
            elif word == "DO":
                # via array: DO n BY n STEP x y
                stream.next()
                stream.expect("BY")
                stream.next()
                stream.expect("STEP")
                stream.next()
                stream.next()
            elif layer is not None and last is not None and re.match(r"^[A-Za-z_]", word):
                # a via at the last point, which ends the segment here
                via = True
            else:
                raise Unreadable(f"{where}: '{word}' not read")
    return straps


# -----------------------------------------------------------------------------------------------
# pin table: one signal pin a row, centre, width along the edge and depth into the die, in um

# where each edge lies in a box (x0, y0, x1, y1)
EDGES = {"left": 0, "bottom": 1, "right": 2, "top": 3}
SUPPLY = ("POWER", "GROUND")
# Half a width or depth may fall between two grid points, so corners are compared to 1 dbu.
TABLE_TOLERANCE_DBU = 1


def table_number(text, dbu, where):
    try:
        return float(text) * dbu
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def read_pin_table(path, dbu):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from None
    table = {"die": None, "rows": {}}
    for number, line in enumerate(lines, 1):
        where = f"{path}, line {number}"
        fields = line.split()
        if not fields:
            continue
        if fields[0].startswith("#"):
            if fields[:2] == ["#", "die"]:
                if table["die"] is not None or len(fields) != 6:
                    raise Unreadable(f"{where}: die line not read")
                table["die"] = [table_number(value, dbu, where) for value in fields[2:]]
            continue
        if len(fields) != 7:
            raise Unreadable(f"{where}: {len(fields)} fields, 7 expected (name edge layer x y width depth)")
        name, edge, layer = fields[:3]
        if edge not in EDGES:
            raise Unreadable(f"{where}: edge '{edge}' not read")
        if name in table["rows"]:
            raise Unreadable(f"{where}: {name} given twice")
        x, y, width, depth = (table_number(value, dbu, where) for value in fields[3:])
        if width <= 0 or depth <= 0:
            raise Unreadable(f"{where}: width and depth must be positive")
        across, along = (width, depth) if edge in ("bottom", "top") else (depth, width)
        table["rows"][name] = {"edge": edge, "layer": layer,
                               "box": (x - across / 2, y - along / 2, x + across / 2, y + along / 2)}
    if table["die"] is None:
        raise Unreadable(f"{path}: no '# die x0 y0 x1 y1' line")
    if not table["rows"]:
        raise Unreadable(f"{path}: no rows")
    return table


# three decimals, where :g would round coordinates above 1000 um to two
def micron(value):
    return f"{round(value, 3) + 0.0:.3f}".rstrip("0").rstrip(".")


def near(first, second):
    return all(abs(a - b) <= TABLE_TOLERANCE_DBU + 1e-6 for a, b in zip(first, second))


def table_differences(table, outline, lef_pins, dbu):
    """One text for each row or signal pin of the abstract that the other does not match."""
    def text(values):
        return "(" + " ".join(micron(value / dbu) for value in values) + ")"

    differences = []
    die = table["die"]
    corners_of_outline = (outline.left, outline.bottom, outline.right, outline.top)
    if not near(die, corners_of_outline):
        differences.append(f"the table's die {text(die)} um is not the abstract's outline "
                           f"{text(corners_of_outline)} um")
    for name, row in table["rows"].items():
        box = row["box"]
        edge = EDGES[row["edge"]]
        if not near([box[edge]], [die[edge]]):
            differences.append(f"{name}: its row {row['layer']} {text(box)} um does not reach the {row['edge']} edge")
            continue
        pin = lef_pins.get(name)
        if pin is None:
            differences.append(f"{name} has a row but no pin in the abstract")
            continue
        if pin["use"] in SUPPLY:
            differences.append(f"{name} has a row but is a {pin['use']} pin in the abstract")
            continue
        shapes = [(layer, shape) for layer, boxes in pin["shapes"].items() for shape in boxes]
        if len(shapes) != 1:
            differences.append(f"{name} has {len(shapes)} rectangles in the abstract, "
                               f"its row one on {row['layer']} {text(box)} um")
            continue
        layer, shape = shapes[0]
        drawn = (shape.left, shape.bottom, shape.right, shape.top)
        if layer != row["layer"] or not near(drawn, box):
            offset = ""
            if layer == row["layer"]:
                shift_x = (drawn[0] + drawn[2] - box[0] - box[2]) / 2 / dbu
                shift_y = (drawn[1] + drawn[3] - box[1] - box[3]) / 2 / dbu
                offset = f", moved by ({micron(shift_x)}, {micron(shift_y)}) um"
            differences.append(f"{name} on {layer} at {text(drawn)} um, its row {row['layer']} {text(box)} um{offset}")
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] not in SUPPLY and name not in table["rows"]:
            differences.append(f"{name} of the abstract has no row")
    return differences


# -----------------------------------------------------------------------------------------------
# settings and layer map

def settings(path):
    query = f"source {{{path}}}\nputs $keepout\nputs [lindex $supply_pin_layers end]\n"
    result = subprocess.run(["tclsh"], input=query, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"{path}: {result.stderr.strip()}")
    lines = result.stdout.strip().splitlines()
    if len(lines) < 2:
        raise Unreadable(f"{path}: keepout or supply_pin_layers not set")
    return [float(value) for value in lines[-2].split()], lines[-1].strip()


def layer_numbers(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}") from None
    numbers = {}
    purposes = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        if "." not in name or not source:
            continue
        layer, purpose = name.split(".", 1)
        number, datatype = int(source.group(1)), int(source.group(2))
        purposes[(number, datatype)] = f"{layer}.{purpose}"
        if purpose == "drawing":
            numbers[layer] = number
    missing = [layer for layer in LAYERS if layer not in numbers]
    if missing:
        raise Unreadable(f"{path}: no drawing layer for {' '.join(missing)}")
    return numbers, purposes


def fill_sources(purposes, path):
    sources = {layer: [key for key, name in purposes.items() if name == f"{layer}.filler"] for layer in FILL_LAYERS}
    missing = [layer for layer, keys in sources.items() if not keys]
    if missing:
        raise Unreadable(f"{path}: no filler layer for {' '.join(missing)}")
    return sources


# -----------------------------------------------------------------------------------------------
# check

def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(box)
    result.merge()
    return result


def um(box, dbu):
    return f"({box.left / dbu:g}, {box.bottom / dbu:g}; {box.right / dbu:g}, {box.top / dbu:g}) um"


def corners(box, dbu):
    return f"({box.left / dbu:g} {box.bottom / dbu:g} {box.right / dbu:g} {box.top / dbu:g})"


def space(box, other):
    """Space between two boxes along x or y, zero where they touch or overlap."""
    return max(other.left - box.right, box.left - other.right, other.bottom - box.top, box.bottom - other.top, 0)


def edge_space(box, outline):
    return max(min(box.left - outline.left, outline.right - box.right, box.bottom - outline.bottom, outline.top - box.top), 0)


def layout_region(layout, top, store, region):
    """REGION as a deep region of its own layer in TOP."""
    # A flat operand made the deep boolean some twenty times slower.
    scratch = layout.insert_layer(db.LayerInfo())
    top.shapes(scratch).insert(region)
    return db.Region(db.RecursiveShapeIterator(layout, top, scratch), store)


def main():
    parser = argparse.ArgumentParser(description="Holds the top's chip abstract to its routed DEF and GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--settings", required=True, help="the top's layout settings, for keepout and supply_pin_layers")
    parser.add_argument("--pins", help="the level's pin table, to which the abstract's signal pins are held")
    parser.add_argument("--top", default="vdec")
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()
    failures = []

    def fail(kind, message):
        failures.append(f"{kind}: {message}")

    try:
        keepout_um, strap_layer = settings(arguments.settings)
        lef = read_lef(arguments.lef)
        table = read_pin_table(arguments.pins, lef["dbu"]) if arguments.pins else None
        routed = read_def(arguments.def_file, strap_layer)
        numbers, purposes = layer_numbers(arguments.layer_properties)
        fills = fill_sources(purposes, arguments.layer_properties)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"ABSTRACT FAIL: unreadable: {error}")
        return 1

    # macro and outline
    dbu = routed["dbu"]
    if lef["dbu"] != dbu:
        print(f"ABSTRACT FAIL: unreadable: abstract in {lef['dbu']} and DEF in {dbu} units a micron")
        return 1
    macros = [macro for macro in lef["macros"] if macro["name"] == arguments.top]
    if len(lef["macros"]) != 1 or not macros:
        print(f"ABSTRACT FAIL: macro: {arguments.lef} must hold the one macro {arguments.top}, "
              f"not {' '.join(macro['name'] for macro in lef['macros']) or 'none'}")
        return 1
    macro = macros[0]
    outline = routed["outline"]
    if macro.get("class") != "BLOCK":
        fail("macro", f"CLASS {macro.get('class')}, not BLOCK")
    if macro.get("origin") != [0, 0]:
        fail("macro", f"ORIGIN {macro.get('origin')}, not 0 0")
    if outline.left != 0 or outline.bottom != 0 or macro.get("size") != (outline.width(), outline.height()):
        fail("macro", f"SIZE {macro.get('size')} is not the die area {outline}")

    keepout = db.Box(*(round(value * dbu) for value in keepout_um))
    if keepout not in routed["blockages"]:
        fail("keep-out", f"the routed DEF has no hard placement blockage at {um(keepout, dbu)}, "
             f"only {', '.join(um(box, dbu) for box in routed['blockages']) or 'none'}")

    # pins: names, direction, use and shapes
    lef_pins = macro["pins"]
    for name in sorted(set(routed["pins"]) - set(lef_pins)):
        fail("pin mismatch", f"{name} of the routed top is not in the abstract")
    for name in sorted(set(lef_pins) - set(routed["pins"])):
        fail("pin mismatch", f"{name} of the abstract is not a pin of the routed top")
    compared = 0
    for name in sorted(set(lef_pins) & set(routed["pins"])):
        pin, expected = lef_pins[name], routed["pins"][name]
        compared += 1
        for key in ("direction", "use"):
            if pin[key] != expected[key]:
                fail("pin mismatch", f"{name} has {key.upper()} {pin[key]}, the routed top {expected[key]}")
        if expected["use"] in ("POWER", "GROUND"):
            straps = routed["straps"].get(name, [])
            if not straps:
                fail("pin mismatch", f"{name} has no {strap_layer} strap in the routed top")
            shapes = {strap_layer: straps}
            what = f"the routed {strap_layer} straps"
        else:
            shapes = expected["shapes"]
            what = "the routed top's pin"
        for layer in sorted(set(pin["shapes"]) | set(shapes)):
            difference = region(pin["shapes"].get(layer, [])) ^ region(shapes.get(layer, []))
            if not difference.is_empty():
                fail("pin mismatch", f"{name} on {layer} differs from {what} at {um(difference.bbox(), dbu)}")

    # signal pins against the pin table
    if table is not None:
        lef_outline = db.Box(0, 0, *macro["size"]) if "size" in macro else outline
        table_report = table_differences(table, lef_outline, lef_pins, dbu)
        for difference in table_report:
            fail("pin table", difference)

    # antenna figures, which the chip's antenna check needs at every signal pin
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        needed = "ANTENNAGATEAREA" if pin["direction"] == "INPUT" else "ANTENNADIFFAREA"
        if needed not in pin.get("antenna", set()):
            fail("antenna", f"{name} has no {needed}")

    # footprint: the outline without the keep-out, on the overlap layer
    footprint = region(macro["obstructions"].pop(OVERLAP, []))
    wanted = db.Region(outline) - db.Region(keepout)
    if not (footprint ^ wanted).is_empty():
        fail("footprint", f"{OVERLAP} differs from the outline without the keep-out at {um((footprint ^ wanted).bbox(), dbu)}")

    # obstructions: every layer, inside the outline, clear of the keep-out and of each pin on its layer
    obstructions = {layer: region(boxes) for layer, boxes in macro["obstructions"].items()}
    for layer in LAYERS:
        if layer not in obstructions:
            fail("obstruction missing", f"no obstruction on {layer}")
    for layer in sorted(set(obstructions) - set(LAYERS)):
        fail("obstruction layer", f"obstruction on {layer}, which is not judged")
    pin_shapes = {}
    for name, pin in lef_pins.items():
        for layer, boxes in pin["shapes"].items():
            pin_shapes.setdefault(layer, db.Region()).insert(region(boxes))
            overlap = obstructions.get(layer, db.Region()) & region(boxes)
            if not overlap.is_empty():
                fail("pin under obstruction", f"{name} is under an obstruction on {layer} at {um(overlap.bbox(), dbu)}")
    # Strap ends: the strip from each end of a supply strap to the edge that it faces stays open on
    # the strap layer, unless another strap lies in the way, so that the chip's grid can reach it.
    strap_boxes = [box for boxes in routed["straps"].values() for box in boxes]
    every_strap = region(strap_boxes)
    channels = db.Region()
    for box in strap_boxes:
        if box.width() >= box.height():
            ends = [db.Box(outline.left, box.bottom, box.left, box.top), db.Box(box.right, box.bottom, outline.right, box.top)]
        else:
            ends = [db.Box(box.left, outline.bottom, box.right, box.bottom), db.Box(box.left, box.top, box.right, outline.top)]
        for end in ends:
            if end.empty() or end.width() <= 0 or end.height() <= 0:
                continue
            if (db.Region(end) & every_strap).is_empty():
                channels.insert(end)
    blocked_ends = obstructions.get(strap_layer, db.Region()) & channels
    if not blocked_ends.is_empty():
        fail("strap end blocked", f"{strap_layer} obstructed between a strap and the edge at {um(blocked_ends.bbox(), dbu)}")
    open_by_design = {strap_layer: channels}

    for layer in LAYERS:
        blocked = obstructions.get(layer, db.Region())
        outside = blocked - db.Region(outline)
        if not outside.is_empty():
            fail("obstruction outside", f"{layer} at {um(outside.bbox(), dbu)}")
        over = blocked & db.Region(keepout)
        if not over.is_empty():
            fail("obstruction over keep-out", f"{layer} at {um(over.bbox(), dbu)}")
        gap = (db.Region(outline) - db.Region(keepout) - blocked - pin_shapes.get(layer, db.Region())
               - open_by_design.get(layer, db.Region()))
        if not gap.is_empty():
            fail("obstruction gap", f"{layer} open at {um(gap.bbox(), dbu)}, {gap.area() / dbu ** 2:.2f} um2 in all")

    # layout shapes: every shape on a judged layer lies in an obstruction or a pin of its layer
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"ABSTRACT FAIL: unreadable: {arguments.gds}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f"ABSTRACT FAIL: unreadable: {arguments.gds} has the top cells {tops}, not {arguments.top}")
        return 1
    if abs(layout.dbu * dbu - 1) > 1e-9:
        print(f"ABSTRACT FAIL: unreadable: GDS unit {layout.dbu} um against {1 / dbu} um in the DEF")
        return 1
    top = layout.cell(arguments.top)
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    judged = {}
    clearance = {}
    world = db.Region(outline + top.bbox())
    for layer in LAYERS:
        indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == numbers[layer]]
        if not indexes:
            fail("layout", f"the GDS holds no {layer} (layer {numbers[layer]})")
            continue
        counts = []
        for index in indexes:
            info = layout.get_info(index)
            count = db.Region(db.RecursiveShapeIterator(layout, top, index), store).count()
            if count:
                counts.append((purposes.get((info.layer, info.datatype), str(info)), count))
        judged[layer] = counts
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, indexes), store)
        open_area = world - obstructions.get(layer, db.Region()) - pin_shapes.get(layer, db.Region())
        near = shapes & db.Region(keepout.enlarged(KEEPOUT_SEARCH_UM * dbu, KEEPOUT_SEARCH_UM * dbu))
        clearance[layer] = None
        for polygon in near.each():
            distance = space(polygon.bbox(), keepout)
            clearance[layer] = distance if clearance[layer] is None else min(clearance[layer], distance)
        uncovered = shapes & layout_region(layout, top, store, open_area)
        if not uncovered.is_empty():
            first = next(uncovered.each()).bbox()
            fail("uncovered layout", f"{uncovered.count()} pieces of {layer} under no obstruction or pin, "
                 f"one at {um(first, dbu)}, all within {um(uncovered.bbox(), dbu)}")

    # fill: clear of the keep-out, the strap-end strips and the die's edge by the halo
    halo = FILL_HALO_UM * dbu
    search = KEEPOUT_SEARCH_UM * dbu
    strips = [polygon.bbox() for polygon in channels.each()]
    zones = {
        "keep-out": (db.Region(keepout.enlarged(search, search)), lambda box: space(box, keepout)),
        "strips": (channels.sized(search), lambda box: min(space(box, strip) for strip in strips)),
        "edge": (world - db.Region(outline.enlarged(-search, -search)), lambda box: edge_space(box, outline)),
    }
    windows = {zone: layout_region(layout, top, store, window) for zone, (window, _) in zones.items()}
    fill_report = {}
    for layer in FILL_LAYERS:
        indexes = [index for index in layout.layer_indexes()
                   if (layout.get_info(index).layer, layout.get_info(index).datatype) in fills[layer]]
        if not indexes:
            continue
        fill = db.Region(db.RecursiveShapeIterator(layout, top, indexes), store)
        # each fill shape is judged as drawn, not merged with its neighbours
        fill.merged_semantics = False
        count = fill.count()
        if not count:
            continue
        nearest = {}
        inside = {}
        for zone, (_, measure) in zones.items():
            nearest[zone] = None
            if zone == "strips" and not strips:
                continue
            for polygon in fill.overlapping(windows[zone]).each():
                box = polygon.bbox()
                distance = measure(box)
                if nearest[zone] is None or distance < nearest[zone][0]:
                    nearest[zone] = (distance, box)
                if distance < halo:
                    inside.setdefault((box.left, box.bottom, box.right, box.top), []).append((zone, distance))
        fill_report[layer] = (count, nearest)
        for key, reasons in sorted(inside.items()):
            where = ", ".join(f"{distance / dbu:g} um from {FILL_ZONES[zone]}" for zone, distance in reasons)
            fail("fill in halo", f"{layer} at {corners(db.Box(*key), dbu)} um, {where}")

    # summary
    print(f"abstract {arguments.lef}: {len(lef_pins)} pins, {compared} compared with {arguments.def_file}")
    if table is not None:
        signals = sum(pin["use"] not in SUPPLY for pin in lef_pins.values())
        print(f"pin table {arguments.pins}: {len(table['rows'])} rows, {signals} signal pins in the abstract, "
              f"{len(table_report)} differ")
    else:
        print("pin table not given, so the pins are held to the routed DEF alone")
    print(f"keep-out {um(keepout, dbu)}, outline {um(outline, dbu)}, straps on {strap_layer}")
    print(f"footprint on {OVERLAP}: {footprint.count()} rectangles, {footprint.area() / dbu ** 2:,.0f} um2")
    print(f"{'layer':<10} {'obstructions':>12} {'pin shapes':>10} {'shapes judged':>14} {'to keep-out':>12}  by purpose")
    for layer in LAYERS:
        pins_on_layer = sum(len(pin["shapes"].get(layer, [])) for pin in lef_pins.values())
        counts = judged.get(layer, [])
        gap = clearance.get(layer)
        gap_text = f"over {KEEPOUT_SEARCH_UM} um" if gap is None else f"{gap / dbu:.2f} um"
        print(f"{layer:<10} {len(macro['obstructions'].get(layer, [])):>12} {pins_on_layer:>10} "
              f"{sum(count for _, count in counts):>14} {gap_text:>12}  " + ", ".join(f"{name} {count}" for name, count in counts))
    print(f"fill halo {FILL_HALO_UM} um, square at the corners, around the keep-out, {len(strips)} strap-end strips "
          f"and the die's edge")
    print(f"{'fill':<10} {'shapes':>12} {'to keep-out':>12} {'to strips':>12} {'to edge':>12}")
    for layer in FILL_LAYERS:
        if layer not in fill_report:
            print(f"{layer:<10} {'no fill shapes':>14}")
            continue
        count, nearest = fill_report[layer]
        texts = [f"over {KEEPOUT_SEARCH_UM} um" if nearest[zone] is None else f"{nearest[zone][0] / dbu:.2f} um"
                 for zone in zones]
        print(f"{layer:<10} {count:>12} " + " ".join(f"{text:>12}" for text in texts))
    for layer, (_, nearest) in fill_report.items():
        shown = [f"{zone} {corners(item[1], dbu)}" for zone, item in nearest.items() if item]
        if shown:
            print(f"nearest {layer} fill: " + ", ".join(shown) + " um")
    print(f"time {time.time() - start:.1f} s")
    kinds = {}
    for failure in failures:
        kind = failure.split(":")[0]
        kinds[kind] = kinds.get(kind, 0) + 1
        if kinds[kind] <= SHOWN:
            print(f"FAIL {failure}")
    for kind, count in kinds.items():
        if count > SHOWN:
            print(f"FAIL {kind}: {count - SHOWN} more")
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        print(f"ABSTRACT FAIL: {failures[0]}{more}")
        return 1
    print("ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
