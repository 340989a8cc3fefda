#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : power of one level by unit, Vt and clock
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

# Flow cells come first, so that a buffer named after a register counts with
# its kind. An ECO puts its prefix in front of its hold buffers' names.
FLOW_UNITS = [
    ("fill and taps", r"(FILLER_|TAP_|PHY_EDGE_ROW_)"),
    ("clock tree", r"(clkbuf_|clk_scan_buffer|gain_ram_clock_|link_clock_leaf_|link_launch_delay_"
                   r"|link_scan_delay_|ram_clock_|dsp_root_tap|(eco\d+_)?hold_tree_"
                   r"|u_\w+_clock_mux\.|u_divider\.|u_write_clock_gate\.)"),
    ("scan logic", r"(scan_en_buffer|u_lane\d+_scan_en_buffer|scan_lockup_|(eco\d+_)?hold_shift_"
                   r"|(eco\d+_)?hold_scan_data_)"),
]

LANE_UNITS = FLOW_UNITS + [
    ("input stage", r"(reset_n_q|sysref_q|fch_valid_q|fch_entry_q|fch_data_q|kctl_\w+?_q"
                    r"|in_valid_q|in_tag_q|in_beam_q|in_sample_q)[\[$]"),
    ("envelope index", r"(u_envelope\.|address_q\[)"),
    ("gain RAMs and wrappers", r"(g_tap\[\d+\]\.u_gain_ram\.|write_address_q|write_gain_q)"),
    ("blend", r"(g_tap\[\d+\]\.u_blend\.|live_delay_q|weight_delay_q)"),
    ("sample delay line", r"u_sample_line\."),
    ("tap multipliers", r"g_tap\[\d+\]\.u_complex_mult\."),
    ("tap sum and rounding", r"(u_tap_sum\.|valid_delay_q|keep_delay_q)"),
    ("link transfer", r"u_link_output\."),
    ("kernel switch and phase", r"(u_kernel_switch\.|u_link_phase\.)"),
]

TOP_UNITS = FLOW_UNITS + [
    ("lanes", r"u_lane\d+$"),
    ("kernel store", r"u_store\."),
    ("fetch streamers", r"(u_streamer\d+\.|u_fetch_reg\d+\.)"),
    ("sequencers", r"u_seq\d+\."),
    ("update engine", r"(u_update\.|u_tlm_fifo\.)"),
    ("ring node", r"u_ring_node\."),
    ("register block", r"u_regs\."),
]

# Names that carry no unit: synthesis, port buffers, repair, hold buffers of
# the other causes and the gates of an ECO
ANONYMOUS = re.compile(r"^(_\d+_|(rebuffer|input|output|load_slew|max_length|wire|split)\d+"
                       r"|(eco\d+_)?hold_\w+?_\d+|eco\d+_\w+)$")

LEVELS = {"dpd_lane": LANE_UNITS, "dpd_top": TOP_UNITS, "dpd_top_eco1": TOP_UNITS,
          "dpd_lane_rev2": LANE_UNITS, "dpd_top_rev2": TOP_UNITS}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO = re.compile(r"^(fakeram|fakeregfile)")
SEQUENTIAL = re.compile(r"^(S?DF|DH|DL|ICG)")
VT_CLASS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}
KEYWORDS = ("module", "wire", "input", "output", "inout", "assign", "endmodule")


# power_registers.py reads its inputs with these functions and fails under
# its own name
PROGRAM = os.path.splitext(os.path.basename(sys.argv[0]))[0]


