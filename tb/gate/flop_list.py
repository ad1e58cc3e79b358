#!/usr/bin/env python3
"""Write the always-on register list of a monal_pe netlist as a SystemVerilog include."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SELECT = re.compile(r"^(.*?)((?:\[\d+\])*)\[(\d+)\]$")


def sequential_cells(kit_verilog):
    """Cells of the kit whose model holds a flop or latch primitive."""
    cells = set()
    module = None
    try:
        handle = open(kit_verilog)
    except OSError as error:
        sys.exit(f"flop_list: cannot read {kit_verilog} ({error.strerror})")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = re.split(r"[\s(]", line.split("module", 1)[1].strip())[0]
            elif words[0] == "endmodule":
                module = None
            elif module and re.match(r"ihp_(dff|latch)", words[0]):
                cells.add(module)
    return cells


def top_module_text(netlist, top):
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"flop_list: cannot read {netlist} ({error.strerror})")
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        sys.exit(f"flop_list: module {top} not found in {netlist}")
    return match.group(1)


def tied_high_nets(body):
    nets = {"1'b1", "1'h1"}
    for cell, _, pins in INSTANCE.findall(body):
        if cell.startswith("sg13g2_tiehi"):
            for pin, net in PIN.findall(pins):
                if pin == "L_HI":
                    nets.add(net)
    for net, value in re.findall(r"assign\s+(\S+)\s*=\s*(1'[bh]1)\s*;", body):
        nets.add(net)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="monal_pe")
    parser.add_argument("--kit", required=True, help="the kit's standard-cell Verilog models")
    parser.add_argument("--scope", required=True, help="hierarchical path of the design instance")
    parser.add_argument("--names", choices=["netlist", "rtl"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = sequential_cells(args.kit)
    if not cells:
        sys.exit(f"flop_list: no sequential cells found in {args.kit}")
    body = top_module_text(args.netlist, args.top)
    high = tied_high_nets(body)

    flops = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell not in cells or cell.endswith("gcp_1"):
            continue
        connections = dict(PIN.findall(pins))
        if "Q" not in connections:
            sys.exit(f"flop_list: {name} ({cell}) has no Q pin")
        resets = [connections[pin] for pin in ("RESET_B", "SET_B") if pin in connections]
        has_reset = any(net not in high for net in resets)
        plain = SUFFIX.sub("", name[1:] if name.startswith("\\") else name)
        flops.append([plain, name, has_reset, None])

    if args.names == "netlist":
        for flop in flops:
            name = flop[1]
            flop[3] = f"{args.scope}.{name} .Q" if name.startswith("\\") else f"{args.scope}.{name}.Q"
    else:
        # Synthesis names a register bit by the declared index of a vector
        # and by the position from the LSB in an array of more than one
        # packed dimension. Each signal is read whole into a wire as wide as
        # its highest register bit, and the offset is taken at time 0 from
        # the declaration, which also stops the run on a name that does not fit.
        for flop in flops:
            match = SELECT.match(flop[0])
            if match:
                flop[3] = (match.group(1) + match.group(2), int(match.group(3)))
            else:
                flop[3] = f"{args.scope}.{flop[0]}"

    signals = {}
    for flop in flops:
        if isinstance(flop[3], tuple):
            signal, bit = flop[3]
            entry = signals.setdefault(signal, [len(signals), 0])
            entry[1] = max(entry[1], bit + 1)
            flop[3] = f"aon_signal_{entry[0]}[{bit} - aon_offset_{entry[0]}]"

    if not flops:
        sys.exit(f"flop_list: no flops found in {args.top} of {args.netlist}")

    count = len(flops)
    with open(args.out, "w") as out:
        out.write(f"// always-on registers of {args.top} from {args.netlist}\n")
        out.write(f"localparam int AON_FLOPS = {count};\n")
        out.write(f"wire [AON_FLOPS-1:0] aon_q;\n")
        for signal, (number, width) in signals.items():
            path = f"{args.scope}.{signal}"
            out.write(f"wire [{width - 1}:0] aon_signal_{number} = {path};\n")
            out.write(f"int aon_offset_{number} = 0;\n")
            out.write(f"initial aon_offset_{number} = aon_offset($dimensions({path}), $left({path}), "
                      f"$right({path}), $bits({path}), {width}, \"{signal}\");\n")
        for index, (_, _, _, reference) in enumerate(flops):
            out.write(f"assign aon_q[{index}] = {reference};\n")
        reset_bits = "".join("1" if flop[2] else "0" for flop in reversed(flops))
        out.write(f"localparam bit [AON_FLOPS-1:0] AON_HAS_RESET = {count}'b{reset_bits};\n")
        out.write("string aon_name [AON_FLOPS] = '{\n")
        out.write(",\n".join(f'  "{flop[0]}"' for flop in flops))
        out.write("\n};\n")

    with_reset = sum(1 for flop in flops if flop[2])
    print(f"flop_list: {count} always-on flops, {with_reset} with a reset, written to {args.out}")


if __name__ == "__main__":
    main()
