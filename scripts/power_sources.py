#!/usr/bin/env python3
"""Feed points of the supplies for the static drop, from the final layouts.

The top is fed at its TopMetal2 taps. A partition is fed where the top's
TopMetal2 combs cross its TopMetal1 pins, for the copy named by --instance.
"""

import argparse
import re
import sys


def fail(message):
    print(f"SOURCES FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


def units_of(text, path):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        fail(f"{path}: no UNITS line")
    return int(match.group(1))


def die_of(text, path):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        fail(f"{path}: no DIEAREA line")
    return [int(value) for value in match.groups()]


def pin_shapes(text, path, net, layer):
    # every shape of the supply pin on the layer, as boxes in database units
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no PINS section")
    boxes = []
    for record in section.group(1).split(";"):
        if not re.match(rf"\s*-\s+{re.escape(net)}\s+\+\s+NET\s+{re.escape(net)}\b", record):
            continue
        for port in record.split("+ PORT")[1:]:
            place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place:
                fail(f"{path}: a port of {net} has no placement")
            x, y = int(place.group(1)), int(place.group(2))
            for found in re.finditer(rf"\+\s+LAYER\s+{re.escape(layer)}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                boxes.append((x + x0, y + y0, x + x1, y + y1))
    if not boxes:
        fail(f"{path}: no {layer} shape of pin {net}")
    return boxes


def stripes(text, path, net, layer):
    # horizontal stripes of a special net: (y, x from, x to, width)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no SPECIALNETS section")
    record = re.search(rf"^\s*-\s+{re.escape(net)}\b(.*?);\s*$", section.group(1), re.M | re.S)
    if not record:
        fail(f"{path}: no special net {net}")
    found = []
    pattern = rf"(?:ROUTED|NEW)\s+{re.escape(layer)}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
    for width, x0, y0, x1, y1 in re.findall(pattern, record.group(1)):
        if y1 in ("*", y0):
            x1 = x0 if x1 == "*" else x1
            found.append((int(y0), min(int(x0), int(x1)), max(int(x0), int(x1)), int(width)))
    if not found:
        fail(f"{path}: no {layer} stripes of {net}")
    return found


def placement(text, path, instance):
    match = re.search(rf"^\s*-\s+{re.escape(instance)}\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M)
    if not match:
        fail(f"{path}: no placed instance {instance}")
    return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)


def to_block(x, y, origin_x, origin_y, width, height, orient):
    # top coordinates into the block's own, for the orientations used here
    dx, dy = x - origin_x, y - origin_y
    if orient == "N":
        return dx, dy
    if orient == "FN":
        return width - dx, dy
    if orient == "FS":
        return dx, height - dy
    if orient == "S":
        return width - dx, height - dy
    fail(f"orientation {orient} is not handled")


def toml_points(points):
    return ",\n".join(f'  ["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["monal_pe", "search_partition"])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", help="the partition's final DEF")
    parser.add_argument("--instance", default="u_part0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = read(args.top_def)
    top_units = units_of(top, args.top_def)
    sources = {}
    note = ""

    if args.level == "monal_pe":
        for net in ("VDD", "VDD_SRCH", "VSS"):
            points = []
            for x0, y0, x1, y1 in pin_shapes(top, args.top_def, net, "TopMetal2"):
                points.append(("TopMetal2", (x0 + x1) / 2 / top_units, (y0 + y1) / 2 / top_units))
            if len(points) != 6:
                fail(f"{net} has {len(points)} taps, six expected")
            sources[net] = points
        note = "the middle of each TopMetal2 tap of the top"
    else:
        if not args.block_def:
            fail("--block-def is needed for a partition")
        block = read(args.block_def)
        units = units_of(block, args.block_def)
        if units != top_units:
            fail("the two layouts have different database units")
        _, _, width, height = die_of(block, args.block_def)
        master, origin_x, origin_y, orient = placement(top, args.top_def, args.instance)
        for net in ("VDD_SRCH", "VSS"):
            straps = pin_shapes(block, args.block_def, net, "TopMetal1")
            teeth = stripes(top, args.top_def, net, "TopMetal2")
            points = set()
            for y, x_from, x_to, tooth_width in teeth:
                for x0, y0, x1, y1 in straps:
                    # a strap in the block's coordinates against a tooth in the top's
                    corner_a = to_block(x_from, y, origin_x, origin_y, width, height, orient)
                    corner_b = to_block(x_to, y, origin_x, origin_y, width, height, orient)
                    tooth_y = corner_a[1]
                    low, high = sorted((corner_a[0], corner_b[0]))
                    middle = (x0 + x1) // 2
                    if y0 <= tooth_y <= y1 and low <= middle <= high and x1 - x0 < width / 2:
                        points.add(("TopMetal1", middle / units, tooth_y / units))
            if not points:
                fail(f"no tooth of the top's {net} comb crosses a {net} pin of {args.instance}")
            sources[net] = sorted(points, key=lambda point: (point[2], point[1]))
        note = f"each crossing of the top's TopMetal2 comb teeth with the partition's TopMetal1 pins, for {args.instance} ({orient})"

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/power_sources.py from the final layouts (make sources);\n")
        out.write(f"# feed points of the static drop: {note}.\n")
        out.write("[power.sources]\n")
        for net, points in sources.items():
            out.write(f"{net} = [\n{toml_points(points)}\n]\n")
    counts = ", ".join(f"{net} {len(points)}" for net, points in sources.items())
    print(f"SOURCES PASS {args.level}: {counts}")


if __name__ == "__main__":
    main()
