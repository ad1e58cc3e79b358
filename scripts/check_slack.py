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
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    text = open(args.report).read()
    listed = pending_keys(args.pending)
    failures = []
    for kind, corner, label in FIELDS:
        match = re.search(rf"^{label}\s+(-?\d+(?:\.\d+)?)\s*$", text, re.M)
        if not match:
            failures.append(f"{kind} at {corner}: no '{label}' line in {args.report}")
            continue
        slack = float(match.group(1))
        print(f"{kind} {corner} {slack:+.3f} ns")
        key = f"flow_slack_{args.level}"
        if slack < 0 and key not in listed:
            failures.append(f"{kind} at {corner}: {slack:+.3f} ns, and signoff/pending has no {key} row")
        elif slack < 0:
            print(f"listed: {kind} at {corner} {slack:+.3f} ns ({key})")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"SLACK CHECK {'FAIL' if failures else 'PASS'} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