def fail(message):
    print(f"{PROGRAM}: FAIL: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# ============================================================================
# Inputs
# ============================================================================

def read_instances(path):
    """Rows of the per-instance power table, in watts"""
    rows = []
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: unknown header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} unparsed: {line.strip()[:100]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: parts do not add up to the total")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_directions(lef_files):
    """Direction of each pin of each master, buses by their base name"""
    directions = defaultdict(dict)
    for path in lef_files:
        master = pin = None
        with open(need(path)) as stream:
            for line in stream:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif master and words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
    return directions


def read_netlist(path, directions):
    """Masters, output nets, input nets and loads of a flat netlist"""
    with open(need(path)) as stream:
        text = stream.read()
    masters = {}
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    loads = defaultdict(list)
    drivers = {}
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in KEYWORDS or not words[2].lstrip().startswith("("):
            continue
        master, name = words[0], words[1].lstrip("\\")
        if master not in directions:
            fail(f"{path}: {name} is a {master}, which no LEF describes")
        masters[name] = master
        for pin, nets in re.findall(r"\.(\w+)\s*\((.*?)\)\s*[,)]", words[2], re.S):
            way = directions[master].get(pin)
            if way is None:
                fail(f"{path}: {master} has no pin {pin}")
            for net in nets.strip("{} \n").split(","):
                net = net.strip().lstrip("\\")
                if not net or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    continue
                if way == "OUTPUT":
                    outputs[name].append(net)
                    drivers[net] = name
                else:
                    inputs[name].append((pin, net))
                    loads[net].append(name)
    if not masters:
        fail(f"{path} holds no cell")
    return masters, outputs, inputs, loads, drivers


def read_report(run_dir):
    path = need(os.path.join(run_dir, "report.json"))
    try:
        with open(path) as stream:
            return json.load(stream)["checks"]["power"]["figures"]
    except (ValueError, KeyError):
        fail(f"{path} holds no power figures")


# ============================================================================
# Units
# ============================================================================

class Units:
    def __init__(self, rules, netlist):
        self.rules = [(unit, re.compile(rf"^{pattern}")) for unit, pattern in rules]
        self.masters, self.outputs, self.inputs, self.loads, self.drivers = netlist
        self.owner = {}

    def named(self, name):
        for unit, pattern in self.rules:
            if pattern.match(name):
                return unit
        return None

    # A cell without a unit in its name joins the unit of the named cells
    # that its outputs reach. Lanes and ports do not count as owners, so a
    # spine buffer joins its driver's unit instead.
    def reach(self, name, forward, seen):
        votes = Counter()
        if forward:
            neighbours = [load for net in self.outputs[name] for load in self.loads[net]]
        else:
            neighbours = [self.drivers[net] for _, net in self.inputs[name] if net in self.drivers]
        for other in neighbours:
            unit = self.named(other)
            if unit is None and other not in seen:
                seen.add(other)
                unit = self.reach(other, forward, seen)
            if unit not in (None, "lanes", "fill and taps"):
                votes[unit] += 1
        return max(sorted(votes), key=votes.get) if votes else None

    def touches_lane(self, name):
        """Whether the cell lies on a path between a lane pin and a port"""
        seen = {name}
        queue = [name]
        while queue:
            inst = queue.pop()
            neighbours = [load for net in self.outputs[inst] for load in self.loads[net]]
            neighbours += [self.drivers[net] for _, net in self.inputs[inst] if net in self.drivers]
            for other in neighbours:
                unit = self.named(other)
                if unit == "lanes":
                    return True
                if unit is None and other not in seen:
                    seen.add(other)
                    queue.append(other)
        return False

    def of(self, name):
        unit = self.named(name)
        if unit is not None:
            return unit
        if not ANONYMOUS.match(name):
            return "other"
        if name not in self.owner:
            if name not in self.masters:
                fail(f"{name} has no unit in its name and is not in the netlist")
            unit = self.reach(name, True, {name}) or self.reach(name, False, {name})
            if unit is None and self.touches_lane(name):
                unit = "lane port buffers"
            self.owner[name] = unit or "other"
        return self.owner[name]


# ============================================================================
# Tables
# ============================================================================

def table(title, heads, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in [heads] + rows) for index in range(len(heads))]
    for row in [heads] + rows:
        print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def mw(value):
    return f"{value * 1e3:.3f}"


