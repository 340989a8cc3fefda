#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py : hold-buffer area by cause against the cell area
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

CAUSES = ("crossing", "port", "macro", "shift", "scan_data", "tree")

# In a scan mode a scan flop's D pin is scan_data and its SI pin is shift,
# and both count as scan shift.
GROUPS = (("crossing", ("crossing",)), ("macro pins", ("macro",)),
          ("scan shift", ("shift", "scan_data")), ("other", ("port", "tree")))
HOLD_NAME = re.compile(r"^hold_(?P<cause>[a-z_]+?)_\d+$")
UNNAMED_HOLD = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)(\s+\+.*)?\s*;$")


def fail(message):
    print(f"hold_buffers: FAIL: {message}")
    sys.exit(1)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def components(def_file):
    if not os.path.isfile(def_file):
        fail(f"{def_file} is missing")
    with open(def_file) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{def_file} has no COMPONENTS section")
    found = []
    for statement in re.split(r";\s*\n", section.group(2)):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement + " ;")
        if not match:
            fail(f"unparsed component: {statement[:100]}")
        found.append((match.group("name"), match.group("master")))
    if len(found) != int(section.group(1)):
        fail(f"{len(found)} components read, the section declares {section.group(1)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-pct", type=float, required=True, help="hold-buffer area in percent of cell area")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    cell_area = 0.0
    by_cause = {cause: [0, 0.0] for cause in CAUSES}
    for name, master in components(args.def_file):
        if master not in sizes:
            fail(f"{name} is a {master}, which no LEF gives")
        if PHYSICAL.match(master) or not master.endswith(("_R", "_L", "_SL", "_SRAM")):
            continue
        area = sizes[master]
        cell_area += area
        if UNNAMED_HOLD.match(name):
            fail(f"{name} is a hold buffer of no named pass")
        named = HOLD_NAME.match(name)
        if named:
            if named.group("cause") not in by_cause:
                fail(f"{name} names an unknown cause")
            by_cause[named.group("cause")][0] += 1
            by_cause[named.group("cause")][1] += area
    if cell_area == 0.0:
        fail("no standard cells found")

    total = sum(area for _, area in by_cause.values())
    print(f"{'cause':<10}{'buffers':>8}{'area um2':>11}{'of cells':>10}")
    for cause, (count, area) in by_cause.items():
        print(f"{cause:<10}{count:>8}{area:>11.2f}{100 * area / cell_area:>9.2f}%")
    print()
    print(f"{'group':<12}{'buffers':>8}{'area um2':>11}{'of cells':>10}")
    for group, causes in GROUPS:
        count = sum(by_cause[cause][0] for cause in causes)
        area = sum(by_cause[cause][1] for cause in causes)
        print(f"{group:<12}{count:>8}{area:>11.2f}{100 * area / cell_area:>9.2f}%")
    share = 100 * total / cell_area
    print(f"{'total':<10}{sum(c for c, _ in by_cause.values()):>8}{total:>11.2f}{share:>9.2f}%"
          f"  of {cell_area:.2f} um2 of standard cells")
    if share >= args.max_pct:
        fail(f"hold buffers take {share:.2f}% of the cell area, at least {args.max_pct:g}%")
    print(f"hold_buffers: PASS: {share:.2f}% under {args.max_pct:g}%")


if __name__ == "__main__":
    main()
