#!/usr/bin/env python3
"""Write the register list of the partition netlist as an include for its power-loss module."""

import argparse
import re
import sys

from flop_list import INSTANCE, PIN, SELECT, SUFFIX, sequential_cells, tied_high_nets, top_module_text


def cell_models(kit_verilog):
    try:
        with open(kit_verilog) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"part_flops: cannot read {kit_verilog} ({error.strerror})")
    return {name: body for name, body in re.findall(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.M | re.S)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="search_partition")
    parser.add_argument("--kit", required=True, help="the kit's standard-cell Verilog models")
    parser.add_argument("--names", choices=["netlist", "rtl"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = sequential_cells(args.kit)
    models = cell_models(args.kit)
    body = top_module_text(args.netlist, args.top)
    high = tied_high_nets(body)
    scope = args.top

    # name as written, name without the synthesis suffix, reset pin in use
    flops = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell not in cells:
            continue
        connections = dict(PIN.findall(pins))
        if "SET_B" in connections and connections["SET_B"] not in high:
            sys.exit(f"part_flops: {name} ({cell}) has a set, which the power-loss module does not cut")
        model = models.get(cell, "")
        if not re.search(r"\breg\s+notifier\b", model):
            sys.exit(f"part_flops: the model of {cell} has no notifier register")
        has_reset = "RESET_B" in connections and connections["RESET_B"] not in high
        if has_reset and "int_fwire_r" not in model:
            sys.exit(f"part_flops: the model of {cell} has no internal reset net")
        plain = SUFFIX.sub("", name[1:] if name.startswith("\\") else name)
        flops.append((name, plain, has_reset))

    if not flops:
        sys.exit(f"part_flops: no flops found in {args.top} of {args.netlist}")

    count = len(flops)
    with_reset = sum(1 for flop in flops if flop[2])
    lines = [
        f"// registers of {args.top} from {args.netlist}",
        f"localparam int PART_FLOPS = {count};",
    ]

    if args.names == "netlist":
        # The notifier is the model's own way to make its table unknown; a
        # forced output would come back to the stored value on release.
        def cell(name):
            return f"{scope}.{name} " if name.startswith("\\") else f"{scope}.{name}"

        lines.append("task automatic scramble_flops();")
        for name, _, _ in flops:
            lines.append(f"  {cell(name)}.notifier = {cell(name)}.notifier !== 1'b1;")
        lines.append("endtask")

        # A reset held low through the cycle would otherwise return the
        # registers to their reset value while the supply is still off.
        lines.append("task automatic cut_resets();")
        lines += [f"  force {cell(name)}.int_fwire_r = 1'bx;" for name, _, has_reset in flops if has_reset]
        lines.append("endtask")
        lines.append("task automatic restore_resets();")
        lines += [f"  release {cell(name)}.int_fwire_r;" for name, _, has_reset in flops if has_reset]
        lines.append("endtask")

        lines.append("function automatic int unknown_flops();")
        lines.append("  int count = 0;")
        lines += [f"  count += $isunknown({cell(name)}.Q);" for name, _, _ in flops]
        lines.append("  return count;")
        lines.append("endfunction")
    else:
        # Register bits are named as in the xmon list: a vector by its
        # declared index, an array of several packed dimensions by the
        # position from its LSB, read through a wire as wide as the highest
        # bit with the offset taken from the declaration at time 0.
        signals = {}
        scalars = []
        references = []
        for _, plain, _ in flops:
            match = SELECT.match(plain)
            if match:
                signal, bit = match.group(1) + match.group(2), int(match.group(3))
                entry = signals.setdefault(signal, [len(signals), 0])
                entry[1] = max(entry[1], bit + 1)
                references.append(f"part_signal_{entry[0]}[{bit} - part_offset_{entry[0]}]")
            else:
                if plain not in scalars:
                    scalars.append(plain)
                references.append(f"{scope}.{plain}")

        for signal, (number, width) in signals.items():
            path = f"{scope}.{signal}"
            lines.append(f"wire [{width - 1}:0] part_signal_{number} = {path};")
            lines.append(f"int part_offset_{number} = 0;")
            lines.append(f"initial part_offset_{number} = bit_offset($dimensions({path}), $left({path}), "
                         f"$right({path}), $bits({path}), {width}, \"{signal}\");")

        lines.append("task automatic scramble_flops();")
        # the cast lets an enumerated state take the unknown value
        for name in list(signals) + scalars:
            lines.append(f"  {scope}.{name} = type({scope}.{name})'('x);")
        lines.append("endtask")
        lines.append("task automatic cut_resets();")
        lines.append("endtask")
        lines.append("task automatic restore_resets();")
        lines.append("endtask")

        lines.append("function automatic int unknown_flops();")
        lines.append("  int count = 0;")
        lines += [f"  count += $isunknown({reference});" for reference in references]
        lines.append("  return count;")
        lines.append("endfunction")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"part_flops: {count} partition flops, {with_reset} with a reset, written to {args.out}")


if __name__ == "__main__":
    main()
