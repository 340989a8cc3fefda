#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py : compares the pins and size of two block abstracts
# ----------------------------------------------------------------------------
import argparse
import re
import sys

SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
END = re.compile(r"^\s*END\s+(\S+)\s*$")


def read_abstract(path):
    """Size and pin shapes of the one macro in a LEF file."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if match := SIZE.match(line):
                size = (float(match[1]), float(match[2]))
            elif match := PIN.match(line):
                pin = match[1]
                pins[pin] = []
            elif pin and (match := LAYER.match(line)):
                layer = match[1]
            elif pin and (match := RECT.match(line)):
                if layer is None:
                    sys.exit(f"lef_pins: FAIL: {path}:{number}: a shape of {pin} has no layer")
                pins[pin].append((layer, *(round(float(value), 4) for value in match.groups())))
            elif pin and (match := END.match(line)) and match[1] == pin:
                pin = None
                layer = None
    if size is None or not pins:
        sys.exit(f"lef_pins: FAIL: {path} holds no macro size or no pins")
    if any(not shapes for shapes in pins.values()):
        empty = sorted(name for name, shapes in pins.items() if not shapes)
        sys.exit(f"lef_pins: FAIL: {path}: pins without shapes, such as {empty[0]}")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    reference_size, reference_pins = read_abstract(args.reference)
    candidate_size, candidate_pins = read_abstract(args.candidate)

    failures = []
    if candidate_size != reference_size:
        failures.append(f"size {candidate_size[0]} x {candidate_size[1]} um, "
                        f"the reference's is {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        failures.append(f"pin {name} is new")
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        if sorted(reference_pins[name]) != sorted(candidate_pins[name]):
            failures.append(f"pin {name} moved: {sorted(candidate_pins[name])[0]}, "
                            f"was {sorted(reference_pins[name])[0]}")

    for failure in failures[:20]:
        print(f"lef_pins: FAIL: {failure}")
    if failures:
        print(f"lef_pins: FAIL: {len(failures)} differences from {args.reference}")
        return 1
    print(f"lef_pins: PASS: {len(candidate_pins)} pins and the size equal those of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
