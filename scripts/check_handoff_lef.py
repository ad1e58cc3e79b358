#!/usr/bin/env python3
"""Abstract LEF of a level against its final DEF: size, pins and obstructions."""

import argparse
import re
import sys
from collections import Counter


class CheckError(Exception):
    pass


def statements(path):
    """Lines of a LEF file as (line number, words), without comments."""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if words:
                yield number, words


# technology LEF: routing layers in order, and the layers of each via
def read_tech(path):
    routing = []
    cuts = set()
    vias = {}
    layer = via = None
    for _, words in statements(path):
        if words[0] == "LAYER" and layer is None and via is None and len(words) == 2:
            layer = words[1]
        elif layer and words[0] == "TYPE":
            if words[1] == "ROUTING":
                routing.append(layer)
            elif words[1] == "CUT":
                cuts.add(layer)
        elif layer and words == ["END", layer]:
            layer = None
        elif words[0].upper() == "VIA" and layer is None and via is None:
            via = words[1]
            vias[via] = set()
        elif via and words[0] == "LAYER":
            vias[via].add(words[1].rstrip(";"))
        elif via and words == ["END", via]:
            via = None
    if not routing:
        raise CheckError(f"{path}: no routing layer")
    return routing, cuts, vias


# abstract LEF
ANTENNA = re.compile(r"^ANTENNA\w+$")


