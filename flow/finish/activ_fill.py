#!/usr/bin/env python3
# Activ fill in the free area of a level's streamed GDS, drawn in its top cell
import argparse
import os
import subprocess
import sys

import klayout.db as db

ACTIV_FILLER = (1, 22)
ACTIV_NOFILL = (1, 23)
BOUNDARY = (189, 0)
TOPMETAL2 = (134, 0)
# Metals, cuts and the boundary layer. A cell that holds nothing else (a via) is no obstacle to
# Activ fill.
BACK_END = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133, 189}
GRID_UM = 0.005

# Clearance from the box of every placed cell, over all of its layers. The Activ filler rules ask
# for 1.1 um to Cont and GatPoly (AFil.c), 1.0 um to NWell, nBuLay and TRANS (AFil.d, AFil.e) and
# 0.42 um to Activ (AFil.c1). We keep 1.5 um, the largest of the filler spacings (AFil.i, to a
# PWell:block edge that a macro may draw), which leaves 0.4 um over AFil.c.
CELL_CLEARANCE_UM = 1.5
# The partition's own fill stays 1 um inside its outline. With the clearance above, fill on the
# two levels is at least 2.5 um apart, against 0.42 um for AFil.b (1.0 in the deck's value table).
PARTITION_EDGE_UM = 1.0
# Where the chip meets the top (die edge, keep-out and strap ends), its shapes may lie at their own
# minimum space from our outline, so fill keeps 3 um from all three.
CHIP_EDGE_UM = 3.0

# Tile pattern
# With every fill cell in the rows turned into a decap, Activ comes to 37.7% in the partition and
# 35.4% in the assembled block, 0.11 mm2 short of 37% there. The free area is 0.034 mm2 in the
# partition and 0.19 mm2 at the top, 0.32 mm2 in the assembled block, so the tiles must cover a
# third of it, and more where rows keep plain fill cells. We use 4.0 um squares at 1.2 um space,
# 59% of a wide free area, so not even a window of free area alone could pass 60%. The squares
# stay below AFil.a (5.0 um) and fit the 4.56 um that a 7.56 um macro halo leaves. The pattern is
# placed again with a new origin until no square fits, and 2.0 um squares then go into what is
# left. They cover 59% of the partition's free area and 54% of the top's.
TILES_UM = [(4.0, 1.2), (2.0, 1.2)]
# AFil.a1 and AFil.a
MIN_WIDTH_UM = 1.0
MAX_WIDTH_UM = 5.0


class Unreadable(Exception):
    pass


def to_dbu(value, dbu):
    return int(round(value / dbu))


def keepout_boxes(path):
    query = (f"if {{[catch {{source {{{path}}}}} message]}} {{puts stderr $message; exit 1}}\n"
             "if {![info exists keepout]} {puts stderr {keepout is not set}; exit 1}\n"
             "puts $keepout\n")
    result = subprocess.run(["tclsh"], input=query, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"{path}: {result.stderr.strip()}")
    lines = result.stdout.strip().splitlines() or [""]
    try:
        values = [float(value) for value in lines[-1].split()]
    except ValueError:
        values = []
    if not values or len(values) % 4:
        raise Unreadable(f"{path}: keepout '{lines[-1]}' is not a list of boxes")
    return [values[index:index + 4] for index in range(0, len(values), 4)]


def layer_index(layout, pair):
    return layout.find_layer(db.LayerInfo(*pair))


def own_shapes(layout, cell, pair):
    index = layer_index(layout, pair)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def outline_box(layout, top):
    boundary = own_shapes(layout, top, BOUNDARY)
    if boundary.is_empty():
        return top.bbox()
    if boundary.count() != 1 or not boundary.is_box():
        raise Unreadable(f"{top.name}: prBoundary is not one rectangle")
    return boundary.bbox()


def front_end_cells(layout):
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in BACK_END]
    return {cell.cell_index() for cell in layout.each_cell()
            if any(not cell.bbox(index).empty() for index in indexes)}


def strap_end_strips(layout, top, outline):
    strips = []
    for polygon in own_shapes(layout, top, TOPMETAL2).each():
        box = polygon.bbox()
        if box.width() >= box.height():
            strips += [db.Box(outline.left, box.bottom, box.left, box.top),
                       db.Box(box.right, box.bottom, outline.right, box.top)]
        else:
            strips += [db.Box(box.left, outline.bottom, box.right, box.bottom),
                       db.Box(box.left, box.top, box.right, outline.top)]
    return [strip for strip in strips if strip.width() > 0 and strip.height() > 0]


