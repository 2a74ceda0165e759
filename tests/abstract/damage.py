#!/usr/bin/env python3
# Damaged copies of the top's chip abstract, each of which the abstract check must fail
import argparse
import os
import re
import sys

import klayout.db as db

LEF_CASES = ["pin_moved", "pin_off_table", "pin_layer", "keepout", "uncovered", "pin_covered", "strap_end", "footprint",
             "antenna", "truncated"]
# cases that damage the merged GDS and leave the abstract as built
GDS_CASES = ["fill_halo"]
CASES = LEF_CASES + GDS_CASES
METAL3_FILL = db.LayerInfo(30, 22)


def read(path):
    with open(path) as handle:
        return handle.read().splitlines()


def units(lines):
    for line in lines:
        match = re.match(r"\s*DATABASE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    sys.exit("damage: no DATABASE MICRONS")


def signal_pins(lines):
    """Name, layer line, rectangle line and rectangle of each signal pin with one shape."""
    for number, line in enumerate(lines):
        match = re.match(r"\s*PIN (\S+)$", line)
        if not match:
            continue
        name = match.group(1)
        end = lines.index(f"  END {name}", number)
        body = lines[number:end]
        layers = [index for index, text in enumerate(body) if re.match(r"\s*LAYER ", text)]
        rects = [index for index, text in enumerate(body) if re.match(r"\s*RECT ", text)]
        if "    USE SIGNAL ;" in body and len(layers) == 1 and len(rects) == 1:
            values = [float(value) for value in body[rects[0]].split()[1:5]]
            yield name, number + layers[0], number + rects[0], values


def first_signal_pin(lines):
    for pin in signal_pins(lines):
        return pin
    sys.exit("damage: no signal pin with one shape")


def micron(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def obstructions(lines):
    """Line of each LAYER statement in OBS, and its RECT lines with their rectangles."""
    start = lines.index("  OBS")
    layers = {}
    layer = None
    for number in range(start + 1, len(lines)):
        text = lines[number]
        if text.strip() == "END":
            return layers
        match = re.match(r"\s*LAYER (\S+) ;", text)
        if match:
            layer = match.group(1)
            layers[layer] = {"line": number, "rects": []}
        elif re.match(r"\s*RECT ", text):
            layers[layer]["rects"].append((number, [float(value) for value in text.split()[1:5]]))
    sys.exit("damage: OBS has no END")


def pin_layers(lines):
    names = set()
    inside = False
    for text in lines:
        if text.strip() == "PORT":
            inside = True
        elif text.strip() == "END":
            inside = False
        elif inside:
            match = re.match(r"\s*LAYER (\S+) ;", text)
            if match:
                names.add(match.group(1))
    return names


def keepout_box(lines, dbu):
    """The keep-out in database units: the part of the outline that a layer without pins leaves open."""
    blocked = obstructions(lines)
    target = next(item for item in blocked if item not in pin_layers(lines) and item != "OVERLAP")
    size = next(line for line in lines if line.strip().startswith("SIZE")).split()
    outline = db.Region(db.Box(0, 0, round(float(size[1]) * dbu), round(float(size[3]) * dbu)))
    covered = db.Region()
    for _, values in blocked[target]["rects"]:
        covered.insert(db.Box(*(round(value * dbu) for value in values)))
    keepout = (outline - covered).bbox()
    if keepout.empty():
        sys.exit(f"damage: {target} leaves no keep-out open")
    return target, keepout


def plant_fill(lines, gds, output):
    """Writes GDS to OUTPUT with a Metal3 fill shape 1 um east of the keep-out, and returns the text
    that the check must print for it."""
    dbu = units(lines)
    _, keepout = keepout_box(lines, dbu)
    layout = db.Layout()
    layout.read(gds)
    if abs(layout.dbu * dbu - 1) > 1e-9:
        sys.exit(f"damage: {gds} is in {layout.dbu} um, the abstract in {1 / dbu} um")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"damage: {gds} has {len(tops)} top cells")

    # 2 x 2 um, halfway up the keep-out's east edge
    middle = keepout.center().y
    shape = db.Box(keepout.right + dbu, middle - dbu, keepout.right + 3 * dbu, middle + dbu)
    tops[0].shapes(layout.layer(METAL3_FILL)).insert(shape)

    # Context information would add a top cell of its own.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    partial = output + ".part"
    layout.write(partial, options)
    os.replace(partial, output)
    where = " ".join(f"{value / dbu:g}" for value in (shape.left, shape.bottom, shape.right, shape.top))
    return f"fill in halo: Metal3 at ({where}) um, 1 um from the keep-out"


def rect(values):
    return "      RECT " + " ".join(micron(value) for value in values) + " ;"


def damage(lines, case):
    """The damaged copy of LINES, and the text that the check must print for it."""
    lines = list(lines)
    dbu = units(lines)
    name, layer_line, rect_line, pin = first_signal_pin(lines)
    layer = lines[layer_line].split()[1]
    blocked = obstructions(lines)
    free_layers = [item for item in blocked if item not in pin_layers(lines) and item != "OVERLAP"]

    if case == "pin_moved":
        # along its edge, by two tracks
        shifted = [pin[0] + 0.96, pin[1], pin[2] + 0.96, pin[3]]
        lines[rect_line] = "  " + rect(shifted)
        return lines, f"pin mismatch: {name} on {layer} differs"

    if case == "pin_off_table":
        # The last signal pin, moved along its edge. The routed DEF comparison fails on it as well,
        # and the case asks for the pin table's own message.
        name, layer_line, rect_line, pin = list(signal_pins(lines))[-1]
        layer = lines[layer_line].split()[1]
        height = float(next(line for line in lines if line.strip().startswith("SIZE")).split()[3])
        step = 4.8
        if pin[1] <= 0 or pin[3] >= height:
            shifted = [pin[0] + step, pin[1], pin[2] + step, pin[3]]
        else:
            shifted = [pin[0], pin[1] + step, pin[2], pin[3] + step]
        lines[rect_line] = "  " + rect(shifted)
        moved, row = (" ".join(micron(value) for value in values) for values in (shifted, pin))
        return lines, f"pin table: {name} on {layer} at ({moved}) um, its row {layer} ({row}) um"

    if case == "pin_layer":
        others = sorted(item for item in pin_layers(lines) if item != layer and item.startswith("Metal"))
        other = others[0]
        lines[layer_line] = lines[layer_line].replace(f"LAYER {layer} ", f"LAYER {other} ")
        return lines, f"pin mismatch: {name} on {other} differs"

    if case == "keepout":
        target, keepout = keepout_box(lines, dbu)
        # a square over the keep-out's north-east corner
        corner = [keepout.right / dbu - 50, keepout.top / dbu - 50, keepout.right / dbu + 50, keepout.top / dbu + 50]
        lines.insert(blocked[target]["line"] + 1, rect(corner))
        return lines, f"obstruction over keep-out: {target}"

    if case == "uncovered":
        # the highest metal without pins, which holds few enough shapes to keep the run short
        target = [item for item in free_layers if "Metal" in item][-1]
        number, _ = max(blocked[target]["rects"], key=lambda item: (item[1][2] - item[1][0]) * (item[1][3] - item[1][1]))
        del lines[number]
        return lines, f"pieces of {target} under no obstruction or pin"

    if case == "pin_covered":
        lines.insert(blocked[layer]["line"] + 1, rect(pin))
        return lines, f"pin under obstruction: {name} is under an obstruction on {layer}"

    if case == "strap_end":
        # an obstruction between the east end of a supply strap and the block's edge
        width = float(next(line for line in lines if line.strip().startswith("SIZE")).split()[1])
        for number, text in enumerate(lines):
            if text.strip() != "USE POWER ;":
                continue
            body = lines[number:lines.index("    END", number)]
            target = next(item.split()[1] for item in body if re.match(r"\s*LAYER ", item))
            for item in body:
                if re.match(r"\s*RECT ", item):
                    x0, y0, x1, y1 = (float(value) for value in item.split()[1:5])
                    if x1 - x0 >= y1 - y0 and x1 < width:
                        lines.insert(blocked[target]["line"] + 1, rect([x1, y0, width, y1]))
                        return lines, f"strap end blocked: {target}"
        sys.exit("damage: no supply strap that stops short of the east edge")

    if case == "footprint":
        # the footprint without its part south of the keep-out's top
        number, _ = min(blocked["OVERLAP"]["rects"], key=lambda item: item[1][1])
        del lines[number]
        return lines, "footprint: OVERLAP differs"

    if case == "antenna":
        # the first input pin without its gate area
        number = next(index for index, text in enumerate(lines) if text.strip().startswith("ANTENNAGATEAREA"))
        pin = next(lines[index].split()[1] for index in range(number, 0, -1) if re.match(r"\s*PIN ", lines[index]))
        del lines[number]
        return lines, f"antenna: {pin} has no ANTENNAGATEAREA"

    if case == "truncated":
        # cut inside the obstructions, as a write that stopped early leaves it
        return lines[:blocked[free_layers[0]]["line"] + 2], "ABSTRACT FAIL: unreadable: "

    sys.exit(f"damage: no case {case}")


def main():
    parser = argparse.ArgumentParser(description="Writes damaged copies of a chip abstract or of the merged GDS.")
    parser.add_argument("abstract")
    parser.add_argument("output", help="a folder for the cases, or a file with --case")
    parser.add_argument("--case", choices=CASES)
    parser.add_argument("--cases", nargs="+", choices=CASES, default=CASES, help="the cases written to the folder")
    parser.add_argument("--gds", help="the merged GDS, for the cases that damage it")
    arguments = parser.parse_args()
    chosen = [arguments.case] if arguments.case else arguments.cases
    if set(chosen) & set(GDS_CASES) and not arguments.gds:
        parser.error(f"--gds is needed for {' '.join(sorted(set(chosen) & set(GDS_CASES)))}")
    lines = read(arguments.abstract)

    if arguments.case:
        if arguments.case in GDS_CASES:
            says = plant_fill(lines, arguments.gds, arguments.output)
        else:
            damaged, says = damage(lines, arguments.case)
            with open(arguments.output, "w") as handle:
                handle.write("\n".join(damaged) + "\n")
        print(f"{arguments.case}: {arguments.output}, the check must say '{says}'")
        return

    # A case finds its damaged abstract or GDS in the folder and takes the built one otherwise.
    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "cases.txt"), "w") as table:
        for case in chosen:
            if case in GDS_CASES:
                output = os.path.join(arguments.output, f"{case}.gds")
                says = plant_fill(lines, arguments.gds, output)
            else:
                output = os.path.join(arguments.output, f"{case}.lef")
                damaged, says = damage(lines, case)
                with open(output, "w") as handle:
                    handle.write("\n".join(damaged) + "\n")
            table.write(f"{case}\t{says}\n")
            print(f"{case}: {output}, the check must say '{says}'")


if __name__ == "__main__":
    main()
