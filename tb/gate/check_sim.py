#!/usr/bin/env python3
"""Verdict of one simulation run from its log and the simulator's exit status."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator (124 is a time-out)")
    parser.add_argument("--expect", action="append", default=[], help="a line that must appear, from its start")
    args = parser.parse_args()

    reasons = []
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = []
        reasons.append(f"no log ({error.strerror})")

    if args.status == 124:
        reasons.append("the simulation timed out")
    elif args.status != 0:
        reasons.append(f"the simulator exited with {args.status}")

    for expected in args.expect:
        if not any(line.startswith(expected) for line in lines):
            reasons.append(f"no line '{expected}'")

    failures = [line for line in lines if re.match(r"(BENCH|XMON|XCHECK|POWERX) FAIL", line) or line.startswith("ERROR")]
    if failures:
        reasons.append(f"{len(failures)} failure lines, the first: {failures[0].strip()}")

    for line in lines:
        if re.match(r"(XMON|XCHECK|POWERX) (PASS|NOTE)|BENCH PASS|XMON FAIL summary", line):
            print(f"  {line}")

    if reasons:
        print(f"{args.name} FAIL: {'; '.join(reasons)} (log {args.log})")
        sys.exit(1)
    print(f"{args.name} PASS")


if __name__ == "__main__":
    main()
