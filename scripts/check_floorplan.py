#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import re
import sys

# Expected layout of each level: macro orientation by instance pattern, pin
# edges by port prefix, utilization window and the signal layer ceiling.
TARGETS = {
    "search_partition": {
        "macros": {
            "u_bank0": "N",
            "u_bank1": "FS",
            "u_bank2": "N",
            "u_bank3": "FS",
        },
        "pin_edges": [("", "E")],
        "pin_half": "S",
        "utilization": (55.0, 70.0),
        "utilization_basis": "die",
        "macro_count": 4,
    },
    "monal_pe": {
        "macros": {
            "u_map_even": "N",
            "u_map_odd": "N",
            "u_rowacc": "FS",
            "u_sil": "FS",
            "u_cand": "FS",
            "u_part0": "N",
            "u_part1": "FN",
            "u_part2": "FS",
            "u_part3": "S",
        },
        "pin_edges": [
            ("clk", "N"), ("rst_n", "N"), ("mem_", "N"), ("thru_in_", "N"),
            ("thru_out_", "S"), ("scan_", "S"), ("test_mode", "S"),
            ("pix_", "W"),
            ("axil_", "E"), ("irq", "E"), ("srch_pwr_", "E"),
        ],
        "pin_half": None,
        "utilization": (55.0, 70.0),
        "utilization_basis": "rows",
        "macro_count": 9,
    },
}

