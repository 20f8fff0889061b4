# Tile GDS with the partitions' layout

import argparse
import re
import shutil
import sys

import klayout.db as db

TOP = "spmm_tile"
PARTITIONS = {"spmm_lane": 4, "spmm_merger": 1}

# The kit's memories are abstracts without layout
EMPTY_ALLOWED = re.compile(r"fake.*")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def check_complete(layout, origin):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"{origin}: top cells {tops}, not {TOP} alone")
    top = layout.cell(TOP)
    for name, count in PARTITIONS.items():
        cell = layout.cell(name)
        if cell is None:
            fail(f"{origin}: no cell {name}")
        placed = sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        if placed != count:
            fail(f"{origin}: {name} is placed {placed} times in {TOP}, not {count}")
        if cell.is_empty() or own_shapes(layout, cell) == 0 or cell.child_cells() == 0:
            fail(f"{origin}: {name} holds no layout of its own, only an abstract")
        print(f"handoff_gds: {name} placed {placed} times, {own_shapes(layout, cell)} shapes and "
              f"{cell.child_cells()} child cells")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    missing = [name for name in empty if not EMPTY_ALLOWED.fullmatch(name)]
    if missing:
        fail(f"{origin}: cells without layout: {' '.join(missing)}")
    print(f"handoff_gds: {origin} is complete; the memories {' '.join(empty)} have no layout in the kit")


def replace(layout, name, path):
    print(f"handoff_gds: replacing {name} with {path}")
    source = db.Layout()
    source.read(path)
    tops = [cell.name for cell in source.top_cells()]
    if tops != [name]:
        fail(f"{path}: top cells {tops}, not {name}")
    if source.dbu != layout.dbu:
        fail(f"{path}: database unit {source.dbu} um, the tile's is {layout.dbu} um")
    old = layout.cell(name)
    if old is None:
        fail(f"the tile has no cell {name} to replace")
    if source.cell(name).bbox() != old.bbox():
        fail(f"{path}: {name} spans {source.cell(name).dbbox()} um, the tile's {name} {old.dbbox()} um")

    # Empty the old partition and read the new one beside it
    # Cells that exist already, the standard cells and the vias, are kept, so
    # the top's and the other partitions' copies stay as they are.
    old.prune_subcells()
    old.clear()
    old.name = name + "$replaced"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    new = layout.cell(name)

    # Point every placement of the old partition to the new one
    placements = [parent.child_inst() for parent in old.each_parent_inst()]
    for inst in placements:
        inst.cell_index = new.cell_index()
    layout.delete_cell(old.cell_index())
    print(f"handoff_gds: {len(placements)} placements of {name} now hold {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile")
    parser.add_argument("output")
    parser.add_argument("--replace", action="append", default=[], metavar="CELL=GDS")
    arguments = parser.parse_args()

    print(f"handoff_gds: reading {arguments.tile}")
    layout = db.Layout()
    layout.read(arguments.tile)
    check_complete(layout, arguments.tile)

    # Hand on the tile's own file when nothing is replaced
    if not arguments.replace:
        shutil.copyfile(arguments.tile, arguments.output)
        print(f"handoff_gds: copied {arguments.tile} to {arguments.output}")
        return

    for item in arguments.replace:
        name, _, path = item.partition("=")
        if name not in PARTITIONS or not path:
            fail(f"--replace {item}: give one of {' '.join(PARTITIONS)} and a GDS file")
        replace(layout, name, path)
    check_complete(layout, arguments.output)
    layout.write(arguments.output)
    print(f"handoff_gds: wrote {arguments.output}")


main()