def read_lef(path):
    lef = {"units": 1000, "macro": None, "size": None, "origin": (0.0, 0.0),
           "pins": {}, "obstructions": {}}
    block = []
    pin = layer = None

    def number_list(words, count, number):
        if len(words) != count + 2 or words[-1] != ";":
            raise CheckError(f"{path}:{number}: expected {count} values in '{' '.join(words)}'")
        try:
            return [float(value) for value in words[1:-1]]
        except ValueError:
            raise CheckError(f"{path}:{number}: not a number in '{' '.join(words)}'")

    for number, words in statements(path):
        key = words[0]
        where = block[-1] if block else "LIBRARY"
        if key == "END":
            if not block:
                if words == ["END", "LIBRARY"]:
                    continue
                raise CheckError(f"{path}:{number}: unmatched '{' '.join(words)}'")
            block.pop()
            if where == "PIN":
                pin = None
            layer = None if where in ("PORT", "OBS") else layer
            continue
        if where == "LIBRARY":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if key == "UNITS":
                block.append("UNITS")
            elif key == "MACRO" and lef["macro"] is None:
                lef["macro"] = words[1]
                block.append("MACRO")
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{' '.join(words)}'")
        elif where == "UNITS":
            if words[:2] != ["DATABASE", "MICRONS"]:
                raise CheckError(f"{path}:{number}: unparsed line '{' '.join(words)}'")
            lef["units"] = int(words[2])
        elif where == "MACRO":
            if key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if key == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise CheckError(f"{path}:{number}: unparsed SIZE '{' '.join(words)}'")
                lef["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                lef["origin"] = tuple(number_list(words, 2, number))
            elif key == "PIN":
                pin = words[1]
                if pin in lef["pins"]:
                    raise CheckError(f"{path}:{number}: pin {pin} twice")
                lef["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
                block.append("PIN")
            elif key == "OBS":
                block.append("OBS")
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{' '.join(words)}'")
        elif where == "PIN":
            if key == "DIRECTION":
                lef["pins"][pin]["direction"] = words[1]
            elif key == "USE":
                lef["pins"][pin]["use"] = words[1]
            elif key == "PORT":
                block.append("PORT")
            elif key == "SHAPE" or ANTENNA.match(key):
                continue
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{' '.join(words)}'")
        elif where in ("PORT", "OBS"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None:
                    raise CheckError(f"{path}:{number}: RECT before any LAYER")
                if len(words) > 2 and words[1] == "MASK":
                    words = words[:1] + words[3:]
                rect = number_list(words, 4, number)
                if where == "PORT":
                    lef["pins"][pin]["shapes"][(layer, *to_units(rect, lef["units"]))] += 1
                else:
                    lef["obstructions"].setdefault(layer, []).append(to_units(rect, lef["units"]))
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{' '.join(words)}'")
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{' '.join(words)}'")
    if block:
        raise CheckError(f"{path}: {block[-1]} not closed")
    if lef["macro"] is None or lef["size"] is None:
        raise CheckError(f"{path}: no MACRO with a SIZE")
    return lef


def to_units(rect, units):
    x1, y1, x2, y2 = (round(value * units) for value in rect)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# final DEF
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY"}
SKIPPED = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
           "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "COMPONENTMASKSHIFT", "PINPROPERTIES"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"^(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW|\+\s+SHIELD\s+\S+)\s+(\S+)"
                  r"(?:\s+\d+)?(?:\s+TAPER|\s+TAPERRULE\s+\S+)?(?:\s+\+\s+SHAPE\s+\w+)?(?:\s+\+\s+STYLE\s+\d+)?"
                  r"(?:\s+\+\s+MASK\s+\d+)?\s+(.*?)\s*;?\s*$")
WIRE_TAIL = re.compile(r"^(?:(?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)\s*)+)"
                       r"(?:(?:MASK\s+\d+\s+)?(\S+)(?:\s+N\s+\d+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+\d+\s+\d+)?"
                       r"|RECT\s+\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\))?$")
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"}
SPECIAL_SHAPE = re.compile(r"^\+\s+(RECT|POLYGON)\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);?$")


def read_def(path, tech_vias):
    design = {"units": None, "die": None, "pins": {}, "wiring": {}}
    via_layers = dict(tech_vias)
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    section = via = None
    record = []
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            if section is None:
                if key in HEADER:
                    if key == "UNITS":
                        design["units"] = int(text.split()[3])
                    elif key == "DIEAREA":
                        points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                        if len(points) != 2:
                            raise CheckError(f"{path}:{number}: the die area is not a rectangle")
                        design["die"] = (*points[0], *points[1])
                elif key == "END" and text == "END DESIGN":
                    section = "DONE"
                elif key in SKIPPED or key in ("PINS", "NETS", "SPECIALNETS"):
                    section = key
                else:
                    raise CheckError(f"{path}:{number}: unparsed line '{text[:80]}'")
            elif text == f"END {section}":
                if section == "PINS":
                    add_pin(path, design, " ".join(record))
                section = None
                record = []
            elif section == "VIAS":
                if key == "-":
                    via = text.split()[1]
                    via_layers[via] = set()
                match = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
                if match:
                    via_layers[via].update(match.groups())
                via_layers[via].update(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", text))
            elif section == "PINS":
                if key == "PINS":
                    continue
                if key == "-" and record:
                    add_pin(path, design, " ".join(record))
                    record = []
                record.append(text)
            elif section in ("NETS", "SPECIALNETS"):
                add_wiring(path, number, text, design["wiring"], via_layers)
            elif section == "DONE":
                raise CheckError(f"{path}:{number}: text after END DESIGN")
    empty = sorted(name for name, layers in via_layers.items() if not layers)
    if empty:
        raise CheckError(f"{path}: vias without layers {empty[:5]}")
    if section != "DONE":
        raise CheckError(f"{path}: no END DESIGN")
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return design


def add_wiring(path, number, text, wiring, via_layers):
    key = text.split()[0]
    if key in ("NETS", "SPECIALNETS", "-", "(", ";"):
        return
    if text.startswith("+ RECT") or text.startswith("+ POLYGON"):
        match = SPECIAL_SHAPE.match(text)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{text[:80]}'")
        extend(wiring, match.group(2), [(int(x), int(y)) for x, y in POINT.findall(match.group(3))])
        return
    if key == "+" and text.split()[1] not in WIRING:
        return
    match = WIRE.match(text)
    if not match:
        raise CheckError(f"{path}:{number}: unparsed line '{text[:80]}'")
    layer, tail = match.group(1), match.group(2)
    tail_match = WIRE_TAIL.match(tail)
    if not tail_match:
        raise CheckError(f"{path}:{number}: unparsed wire '{text[:80]}'")
    points = []
    x = y = None
    for px, py in POINT.findall(tail.split("RECT")[0]):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if x is None or y is None:
            raise CheckError(f"{path}:{number}: '*' with no point before it")
        points.append((x, y))
    extend(wiring, layer, points)
    via = tail_match.group(1)
    if via:
        if via not in via_layers:
            raise CheckError(f"{path}:{number}: via {via} is not defined")
        for other in via_layers[via]:
            extend(wiring, other, points[-1:])


def extend(wiring, layer, points):
    box = wiring.get(layer)
    for x, y in points:
        box = (x, y, x, y) if box is None else (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
    wiring[layer] = box


def add_pin(path, design, text):
    words = text.replace(";", " ").split()
    if len(words) < 4 or words[0] != "-" or words[2:4] != ["+", "NET"]:
        raise CheckError(f"{path}: unparsed pin record '{text[:80]}'")
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
    shapes = []
    index = 5
    while index < len(words):
        word = words[index]
        if word != "+":
            raise CheckError(f"{path}: pin {name}: unparsed '{' '.join(words[index:index + 6])}'")
        keyword = words[index + 1]
        if keyword == "SPECIAL":
            index += 2
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = words[index + 2]
            index += 3
        elif keyword == "PORT":
            if shapes:
                raise CheckError(f"{path}: pin {name}: shapes with no placement")
            index += 2
        elif keyword == "LAYER":
            rest = " ".join(words[index + 2:index + 14])
            match = re.match(r"^(\S+)\s+(?:MASK\s+\d+\s+)?(?:(?:SPACING|DESIGNRULEWIDTH)\s+\d+\s+)?"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            if not match:
                raise CheckError(f"{path}: pin {name}: unparsed LAYER '{rest[:60]}'")
            shapes.append((match.group(1), *(int(value) for value in match.groups()[1:])))
            index += 2 + len(match.group(0).split())
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENT:
                raise CheckError(f"{path}: pin {name}: unparsed placement")
            x, y = int(words[index + 3]), int(words[index + 4])
            turn = ORIENT[words[index + 6]]
            for layer, x1, y1, x2, y2 in shapes:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin["shapes"][(layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))] += 1
            shapes = []
            index += 7
        else:
            raise CheckError(f"{path}: pin {name}: unparsed '+ {keyword}'")
    if shapes:
        raise CheckError(f"{path}: pin {name}: shapes with no placement")
    if not pin["shapes"]:
        raise CheckError(f"{path}: pin {name} has no shape")
    design["pins"][name] = pin


# checks
def covered(box, rects):
    """Whether the union of rects covers box, on a grid of their edges."""
    x1, y1, x2, y2 = box
    xs = sorted({x1, x2} | {x for r in rects for x in (r[0], r[2]) if x1 < x < x2})
    ys = sorted({y1, y2} | {y for r in rects for y in (r[1], r[3]) if y1 < y < y2})
    for left, right in zip(xs, xs[1:] or xs):
        for bottom, top in zip(ys, ys[1:] or ys):
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


def compare(lef, design, routing, cuts):
    failures = []
    units = design["units"]
    if lef["units"] != units:
        failures.append(f"units differ: LEF {lef['units']}, DEF {units}")
    if lef["origin"] != (0.0, 0.0):
        failures.append(f"LEF ORIGIN {lef['origin']} is not handled")
    dx, dy = design["die"][0], design["die"][1]
    die_size = ((design["die"][2] - dx) / units, (design["die"][3] - dy) / units)
    if to_units((0, 0, *lef["size"]), units) != to_units((0, 0, *die_size), units):
        failures.append(f"SIZE {lef['size'][0]} BY {lef['size'][1]} against die {die_size[0]} by {die_size[1]}")

    # pins
    missing = sorted(set(design["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(design["pins"]))
    if missing:
        failures.append(f"{len(missing)} pins of the layout not in the LEF, first {missing[:5]}")
    if extra:
        failures.append(f"{len(extra)} LEF pins not in the layout, first {extra[:5]}")
    shape_faults = []
    for name in sorted(set(design["pins"]) & set(lef["pins"])):
        ours, theirs = lef["pins"][name], design["pins"][name]
        for key in ("direction", "use"):
            if (ours[key] or "").upper() != (theirs[key] or "").upper():
                failures.append(f"pin {name}: {key} {ours[key]} in the LEF, {theirs[key]} in the layout")
        layout_shapes = Counter({(layer, x1 - dx, y1 - dy, x2 - dx, y2 - dy): count
                                 for (layer, x1, y1, x2, y2), count in theirs["shapes"].items()})
        if ours["shapes"] != layout_shapes:
            only_lef = ours["shapes"] - layout_shapes
            only_def = layout_shapes - ours["shapes"]
            shape_faults.append(f"pin {name}: {sum(only_lef.values())} shapes only in the LEF "
                                f"{list(only_lef)[:2]}, {sum(only_def.values())} only in the layout {list(only_def)[:2]}")
        for shape in ours["shapes"]:
            if shape[0] not in routing:
                failures.append(f"pin {name}: layer {shape[0]} is not a routing layer")
    failures.extend(shape_faults[:10])
    if len(shape_faults) > 10:
        failures.append(f"{len(shape_faults) - 10} more pins whose shapes differ")

    # obstructions: every routing layer with wiring has one over the wiring's extent
    used = [layer for layer in routing if layer in design["wiring"]]
    unknown = sorted(set(design["wiring"]) - set(routing) - cuts)
    if unknown:
        failures.append(f"wiring on layers the technology does not know: {unknown}")
    for layer in used:
        box = design["wiring"][layer]
        box = (box[0] - dx, box[1] - dy, box[2] - dx, box[3] - dy)
        rects = lef["obstructions"].get(layer, [])
        if not rects:
            failures.append(f"layer {layer} has wiring but no obstruction")
        elif not covered(box, rects):
            failures.append(f"obstructions on {layer} do not cover its wiring {box}")
    for layer in lef["obstructions"]:
        if layer not in routing and layer not in cuts:
            failures.append(f"obstruction on unknown layer {layer}")
    return failures, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    try:
        routing, cuts, vias = read_tech(args.tech_lef)
        lef = read_lef(args.lef)
        design = read_def(args.def_file, vias)
        failures, used = compare(lef, design, routing, cuts)
        if lef["macro"] != args.level:
            failures.append(f"MACRO {lef['macro']}, expected {args.level}")
    except CheckError as error:
        print(f"HANDOFF LEF FAIL {args.level}: {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"HANDOFF LEF FAIL {args.level}: unreadable input ({error})")
        return 1
    print(f"{args.level}: SIZE {lef['size'][0]} BY {lef['size'][1]}, {len(lef['pins'])} pins, "
          f"{sum(sum(pin['shapes'].values()) for pin in lef['pins'].values())} pin shapes, "
          f"obstructions on {' '.join(lef['obstructions'])}, wiring on {' '.join(used)}")
    for failure in failures:
        print(f"HANDOFF LEF FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"HANDOFF LEF PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
