#!/usr/bin/env python3
"""Verdict on the delays and timing checks of one simulation with SDF.

Passes when the simulator reported every SDF file it was given, applied all
of their entries, and wrote a timing-check report with no violation after the
settling time. Violations before it are counted apart: every input of the
design leaves the unknown start state at time zero, and the first clock edge
can catch that settling, which no layout does.
"""

import argparse
import re
import sys

ANNOTATION = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<corner>\w+), scope (?P<scope>[^)]+)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, "
    r"(?P<mismatch>\d+) CELLTYPE mismatch\); IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);.*?"
    r"negative delays clamped (?P<clamped>\d+); skipped constructs (?P<skipped>\d+); "
    r"parse errors (?P<parse_errors>\d+);.*?(?P<infeasible>\d+) infeasible")
SUMMARY = re.compile(r"^\[tchk\] timing checks \((?P<mode>[^)]*)\): (?P<count>\d+) violation")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--files", type=int, required=True, help="number of SDF annotations given")
    parser.add_argument("--tchk-report", required=True)
    parser.add_argument("--settle-ns", type=float, required=True,
                        help="violations whose reference event comes before this time are counted apart")
    args = parser.parse_args()

    reasons = []
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = []
        reasons.append(f"no log ({error.strerror})")

    # annotation
    annotations = [ANNOTATION.match(line) for line in lines if line.startswith("[sdf] ")]
    if any(match is None for match in annotations):
        reasons.append("an [sdf] line not understood")
    annotations = [match for match in annotations if match]
    if len(annotations) != args.files:
        reasons.append(f"{len(annotations)} SDF annotations reported, {args.files} given")
    # each annotation reports the negative-limit pairs of the whole design so far
    infeasible = int(annotations[-1]["infeasible"]) if annotations else 0
    for match in annotations:
        where = f"{match['file']} at {match['scope']}"
        values = {key: int(value) for key, value in match.groupdict().items()
                  if key not in ("file", "corner", "scope")}
        faults = []
        if values["cells_matched"] != values["cells"] or values["not_found"] or values["mismatch"]:
            faults.append(f"cells {values['cells_matched']}/{values['cells']}")
        if values["iopath_applied"] != values["iopath"]:
            faults.append(f"IOPATH {values['iopath_applied']}/{values['iopath']}")
        if values["wires_applied"] != values["wires"] or values["unresolved"]:
            faults.append(f"wires {values['wires_applied']}/{values['wires']}, {values['unresolved']} unresolved")
        if values["checks_applied"] != values["checks"]:
            faults.append(f"checks {values['checks_applied']}/{values['checks']}")
        for key in ("clamped", "skipped", "parse_errors"):
            if values[key]:
                faults.append(f"{key.replace('_', ' ')} {values[key]}")
        if faults:
            reasons.append(f"{where}: {', '.join(faults)}")

    # timing checks
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("[tchk] ")]
    summaries = [match for match in summaries if match]
    if len(summaries) != 1:
        reasons.append(f"{len(summaries)} timing-check summaries in the log")
    elif "x-injection ON" not in summaries[0]["mode"]:
        reasons.append(f"timing checks not injecting unknowns ({summaries[0]['mode']})")
    rows = []
    try:
        with open(args.tchk_report) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:6] != ["t", "instance", "cell", "check", "t_ref", "t_event"]:
                reasons.append(f"timing-check report header not understood: {header}")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 8:
                    reasons.append(f"timing-check report row not understood: {line.strip()}")
                    break
                rows.append(fields)
    except OSError as error:
        reasons.append(f"no timing-check report ({error.strerror})")
    if summaries and len(rows) != int(summaries[0]["count"]):
        reasons.append(f"{len(rows)} report rows against {summaries[0]['count']} violations in the log")
    settle_ps = args.settle_ns * 1000.0
    settling = [row for row in rows if float(row[4]) < settle_ps]
    late = [row for row in rows if float(row[4]) >= settle_ps]
    kinds = {}
    for row in late:
        kinds[row[3]] = kinds.get(row[3], 0) + 1
    if late:
        first = late[0]
        reasons.append(f"{len(late)} timing violations ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
                       f"first {first[3]} at {first[1]} ({first[2]}) at {float(first[0]) / 1000:.3f} ns, "
                       f"short by {first[7]} ps")

    print(f"  {len(annotations)} SDF files applied, {infeasible} negative-limit pairs the simulator could not realize")
    print(f"  {len(rows)} timing violations, {len(settling)} of them before {args.settle_ns:g} ns")
    if reasons:
        print(f"{args.name} FAIL: {'; '.join(reasons)} (log {args.log})")
        sys.exit(1)
    print(f"{args.name} PASS")


if __name__ == "__main__":
    main()
