#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py : hold-buffer area by cause against the cell area
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

# Causes as the layout names its hold buffers, and the group of each. In a
# scan mode a scan flop's D pin is scan_data and its SI pin is shift, and
# both are paths that only shift times. A port path is the lane boundary
# seen from either side, or the top's own ports.
CAUSES = ("crossing", "port", "macro", "shift", "scan_data", "tree")
GROUPS = ("crossing", "macro pins", "scan shift", "within a domain")
GROUP_OF = {"crossing": "crossing", "port": "crossing", "macro": "macro pins",
            "shift": "scan shift", "scan_data": "scan shift"}

HOLD_NAME = re.compile(r"^hold_(?P<cause>[a-z_]+?)_\d+$")
HOLD_LIKE = re.compile(r"^(eco_)?hold")

# A functional ECO puts its prefix in front of its repair buffers' names
# (eco1_hold_port_0), so that they count by cause like the release's. Its
# logic may also name a gate hold (a count that holds at all ones), so a
# name with the prefix marks a hold buffer only on a buffer cell.
ECO_PREFIX = re.compile(r"^eco\d+_")
BUFFER = re.compile(r"^(BUF|HB)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = ("_R", "_L", "_SL", "_SRAM")
COMPONENT = re.compile(r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)(\s+\+.*)?\s*;$")
NET = re.compile(r"^-\s+(?P<name>\S+)(?P<pins>(\s+\(\s*\S+\s+\S+\s*\))*)(\s+\+.*)?\s*;$")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"hold_buffers: FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Views and layout
# ============================================================================

def read_lefs(lef_files):
    """Area and pin directions of every master"""
    sizes = {}
    directions = {}
    for path in lef_files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif master and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    sizes[master] = float(words[1]) * float(words[3])
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
                elif master and words[0] == "END" and words[1] == master:
                    master = None
                    pin = None
    return sizes, directions


def section(text, name, def_file):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"{def_file} has no {name} section")
    statements = []
    for statement in re.split(r";\s*\n", found.group(2)):
        statement = " ".join(statement.split())
        if statement:
            statements.append(statement + " ;")
    if len(statements) != int(found.group(1)):
        fail(f"{len(statements)} {name.lower()} read, the section declares {found.group(1)}")
    return statements


def components(statements):
    found = []
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            fail(f"unparsed component: {statement[:100]}")
        found.append((match.group("name"), match.group("master")))
    return found


def nets(statements):
    """Pins of each net, as (instance, pin), PIN for a port"""
    found = {}
    for statement in statements:
        match = NET.match(statement)
        if not match:
            fail(f"unparsed net: {statement[:100]}")
        found[match.group("name")] = NET_PIN.findall(match.group("pins"))
    return found


# ============================================================================
# Cones of a buffer
# ============================================================================

class Netlist:
    def __init__(self, masters, directions, partitions, net_pins):
        self.masters = masters
        self.directions = directions
        self.partitions = partitions
        self.net_pins = net_pins
        self.net_of = {}
        for net, pins in net_pins.items():
            for pin in pins:
                self.net_of[pin] = net

    def kind(self, master):
        if master in self.partitions:
            return "partition"
        if not master.endswith(STANDARD):
            return "macro"
        if "CLK" in self.directions[master]:
            return "register"
        return None

    def ends(self, buffer, forward):
        """Kinds of the cells that bound the buffer's fan-out or fan-in cone"""
        own_way, far_way = ("OUTPUT", "INPUT") if forward else ("INPUT", "OUTPUT")
        found = set()
        seen = {buffer}
        queue = [buffer]
        while queue:
            inst = queue.pop()
            pins = self.directions[self.masters[inst]]
            for pin in [pin for pin, way in pins.items() if way == own_way]:
                net = self.net_of.get((inst, pin))
                if net is None:
                    continue
                for other, other_pin in self.net_pins[net]:
                    if other == "PIN":
                        found.add("port")
                        continue
                    if other == inst or self.directions[self.masters[other]].get(other_pin) != far_way:
                        continue
                    kind = self.kind(self.masters[other])
                    if kind:
                        found.add(kind)
                    elif other not in seen:
                        seen.add(other)
                        queue.append(other)
        if not found:
            side = "load" if forward else "driver"
            fail(f"{buffer} has no {side}, so its path cannot be classed")
        return found

    def port_behind(self, buffer):
        """The input port whose wire the buffer delays, found back through
        buffers and inverters alone, or None behind any other cell"""
        inst = buffer
        for _ in range(len(self.masters)):
            pins = self.directions[self.masters[inst]]
            inputs = [pin for pin, way in pins.items() if way == "INPUT"]
            if len(inputs) != 1:
                return None
            net = self.net_of.get((inst, inputs[0]))
            if net is None:
                fail(f"{inst} has no driver, so its path cannot be classed")
            driver = None
            for other, other_pin in self.net_pins[net]:
                if other == "PIN":
                    return other_pin
                if other != inst and self.directions[self.masters[other]].get(other_pin) == "OUTPUT":
                    driver = other
            if driver is None or not REPEATER.match(self.masters[driver]):
                return None
            inst = driver
        return None


