#!/usr/bin/env python3
"""Flow against sign-off: worst setup and hold endpoints and worst slews.

Reads the flow's mode reports (make modes: 6_final_MODE_CORNER.tsv), a
sign-off run's endpoint slacks (OUT/timing/MODE/CORNER/sta.tsv) and the
slews that OpenSTA gives on sign-off's parasitics (scripts/signoff_slews.tcl),
and writes reStructuredText tables. Exits 1 on a missing file or a line it
can't read.
"""
import argparse
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def fail(message):
    print(f"COMPARE FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines()


def flow_table(path):
    slack = {"max": {}, "min": {}}
    slew = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 4:
            slack[fields[1]][fields[3]] = float(fields[2])
        elif fields[0] == "slew" and len(fields) == 3:
            slew[fields[1]] = float(fields[2])
        else:
            fail(f"{path}:{number}: can't read '{line[:80]}'")
    return slack, slew


def signoff_slack(path):
    slack = {"max": {}, "min": {}}
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            fail(f"{path}: short slack line '{line[:80]}'")
        side, value, pin = fields[1], float(fields[4]), fields[5]
        if pin not in slack[side] or value < slack[side][pin]:
            slack[side][pin] = value
    if not slack["max"] or not slack["min"]:
        fail(f"{path} has no slack lines")
    return slack


def slews(path):
    table = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] != "slew" or len(fields) != 3:
            fail(f"{path}:{number}: can't read '{line[:80]}'")
        table[fields[1]] = float(fields[2])
    if not table:
        fail(f"{path} has no slews")
    return table


def rows(first, second, count, reverse=False):
    names = sorted(first, key=first.get, reverse=reverse)[:count]
    names += [n for n in sorted(second, key=second.get, reverse=reverse)[:count] if n not in names]
    out = []
    for name in names:
        if name not in first or name not in second:
            fail(f"{name} is timed on one side only")
        out.append((name, first[name], second[name]))
    return out


def table(title, header, entries):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    lines.append(f"   * - {header[0]}")
    lines += [f"     - {h}" for h in header[1:]]
    for name, signoff, flow in entries:
        lines += [f"   * - ``{name}``", f"     - {signoff:.3f}", f"     - {flow:.3f}", f"     - {flow - signoff:+.3f}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's mode reports")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--slews", required=True, help="folder of signoff_slews.tcl tables")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--nets", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = []
    worst = 0.0
    for mode in args.modes:
        for corner, side, kind in (("slow", "max", "setup"), ("fast", "min", "hold")):
            flow_slack, flow_slew = flow_table(pathlib.Path(args.flow) / f"6_final_{mode}_{corner}.tsv")
            signoff = signoff_slack(pathlib.Path(args.signoff) / "timing" / mode / CORNERS[corner] / "sta.tsv")
            entries = rows(signoff[side], flow_slack[side], args.paths)
            worst = max(worst, max(abs(f - s) for _, s, f in entries))
            text.append(table(f"{mode}, {kind} at the {corner} corner (ns)",
                              ["Endpoint", "Sign-off", "Flow", "Flow - sign-off"], entries))
            signoff_slew = slews(pathlib.Path(args.slews) / f"{mode}_{corner}.tsv")
            entries = rows(signoff_slew, flow_slew, args.nets, reverse=True)
            text.append(table(f"{mode}, worst slews at the {corner} corner (ns)",
                              ["Load pin", "Sign-off", "Flow", "Flow - sign-off"], entries))
    pathlib.Path(args.out).write_text("\n".join(text))
    print(f"COMPARE DONE: {len(args.modes)} modes, largest difference {worst:.3f} ns, tables in {args.out}")


if __name__ == "__main__":
    main()
