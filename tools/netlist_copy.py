#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_copy.py : netlist copy for equivalence, gate copies merged
# ----------------------------------------------------------------------------
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)\w*$")
GATE = re.compile(r"^ICG\w*$")
COPY = re.compile(r"_copy\d+$")
GATE_INPUTS = ("CLK", "ENA", "SE")


def source(net, drivers):
    """The net that a chain of buffers carries to this one"""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        net = drivers[net]
    return net


def merge_gate_copies(statements):
    """Each gate copy whose clock, enable and test enable come through buffers
    from the nets that feed its gate is taken out, and its loads are moved to
    the gate's output. A copy fed otherwise is an error."""
    instances = []
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match:
            instances.append((index, match.group(1), match.group(2), dict(PIN.findall(statement))))
    drivers = {pins["Y"]: pins["A"] for _, cell, _, pins in instances
               if BUFFER.match(cell) and "Y" in pins and "A" in pins}
    gates = {name: (index, pins) for index, cell, name, pins in instances if GATE.match(cell)}

    outputs, dropped = {}, set()
    for name, (index, pins) in gates.items():
        if not COPY.search(name):
            continue
        original = COPY.sub("", name)
        if original not in gates:
            sys.exit(f"netlist_copy: gate copy {name} has no gate {original}")
        original_pins = gates[original][1]
        for pin in GATE_INPUTS:
            if pin not in pins or pin not in original_pins:
                sys.exit(f"netlist_copy: gate copy {name} or its gate has no {pin} pin")
            if source(pins[pin], drivers) != source(original_pins[pin], drivers):
                sys.exit(f"netlist_copy: gate copy {name} takes {pin} from {source(pins[pin], drivers)}, "
                         f"its gate from {source(original_pins[pin], drivers)}")
        outputs[pins["GCLK"]] = original_pins["GCLK"]
        dropped.add(index)

    def moved(match):
        net = match.group(2)
        return f".{match.group(1)}({outputs[net]}{' ' if outputs[net].startswith(chr(92)) else ''})" \
            if net in outputs else match.group(0)

    merged = []
    for index, statement in enumerate(statements):
        if index in dropped:
            continue
        merged.append(PIN.sub(moved, statement) if INSTANCE.match(statement) else statement)
    return merged, len(dropped)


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
    parser.add_argument("--merge-gate-copies", action="store_true")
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

    # The layout copies a clock gate for each cluster of its registers. A
    # copy's latch equals its gate's once the clock has been low, but the
    # proof finds no relation between the registers with the copies in.
    merged = 0
    if args.merge_gate_copies:
        kept, merged = merge_gate_copies(kept)

    with open(args.output, "w") as stream:
        stream.write(head + ";".join(kept))
    print(f"netlist_copy: {args.output}: ports removed {sorted(removed_ports)}, physical cells removed {dropped}"
          + (f", gate copies merged {merged}" if args.merge_gate_copies else ""))


if __name__ == "__main__":
    main()
