#!/usr/bin/env python3
"""Fails on negative slack in a flow timing report unless signoff/pending lists it."""
import argparse
import re
import sys

FIELDS = [
    ("setup", "slow", "worst max slack slow"),
    ("hold", "slow", "worst min slack slow"),
    ("setup", "fast", "worst max slack fast"),
    ("hold", "fast", "worst min slack fast"),
]


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", help="the flow's report of one stage, all modes in one session")
    parser.add_argument("--mode-report", action="append", default=[],
                        help="a report of one mode and corner, first line 'MODE CORNER setup S tns T hold H hold_tns T'")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    key = f"flow_slack_{args.level}"
    failures = []
    slacks = []
    if args.report:
        text = open(args.report).read()
        for kind, corner, label in FIELDS:
            match = re.search(rf"^{label}\s+(-?\d+(?:\.\d+)?)\s*$", text, re.M)
            if not match:
                failures.append(f"{kind} at {corner}: no '{label}' line in {args.report}")
                continue
            slacks.append((f"{kind} {corner}", float(match.group(1))))
    for path in args.mode_report:
        first = open(path).readline()
        match = re.match(r"^(\S+) (\S+) setup (-?[\d.]+) tns (-?[\d.]+) hold (-?[\d.]+) hold_tns (-?[\d.]+)\s*$", first)
        if not match:
            failures.append(f"{path}: first line not understood: {first.strip()}")
            continue
        mode, corner = match.group(1), match.group(2)
        slacks.append((f"setup {mode} {corner}", float(match.group(3))))
        slacks.append((f"hold {mode} {corner}", float(match.group(5))))
    if not args.report and not args.mode_report:
        failures.append("no report given")
    for name, slack in slacks:
        print(f"{name} {slack:+.3f} ns")
        if slack < 0 and key not in listed:
            failures.append(f"{name}: {slack:+.3f} ns, and signoff/pending has no {key} row")
        elif slack < 0:
            print(f"listed: {name} {slack:+.3f} ns ({key})")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"SLACK CHECK {'FAIL' if failures else 'PASS'} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