# The layout classes a hold end at a lane pin as a macro pin, and a path
# from a lane's output pin as tree, since a lane is a block at the top.
# Both are the lane boundary.
def group_of(name, cause, netlist):
    if netlist and cause == "macro":
        ends = netlist.ends(name, True)
        if "partition" in ends and "macro" not in ends:
            return "crossing"
    if cause == "tree":
        if netlist and "partition" in netlist.ends(name, False):
            return "crossing"
        return "within a domain"
    return GROUP_OF[cause]


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-pct", type=float, required=True, help="hold-buffer area in percent of cell area")
    parser.add_argument("--partitions", nargs="*", default=[], help="masters of hardened partitions")
    parser.add_argument("--report", help="text report for the hand-off")
    parser.add_argument("--ports", action="store_true", help="list the port buffers by the input port behind each")
    args = parser.parse_args()
    if args.report and os.path.exists(args.report):
        os.remove(args.report)

    sizes, directions = read_lefs(args.lef)
    if not os.path.isfile(args.def_file):
        fail(f"{args.def_file} is missing")
    with open(args.def_file) as stream:
        text = stream.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        fail(f"{args.def_file} names no design")

    cell_area = 0.0
    cell_count = 0
    masters = {}
    buffers = []
    added = []
    for name, master in components(section(text, "COMPONENTS", args.def_file)):
        if master not in sizes:
            fail(f"{name} is a {master}, which no LEF gives")
        masters[name] = master
        if PHYSICAL.match(master) or not master.endswith(STANDARD):
            continue
        cell_area += sizes[master]
        cell_count += 1
        prefix = ECO_PREFIX.match(name)
        own_name = name[prefix.end():] if prefix and BUFFER.match(master) else name
        named = HOLD_NAME.match(own_name)
        if named:
            if named.group("cause") not in CAUSES:
                fail(f"{name} names an unknown cause")
            buffers.append((name, named.group("cause"), sizes[master]))
            if own_name != name:
                added.append((prefix.group(0), sizes[master]))
        elif HOLD_LIKE.match(own_name):
            fail(f"{name} is a hold buffer of no named cause")
    if cell_area == 0.0:
        fail("no standard cells found")

    netlist = None
    if args.partitions or args.ports:
        netlist = Netlist(masters, directions, set(args.partitions), nets(section(text, "NETS", args.def_file)))

    by_cause = {cause: [0, 0.0] for cause in CAUSES}
    by_group = {group: [0, 0.0] for group in GROUPS}
    for name, cause, area in buffers:
        for table, key in ((by_cause, cause), (by_group, group_of(name, cause, netlist))):
            table[key][0] += 1
            table[key][1] += area

    lines = [f"Hold-fix buffers of {design.group(1)}",
             f"layout   {args.def_file}",
             f"cells    {cell_count} standard cells of {cell_area:.2f} um2, without taps, fillers and decaps"]
    if added:
        prefixes = ", ".join(sorted({f"{prefix}*" for prefix, _ in added}))
        lines.append(f"added    {len(added)} hold buffers of {sum(area for _, area in added):.2f} um2 named {prefixes}")
    lines += ["",
              f"{'cause':<16}{'buffers':>8}{'area um2':>11}{'of cells':>10}"]
    for cause, (count, area) in by_cause.items():
        lines.append(f"{cause:<16}{count:>8}{area:>11.2f}{100 * area / cell_area:>9.2f}%")
    lines += ["", f"{'group':<16}{'buffers':>8}{'area um2':>11}{'of cells':>10}"]
    for group, (count, area) in by_group.items():
        lines.append(f"{group:<16}{count:>8}{area:>11.2f}{100 * area / cell_area:>9.2f}%")
    total = sum(area for _, area in by_group.values())
    share = 100 * total / cell_area
    lines.append(f"{'total':<16}{len(buffers):>8}{total:>11.2f}{share:>9.2f}%")
    lines.append("")

    # The port buffers by the input port whose wire each delays, back
    # through buffers and inverters; the rest stand behind logic or on an
    # output's path.
    by_port = {}
    for name, cause, area in buffers:
        if not args.ports or cause != "port":
            continue
        port = netlist.port_behind(name)
        bus = re.sub(r"\[\d+\]$", "", port) if port else None
        entry = by_port.setdefault(bus, [set(), 0])
        if port:
            entry[0].add(port)
        entry[1] += 1
    if by_port:
        lines.append(f"{'port buffers on':<20}{'bits':>6}{'buffers':>9}")
        for bus in sorted(by_port, key=lambda key: (key is None, key or "")):
            bits, count = by_port[bus]
            label = bus if bus else "behind logic"
            lines.append(f"{label:<20}{len(bits) if bus else '':>6}{count:>9}")
        lines.append("")
    if share >= args.max_pct:
        lines.append(f"hold_buffers: FAIL: hold buffers take {share:.2f}% of the cell area, "
                     f"at least {args.max_pct:g}%")
    else:
        lines.append(f"hold_buffers: PASS: {share:.2f}% under {args.max_pct:g}%")

    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    if share >= args.max_pct:
        sys.exit(1)


if __name__ == "__main__":
    main()
