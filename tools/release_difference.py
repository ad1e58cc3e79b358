#!/usr/bin/env python3
"""Print the counterexample of a failed eqcheck job from its report."""

import json
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"no report: {error}")
        return

    # A trace from power-up names the first point and frame where they part.
    # Without one, the first point whose data differs with the registers
    # paired is shown with the register and input values that make it differ.
    if report.get("end") == "fail":
        print(f"difference: {report.get('why', '')}")
    failing = report.get("diagnosis", {}).get("failing", [])
    if failing:
        point = failing[0]
        leaves = " ".join(f"{name}={value}" for name, value in point["leaves"].items())
        golden, candidate = point["values"]
        print(f"counterexample: golden {point['golden']} = {golden}, "
              f"candidate {point['candidate']} = {candidate}, at {leaves}")


if __name__ == "__main__":
    main()
