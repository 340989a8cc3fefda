#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_registers.py : held registers, clock gates and multiplier operands
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
from collections import defaultdict

from power_breakdown import MACRO, fail, mw, need, read_directions, read_netlist, table

# A register holds when its output toggles in under this share of the
# cycles of its own clock pin.
HELD_TOGGLES = 0.10
ENABLED = ("$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre")
CLOCK_PASS = re.compile(r"^(BUF|HB|INV|CKINV)")
INDEX = re.compile(r"(\[\d+\])+$")


def read_table(path, first):
    with open(need(path)) as stream:
        heads = stream.readline().rstrip("\n").split("\t")
        if heads[0] != first:
            fail(f"{path}: unknown header")
        rows = []
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(heads):
                fail(f"{path}: unparsed line: {line.strip()[:100]}")
            rows.append(dict(zip(heads, fields)))
    return rows


def base_name(name):
    """Register name without synthesis suffix and bit indices"""
    return INDEX.sub("", name.split("$_")[0])


def read_enables(path):
    """Enable of each register the RTL loads under a condition, by base name"""
    try:
        with open(need(path)) as stream:
            modules = json.load(stream)["modules"]
    except (ValueError, KeyError):
        fail(f"{path} is no netlist")
    enables = {}
    for module in modules.values():
        names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            if not net.get("hide_name"):
                for bit in net["bits"]:
                    names[bit].append(name)
        for cell in module.get("cells", {}).values():
            if cell["type"] not in ENABLED:
                continue
            # the enable's name nearest to the register, a decode if unnamed
            labels = names.get(cell["connections"]["EN"][0], [])
            inverted = int(cell["parameters"].get("EN_POLARITY", "1"), 2) == 0
            for name in names.get(cell["connections"]["Q"][0], []):
                label = max(labels, key=lambda label: len(os.path.commonprefix([label, name])),
                            default="(decoded)")
                enables[INDEX.sub("", name)] = f"not {label}" if inverted else label
    if not enables:
        fail(f"{path} holds no register with an enable")
    return enables


