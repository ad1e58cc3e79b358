#!/usr/bin/env python3
"""Adds the static drops of the top and the partition on the switched domain's rails."""
import argparse
import json
import os
import re
import sys
import tomllib

FIELDS = {
    "net": r"^Net\s*:\s*(\S+)",
    "supply": r"^Supply voltage\s*:\s*(\S+)\s*V",
    "worst": r"^Worstcase IR drop\s*:\s*(\S+)\s*V",
}


def read_drop(folder, net):
    """Worst drop in volts and supply voltage of one net, from the IR log of a sign-off run."""
    path = os.path.join(folder, f"{net}.log")
    with open(path) as handle:
        text = handle.read()
    values = {}
    for key, pattern in FIELDS.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError(f"{path}: no '{key}' line")
        values[key] = match.group(1)
    if values["net"] != net:
        raise ValueError(f"{path}: reports net {values['net']}, not {net}")
    return float(values["worst"]), float(values["supply"])


def run_summary(folder):
    """Design name and workload of the sign-off run that holds the folder, where it left a report."""
    path = os.path.join(folder, os.pardir, "report.json")
    if not os.path.exists(path):
        return None, None
    with open(path) as handle:
        report = json.load(handle)
    workload = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            workload = item.get("text")
    return report.get("name"), workload


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_ir", help="the ir folder of the top's sign-off run")
    parser.add_argument("partition_ir", help="the ir folder of the partition's sign-off run")
    parser.add_argument("--nets", nargs="+", default=["VDD_SRCH", "VSS"],
                        help="rails shared by the two levels; the first is the switched supply")
    parser.add_argument("--top-limits", default="signoff/monal_pe.limits.toml")
    parser.add_argument("--partition-limits", default="signoff/search_partition.limits.toml")
    parser.add_argument("--top", default="monal_pe")
    parser.add_argument("--partition", default="search_partition")
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        shares = []
        for path in (args.top_limits, args.partition_limits):
            with open(path, "rb") as handle:
                shares.append(float(tomllib.load(handle)["limits"]["ir_drop_pct"]))
        limit_pct = sum(shares)

        for folder, design in ((args.top_ir, args.top), (args.partition_ir, args.partition)):
            name, workload = run_summary(folder)
            if name is None:
                print(f"note: no report.json beside {folder}, so its level and workload are not confirmed")
            elif name != design:
                failures.append(f"{folder} is a run of {name}, not {design}")
            else:
                print(f"{design}: {workload or 'no power item in its report'}")

        supply = None
        for net in args.nets:
            top_drop, top_supply = read_drop(args.top_ir, net)
            partition_drop, partition_supply = read_drop(args.partition_ir, net)
            if supply is None:
                supply = top_supply
                if supply <= 0 or partition_supply != supply:
                    failures.append(f"{net}: supply {top_supply} V at the top and {partition_supply} V "
                                    f"in the partition")
            rows.append((net, top_drop, partition_drop))
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        print("IR SUM FAIL")
        return 1

    limit_mv = limit_pct / 100 * supply * 1000
    print(f"limit {limit_pct:.2f}% of {supply:.2f} V = {limit_mv:.2f} mV "
          f"(top {shares[0]}% plus partition {shares[1]}%)")
    print(f"{'net':<10} {'top mV':>8} {'partition mV':>13} {'sum mV':>8} {'sum %':>7}")
    for net, top_drop, partition_drop in rows:
        total_mv = (top_drop + partition_drop) * 1000
        total_pct = total_mv / (supply * 1000) * 100
        print(f"{net:<10} {top_drop * 1000:>8.3f} {partition_drop * 1000:>13.3f} {total_mv:>8.3f} {total_pct:>7.3f}")
        if total_pct >= limit_pct:
            failures.append(f"{net}: {total_mv:.3f} mV, {total_pct:.3f}% against {limit_pct:.2f}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"IR SUM {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: the check stopped: {type(error).__name__}: {error}")
        print("IR SUM FAIL")
        sys.exit(1)
