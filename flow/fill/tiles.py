# Metal fill tiles in the free space of a routed level
#
# Reads the shapes that the fill stage queried from the database and the fill settings, and
# writes one fill rectangle a line: LAYER X1 Y1 X2 Y2, in database units.
#
#   shapes:   CLASS LAYER X1 Y1 X2 Y2, with CLASS one of
#             drawn    supply wires, pins, cell and macro geometry
#             outline  a hardened partition's outline, taken as drawn metal
#             signal   signal wires
#             critical clock nets and long buses: wider space, and nothing on the layers beside
#             fill     fill already in place
#             exclude  areas left empty on every layer (keep-out and strap-end halos)
#             die      the level's outline
#             area     where fill may go, within the outline (more boxes add up); none: all of it
#   settings: KEY VALUE... lines, lengths in um
#             layers     LAYER...           layers to fill, bottom up
#             neighbours LAYER...           routing layers in stack order, for the critical rule
#             tile       LAYER W SIZE SPACE least width, largest size and space of a fill piece
#             space      LAYER CLASS VALUE  least space from a shape of that class
#             edge       LAYER VALUE        space kept from the outline
#             beside     VALUE              critical wires' footprint grown by this on the layers beside
#             grid       VALUE              manufacturing grid
#             dbu        VALUE              database units a micron
import os
import sys
from collections import defaultdict

import klayout.db as db

CLASSES = ("drawn", "outline", "signal", "critical", "fill")


def stop(message):
    sys.exit(f"fill tiles: {message}")


def read_settings(path):
    settings = {"tile": {}, "space": defaultdict(dict), "edge": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key, values = words[0], words[1:]
            try:
                if key in ("layers", "neighbours"):
                    settings[key] = values
                elif key == "tile":
                    settings["tile"][values[0]] = tuple(float(value) for value in values[1:4])
                elif key == "space" and values[1] in CLASSES:
                    settings["space"][values[0]][values[1]] = float(values[2])
                elif key == "edge":
                    settings["edge"][values[0]] = float(values[1])
                elif key in ("beside", "grid", "dbu"):
                    settings[key] = float(values[0])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                stop(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("layers", "neighbours", "beside", "grid", "dbu"):
        if key not in settings:
            stop(f"{path}: no {key}")
    for layer in settings["layers"]:
        for table in ("tile", "edge"):
            if layer not in settings[table]:
                stop(f"{path}: no {table} for {layer}")
        missing = [name for name in CLASSES if name not in settings["space"][layer]]
        if missing:
            stop(f"{path}: no space for {layer} from {' '.join(missing)}")
    return settings


def read_shapes(path, layers):
    shapes = defaultdict(lambda: defaultdict(list))
    exclude, area, die = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                kind, layer = words[0], words[1]
                box = db.Box(*(int(value) for value in words[2:6]))
                if len(words) != 6 or (kind not in CLASSES and kind not in ("exclude", "area", "die")):
                    raise ValueError
            except (ValueError, IndexError):
                stop(f"{path}:{number}: unparsed line: {line.strip()}")
            if kind == "exclude":
                exclude.append(box)
            elif kind == "area":
                area.append(box)
            elif kind == "die":
                die.append(box)
            elif layer in layers:
                shapes[layer][kind].append(box)
    if len(die) != 1:
        stop(f"{path}: {len(die)} outlines, not one")
    area = db.Region(area).merged() if area else db.Region(die)
    return shapes, db.Region(die), area, db.Region(exclude).merged()


def grown(boxes, distance):
    region = db.Region(boxes)
    region.merged_semantics = True
    return region.sized(distance) if distance else region.merged()


def tiles(free, width, size, space):
    """Fill pieces of the free space: what is at least WIDTH wide, cut on a global raster into pieces
    of at most SIZE in both directions with SPACE between them, and again only what stays WIDTH wide.
    Each piece is written as the rectangles that make it up."""
    half = width // 2
    opened = free.sized(-half).sized(half)
    box = free.bbox()
    pitch = size + space
    cuts = db.Region()
    for x in range(box.left - box.left % pitch + size, box.right, pitch):
        cuts.insert(db.Box(x, box.bottom, x + space, box.top))
    for y in range(box.bottom - box.bottom % pitch + size, box.top, pitch):
        cuts.insert(db.Box(box.left, y, box.right, y + space))
    pieces = (opened - cuts).sized(-half).sized(half).merged()
    # Opening leaves pieces that touch at a corner or keep a notch, which the width and space rules
    # see as pinches: such a piece goes.
    bad = pieces.width_check(width).polygons(1) + pieces.space_check(space).polygons(1)
    pieces -= pieces.interacting(bad)
    return pieces.decompose_trapezoids_to_region(1)


def main():
    if len(sys.argv) != 4:
        stop("usage: tiles.py SHAPES SETTINGS OUTPUT")
    shapes_path, settings_path, output = sys.argv[1:]
    settings = read_settings(settings_path)
    dbu = settings["dbu"]
    layers = settings["layers"]
    shapes, die, area, exclude = read_shapes(shapes_path, set(settings["neighbours"]) | set(layers))
    order = settings["neighbours"]

    def units(value):
        return int(round(value * dbu))

    grid = units(settings["grid"])
    written = 0
    with open(output + ".part", "w") as handle:
        for layer in layers:
            space = settings["space"][layer]
            blocked = db.Region()
            for kind in CLASSES:
                if shapes[layer][kind]:
                    blocked += grown(shapes[layer][kind], units(space[kind]))
            # critical wires keep the layers beside them free over their footprint
            index = order.index(layer)
            for other in order[max(index - 1, 0):index + 2]:
                if other != layer and shapes[other]["critical"]:
                    blocked += grown(shapes[other]["critical"], units(settings["beside"]))
            usable = (die.sized(-units(settings["edge"][layer])) & area) - exclude - blocked.merged()
            width, size, tile_space = (units(value) for value in settings["tile"][layer])
            if any(value % grid for value in (width, size, tile_space)) or width % (2 * grid):
                stop(f"{layer}: tile or space off the {settings['grid']} um grid")
            placed = tiles(usable, width, size, tile_space)
            count = 0
            for box in placed.each():
                bbox = box.bbox()
                handle.write(f"{layer} {bbox.left} {bbox.bottom} {bbox.right} {bbox.top}\n")
                count += 1
            written += count
            print(f"fill tiles: {layer} {count} tiles, {placed.area() / dbu / dbu:.0f} um2 on "
                  f"{usable.area() / dbu / dbu:.0f} um2 free")
    os.replace(output + ".part", output)
    print(f"fill tiles: {written} tiles in all")


if __name__ == "__main__":
    main()
