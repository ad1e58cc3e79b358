#!/usr/bin/env python3
"""Partition view against flat timing, pin by pin.

For every pin of every partition copy, the worst setup and hold slack of
the paths through it, timed at the top through the partition's Liberty
view (make DESIGN=monal_pe modes: 6_final_MODE_CORNER.boundary.tsv) and
flat, with the partition's netlist and parasitics in each copy
(make flat_timing: flat_MODE_CORNER.boundary.tsv). A pin that reads more
than --limit ns better through the view fails. Exits 1 on a missing file,
an unreadable line or a pin timed on one side only.
"""
import argparse
import pathlib
import sys


def fail(message):
    print(f"BOUNDARY FAIL: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    if path.stat().st_size == 0:
        return {}
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("max", "min"):
            fail(f"{path}:{number}: can't read '{line[:80]}'")
        table[(fields[0], fields[1])] = float(fields[2])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="folder of the top's mode reports")
    parser.add_argument("--flat", required=True, help="folder of the flat timing reports")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=0.020)
    parser.add_argument("--rows", type=int, default=5)
    parser.add_argument("--clock-pins", nargs="*", default=[], help="clock pins, whose paths are clock paths")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [".. list-table:: Worst boundary paths by copy, mode and corner: slack through the view and flat (ns)",
             "   :header-rows: 1", "",
             "   * - Mode, corner, check", "     - Copy", "     - Pin", "     - View", "     - Flat", "     - View - flat"]
    misses = []
    largest = None
    for mode in args.modes:
        for corner in ("slow", "fast"):
            view = read(pathlib.Path(args.view) / f"6_final_{mode}_{corner}.boundary.tsv")
            flat = read(pathlib.Path(args.flat) / f"flat_{mode}_{corner}.boundary.tsv")
            for table in (view, flat):
                for key in [key for key in table if key[0].split("/", 1)[1] in args.clock_pins]:
                    del table[key]
            if not view and not flat:
                lines += [f"   * - {mode}, {corner}", "     - all", "     - no path crosses a partition pin", "     - ", "     - ", "     - "]
                continue
            if set(view) != set(flat):
                only = sorted(set(view) ^ set(flat))
                fail(f"{mode} {corner}: {len(only)} pins timed on one side only, first {only[0]}")
            for side, check in (("max", "setup"), ("min", "hold")):
                by_copy = {}
                for (pin, pin_side), slack in flat.items():
                    if pin_side == side:
                        by_copy.setdefault(pin.split("/")[0], []).append(pin)
                for copy in sorted(by_copy):
                    pins = sorted(by_copy[copy], key=lambda pin: flat[(pin, side)])
                    for pin in pins[:1]:
                        lines += [f"   * - {mode}, {corner}, {check}", f"     - {copy}", f"     - ``{pin.split('/', 1)[1]}``",
                                  f"     - {view[(pin, side)]:.3f}", f"     - {flat[(pin, side)]:.3f}",
                                  f"     - {view[(pin, side)] - flat[(pin, side)]:+.3f}"]
                    for pin in pins:
                        gain = view[(pin, side)] - flat[(pin, side)]
                        if largest is None or gain > largest[0]:
                            largest = (gain, mode, corner, check, pin)
                        if gain > args.limit:
                            misses.append((gain, mode, corner, check, pin))
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    gain, mode, corner, check, pin = largest
    print(f"largest view gain {gain:+.3f} ns: {pin} {check} in {mode} at {corner}")
    if misses:
        misses.sort(reverse=True)
        for miss in misses[:args.rows]:
            print("miss %+.3f ns: %s %s in %s at %s" % (miss[0], miss[4], miss[3], miss[1], miss[2]))
        print(f"BOUNDARY FAIL: {len(misses)} pin checks read more than {args.limit:.3f} ns better through the view")
        sys.exit(1)
    print(f"BOUNDARY PASS: no pin reads more than {args.limit:.3f} ns better through the view")


if __name__ == "__main__":
    main()
