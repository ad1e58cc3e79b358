#!/usr/bin/env python3
"""GDS of a level: one top cell named for the level, the abstract's size, and no empty cell."""

import argparse
import re
import sys

import klayout.db as db


def lef_size(path):
    with open(path) as handle:
        match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    if not match:
        raise ValueError(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def fingerprint(layout, cell):
    """Shapes of the cell itself on each layer, its placed cells and its extent."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    placed = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    return shapes, placed, str(cell.dbbox())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="abstract LEF of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=GDS",
                        help="a hardened block whose own GDS the level's copy must equal")
    args = parser.parse_args()

    failures = []
    try:
        width, height = lef_size(args.lef)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"HANDOFF GDS FAIL {args.level}: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        failures.append(f"top cells {tops}, expected [{args.level}]")
    top = layout.cell(args.level)
    if top is not None:
        box = top.dbbox()
        if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != \
                (0.0, 0.0, round(width, 3), round(height, 3)):
            failures.append(f"extent {box} against the abstract's {width} by {height}")

    # A cell or macro whose layout was not merged stays empty where the level
    # places it. The kit's memories hold empty cells of their own, further down.
    if top is not None:
        placed = {layout.cell(index) for index in top.each_child_cell()}
        empty = sorted(cell.name for cell in placed if cell.is_empty() and cell.child_instances() == 0)
        if empty:
            failures.append(f"{len(empty)} empty cells are placed, first {empty[:5]}")

    for macro in args.macro:
        name, _, path = macro.partition("=")
        own = db.Layout()
        try:
            own.read(path)
        except RuntimeError as error:
            failures.append(f"{path}: {error}")
            continue
        if layout.cell(name) is None or own.cell(name) is None:
            failures.append(f"no cell {name} in {args.gds} or in {path}")
            continue
        ours, theirs = fingerprint(layout, layout.cell(name)), fingerprint(own, own.cell(name))
        for part, label in zip(range(3), ("shapes by layer", "placed cells", "extent")):
            if ours[part] != theirs[part]:
                failures.append(f"{name}: its {label} differ from {path}")
        print(f"{name}: {sum(ours[0].values())} shapes of its own, {sum(ours[1].values())} placed cells,"
              f" {'the same' if ours == theirs else 'not the same'} as in {path}")

    print(f"{args.level}: {args.gds}, top cells {tops}, {layout.cells()} cells,"
          f" extent {top.dbbox() if top is not None else 'none'}")
    for failure in failures:
        print(f"HANDOFF GDS FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"HANDOFF GDS PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
