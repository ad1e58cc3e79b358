#!/usr/bin/env python3
"""One SDC a mode of a level, assembled as its sign-off configuration lists the mode."""

import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--out", required=True, help="folder for LEVEL_MODE.sdc")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            modes = tomllib.load(handle).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"HANDOFF SDC FAIL {args.level}: {args.config}: {error}")
        return 1
    if not modes:
        print(f"HANDOFF SDC FAIL {args.level}: no mode in {args.config}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        name = mode["name"]
        lines = [f"# {args.level}, mode {name}: {', '.join(mode['sdc'])}"]
        # The constraints read their mode settings from the environment.
        for key, value in mode.get("vars", {}).items():
            lines.append(f"set ::env({key}) {value}")
        for sdc in mode["sdc"]:
            try:
                text = Path(sdc).read_text()
            except OSError as error:
                print(f"HANDOFF SDC FAIL {args.level}: mode {name}: {sdc}: {error.strerror}")
                return 1
            lines += ["", f"# from {sdc}", text.rstrip("\n")]
        path = out / f"{args.level}_{name}.sdc"
        path.write_text("\n".join(lines) + "\n")
        print(f"{path}: {' + '.join(mode['sdc'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