def gate_of(name, netlist):
    """Clock gate in front of a register's clock pin, through buffers"""
    masters, _, inputs, _, drivers = netlist
    net = next((net for pin, net in inputs[name] if pin in ("CLK", "clk", "rclk", "wclk")), None)
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        if masters[driver].startswith("ICG"):
            return driver
        if not CLOCK_PASS.match(masters[driver]):
            return None
        net = next((net for pin, net in inputs[driver] if pin == "A"), None)
    fail(f"clock of {name} is deeper than 64 cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the level's power run")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--clock-pins", required=True, help="table of power_clock_pins.tcl")
    parser.add_argument("--owners", required=True, help="owners.tsv of power_breakdown.py")
    parser.add_argument("--enables", required=True, help="JSON netlist of power_enables.tcl")
    parser.add_argument("--groups", type=int, default=15, help="register groups listed")
    args = parser.parse_args()

    unit_of = {row["instance"]: row["unit"] for row in read_table(args.owners, "instance")}
    enables = read_enables(args.enables)
    netlist = read_netlist(os.path.join(args.run, "layout", "final.v"), read_directions(args.lef))
    instances = {row["instance"]: row for row in read_table(
        os.path.join(args.run, "power", "instances.tsv"), "instance")}
    clock_rows = {row["instance"]: row for row in read_table(args.clock_pins, "instance")}

    # registers: clock-pin power, toggle share, enable and gate
    units = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0, 0.0, 0, 0.0])
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, None])
    rams = []
    matched = set()
    for name, row in clock_rows.items():
        if name not in unit_of:
            fail(f"{name} has no unit")
        clock_pin = float(row["clock_pin_w"])
        if MACRO.match(row["cell"]):
            rams.append((name, row["cell"], clock_pin))
            continue
        if unit_of[name] == "clock tree":
            continue
        cycles = float(row["clock_density"]) / 2
        toggles = float(row["output_density"]) / cycles if cycles else 0.0
        held = toggles < HELD_TOGGLES
        base = base_name(name)
        enable = enables.get(base)
        if enable:
            matched.add(base)
        gated = gate_of(name, netlist) is not None
        entry = units[unit_of[name]]
        for index, value in ((0, 1), (1, clock_pin)):
            entry[index] += value
        if held:
            entry[2] += 1
            entry[3] += clock_pin
        if enable:
            entry[4] += 1
            entry[5] += clock_pin
            entry[6] += clock_pin if held else 0.0
        if gated:
            entry[7] += 1
            entry[8] += clock_pin
        group = groups[re.sub(r"\d+", "#", base)]
        group[0] += 1
        group[1] += clock_pin
        group[2] += clock_pin if held else 0.0
        group[3] += toggles
        if gated or enable:
            group[4] = "gated clock" if gated else re.sub(r"\b(u_[a-z_]*[a-z])\d+\.", r"\1#.", enable)
    if not units:
        fail(f"{args.clock_pins} holds no register")

    heads = ["unit", "regs", "clock_pins_mw", "held", "held_mw", "enabled", "enabled_mw",
             "held_enabled_mw", "gated", "gated_mw"]
    rows = [[unit, values[0], mw(values[1]), values[2], mw(values[3]), values[4], mw(values[5]),
             mw(values[6]), values[7], mw(values[8])] for unit, values in sorted(units.items())]
    total = [sum(values[index] for values in units.values()) for index in range(9)]
    rows.append(["total", total[0], mw(total[1]), total[2], mw(total[3]), total[4], mw(total[5]),
                 mw(total[6]), total[7], mw(total[8])])
    table(f"register clock pins, held below {HELD_TOGGLES:.0%} toggles a cycle", heads, rows)

    ranked = sorted(groups.items(), key=lambda item: -item[1][2])[:args.groups]
    table("register groups by held clock-pin power",
          ["group", "bits", "clock_pins_mw", "held_mw", "mean_toggles", "enable"],
          [[name, bits, mw(pins), mw(held), f"{toggles / bits:.3f}", enable or "none"]
           for name, (bits, pins, held, toggles, enable) in ranked])

    # duty of each RAM's access enables in the workload
    duty = {}
    with open(need(os.path.join(args.run, "activity", "activity.tcl"))) as stream:
        for line in stream:
            match = re.match(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}', line)
            if match:
                duty[match.group(1).replace("\\", "")] = float(match.group(3))
    enable_pins = ("ce_in", "we_in", "wen_in")
    table("RAM clock pins and access duty",
          ["instance", "cell", "clock_pins_mw", "total_mw", *enable_pins],
          [[name, cell, mw(pins), mw(float(instances[name]["total_w"])),
            *[f"{duty[f'{name}.{pin}']:.4f}" if f"{name}.{pin}" in duty else "." for pin in enable_pins]]
           for name, cell, pins in rams])

    # multiplier power against the toggles of its operand registers
    taps = sorted({match.group(1) for name in unit_of
                   for match in [re.match(r"g_tap\[(\d+)\]\.u_complex_mult\.", name)] if match})
    if taps:
        multiplier = [0.0, 0.0, 0.0]
        for name, unit in unit_of.items():
            if unit == "tap multipliers":
                for index, key in enumerate(("internal_w", "switching_w", "leakage_w")):
                    multiplier[index] += float(instances[name][key])
        pins = sum(float(row["clock_pin_w"]) for name, row in clock_rows.items()
                   if unit_of[name] == "tap multipliers")
        print(f"\ntap multipliers: internal {mw(multiplier[0])}, switching {mw(multiplier[1])}, "
              f"leakage {mw(multiplier[2])} mW, of which register clock pins {mw(pins)} mW")
        operand_rows = []
        for tap in taps:
            for label, pattern in (("sample", rf"u_sample_line\.operand_q\[{tap}\]\[\d+\]"),
                                   ("gain", rf"g_tap\[{tap}\]\.u_blend\.gain_q\[\d+\]")):
                rates = [float(row["output_density"]) / (float(row["clock_density"]) / 2)
                         for name, row in clock_rows.items() if re.match(pattern, name)]
                if not rates:
                    fail(f"no operand register of tap {tap} ({label})")
                operand_rows.append([f"tap {tap} {label}", len(rates),
                                     f"{sum(rates) / len(rates):.3f}", f"{max(rates):.3f}",
                                     f"{max(0.0, 1 - max(rates)):.3f}"])
        table("operand registers of the multipliers (toggles a cycle)",
              ["operand", "bits", "mean", "largest", "held_at_most"], operand_rows)
        if "sin_tvalid" in duty:
            print(f"\nslot occupancy (sin_tvalid high): {duty['sin_tvalid']:.4f} of the cycles")
    print(f"\npower_registers: PASS, {total[0]} registers, {len(matched)} enabled groups matched")


if __name__ == "__main__":
    main()
