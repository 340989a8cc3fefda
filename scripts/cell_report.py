#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_report.py : cell counts and SLVT share of a flat netlist
# ----------------------------------------------------------------------------
import argparse
import re
import sys
import tomllib

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_OR_TIE = re.compile(r"^(BUF|HB|TIE)")
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1|assign|reg)\b")
INSTANCE = re.compile(r"^(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(.*\)$", re.S)
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def fail(message):
    print(f"cell_report: FAIL: {message}")
    sys.exit(1)


def module_body(text, top):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {match.group(1): match.group(2)
               for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\([^;]*\))?\s*;(.*?)\bendmodule\b", text, re.S)}
    if top not in modules:
        fail(f"module {top} not found")
    return modules[top], set(modules)


def count(body, modules, macros):
    counts = {"std": 0, "physical": 0, "buffers_ties": 0, "macros": 0, "vt": {}}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement: {statement[:100]}")
        cell = match.group("cell")
        kit = CELL.match(cell)
        if kit and PHYSICAL.match(cell):
            counts["physical"] += 1
        elif kit:
            counts["std"] += 1
            counts["vt"][kit.group("vt")] = counts["vt"].get(kit.group("vt"), 0) + 1
            if BUFFER_OR_TIE.match(cell):
                counts["buffers_ties"] += 1
        elif cell in macros:
            counts["macros"] += 1
        elif cell in modules:
            fail(f"the netlist is not flat: instance of module {cell}")
        else:
            fail(f"unknown cell {cell}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limits", required=True, help="the level's limits file, for the planned cells")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as stream:
        planned = tomllib.load(stream).get("cells")
    if not planned:
        fail(f"{args.limits} gives no planned cells")
    with open(args.netlist) as stream:
        body, modules = module_body(stream.read(), args.top)
    counts = count(body, modules, set(args.macros))
    if counts["std"] == 0:
        fail("no standard cells found")

    shares = {vt: 100.0 * number / counts["std"] for vt, number in counts["vt"].items()}
    slvt = shares.get("SL", 0.0)
    print(f"{args.top}: {counts['std']} standard cells ({counts['std'] - counts['buffers_ties']} without "
          f"buffers and ties), {counts['macros']} macros, {counts['physical']} physical cells")
    print(f"{args.top}: planned cells setting {planned}, size ceiling {int(1.5 * planned)}")
    print(f"{args.top}: " + "  ".join(f"{VT_NAMES[vt]} {shares[vt]:.1f}%" for vt in sorted(shares)))
    if slvt > args.slvt_max_pct:
        fail(f"{args.top}: SLVT share {slvt:.1f}% is over {args.slvt_max_pct:g}%")
    print(f"cell_report: PASS: {args.top} SLVT share {slvt:.1f}% (at most {args.slvt_max_pct:g}%)")


if __name__ == "__main__":
    main()
