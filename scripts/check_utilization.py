#!/usr/bin/env python3
"""Standard-cell utilization of a level's final DEF, against the plan and the flow settings."""
import argparse
import re
import sys
import tomllib

# "Monal-PE specification", section Floorplan: the outlines are sized for
# 62% utilization at about 19 um2 a cell.
PLAN_UTILIZATION_PCT = 62.0
PLAN_CELL_AREA_UM2 = 19.0
PLAN_CELLS = {"monal_pe": 26000, "search_partition": 24000}


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        in_pin = False
        in_properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" or (words[0] == "SITE" and name is None):
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    in_pin = True
                elif words[0] == "CLASS" and not in_pin:
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        name = None
                    in_pin = False
    return masters


def read_def(path):
    design = {"units": None, "components": [], "rows": []}
    in_components = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(text.split()[3])
            elif text.startswith("ROW "):
                words = text.split()
                design["rows"].append({
                    "site": words[2], "x": int(words[3]), "y": int(words[4]),
                    "count": int(words[7]) * int(words[9]), "step": int(words[11]),
                })
            elif text.startswith("COMPONENTS"):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and text.startswith("- "):
                words = text.split()
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                design["components"].append({
                    "name": words[1], "master": words[2],
                    "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
                })
    return design


def union_area(boxes):
    """Area covered by a list of (x0, y0, x1, y1) boxes."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def setting(config, name):
    match = re.search(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", config, re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PLAN_CELLS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cells with their site, and every macro")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--limits", required=True, help="the level's sign-off limits")
    args = parser.parse_args()

    failures = []
    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        config = open(args.config).read()
        with open(args.limits, "rb") as handle:
            ceiling = tomllib.load(handle)["cells"]
    except (OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: could not read the inputs: {error}")
        print(f"UTILIZATION CHECK FAIL {args.level}")
        return 1
    units = design["units"]
    halo = setting(config, "MACRO_HALO")
    density = setting(config, "PLACE_DENSITY")
    if units is None or not design["rows"] or not design["components"]:
        failures.append("the DEF has no units, rows or components")
    if halo is None or density is None:
        failures.append("the config sets no MACRO_HALO or PLACE_DENSITY")
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    if unknown:
        failures.append(f"masters in no LEF given: {', '.join(unknown[:5])}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print(f"UTILIZATION CHECK FAIL {args.level}")
        return 1

    # The core is the extent of the rows. The flow cuts rows under each
    # macro and its halo, so the rows' own area is given beside it.
    row_boxes = []
    row_area = 0.0
    for row in design["rows"]:
        width, height = masters[row["site"]]["size"]
        x0, y0 = row["x"] / units, row["y"] / units
        row_boxes.append((x0, y0, x0 + (row["count"] - 1) * row["step"] / units + width, y0 + height))
        row_area += row["count"] * width * height
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    areas = {"logic": 0.0, "antenna": 0.0, "spacer": 0.0}
    cells = 0
    macro_boxes = []
    kept_out = []
    for component in design["components"]:
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            if component["place"] is None:
                failures.append(f"macro {component['name']} is not placed")
                continue
            x, y, orient = component["place"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = x / units, y / units
            macro_boxes.append((x0, y0, x0 + width, y0 + height))
            kept_out.append((max(x0 - halo, core[0]), max(y0 - halo, core[1]),
                             min(x0 + width + halo, core[2]), min(y0 + height + halo, core[3])))
        elif "SPACER" in master["class"]:
            areas["spacer"] += width * height
        elif "ANTENNACELL" in master["class"]:
            areas["antenna"] += width * height
        else:
            areas["logic"] += width * height
            cells += 1
    kept_out = [box for box in kept_out if box[2] > box[0] and box[3] > box[1]]
    macro_area = union_area(macro_boxes)
    halo_area = union_area(kept_out) - union_area([
        (max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])) for b in macro_boxes])
    free_area = core_area - union_area(kept_out)
    cell_area = areas["logic"] + areas["antenna"]
    utilization = 100 * cell_area / free_area
    row_utilization = 100 * cell_area / row_area
    free_of_macros = core_area - union_area([
        (max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])) for b in macro_boxes])
    plain_utilization = 100 * cell_area / free_of_macros

    print(f"{args.level}")
    print(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area / 1e6:.4f} mm2")
    print(f"  macros {len(macro_boxes)}, {macro_area / 1e6:.4f} mm2, with {halo:g} um halos inside the core "
          f"{(macro_area + halo_area) / 1e6:.4f} mm2")
    print(f"  left for cells {free_area / 1e6:.4f} mm2, in rows {row_area / 1e6:.4f} mm2")
    print(f"  logic cells {cells}, {areas['logic'] / 1e6:.4f} mm2, {areas['logic'] / max(cells, 1):.1f} um2 a cell; "
          f"antenna diodes {areas['antenna'] / 1e6:.4f} mm2; fill and decap {areas['spacer'] / 1e6:.4f} mm2, "
          f"left out")
    print(f"  utilization {utilization:.1f}% of the core less macros and halos, {row_utilization:.1f}% of the rows, "
          f"{plain_utilization:.1f}% of the core less macros alone")
    print(f"  plan: {PLAN_UTILIZATION_PCT:g}% at {PLAN_CELL_AREA_UM2:g} um2 a cell for {PLAN_CELLS[args.level]} cells, "
          f"{utilization - PLAN_UTILIZATION_PCT:+.1f} points here")
    print(f"  bounds: PLACE_DENSITY {100 * density:g}% of the config, cell ceiling {ceiling} of the limits")

    if utilization > 100 * density:
        failures.append(f"utilization {utilization:.1f}% over the config's PLACE_DENSITY of {100 * density:g}%")
    if cells > ceiling:
        failures.append(f"{cells} logic cells over the ceiling of {ceiling}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"UTILIZATION CHECK {'FAIL' if failures else 'PASS'} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: the check stopped: {type(error).__name__}: {error}")
        print("UTILIZATION CHECK FAIL")
        sys.exit(1)
