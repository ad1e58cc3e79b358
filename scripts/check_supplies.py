#!/usr/bin/env python3
"""Checks the supply net of every cell in the final DEFs of the top and the partition."""
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

ALWAYS_ON = "VDD"
SWITCHED = "VDD_SRCH"
GROUND = "VSS"
CLAMP = re.compile(r"^u_clamp(\d+)\.")
PARTITION_INSTANCE = re.compile(r"^u_part(\d+)$")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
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
                elif words[0] == "MACRO":
                    master = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"use": "SIGNAL", "direction": "INPUT"}
                    master["pins"][words[1]] = pin
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                    elif words[1] in masters:
                        master = None
    return masters


def connections(text):
    """The ( instance pin ) pairs of a net, up to its first + keyword."""
    head = text.split(" + ", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def read_def(path):
    design = {"components": {}, "pins": {}, "special": {}, "nets": [], "units": 1000.0}
    section = None
    record = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(text.split()[3])
                elif text.split(" ")[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = text.split(" ")[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            # Only the head of a record is kept: routing follows the first
            # line that starts with + or NEW.
            if text.startswith("- "):
                record = [text]
                collecting = True
            elif record is not None and collecting:
                collecting = not text.startswith(("+", "NEW"))
                if collecting:
                    record.append(text)
            if record is None or not text.endswith(";"):
                continue
            body = " ".join(record)
            record = None
            name = body.split()[1]
            if section == "COMPONENTS":
                master = body.split()[2]
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
                design["components"][name] = {
                    "master": master,
                    "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
                }
            elif section == "PINS":
                net = re.search(r"\+\s+NET\s+(\S+)", body)
                use = re.search(r"\+\s+USE\s+(\S+)", body)
                design["pins"][name] = {"net": net.group(1) if net else None, "use": use.group(1) if use else "SIGNAL"}
            elif section == "SPECIALNETS":
                design["special"].setdefault(name, []).extend(connections(body))
            else:
                design["nets"].append((name, connections(body)))
    return design


def supply_pins(master):
    return {name: pin["use"] for name, pin in master["pins"].items() if pin["use"] in ("POWER", "GROUND")}


def resolve_supplies(design, masters, failures, level):
    """{(instance, pin): set of nets} for every supply pin of every component."""
    wildcard = defaultdict(set)
    explicit = defaultdict(set)
    patterns = []
    port_nets = {}
    for net, pairs in design["special"].items():
        for instance, pin in pairs:
            if instance == "PIN":
                port_nets[pin] = net
            elif instance == "*":
                wildcard[pin].add(net)
            elif "*" in instance:
                patterns.append((instance, pin, net))
            else:
                explicit[(instance, pin)].add(net)
    for net, pairs in design["nets"]:
        for instance, pin in pairs:
            explicit[(instance, pin)].add(net)

    found = {}
    for instance, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.append(f"{level}: {instance} is a {component['master']}, which no LEF given defines")
            continue
        for pin in supply_pins(master):
            nets = set(wildcard.get(pin, ())) | explicit.get((instance, pin), set())
            for pattern, pattern_pin, net in patterns:
                if pattern_pin == pin and fnmatch.fnmatchcase(instance, pattern):
                    nets.add(net)
            found[(instance, pin)] = nets
    return found, port_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="search_partition", help="the partition's module and LEF macro")
    parser.add_argument("--partitions", type=int, default=4, help="copies of the partition in the top")
    parser.add_argument("--lef", action="append", default=[], help="cells, SRAMs and the partition's abstract")
    args = parser.parse_args()

    failures = []
    try:
        masters = read_lef(args.lef)
        top = read_def(args.top_def)
        partition = read_def(args.partition_def)
    except (OSError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL: could not read the inputs: {error}")
        print("SUPPLY CHECK FAIL")
        return 1
    if args.partition not in masters:
        failures.append(f"no LEF given defines {args.partition}")
    if not top["components"] or not partition["components"]:
        failures.append("a DEF has no components")

    # the partition: every cell on the nets of its own supply ports
    part_supplies, part_ports = resolve_supplies(partition, masters, failures, "partition")
    power_ports = [name for name, pin in partition["pins"].items() if pin["use"] == "POWER"]
    ground_ports = [name for name, pin in partition["pins"].items() if pin["use"] == "GROUND"]
    if len(power_ports) != 1 or len(ground_ports) != 1:
        failures.append(f"partition: supply ports {power_ports + ground_ports}, one power and one ground expected")
    abstract = supply_pins(masters.get(args.partition, {"pins": {}}))
    if set(abstract) != set(power_ports + ground_ports):
        failures.append(f"partition: the abstract's supply pins {sorted(abstract)} differ from the DEF's ports "
                        f"{sorted(power_ports + ground_ports)}")

    # the top: how each supply port of every partition copy is fed
    top_supplies, _ = resolve_supplies(top, masters, failures, "top")
    copies = sorted(name for name, component in top["components"].items() if component["master"] == args.partition)
    expected_copies = [f"u_part{index}" for index in range(args.partitions)]
    if copies != expected_copies:
        failures.append(f"top: partition instances {copies}, {expected_copies} expected")
    counts = Counter()
    for copy in copies:
        for pin, use in abstract.items():
            nets = top_supplies.get((copy, pin), set())
            expected = SWITCHED if use == "POWER" else GROUND
            if nets != {expected}:
                failures.append(f"top: {copy} pin {pin} on {sorted(nets) or 'no net'}, {expected} expected")
        counts[("top", "partition copies", SWITCHED, GROUND)] += 1

    # Partition cells must be on the nets of its own supply ports, which the
    # top feeds as checked above.
    feeds = {}
    for port in power_ports + ground_ports:
        nets = set()
        for copy in copies:
            nets |= top_supplies.get((copy, port), set())
        feeds[port] = "/".join(sorted(nets)) or "no net"
    port_net = {"POWER": part_ports.get(power_ports[0]) if power_ports else None,
                "GROUND": part_ports.get(ground_ports[0]) if ground_ports else None}
    for (instance, pin), nets in part_supplies.items():
        master = masters[partition["components"][instance]["master"]]
        expected = port_net[master["pins"][pin]["use"]]
        if nets != {expected}:
            failures.append(f"partition: {instance} pin {pin} on {sorted(nets) or 'no net'}, "
                            f"{expected} expected")

    # cells of the top, clamps among them
    for (instance, pin), nets in top_supplies.items():
        component = top["components"][instance]
        if component["master"] == args.partition:
            continue
        use = masters[component["master"]]["pins"][pin]["use"]
        expected = ALWAYS_ON if use == "POWER" else GROUND
        if nets != {expected}:
            failures.append(f"top: {instance} pin {pin} on {sorted(nets) or 'no net'}, {expected} expected")

    # one clamp AND for each partition output
    outputs = [name for name, pin in masters.get(args.partition, {"pins": {}})["pins"].items()
               if pin["direction"] == "OUTPUT" and pin["use"] == "SIGNAL"]
    clamp_cells = Counter()
    for instance, component in top["components"].items():
        match = CLAMP.match(instance)
        if match and component["master"].startswith("sg13g2_and2_"):
            clamp_cells[int(match.group(1))] += 1
    unclamped = []
    for index in range(args.partitions):
        if clamp_cells[index] != len(outputs):
            unclamped.append(f"top: u_clamp{index} has {clamp_cells[index]} AND cells for "
                            f"{len(outputs)} partition outputs")

    # While VDD_SRCH is off a partition output floats, so it may reach only
    # the A pin of its own clamp and antenna diodes, never a buffer on VDD.
    driven = set()
    for net, pairs in top["nets"]:
        for instance, pin in pairs:
            partition_match = PARTITION_INSTANCE.match(instance)
            if not partition_match or pin not in outputs:
                continue
            driven.add((instance, pin))
            clamps = []
            others = []
            for load, load_pin in pairs:
                if (load, load_pin) == (instance, pin):
                    continue
                master_name = top["components"].get(load, {}).get("master", "")
                master = masters.get(master_name, {"class": ""})
                clamp_match = CLAMP.match(load)
                if "ANTENNACELL" in master["class"]:
                    continue
                if (clamp_match and clamp_match.group(1) == partition_match.group(1)
                        and master_name.startswith("sg13g2_and2_") and load_pin == "A"):
                    clamps.append(load)
                else:
                    others.append(f"{load} ({master_name or load_pin})")
            if len(clamps) != 1 or others:
                unclamped.append(f"top: {instance} output {pin} reaches {len(clamps)} clamps"
                                + (f" and {', '.join(others)}" if others else ""))
    for copy in copies:
        for pin in outputs:
            if (copy, pin) not in driven:
                unclamped.append(f"top: {copy} output {pin} is on no net")

    # Top cells must stand in the top's rows, never over a partition, where
    # the rails beneath are the partition's.
    units = top["units"]
    partition_boxes = []
    for copy in copies:
        x, y, orient = top["components"][copy]["place"] or (0, 0, "N")
        width, height = masters[args.partition]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        partition_boxes.append((copy, x / units, y / units, x / units + width, y / units + height))
    over = []
    for instance, component in top["components"].items():
        if component["master"] == args.partition or component["master"] not in masters or component["place"] is None:
            continue
        x, y, _ = component["place"]
        width, height = masters[component["master"]]["size"]
        x0, y0 = x / units, y / units
        for copy, bx0, by0, bx1, by1 in partition_boxes:
            if x0 < bx1 and x0 + width > bx0 and y0 < by1 and y0 + height > by0:
                over.append(f"{instance} over {copy}")
    if over:
        failures.append(f"top: {len(over)} cells placed over a partition, first {over[0]}")

    # cells per supply
    def kind(master_name, master):
        if master_name.startswith("RM_"):
            return "SRAMs"
        if "SPACER" in master["class"]:
            return "fill and decap cells"
        if "ANTENNACELL" in master["class"]:
            return "antenna diodes"
        return "logic cells"

    for instance, component in partition["components"].items():
        master = masters.get(component["master"])
        if master:
            counts[("partitions", kind(component["master"], master), SWITCHED, GROUND)] += args.partitions
    for instance, component in top["components"].items():
        master = masters.get(component["master"])
        if master and component["master"] != args.partition:
            label = "clamp cells" if CLAMP.match(instance) else kind(component["master"], master)
            counts[("top", label, ALWAYS_ON, GROUND)] += 1

    print(f"{'level':<10} {'cells':<22} {'power':<9} {'ground':<7} {'count':>8}")
    for (level, label, power, ground), count in sorted(counts.items()):
        print(f"{level:<10} {label:<22} {power:<9} {ground:<7} {count:>8}")
    print(f"partition ports fed by the top: " + ", ".join(f"{port} from {net}" for port, net in sorted(feeds.items())))

    for title, faults in (("supply nets and placement", failures), ("partition outputs and clamps", unclamped)):
        print(f"{title}: {len(faults)} faults")
        for fault in faults[:60]:
            print(f"FAIL: {fault}")
        if len(faults) > 60:
            print(f"FAIL: {len(faults) - 60} more")
    failed = failures or unclamped
    print(f"SUPPLY CHECK {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: the check stopped: {type(error).__name__}: {error}")
        print("SUPPLY CHECK FAIL")
        sys.exit(1)
