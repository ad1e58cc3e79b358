#!/usr/bin/env python3
"""Power intent of the top's final netlist, written from the RTL's.

The RTL's power intent names the isolation signal clamp_pass, the net that
drives pin B of every clamp gate (u_clampN...u_and). Synthesis renames that
net and the layout drives the clamp gates through a tree of buffers and
inverters, so the netlist's file names the root of that tree: the net
reached from every clamp gate's B pin back through buffers and inverters,
and the sense turned over where the way holds an odd number of inverters.
Exits 1 if the clamp gates are missing, if the ways reach different roots
or differ in parity, or if the RTL file has no clamp_pass to replace.
"""
import argparse
import re
import sys


def fail(message):
    print(f"HANDOFF UPF FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signal", default="clamp_pass")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    driver = {}
    clamp_nets = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        if re.match(r"\\?u_clamp\d+\..*\.u_and$", name) and master.startswith("sg13g2_and2"):
            clamp_nets.append(pins.get("B", ""))
        for output in ("X", "Y"):
            if output in pins:
                driver[pins[output]] = (master, pins.get("A", ""))
    if not clamp_nets or "" in clamp_nets:
        fail(f"no clamp gates with a B pin in {args.netlist}")

    roots = set()
    parities = set()
    for net in clamp_nets:
        inversions = 0
        for _ in range(200):
            master = driver.get(net, ("", ""))[0]
            if re.match(r"sg13g2_(buf|inv)_\d+$", master):
                inversions += master.startswith("sg13g2_inv")
                net = driver[net][1]
            else:
                break
        roots.add(net)
        parities.add(inversions % 2)
    if len(roots) != 1:
        fail(f"the {len(clamp_nets)} clamp gates have {len(roots)} roots: {sorted(roots)[:4]}")
    if len(parities) != 1:
        fail("the clamp gates reach their root through odd and even numbers of inverters")
    root = roots.pop().lstrip("\\")
    inverted = parities.pop() == 1

    upf = open(args.upf).read()
    pattern = rf"-isolation_signal\s+{re.escape(args.signal)}\s+-isolation_sense\s+(low|high)\b"
    found = re.search(pattern, upf)
    if not found:
        fail(f"{args.upf} has no -isolation_signal {args.signal} with its sense")
    sense = found.group(1)
    if inverted:
        sense = "high" if sense == "low" else "low"
    upf = re.sub(pattern, f"-isolation_signal {root} -isolation_sense {sense}", upf)
    header = (f"# Written by scripts/handoff_upf.py from {args.upf} for the final netlist:\n"
              f"# the isolation signal {args.signal} is the netlist's net {root}, the root of\n"
              f"# the buffer and inverter tree that drives the {len(clamp_nets)} clamp gates"
              f"{', inverted' if inverted else ''}.\n")
    open(args.out, "w").write(header + upf)
    print(f"HANDOFF UPF written: {args.signal} is {root} at {len(clamp_nets)} clamp gates")


if __name__ == "__main__":
    main()