def write_tsv(path, heads, rows):
    with open(path, "w") as stream:
        for row in [heads] + rows:
            stream.write("\t".join(str(cell) for cell in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--run", required=True, help="folder of the level's power run")
    parser.add_argument("--limits", required=True, help="limits file with the fixed RAM power")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--lane-run", help="folder of the lane's power run, for a top level")
    parser.add_argument("--instances", help="instance table in place of the run's own")
    parser.add_argument("--registers", help="clock-pin table of power_clock_pins.tcl")
    parser.add_argument("--other-max-pct", type=float, default=1.0)
    parser.add_argument("--out", help="folder for the tables as TSV")
    args = parser.parse_args()

    rows = read_instances(args.instances or os.path.join(args.run, "power", "instances.tsv"))
    figures = read_report(args.run)
    with open(need(args.limits), "rb") as stream:
        fixed_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    lane_w = 0.0
    if not args.level.startswith("dpd_lane"):
        if not args.lane_run:
            fail("a top level needs --lane-run")
        lane_w = read_report(args.lane_run)["power_mw"]["value"] / 1e3
    netlist = read_netlist(os.path.join(args.run, "layout", "final.v"), read_directions(args.lef))
    units = Units(LEVELS[args.level], netlist)

    # units, with the fixed power of each RAM and each lane's own figure
    order = [unit for unit, _ in LEVELS[args.level]] + ["lane port buffers", "other"]
    sums = {unit: [0, 0.0, 0.0, 0.0, 0.0] for unit in order}
    unit_of = {}
    for name, cell, internal, switching, leakage, total in rows:
        unit = units.of(name)
        unit_of[name] = unit
        added = fixed_mw.get(cell, 0.0) / 1e3 if MACRO.match(cell) else 0.0
        if cell == "dpd_lane":
            added = lane_w
        sums[unit][0] += 1
        for index, value in enumerate((internal, switching, leakage, added), start=1):
            sums[unit][index] += value
    level_w = sum(sum(values[1:]) for values in sums.values())
    reported_w = figures["power_mw"]["value"] / 1e3
    if abs(level_w - reported_w) > 1e-4 * reported_w:
        fail(f"units add up to {mw(level_w)} mW, the report gives {mw(reported_w)} mW")
    for index, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        part = sum(values[index] for values in sums.values())
        if abs(part * 1e3 - figures[key]["value"]) > 1e-4 * figures[key]["value"] + 1e-6:
            fail(f"{key} of the units is {mw(part)} mW, the report gives {figures[key]['value']:.3f}")

    unit_rows = [[unit, values[0], mw(values[1]), mw(values[2]), mw(values[3]), mw(values[4]),
                  mw(sum(values[1:])), f"{100 * sum(values[1:]) / level_w:.2f}"]
                 for unit, values in sums.items() if values[0]]
    unit_heads = ["unit", "cells", "internal", "switching", "leakage", "fixed", "total_mw", "share_pct"]
    table(f"{args.level}: {mw(level_w)} mW by unit", unit_heads, unit_rows)
    other_w = sum(sums["other"][1:])
    others = sorted(((total, name, cell) for name, cell, *_, total in rows if unit_of[name] == "other"),
                    reverse=True)
    for total, name, cell in others[:10]:
        print(f"  other: {name} {cell} {total * 1e6:.1f} uW")
    if other_w > args.other_max_pct / 100 * level_w:
        fail(f"other takes {100 * other_w / level_w:.2f}% of the level, above {args.other_max_pct}%")

    # leakage by threshold class, RAMs apart, lanes counted in their own run
    leakage = defaultdict(lambda: [0, 0.0])
    for name, cell, _, _, leak, _ in rows:
        if cell == "dpd_lane":
            continue
        if MACRO.match(cell):
            flavor = "RAM model"
        else:
            flavor = next((label for suffix, label in VT_CLASS.items() if cell.endswith(suffix)), None)
            if flavor is None:
                fail(f"{name}: {cell} has no threshold class")
        leakage[flavor][0] += 1
        leakage[flavor][1] += leak
    leak_w = sum(value for _, value in leakage.values())
    vt_rows = [[flavor, count, mw(value), f"{100 * value / leak_w:.1f}"]
               for flavor, (count, value) in sorted(leakage.items())]
    table("leakage by threshold class", ["class", "cells", "leakage_mw", "share_pct"], vt_rows)

    # clock: tree cells, clock gates wherever their unit, register and RAM
    # clock pins
    clock = defaultdict(float)
    for name, cell, _, _, _, total in rows:
        if cell.startswith("ICG"):
            clock["clock gates"] += total
        elif unit_of[name] == "clock tree":
            clock["tree cells and roots"] += total
    clock_rows = [[kind, mw(value)] for kind, value in clock.items()]
    if args.registers:
        pins = defaultdict(float)
        with open(need(args.registers)) as stream:
            heads = stream.readline().split()
            if heads[:3] != ["instance", "cell", "clock_pin_w"]:
                fail(f"{args.registers}: unknown header")
            for line in stream:
                fields = line.split()
                if len(fields) != len(heads) or fields[0] not in unit_of:
                    fail(f"{args.registers}: unparsed line: {line.strip()[:100]}")
                if unit_of[fields[0]] == "clock tree":
                    continue
                kind = "RAM clock pins" if MACRO.match(fields[1]) else "register clock pins"
                pins[kind] += float(fields[2])
        clock_rows += [[kind, mw(value)] for kind, value in sorted(pins.items(), reverse=True)]
    table("clock power", ["part", "power_mw"], clock_rows)
    hold = [total for name, cell, *_, total in rows if re.match(r"^(eco\d+_)?hold_", name)]
    print(f"\nhold buffers, counted in their units: {len(hold)} cells, {mw(sum(hold))} mW")

    # logic cells outside the clock tree by drive strength, as a sizing bound
    drives = defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, internal, _, _, total in rows:
        if MACRO.match(cell) or cell == "dpd_lane" or SEQUENTIAL.match(cell) \
                or unit_of[name] in ("clock tree", "fill and taps"):
            continue
        drive = re.search(r"x(\d+)(p\d+)?f?_ASAP7", cell)
        strength = int(drive.group(1)) if drive else 1
        kind = "x1 and below" if strength <= 1 else ("x2" if strength == 2 else "x3 and up")
        for index, value in enumerate((1, internal, total)):
            drives[kind][index] += value
    table("logic cells by drive", ["drive", "cells", "internal_mw", "total_mw"],
          [[kind, count, mw(internal), mw(total)]
           for kind, (count, internal, total) in sorted(drives.items())])

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        write_tsv(os.path.join(args.out, "units.tsv"), unit_heads, unit_rows)
        write_tsv(os.path.join(args.out, "leakage.tsv"),
                  ["class", "cells", "leakage_mw", "share_pct"], vt_rows)
        write_tsv(os.path.join(args.out, "clock.tsv"), ["part", "power_mw"], clock_rows)
        write_tsv(os.path.join(args.out, "owners.tsv"), ["instance", "unit"],
                  [[name, unit] for name, unit in unit_of.items()])
    print(f"\npower_breakdown: PASS {args.level} {mw(level_w)} mW, other {100 * other_w / level_w:.2f}%")


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    main()
