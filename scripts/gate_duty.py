#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_duty.py : enable duty and passed edges of each clock gate
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GATE_PIN = re.compile(r"^(.+_clock_gate)\.u_cell(_copy\d+)?\.(CLK|ENA|SE|GCLK)$")


def fail(message):
    print(f"gate_duty: FAIL: {message}")
    sys.exit(1)


def read_gates(path):
    """Toggle rate and high share of each gate pin, copies under their gate.
    The values end where the code that applies them begins."""
    gates = defaultdict(lambda: defaultdict(list))
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            match = LINE.match(line)
            if not match and line.startswith("foreach {objects setter}"):
                break
            if not match:
                fail(f"{path} line {number} unparsed")
            name = match[1].replace("\\", "")
            pin = GATE_PIN.match(name)
            if pin:
                gates[pin[1]][pin[3]].append((float(match[2]), float(match[3])))
    if not gates:
        fail(f"{path} names no clock gate")
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="the power check's activity/activity.tcl")
    parser.add_argument("--gates", type=int, required=True, help="gates that the RTL instantiates")
    args = parser.parse_args()
    gates = read_gates(args.activity)
    if len(gates) != args.gates:
        fail(f"{len(gates)} gates in {args.activity}, not {args.gates}")

    # one row per kind of gate, with the index of its unit as n
    kinds = defaultdict(list)
    for gate, pins in gates.items():
        for pin in ("CLK", "ENA", "GCLK"):
            if pin not in pins:
                fail(f"{gate} has no activity on {pin}")
        clock_rate = max(rate for rate, _ in pins["CLK"])
        if clock_rate <= 0:
            fail(f"{gate} has a clock that never toggles")
        duty = sum(high for _, high in pins["ENA"]) / len(pins["ENA"])
        passed = max(rate for rate, _ in pins["GCLK"]) / clock_rate
        kinds[re.sub(r"\d+", "n", gate)].append((gate, len(pins["CLK"]), duty, passed))

    print(f"{'gate':56} {'gates':>5} {'copies':>6} {'enable_duty':>11} {'edges_passed':>12}")
    for kind in sorted(kinds):
        rows = kinds[kind]
        copies = sum(count for _, count, _, _ in rows)
        duty = sum(duty for _, _, duty, _ in rows) / len(rows)
        passed = sum(passed for _, _, _, passed in rows) / len(rows)
        print(f"{kind:56} {len(rows):5d} {copies:6d} {duty:11.4f} {passed:12.4f}")
    print(f"gate_duty: PASS: {len(gates)} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