SIGNAL_TOP_LAYER = "Metal5"
CHANNEL_MAX_UM = 40.0
SCAN_PREFIX = "sg13g2_sdf"
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp")


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "die": None, "units": 1000.0, "rows": []}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif text.startswith("ROW ") and section is None:
                words = text.split()
                design["rows"].append((words[2], int(words[7]) * int(words[9])))
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("PINS"):
                section = "pins"
            elif text.startswith("END COMPONENTS") or text.startswith("END PINS"):
                section = None
            elif section:
                pending += " " + text
                if text.endswith(";"):
                    record = pending.strip()
                    pending = ""
                    if section == "components" and record.startswith("-"):
                        match = re.match(r"-\s+(\S+)\s+(\S+)", record)
                        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
                        design["components"].append({
                            "name": match.group(1),
                            "master": match.group(2),
                            "placed": bool(place),
                            "x": float(place.group(2)) if place else 0.0,
                            "y": float(place.group(3)) if place else 0.0,
                            "orient": place.group(4) if place else None,
                        })
                    elif section == "pins" and record.startswith("-"):
                        name = record.split()[1]
                        use = re.search(r"\+\s+USE\s+(\S+)", record)
                        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                        design["pins"].append({
                            "name": name,
                            "use": use.group(1) if use else "SIGNAL",
                            "x": float(place.group(2)) if place else None,
                            "y": float(place.group(3)) if place else None,
                        })
    return design


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"W": pin["x"] - x0, "E": x1 - pin["x"], "S": pin["y"] - y0, "N": y1 - pin["y"]}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--scan", action="store_true", help="require every flop to be a scan flop")
    args = parser.parse_args()

    target = TARGETS[args.level]
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    failures = []
    notes = []

    if design["die"] is None:
        failures.append("DEF has no DIEAREA")
        die = (0, 0, 0, 0)
    else:
        die = design["die"]

    # macros and their orientation
    macros = [c for c in design["components"] if c["master"] in sizes and not c["master"].startswith("sg13g2_")]
    if len(macros) != target["macro_count"]:
        failures.append(f"macros: {len(macros)} found, {target['macro_count']} expected")
    for pattern, orient in target["macros"].items():
        found = [m for m in macros if re.search(rf"(^|[./]){re.escape(pattern)}([./]|$)", m["name"])]
        if len(found) != 1:
            failures.append(f"macro {pattern}: {len(found)} instances match")
            continue
        if not found[0]["placed"]:
            failures.append(f"macro {pattern}: not placed")
        elif found[0]["orient"] != orient:
            failures.append(f"macro {pattern}: orientation {found[0]['orient']}, {orient} expected")

    # plain channels between macros that face each other
    boxes = []
    for macro in macros:
        width, height = sizes[macro["master"]]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = macro["x"] / units
        y0 = macro["y"] / units
        boxes.append((macro["name"], x0, y0, x0 + width, y0 + height))
    cells = [c for c in design["components"] if c["master"].startswith("sg13g2_") and c["placed"]]
    cell_points = [(c["x"] / units, c["y"] / units) for c in cells]
    for i, first in enumerate(boxes):
        for second in boxes[i + 1:]:
            for axis in (0, 1):
                if axis == 0:
                    span = (max(first[2], second[2]), min(first[4], second[4]))
                    gap = (min(first[3], second[3]), max(first[1], second[1]))
                else:
                    span = (max(first[1], second[1]), min(first[3], second[3]))
                    gap = (min(first[4], second[4]), max(first[2], second[2]))
                if span[1] - span[0] <= 0 or gap[1] - gap[0] <= 0:
                    continue
                width = gap[1] - gap[0]
                if width <= CHANNEL_MAX_UM:
                    continue
                inside = 0
                for x, y in cell_points:
                    along, across = (y, x) if axis == 0 else (x, y)
                    if span[0] <= along <= span[1] and gap[0] <= across <= gap[1]:
                        inside += 1
                if inside == 0:
                    failures.append(f"plain channel of {width:.1f} um between {first[0]} and {second[0]}")

    # pins
    x0, y0, x1, y1 = die
    unplaced = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(pin["name"])
            continue
        side = edge_of(pin, die)
        matches = [(len(prefix), edge) for prefix, edge in target["pin_edges"] if pin["name"].startswith(prefix)]
        expected = max(matches)[1] if matches else None
        if expected is None:
            failures.append(f"pin {pin['name']}: no edge is specified for it")
        elif side != expected:
            failures.append(f"pin {pin['name']}: on the {side} edge, {expected} expected")
        if target["pin_half"] == "S" and pin["y"] > (y0 + y1) / 2:
            failures.append(f"pin {pin['name']}: in the north half, the south end expected")

    if unplaced:
        failures.append(f"{len(unplaced)} pins are not placed, e.g. {unplaced[0]}")

    # utilization: the partition counts cells and macros over the die, the
    # top counts its own cells over the rows left beside the partitions
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"]:
        if component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        if component["master"].startswith("sg13g2_"):
            cell_area += width * height
        else:
            macro_area += width * height
    if target["utilization_basis"] == "die":
        used = cell_area + macro_area
        available = (x1 - x0) * (y1 - y0) / units / units
    else:
        used = cell_area
        available = 0.0
        for site, count in design["rows"]:
            if site not in sizes:
                failures.append(f"site {site} of the rows is in no LEF given")
                continue
            available += count * sizes[site][0] * sizes[site][1]
    if available > 0:
        utilization = 100.0 * used / available
        low, high = target["utilization"]
        notes.append(f"utilization {utilization:.1f}% ({target['utilization_basis']})")
        if not low <= utilization <= high:
            failures.append(f"utilization {utilization:.1f}% outside {low} to {high}%")
    else:
        failures.append("no area to measure utilization against")

    # scan flops
    plain = [c for c in design["components"] if PLAIN_FLOP.match(c["master"])]
    scan = [c for c in design["components"] if c["master"].startswith(SCAN_PREFIX)]
    notes.append(f"{len(scan)} scan flops, {len(plain)} plain flops")
    if args.scan and plain:
        failures.append(f"{len(plain)} flops are not scan flops, e.g. {plain[0]['name']}")

    # routing layers of the flow settings
    settings = open(args.config).read()
    match = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", settings, re.M)
    if not match:
        failures.append("config sets no MAX_ROUTING_LAYER")
    elif match.group(1) != SIGNAL_TOP_LAYER:
        failures.append(f"MAX_ROUTING_LAYER is {match.group(1)}, {SIGNAL_TOP_LAYER} expected")

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"FLOORPLAN CHECK {'FAIL' if failures else 'PASS'} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
