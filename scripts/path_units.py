#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_units.py : setup paths sorted by unit and register stage
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

UNIT_DEPTH = 2


def fail(message):
    print(f"path_units: FAIL: {message}")
    sys.exit(1)


def register_group(name):
    """A register or port name with its bit, slot and lane indices folded."""
    name = name.replace("\\", "")
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(sin|sout|scan_in|scan_out)\d+", r"\1*", name)
    name = re.sub(r"u_lane\d+", "u_lane*", name)
    name = re.sub(r"(u_bank|u_seq|u_streamer|u_fetch)\d+", r"\1*", name)
    return name


def unit_of(group):
    parts = group.split(".")
    if len(parts) == 1:
        return "ports" if not group.startswith("u_") else group
    return ".".join(parts[:min(UNIT_DEPTH, len(parts) - 1)])


def parse(path):
    paths = []
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "cells": []}
            elif line.startswith("Endpoint:") and current is not None:
                current["end"] = line.split()[1]
            elif current is not None and "slack (" in line:
                fields = line.split()
                try:
                    current["slack"] = float(fields[0])
                except ValueError:
                    fail(f"unparsed slack line: {line.strip()}")
                paths.append(current)
                current = None
            elif current is not None and "data arrival time" not in line:
                match = re.search(r"\(([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\)\s*$", line)
                if match and re.search(r"[\^v] \S+/[A-Z]+N? \(", line) and "/Y (" in line or \
                   match and re.search(r"/(Y|CON|SN|QN|Q|GCLK) \(", line):
                    current["cells"].append(match.group(1))
    if current is not None:
        fail("the report ends inside a path")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    paths = parse(args.report)
    if not paths:
        fail(f"no paths in {args.report}")

    stages = collections.defaultdict(list)
    for path in paths:
        key = (unit_of(register_group(path["end"])), register_group(path["start"]), register_group(path["end"]))
        stages[key].append(path)

    print(f"{args.title}: {len(paths)} endpoints under the report's slack bound, worst {paths[0]['slack']:.1f} ps")
    print(f"{'unit':28s} {'start':44s} {'end':44s} {'ends':>5s} {'worst':>7s} {'cells':>5s} {'slvt':>4s}")
    rows = sorted(stages.items(), key=lambda item: min(path["slack"] for path in item[1]))
    for (unit, start, end), members in rows[:args.rows]:
        worst = min(members, key=lambda path: path["slack"])
        slvt = sum(1 for cell in worst["cells"] if cell.endswith("_SL"))
        print(f"{unit[:28]:28s} {start[:44]:44s} {end[:44]:44s} {len(members):5d} {worst['slack']:7.1f} "
              f"{len(worst['cells']):5d} {slvt:4d}")


if __name__ == "__main__":
    main()