def free_area(layout, top, keepouts):
    dbu = layout.dbu
    outline = outline_box(layout, top)
    edge = CHIP_EDGE_UM if keepouts is not None else PARTITION_EDGE_UM
    free = db.Region(outline.enlarged(-to_dbu(edge, dbu), -to_dbu(edge, dbu)))

    # placed cells
    clearance = to_dbu(CELL_CLEARANCE_UM, dbu)
    solid = front_end_cells(layout)
    blocked = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in solid:
            blocked.insert(instance.bbox().enlarged(clearance, clearance))
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in BACK_END:
            for shape in top.shapes(index).each():
                blocked.insert(shape.bbox().enlarged(clearance, clearance))

    # keep-out and strap ends
    if keepouts is not None:
        halo = to_dbu(CHIP_EDGE_UM, dbu)
        for box in keepouts:
            blocked.insert(db.Box(*(to_dbu(value, dbu) for value in box)).enlarged(halo, halo))
        for strip in strap_end_strips(layout, top, outline):
            blocked.insert(strip.enlarged(halo, halo))

    return free - blocked


def place_tiles(free, dbu):
    grid = to_dbu(GRID_UM, dbu)
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    marker = scratch.layer(1, 0)
    # tiles may move by up to half a grid step when snapped, so they are placed a step inside
    remaining = free.sized(-grid)
    for size_um, space_um in TILES_UM:
        size, space = to_dbu(size_um, dbu), to_dbu(space_um, dbu)
        tile = scratch.create_cell(f"tile_{size}")
        tile.shapes(marker).insert(db.Box(0, 0, size, size))
        left = db.Region()
        holder.fill_region_multi(remaining, tile.cell_index(), db.Box(0, 0, size, size),
                                 db.Vector(size + space, 0), db.Vector(0, size + space),
                                 db.Vector(space + grid, space + grid), left)
        remaining = left
    tiles = []
    for polygon in db.Region(holder.begin_shapes_rec(marker)).each():
        box = polygon.bbox()
        dx = round(box.left / grid) * grid - box.left
        dy = round(box.bottom / grid) * grid - box.bottom
        tiles.append(box.moved(dx, dy))
    return tiles


def check_tiles(tiles, free, dbu):
    drawn = db.Region()
    drawn.merged_semantics = False
    for box in tiles:
        drawn.insert(box)
    grid = to_dbu(GRID_UM, dbu)
    space = min(to_dbu(space_um, dbu) for _, space_um in TILES_UM)
    problems = []
    if not (drawn - free).is_empty():
        problems.append("tiles outside the free area")
    if not drawn.space_check(space).is_empty() or drawn.merged().count() != drawn.count():
        problems.append(f"tiles closer than {space * dbu} um")
    if any(min(box.width(), box.height()) < to_dbu(MIN_WIDTH_UM, dbu)
           or max(box.width(), box.height()) > to_dbu(MAX_WIDTH_UM, dbu) for box in tiles):
        problems.append("tiles outside AFil.a1 and AFil.a")
    if any(value % grid for box in tiles for value in (box.left, box.bottom, box.right, box.top)):
        problems.append(f"tiles off the {GRID_UM} um grid")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Adds Activ:filler tiles to a level's top cell.")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", help="the top's layout settings, for the keep-out; the partition has none")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
        keepouts = keepout_boxes(arguments.settings) if arguments.settings else None
        top = layout.cell(arguments.level)
        tops = [cell.name for cell in layout.top_cells()]
        if top is None or tops != [arguments.level]:
            raise Unreadable(f"{arguments.gds} has the top cells {tops}, not {arguments.level} alone")
        if not own_shapes(layout, top, ACTIV_FILLER).is_empty():
            raise Unreadable(f"{arguments.gds}: {arguments.level} already holds Activ filler")
        free = free_area(layout, top, keepouts)
        nofill = layer_index(layout, ACTIV_NOFILL)
        if nofill is not None:
            free -= db.Region(top.begin_shapes_rec(nofill))
    except (RuntimeError, OSError, Unreadable) as error:
        sys.exit(f"activ fill: unreadable input: {error}")

    dbu = layout.dbu
    tiles = place_tiles(free, dbu)
    problems = check_tiles(tiles, free, dbu)
    if problems:
        sys.exit(f"activ fill: {arguments.level}: " + ", ".join(problems))

    filler = layout.layer(*ACTIV_FILLER)
    for box in tiles:
        top.shapes(filler).insert(box)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(arguments.output + ".part", options)
    os.replace(arguments.output + ".part", arguments.output)

    area = sum(box.area() for box in tiles) * dbu * dbu
    outline = outline_box(layout, top).area() * dbu * dbu
    print(f"activ fill: {arguments.level}: {len(tiles)} tiles, {area:.0f} um2 ({100 * area / outline:.2f}% of the outline) "
          f"in {free.area() * dbu * dbu:.0f} um2 free")


if __name__ == "__main__":
    main()
