#!/usr/bin/env python3
"""Setup, hold, recovery and removal arcs of a derated timing view merged
into the nominal view of the same corner.

Both files come from the same database and corner; only their numbers may
differ. Every timing() group whose timing_type is a check takes the derated
file's lines, every other line stays nominal. Exits 1 if the two files
differ in anything but numbers, or if no check group is found.
"""
import argparse
import re
import sys

CHECKS = re.compile(r"timing_type\s*:\s*(setup|hold|recovery|removal)_(rising|falling)\s*;")
NUMBER = re.compile(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"MERGE FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--derated", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nominal = open(args.nominal).read().splitlines()
    derated = open(args.derated).read().splitlines()
    if len(nominal) != len(derated):
        fail(f"{args.nominal} has {len(nominal)} lines, {args.derated} {len(derated)}")
    for number, (first, second) in enumerate(zip(nominal, derated), 1):
        if NUMBER.sub("N", first) != NUMBER.sub("N", second):
            fail(f"line {number} differs in more than numbers: '{first.strip()[:60]}'")

    merged = []
    checks = 0
    index = 0
    while index < len(nominal):
        line = nominal[index]
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            depth = 0
            end = index
            while True:
                depth += nominal[end].count("{") - nominal[end].count("}")
                if depth == 0:
                    break
                end += 1
                if end == len(nominal):
                    fail(f"timing group at line {index + 1} never closes")
            group = slice(index, end + 1)
            if any(CHECKS.search(text) for text in nominal[group]):
                merged += derated[group]
                checks += 1
            else:
                merged += nominal[group]
            index = end + 1
        else:
            merged.append(line)
            index += 1
    if checks == 0:
        fail("no setup, hold, recovery or removal group found")
    with open(args.out, "w") as out:
        out.write("\n".join(merged) + "\n")
    print(f"merged {checks} check groups from {args.derated} into {args.out}")


if __name__ == "__main__":
    main()
