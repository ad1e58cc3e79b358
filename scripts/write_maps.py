#!/usr/bin/env python3
"""Pin and tap maps of a level, read from its final DEF, as reStructuredText."""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
USE = re.compile(r"\+\s+USE\s+(\w+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def fail(message):
    print(f"MAPS FAIL: {message}")
    sys.exit(1)


def read_pins(path):
    units = None
    die = None
    pins = []
    expected = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if match:
        die = [int(value) for value in match.groups()]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    expected = int(section.group(1))

    # one record a pin, ending at ';'; a supply pin may have several ports
    for record in section.group(2).split(";"):
        if not record.strip():
            continue
        start = PIN_START.search(record)
        if not start:
            fail(f"{path}: unparsed pin record '{record.strip()[:60]}'")
        direction = DIRECTION.search(record)
        use = USE.search(record)
        # each port has its shapes and one placement; the pin's box is their union
        ports = record.split("+ PORT")[1:] or [record]
        for port in ports:
            layers = LAYER.findall(port)
            places = PLACED.findall(port)
            if not layers or len(places) != 1:
                fail(f"{path}: pin {start.group(1)} has a port without one placement")
            x, y = int(places[0][0]), int(places[0][1])
            box = [min(int(shape[1]) for shape in layers), min(int(shape[2]) for shape in layers),
                   max(int(shape[3]) for shape in layers), max(int(shape[4]) for shape in layers)]
            shapes = [(shape[0], [(x + int(shape[1])) / units, (y + int(shape[2])) / units,
                                  (x + int(shape[3])) / units, (y + int(shape[4])) / units]) for shape in layers]
            pins.append({
                "shapes": shapes,
                "name": start.group(1),
                "net": start.group(2),
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "layer": "/".join(sorted({shape[0] for shape in layers})),
                "box": [(x + box[0]) / units, (y + box[1]) / units, (x + box[2]) / units, (y + box[3]) / units],
            })
    names = {pin["name"] for pin in pins}
    if len(names) != expected:
        fail(f"{path}: PINS declares {expected} pins, {len(names)} were read")
    return pins, [value / units for value in die]


def edge_of(box, die):
    if box[3] - box[1] > 0.9 * (die[3] - die[1]):
        return "north to south"
    if box[2] - box[0] > 0.9 * (die[2] - die[0]):
        return "west to east"
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def straps(pins):
    # overlapping shapes on one layer, such as a strap and its end pieces, make one strap
    merged = []
    for layer, box in sorted(((layer, box) for pin in pins for layer, box in pin["shapes"]), key=lambda item: (item[0], item[1][0], item[1][1])):
        for strap in merged:
            other = strap[1]
            if strap[0] == layer and box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                strap[1] = [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]
                break
        else:
            merged.append([layer, list(box)])
    return sorted(merged, key=lambda strap: (strap[1][1], strap[1][0]))


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def bus_rows(pins, die):
    # a bus on one edge and layer in one row: name[first:last] and its span
    groups = {}
    for pin in pins:
        match = re.match(r"(.*)\[(\d+)\]$", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        key = (base, edge_of(pin["box"], die), pin["layer"], pin["direction"])
        groups.setdefault(key, []).append((bit, pin["box"]))
    rows = []
    for (base, edge, layer, direction), members in groups.items():
        bits = sorted(bit for bit, _ in members if bit is not None)
        name = f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else (f"{base}[{bits[0]}]" if bits else base)
        along = 0 if edge in ("north", "south") else 1
        low = min(box[along] for _, box in members)
        high = max(box[along + 2] for _, box in members)
        rows.append([name, direction.lower(), edge, layer, f"{low:.2f} to {high:.2f}", low])
    rows.sort(key=lambda row: (row[2], row[5]))
    return [row[:5] for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pins", required=True, help="pin map to write")
    parser.add_argument("--taps", required=True, help="tap map to write")
    args = parser.parse_args()

    pins, die = read_pins(args.def_file)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    if not signals or not supplies:
        fail(f"{args.def_file}: no signal or no supply pins")

    note = (f".. Generated by scripts/write_maps.py from the final layout of {args.level}; "
            "rebuild it with make maps rather than edit it.\n\n")
    size = f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um"

    with open(args.pins, "w") as out:
        title = f"Pin map of {args.level}"
        out.write(note + title + "\n" + "=" * len(title) + "\n\n")
        out.write(f"The die is {size} with its origin at the south-west corner. Each row is one port or bus "
                  "on one edge, with the span of its pins along that edge.\n\n")
        out.write(table(["Port", "Direction", "Edge", "Layer", "Span (um)"], bus_rows(signals, die)) + "\n")

    with open(args.taps, "w") as out:
        title = f"Supply taps of {args.level}"
        out.write(note + title + "\n" + "=" * len(title) + "\n\n")
        out.write(f"The die is {size}. Each row is one tap or strap of a supply net that is a pin, and the edge nearest to its middle.\n\n")
        rows = []
        for net in sorted({pin["net"] for pin in supplies}):
            for layer, box in straps([pin for pin in supplies if pin["net"] == net]):
                rows.append([net, edge_of(box, die), layer, f"{box[0]:.2f} to {box[2]:.2f}", f"{box[1]:.2f} to {box[3]:.2f}"])
        out.write(table(["Net", "Edge", "Layer", "x (um)", "y (um)"], rows) + "\n")

    print(f"MAPS PASS {args.level}: {len(signals)} signal pins, {len(rows)} supply taps and straps")


if __name__ == "__main__":
    main()
