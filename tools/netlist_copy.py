#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_copy.py : netlist copy without scan outputs or physical cells
# ----------------------------------------------------------------------------
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def strip_ports(header, ports):
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ports]
    return ", ".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    text = open(args.netlist).read()
    removed_ports = set(args.remove_port)
    module = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.S)
    if not module:
        sys.exit(f"netlist_copy: module {args.top} not found in {args.netlist}")

    found = {name.strip() for name in module.group(1).split(",")} & removed_ports
    if found != removed_ports:
        sys.exit(f"netlist_copy: ports missing from {args.top}: {sorted(removed_ports - found)}")
    head = text[:module.start(1)] + strip_ports(module.group(1), removed_ports) + text[module.end(1):module.end()]
    body = text[module.end():]
    for port in removed_ports:
        body, count = re.subn(rf"\boutput\s+((?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire \1{port};", body)
        if count != 1:
            sys.exit(f"netlist_copy: no single output declaration of {port}")

    # Physical cells carry no logic and have no model in the timing libraries
    statements = body.split(";")
    kept, dropped = [], 0
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and PHYSICAL.match(match.group(1)):
            dropped += 1
            continue
        kept.append(statement)

    with open(args.output, "w") as stream:
        stream.write(head + ";".join(kept))
    print(f"netlist_copy: {args.output}: ports removed {sorted(removed_ports)}, physical cells removed {dropped}")


if __name__ == "__main__":
    main()
