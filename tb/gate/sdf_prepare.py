#!/usr/bin/env python3
"""SDF of both levels made ready for simulating the top with the partition's netlist in every copy.

The router writes each level's SDF for that level alone. Three things are
changed for the simulation:

- The top's file times each partition copy as one cell from its Liberty
  view. Those cells are dropped, because the copies run their own netlist
  with the partition's own file.
- A wire that crosses a partition pin is split between the two files, and the
  simulator applies a wire delay at the load pin, from the net at that pin.
  Each crossing wire is written again from the driver on one level to the
  load on the other, with the two parts summed, into a boundary file that is
  read after the others.
- The kit's SRAM Liberty has no read arc from the BIST clock, so the BIST
  port would read with the model's own 1 ns. Every SRAM gets the functional
  clock's read arcs for its BIST clock too: both pins are on one clock net
  and share the read path.

For the functional bench, the data inputs that the bench drives from a clock
edge are delayed by that clock's mean arrival at the top's registers, from
which the constraints time those ports (their input delays reference it).
The bench drives 1 ns after the edge at the clock pin, which at the slow
corner falls before the registers see the edge. These wires are written to
a file of their own, read after the top's.

Wires to cells that the flow's netlist leaves out (antenna diodes) and to a
level's own output ports (the testbench) are dropped, so that the simulator
must apply every entry that is left.
"""

import argparse
import re
import sys

INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)\s*$")
TRIPLE = re.compile(r"\(([^()]*)\)")
SRAM_READ = re.compile(r"^(\s*)\(IOPATH A_CLK (A_DOUT\[\d+\]) (.*)$")
CELL_START = re.compile(r"^\s*\(CELL\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def split_path(text):
    """Instance and pin of an SDF name ('.' divides unless escaped); a port has no instance."""
    return [part.replace("\\", "") for part in re.split(r"(?<!\\)\.", text)]


def escape(name):
    return re.sub(r"([.\[\]$/\\])", r"\\\1", name)


def join_path(parts):
    return ".".join(escape(part) for part in parts[:-1]) + ("." if len(parts) > 1 else "") + \
        re.sub(r"([.$/\\])", r"\\\1", parts[-1])


def netlist_cells(path):
    """Instance name to cell name of a flat netlist."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise ValueError(f"no instances read from {path}")
    return cells


def parse_delays(text):
    """Rise and fall as (min, typ, max) lists, None where empty."""
    values = []
    for triple in TRIPLE.findall(text):
        fields = triple.split(":")
        if len(fields) == 1:
            fields = fields * 3
        values.append([float(field) if field.strip() else None for field in fields])
    if len(values) == 1:
        values.append(values[0])
    if len(values) != 2:
        raise ValueError(f"delays not understood: {text}")
    return values


def add_delays(first, second):
    return [[None if a is None or b is None else a + b for a, b in zip(one, two)] for one, two in zip(first, second)]


def format_delays(values):
    return " ".join("(" + ":".join("" if v is None else f"{v:.4f}" for v in triple) + ")" for triple in values)


def cells_of(lines):
    """The file cut into its header, cell blocks and closing line."""
    blocks = [[]]
    for line in lines:
        if CELL_START.match(line):
            blocks.append([])
        blocks[-1].append(line)
    return blocks


def bist_reads(block, counts):
    """A cell block with a BIST-clock copy of every read arc from A_CLK."""
    if any("IOPATH A_BIST_CLK" in line for line in block):
        raise ValueError("an SRAM already has a read arc from A_BIST_CLK")
    result = []
    copies = []
    for line in block:
        match = SRAM_READ.match(line)
        if match:
            copies.append(f"{match.group(1)}(IOPATH A_BIST_CLK {match.group(2)} {match.group(3)}")
        elif copies:
            result.extend(copies)
            counts["BIST read arcs added"] += len(copies)
            copies = []
        result.append(line)
    return result


def prepare(lines, cells, level, counts, ports=None, crossing=None, copies=()):
    """Kept lines of one level's file. Wires at the level's own ports are
    listed in ports, and wires at partition pins go to crossing."""
    kept = []
    for block in cells_of(lines):
        if any(f'(CELLTYPE "{cell}")' in line for line in block[:3] for cell in set(cells[c] for c in copies)):
            counts[f"{level} partition view cells dropped"] += 1
            continue
        out = []
        for line in block:
            match = INTERCONNECT.match(line)
            if not match:
                out.append(line)
                continue
            source = split_path(match.group(1))
            load = split_path(match.group(2))
            if len(load) == 2 and load[0] in copies or len(source) == 2 and source[0] in copies:
                counts[f"{level} wires at partition pins"] += 1
                crossing.append((source, load, parse_delays(match.group(3))))
                continue
            if len(load) == 1:
                counts[f"{level} wires to its own outputs"] += 1
                if ports is not None:
                    ports.append((source, load, parse_delays(match.group(3))))
                continue
            if load[0] not in cells or len(source) == 2 and source[0] not in cells:
                counts[f"{level} wires to cells outside the netlist"] += 1
                continue
            counts[f"{level} wires kept"] += 1
            if ports is not None and len(source) == 1:
                ports.append((source, load, parse_delays(match.group(3))))
            out.append(line)
        if any(SRAM_READ.match(line) for line in out):
            out = bist_reads(out, counts)
        kept.extend(out)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition-sdf", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-out", required=True)
    parser.add_argument("--top-sdf")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-out")
    parser.add_argument("--boundary-out")
    parser.add_argument("--partition-cell", default="search_partition")
    parser.add_argument("--arrivals", help="lines of clock, corner and mean arrival in ns")
    parser.add_argument("--corner")
    parser.add_argument("--inputs", action="append", default=[], help="CLOCK:PORT,PORT,... driven from CLOCK")
    parser.add_argument("--inputs-out")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    counts = {}
    for key in ("partition wires kept", "partition wires to cells outside the netlist",
                "partition wires to its own outputs", "top partition view cells dropped", "top wires kept",
                "top wires to cells outside the netlist", "top wires to its own outputs",
                "top wires at partition pins", "boundary wires", "partition pins with no inside wire",
                "BIST read arcs added", "input wires delayed"):
        counts[key] = 0
    faults = []
    if args.inputs and not (args.top_sdf and args.arrivals and args.corner and args.inputs_out):
        parser.error("--inputs needs --top-sdf, --arrivals, --corner and --inputs-out")

    # partition: wires from its input ports and to its output ports are kept
    # aside for the boundary
    part_cells = netlist_cells(args.partition_netlist)
    part_wires = []
    with open(args.partition_sdf) as handle:
        lines = handle.read().split("\n")
    kept = prepare(lines, part_cells, "partition", counts, ports=part_wires)
    with open(args.partition_out, "w") as handle:
        handle.write("\n".join(kept))
    if counts["BIST read arcs added"] == 0:
        faults.append("no SRAM read arc in the partition's file")
    inward = {}
    outward = {}
    for source, load, delays in part_wires:
        if len(source) == 1:
            inward.setdefault(source[0], []).append((load, delays))
        elif len(load) == 1:
            outward.setdefault(load[0], []).append((source, delays))

    if args.top_sdf:
        top_cells = netlist_cells(args.top_netlist)
        copies = {name for name, cell in top_cells.items() if cell == args.partition_cell}
        if not copies:
            faults.append(f"no instance of {args.partition_cell} in the top netlist")
        crossing = []
        with open(args.top_sdf) as handle:
            lines = handle.read().split("\n")
        kept = prepare(lines, top_cells, "top", counts, crossing=crossing, copies=copies)
        with open(args.top_out, "w") as handle:
            handle.write("\n".join(kept))
        if counts["top partition view cells dropped"] != len(copies):
            faults.append(f"{counts['top partition view cells dropped']} partition view cells for {len(copies)} copies")

        wires = []
        for source, load, delays in crossing:
            if len(source) == 2 and source[0] in copies and len(load) == 2 and load[0] in copies:
                faults.append(f"a wire runs from {source[0]} to {load[0]}, which the boundary does not join")
            elif len(load) == 2 and load[0] in copies:
                inside = inward.get(load[1], [])
                if not inside:
                    counts["partition pins with no inside wire"] += 1
                for inner_load, inner_delays in inside:
                    wires.append((join_path(source), join_path([load[0]] + inner_load), add_delays(delays, inner_delays)))
            elif len(source) == 2 and source[0] in copies:
                if len(load) == 2 and load[0] not in top_cells:
                    continue
                inside = outward.get(source[1], [])
                if not inside:
                    counts["partition pins with no inside wire"] += 1
                for inner_source, inner_delays in inside:
                    wires.append((join_path([source[0]] + inner_source), join_path(load), add_delays(inner_delays, delays)))
        counts["boundary wires"] = len(wires)
        with open(args.boundary_out, "w") as handle:
            handle.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "boundary")\n (DIVIDER .)\n (TIMESCALE 1ns)\n'
                         ' (CELL\n  (CELLTYPE "boundary")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
            for source, load, delays in wires:
                handle.write(f"    (INTERCONNECT {source} {load} {format_delays(delays)})\n")
            handle.write("   )\n  )\n )\n)\n")
        if not wires:
            faults.append("no wire crosses a partition pin")

    if args.inputs:
        arrival = {}
        with open(args.arrivals) as handle:
            for line in handle:
                clock, corner, value = line.split()
                arrival[(clock, corner)] = float(value)
        delayed = {}
        for group in args.inputs:
            clock, ports = group.split(":")
            if (clock, args.corner) not in arrival:
                faults.append(f"no arrival of {clock} at the {args.corner} corner")
                continue
            for port in ports.split(","):
                delayed[port] = arrival[(clock, args.corner)]
        seen = set()
        with open(args.inputs_out, "w") as handle:
            handle.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "inputs")\n (DIVIDER .)\n (TIMESCALE 1ns)\n'
                         ' (CELL\n  (CELLTYPE "inputs")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
            for line in kept:
                match = INTERCONNECT.match(line)
                if not match:
                    continue
                source = split_path(match.group(1))
                port = re.sub(r"\[\d+\]$", "", source[0])
                if len(source) != 1 or port not in delayed:
                    continue
                shift = [[delayed[port]] * 3] * 2
                delays = add_delays(parse_delays(match.group(3)), shift)
                handle.write(f"    (INTERCONNECT {match.group(1)} {match.group(2)} {format_delays(delays)})\n")
                counts["input wires delayed"] += 1
                seen.add(port)
            handle.write("   )\n  )\n )\n)\n")
        for port in sorted(set(delayed) - seen):
            faults.append(f"input {port} has no wire in the top's file")

    with open(args.report, "w") as handle:
        for key, value in counts.items():
            handle.write(f"{key}: {value}\n")
            print(f"{key}: {value}")
        for fault in faults:
            handle.write(f"FAULT {fault}\n")
            print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
