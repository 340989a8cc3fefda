# ----------------------------------------------------------------------------
# check_floorplan.py : placed level against the floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import sys

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef",
            "fakeram_256x128.lef", "fakeram7_256x32.lef"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# ============================================================================
# Targets
# ============================================================================

TARGETS = {
    "dpd_lane": {
        "utilization_pct": 64.0,
        "utilization_rise_pct": 8.0,
        "signal_top_layer": "M6",
        "supply_top_layer": "M6",
        "supply_pin_layer": "M6",
        "chains": 8,
        "west_ports": ["sin_*", "scan_in*", "scan_out*", "scan_en", "scan_mode", "clk_scan"],
        "macros": {"fakeregfile_64x64": 4},
        "macro_orient": {"fakeregfile_64x64": {"FN"}},
    },
    "dpd_top": {
        "utilization_pct": 56.0,
        "utilization_rise_pct": 8.0,
        "signal_top_layer": "M7",
        "supply_top_layer": "M9",
        "chains": 16,
        "macros": {"fakeram_256x128": 16, "fakeram7_256x32": 8, "dpd_lane": 8},
        "channel_max_um": 10.0,
        "south_spine_min_um": 17.0,
        "port_sides": {
            "samples_west": ("sample inputs of lanes 0 to 3 (sin0_* to sin3_*)",
                             ["sin0_*", "sin1_*", "sin2_*", "sin3_*"], "west"),
            "samples_south": ("sample inputs of lanes 4 to 7 (sin4_* to sin7_*)",
                              ["sin4_*", "sin5_*", "sin6_*", "sin7_*"], "south"),
            "sample_outputs": ("sample outputs (sout0_* to sout7_*)",
                               [f"sout{lane}_*" for lane in range(8)], "inner"),
            "north": ("SYSREF, telemetry and ring (sysref, tlm_*, ring_*, their clocks and resets)",
                      ["sysref", "tlm_*", "clk_tlm", "rst_tlm_n", "ring_*", "clk_ring", "rst_ring_n"], "north"),
        },
    },
}

# Releases 1.0, 1.1 and 2.0 place lanes 4 to 7's sample inputs on the east
# edge beside their lanes.
RELEASED_SIDES = {"samples_south": "east"}

EDGE_NAMES = {
    "west": "the west edge of the north-west arm",
    "south": "the south edge of the south-east arm",
    "east": "the east edge of the south-east arm",
    "north": "the north edge of the north-west arm",
    "inner": "the inner edges at the link quadrant",
    "inner east": "the inner edge facing east",
    "inner north": "the inner edge facing north",
    "corner west": "the west edge of the corner quadrant",
    "corner south": "the south edge of the corner quadrant",
}
PIN_EDGE_TOLERANCE_UM = 0.5

ROW_PIECE_MIN_UM = 14.0


class CheckError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

def read_lef_sizes(paths, sizes, pins):
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"LEF {path} is missing")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None


def read_settings(path):
    if not os.path.exists(path):
        raise CheckError(f"settings {path} are missing")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def def_sections(text):
    sections = {}
    for name in ["COMPONENTS", "PINS", "NETS", "SPECIALNETS"]:
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise CheckError(f"DEF section {name} is missing")
        sections[name] = (int(match.group(1)), match.group(2))
    return sections


def split_statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"DEF {path} is missing")
    with open(path) as handle:
        text = handle.read()
    design = {}
    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not match:
        raise CheckError("DEF has no DESIGN line")
    design["name"] = match.group(1)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise CheckError("DEF has no UNITS line")
    scale = float(match.group(1))
    match = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not match:
        raise CheckError("DEF has no DIEAREA")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design["die"] = points

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, count_x * step_x / scale))
    if not rows:
        raise CheckError("DEF has no rows")
    design["rows"] = rows

    sections = def_sections(text)
    components = {}
    for statement in split_statements(sections["COMPONENTS"][1]):
        words = statement.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not placed:
            raise CheckError(f"component {name} is not placed")
        components[name] = {"master": master, "x": int(placed.group(2)) / scale,
                            "y": int(placed.group(3)) / scale, "orient": placed.group(4)}
    if len(components) != sections["COMPONENTS"][0]:
        raise CheckError(f"read {len(components)} of {sections['COMPONENTS'][0]} components")
    design["components"] = components

    pins = {}
    for statement in split_statements(sections["PINS"][1]):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if not layer or not placed:
            raise CheckError(f"pin {name} has no placed shape")
        x = int(placed.group(2)) / scale
        y = int(placed.group(3)) / scale
        pins.setdefault(name, []).append({"layer": layer.group(1), "x": x, "y": y,
                                          "use": use.group(1) if use else "SIGNAL"})
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in split_statements(sections["NETS"][1]):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    if len(nets) != sections["NETS"][0]:
        raise CheckError(f"read {len(nets)} of {sections['NETS'][0]} nets")
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", sections["SPECIALNETS"][1]))
    return design


# ============================================================================
# Geometry
# ============================================================================

def polygon_area(points):
    twice = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        twice += x1 * y2 - x2 * y1
    return abs(twice) / 2.0


def inset_area(points, margin_x, margin_y):
    """Area of a rectilinear polygon with its edges moved in by the margins."""
    area = polygon_area(points)
    vertical = horizontal = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        vertical += abs(y2 - y1)
        horizontal += abs(x2 - x1)
    corners = len(points)
    concave = (corners - 4) // 2
    convex = corners - concave
    return area - vertical * margin_x - horizontal * margin_y + (convex - concave) * margin_x * margin_y


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second, tolerance=1e-4):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def l_outline(points):
    """Bounding box and notch corner of an L whose notch is the north-east
    quadrant."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    west, south, east, north = min(xs), min(ys), max(xs), max(ys)
    inner = [(x, y) for x, y in points if west < x < east and south < y < north]
    if len(points) != 6 or len(inner) != 1:
        raise CheckError(f"DIEAREA is not an L ({len(points)} corners)")
    notch_x, notch_y = inner[0]
    expected = {(west, south), (east, south), (east, notch_y), (notch_x, notch_y), (notch_x, north), (west, north)}
    if set(points) != expected:
        raise CheckError("DIEAREA is an L whose notch is not the north-east quadrant")
    return west, south, east, north, notch_x, notch_y


def edge_of(x, y, outline):
    """The edge of the L on which a pin lies, or None."""
    west, south, east, north, notch_x, notch_y = outline
    near = PIN_EDGE_TOLERANCE_UM

    def between(value, low, high):
        return low - near <= value <= high + near

    if abs(x - west) <= near and between(y, notch_y, north):
        return "west"
    if abs(y - south) <= near and between(x, notch_x, east):
        return "south"
    if abs(x - east) <= near and between(y, south, notch_y):
        return "east"
    if abs(y - north) <= near and between(x, west, notch_x):
        return "north"
    if abs(x - notch_x) <= near and between(y, notch_y, north):
        return "inner east"
    if abs(y - notch_y) <= near and between(x, notch_x, east):
        return "inner north"
    if abs(x - west) <= near and between(y, south, notch_y):
        return "corner west"
    if abs(y - south) <= near and between(x, west, notch_x):
        return "corner south"
    return None


def layer_index(name):
    if name not in LAYER_ORDER:
        raise CheckError(f"layer {name} is not a routing layer")
    return LAYER_ORDER.index(name)


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self, quiet=False):
        self.failures = []
        self.passes = 0
        self.quiet = quiet

    def check(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures.append(text)
        if not self.quiet:
            print(f"{'pass' if condition else 'FAIL'}  {text}")


def check_utilization(level, design, sizes, settings, targets, report):
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    core = inset_area(design["die"], margin_x, margin_y)
    used = 0.0
    own_core = core
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        if master == "dpd_lane":
            own_core -= width * height
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += width * height
    utilization = 100.0 * used / own_core
    target = targets["utilization_pct"]
    report.check(abs(float(settings["utilization"]) * 100 - target) < 0.01,
                 f"utilization setting {float(settings['utilization']) * 100:.0f}% is the target {target:.0f}%")
    report.check(target - 1.0 <= utilization <= target + targets["utilization_rise_pct"],
                 f"utilization {utilization:.1f}% within {target - 1:.0f} to "
                 f"{target + targets['utilization_rise_pct']:.0f}%")


def check_layers(design, settings, targets, report):
    signal_top = settings["signal_layers"].split("-")[-1]
    report.check(layer_index(signal_top) <= layer_index(targets["signal_top_layer"]),
                 f"signal layers {settings['signal_layers']} end at or below {targets['signal_top_layer']}")
    routed_top = max((layer_index(layer) for layer in design["routed_layers"]), default=0)
    report.check(routed_top <= layer_index(targets["signal_top_layer"]),
                 f"signal wires end at or below {targets['signal_top_layer']}")
    supply_top = max((layer_index(layer) for layer in design["supply_layers"]), default=-1)
    report.check(0 <= supply_top <= layer_index(targets["supply_top_layer"]),
                 f"power grid present and at or below {targets['supply_top_layer']}")
    signal_pins = [shape for shapes in design["pins"].values() for shape in shapes if shape["use"] == "SIGNAL"]
    report.check(all(layer_index(shape["layer"]) <= layer_index(targets["signal_top_layer"]) for shape in signal_pins),
                 f"signal pins at or below {targets['signal_top_layer']}")
    if "supply_pin_layer" in targets:
        supply_pins = [shape for shapes in design["pins"].values() for shape in shapes
                       if shape["use"] in ("POWER", "GROUND")]
        report.check(supply_pins and all(shape["layer"] == targets["supply_pin_layer"] for shape in supply_pins),
                     f"supply pins on {targets['supply_pin_layer']}")


def check_macros(design, sizes, settings, targets, report):
    macros = {}
    for name, component in design["components"].items():
        if component["master"] in targets["macros"]:
            macros.setdefault(component["master"], []).append((name, component))
    for master, count in targets["macros"].items():
        report.check(len(macros.get(master, [])) == count, f"{count} instances of {master}")
    for master, allowed in targets.get("macro_orient", {}).items():
        bad = [name for name, component in macros.get(master, []) if component["orient"] not in allowed]
        report.check(not bad, f"{master} oriented {'/'.join(sorted(allowed))}" + (f" (not {bad[:3]})" if bad else ""))

    # keep-outs: no standard cell inside a macro's halo
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    boxes = []
    for master, members in macros.items():
        for name, component in members:
            x1, y1, x2, y2 = footprint(component, sizes)
            boxes.append((name, (x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y), (x1, y1, x2, y2)))
    intruders = []
    for name, component in design["components"].items():
        if component["master"] in targets["macros"]:
            continue
        cell = footprint(component, sizes)
        for macro_name, halo, _ in boxes:
            if overlaps(cell, halo):
                intruders.append((name, macro_name))
                break
    report.check(not intruders, f"no cell inside a macro halo of {halo_x} x {halo_y} um"
                 + (f" ({len(intruders)}, such as {intruders[0]})" if intruders else ""))
    overlapping = [(a[0], b[0]) for index, a in enumerate(boxes) for b in boxes[index + 1:] if overlaps(a[2], b[2])]
    report.check(not overlapping, "macros do not overlap" + (f" ({overlapping[0]})" if overlapping else ""))

    # row pieces beside macros that are too short for a tap
    short = [row for row in design["rows"] if row[2] < ROW_PIECE_MIN_UM
             and any(overlaps((row[0] - halo_x - 0.01, row[1], row[0] + row[2] + halo_x + 0.01, row[1] + 0.27), box[1])
                     for box in boxes)]
    report.check(not short, f"no row piece under {ROW_PIECE_MIN_UM} um beside a macro"
                 + (f" ({len(short)}, such as x {short[0][0]} y {short[0][1]})" if short else ""))
    return macros


def check_lane_pins(design, targets, report):
    xs = [x for x, _ in design["die"]]
    west, east = min(xs), max(xs)
    wrong = []
    for name, shapes in design["pins"].items():
        if shapes[0]["use"] != "SIGNAL":
            continue
        plain = re.sub(r"\[\d+\]$", "", name)
        wanted = west if any(fnmatch.fnmatch(plain, pattern) or fnmatch.fnmatch(name, pattern)
                             for pattern in targets["west_ports"]) else east
        if any(abs(shape["x"] - wanted) > 0.5 for shape in shapes):
            wrong.append(name)
    report.check(not wrong, "sample-in and scan pins on the west edge, all others on the east edge"
                 + (f" ({len(wrong)} wrong, such as {wrong[0]})" if wrong else ""))


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_top_pins(design, targets, east_samples, report, quiet=False):
    outline = l_outline(design["die"])
    signals = {name: shapes for name, shapes in design["pins"].items() if shapes[0]["use"] == "SIGNAL"}
    sided = set()
    for key, (label, patterns, side) in targets["port_sides"].items():
        departure = east_samples and key in RELEASED_SIDES
        if departure:
            side = RELEASED_SIDES[key]
        ports = sorted(name for name in signals
                       if any(fnmatch.fnmatch(bus_name(name), pattern) for pattern in patterns))
        sided.update(ports)
        missing = [pattern for pattern in patterns
                   if not any(fnmatch.fnmatch(bus_name(name), pattern) for name in ports)]
        wrong = []
        for name in ports:
            for shape in signals[name]:
                edge = edge_of(shape["x"], shape["y"], outline)
                if edge is None or not edge.startswith(side):
                    wrong.append((name, edge or "inside the die"))
                    break
        text = f"{label}, {len(ports)} ports, on {EDGE_NAMES[side]}"
        if departure:
            text += (" (released layout with lanes 4 to 7's sample inputs on the east edge,"
                     " a departure from the requirements, which place them on the south edge)")
        if missing:
            text += f" (no port matches {missing[0]})"
        if wrong:
            text += f" ({len(wrong)} elsewhere, such as {wrong[0][0]} on {EDGE_NAMES.get(wrong[0][1], wrong[0][1])})"
        report.check(not missing and not wrong, text)

    # Ports that the requirements give no side are reported, not judged.
    free = {}
    for name, shapes in signals.items():
        if name not in sided:
            edge = edge_of(shapes[0]["x"], shapes[0]["y"], outline) or "inside the die"
            free.setdefault((bus_name(name), edge), []).append(name)
    if not quiet:
        for (bus, edge), names in sorted(free.items()):
            count = f", {len(names)} bits" if len(names) > 1 or names[0] != bus else ""
            print(f"note  {bus}{count} on {EDGE_NAMES.get(edge, edge)}, no side required")


def check_top_lanes(design, sizes, targets, report):
    lanes = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_lane(\d)", name)
        if match and component["master"] == "dpd_lane":
            lanes[int(match.group(1))] = footprint(component, sizes) + (component["orient"],)
    report.check(sorted(lanes) == list(range(8)), "lanes u_lane0 to u_lane7 present")
    if sorted(lanes) != list(range(8)):
        return
    report.check(all(lanes[lane][4] == "N" for lane in range(4)), "lanes 0 to 3 in orientation N")
    report.check(all(lanes[lane][4] == "FN" for lane in range(4, 8)), "lanes 4 to 7 in orientation FN")
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    middle_x = (min(xs) + max(xs)) / 2
    middle_y = (min(ys) + max(ys)) / 2
    report.check(all(lanes[lane][2] <= middle_x + 0.01 and lanes[lane][1] >= middle_y - 0.01 for lane in range(4)),
                 "lanes 0 to 3 in the northwest quadrant")
    report.check(all(lanes[lane][0] >= middle_x - 0.01 and lanes[lane][3] <= middle_y + 0.01 for lane in range(4, 8)),
                 "lanes 4 to 7 in the southeast quadrant")
    report.check(all(lanes[lane][1] > lanes[lane + 1][1] for lane in range(3)), "lane 0 north, lanes 0 to 3 stacked south")
    report.check(all(lanes[lane][1] > lanes[lane - 1][1] for lane in range(5, 8)), "lane 7 north, lanes 4 to 7 stacked")
    channels = []
    for group in (range(3), range(4, 7)):
        for lane in group:
            upper, lower = (lanes[lane], lanes[lane + 1]) if lane < 4 else (lanes[lane + 1], lanes[lane])
            channels.append(upper[1] - lower[3])
    report.check(all(0 <= channel <= targets["channel_max_um"] for channel in channels),
                 f"channels between lanes 0 to {targets['channel_max_um']} um (widest {max(channels):.2f})")
    # the link quadrant stays empty and the die is an L
    report.check(len(design["die"]) == 6, "die outline is an L")
    intruders = [name for name, component in design["components"].items()
                 if overlaps(footprint(component, sizes), (middle_x + 0.01, middle_y + 0.01, max(xs), max(ys)))]
    report.check(not intruders, "northeast quadrant left to the link")
    # south spine between the corner quadrant's macros and lanes 4 to 7
    banks = [footprint(component, sizes) for component in design["components"].values()
             if component["master"] == "fakeram_256x128"]
    if banks:
        spine = min(lanes[lane][0] for lane in range(4, 8)) - max(box[2] for box in banks)
        report.check(spine >= targets["south_spine_min_um"],
                     f"south-east spine {spine:.1f} um, at least {targets['south_spine_min_um']} um")
    report.check(banks and all(box[2] <= middle_x + 0.01 and box[3] <= middle_y + 0.01 for box in banks),
                 "kernel banks in the corner quadrant")


def check_bank_pairs(design, sizes, report):
    banks = sorted((footprint(component, sizes) + (component["orient"],)
                    for component in design["components"].values() if component["master"] == "fakeram_256x128"),
                   key=lambda box: (round(box[1]), box[0]))
    rows = {}
    for box in banks:
        rows.setdefault(round(box[1]), []).append(box)
    report.check(len(rows) == 2 and all(len(row) == 8 for row in rows.values()),
                 "kernel banks in two rows of eight")
    facing = True
    for row in rows.values():
        for index in range(0, len(row) - 1, 2):
            left, right = row[index], row[index + 1]
            # pins on the right edge of the left bank, on the left edge of the right one
            if left[4] != "FN" or right[4] != "N":
                facing = False
    report.check(facing, "kernel banks in mirrored pairs, pin edges facing the channel between them")


PASS_MASTERS = ("BUF", "INV", "CKINV", "HB", "DLL")


def trace_chains(design, pins_of, targets, report):
    nets_of_pin = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            nets_of_pin[(component, pin)] = net
    components = design["components"]

    def output_of(component):
        master = components[component]["master"]
        for pin in ("QN", "Q", "Y"):
            if pins_of.get(master, {}).get(pin) == "OUTPUT":
                return nets_of_pin.get((component, pin))
        return None

    def next_stops(net, chain):
        """Scan inputs and the scan output reached from a net through buffers,
        inverters and lockup latches."""
        stops = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in design["nets"].get(current, []):
                if component == "PIN":
                    if pin == f"scan_out[{chain}]":
                        stops.append(("PIN", pin))
                    continue
                master = components[component]["master"]
                if pin == "SI":
                    stops.append((component, pin))
                elif pin in ("A", "D") and master.startswith(PASS_MASTERS):
                    if master.startswith("DLL") and not component.startswith("scan_lockup"):
                        continue
                    following = output_of(component)
                    if following:
                        queue.append(following)
        return stops

    lengths = []
    in_chain = set()
    broken = []
    for chain in range(targets["chains"]):
        net = nets_of_pin.get(("PIN", f"scan_in[{chain}]"))
        flops = 0
        ended = False
        while net is not None and flops <= len(components):
            stops = next_stops(net, chain)
            if len(stops) != 1:
                broken.append(f"chain {chain} at net {net} ({len(stops)} next stops)")
                break
            component, pin = stops[0]
            if component == "PIN":
                ended = True
                break
            flops += 1
            in_chain.add(component)
            net = output_of(component)
        if not ended and not broken:
            broken.append(f"chain {chain} has no end")
        lengths.append(flops)
    report.check(not broken, f"{targets['chains']} chains from scan_in to scan_out"
                 + (f" (broken: {broken[0]})" if broken else ""))
    report.check(lengths and max(lengths) - min(lengths) <= 1 and min(lengths) > 0,
                 f"chain lengths balanced ({min(lengths)} to {max(lengths)})")
    scan_flops = {name for name, component in components.items() if component["master"].startswith(("SDFH", "SDFL"))}
    report.check(scan_flops and scan_flops == in_chain,
                 f"every scan flop on a chain ({len(in_chain)} of {len(scan_flops)})")


def run_checks(level, def_file, setup_file, lefs, quiet=False, east_samples=False):
    targets = TARGETS[level]
    report = Report(quiet)
    try:
        settings = read_settings(setup_file)
        sizes, pins_of = {}, {}
        read_lef_sizes(lefs, sizes, pins_of)
        design = read_def(def_file)
        if design["name"] != level:
            raise CheckError(f"DEF holds {design['name']}, not {level}")
        for key in ("utilization", "signal_layers", "core_margin_x", "core_margin_y",
                    "macro_halo_x", "macro_halo_y", "scan_chain_count"):
            if key not in settings:
                raise CheckError(f"setting {key} is missing")
        report.check(int(settings["scan_chain_count"]) == targets["chains"],
                     f"scan chain setting {settings['scan_chain_count']} is {targets['chains']}")
        check_utilization(level, design, sizes, settings, targets, report)
        check_layers(design, settings, targets, report)
        check_macros(design, sizes, settings, targets, report)
        if level == "dpd_lane":
            check_lane_pins(design, targets, report)
        else:
            check_top_lanes(design, sizes, targets, report)
            check_bank_pairs(design, sizes, report)
            check_top_pins(design, targets, east_samples, report, quiet)
        trace_chains(design, pins_of, targets, report)
    except (CheckError, KeyError, ValueError, IndexError) as error:
        report.check(False, f"cannot check {level}: {error}")
    return report


# ============================================================================
# Bad inputs
# ============================================================================

def move_pin_across(text):
    """Moves the first sample-in pin of a lane to its east edge."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    east = int(die.group(3))
    pattern = re.compile(r"(- sin_tdata\[0\] .*?\+ PLACED \( )(-?\d+)( -?\d+ \) )(\w+)", re.S)
    return pattern.sub(lambda match: f"{match.group(1)}{east - 42}{match.group(3)}{match.group(4)}", text, count=1)


def turn_lane(text):
    """Gives lane 4 the orientation of the northern lanes."""
    return re.sub(r"(- u_lane4 dpd_lane .*?\) )FN ;", r"\1N ;", text, count=1, flags=re.S)


def drop_nets(text):
    """Removes the NETS section."""
    return re.sub(r"^NETS \d+ ;.*?^END NETS\n", "", text, flags=re.S | re.M)


def move_port(port, side):
    """A change that moves one port of the top to the middle of an edge."""
    def change(text):
        die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
        if not die:
            raise CheckError("DEF has no DIEAREA")
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        west, south, east, north, notch_x, notch_y = l_outline(points)
        x, y = {"west": (west + 42, (notch_y + north) // 2),
                "south": ((notch_x + east) // 2, south + 42),
                "east": (east - 42, (south + notch_y) // 2),
                "north": ((west + notch_x) // 2, north - 42)}[side]
        pattern = re.compile(rf"(- {re.escape(port)} .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) \w+)", re.S)
        return pattern.sub(lambda match: f"{match.group(1)}{x} {y}{match.group(2)}", text, count=1)
    return change


# name, change, words of the failure that it must cause
BAD_INPUTS = {
    "dpd_lane": [("one pin moved to the other edge", move_pin_across, "west edge"),
                 ("no NETS section", drop_nets, "NETS is missing")],
    "dpd_top": [("lane 4 turned to N", turn_lane, "4 to 7 in orientation FN"),
                ("no NETS section", drop_nets, "NETS is missing"),
                ("sout2_valid moved to the north edge", move_port("sout2_valid", "north"),
                 "on the inner edges at the link quadrant"),
                ("tlm_tvalid moved to the west edge", move_port("tlm_tvalid", "west"),
                 "on the north edge of the north-west arm")],
}

# A sample input of lane 5 on the edge that the sides in force forbid
SAMPLE_BAD_INPUTS = {
    False: ("sin5_tdata[0] moved to the east edge", move_port("sin5_tdata[0]", "east"),
            "on the south edge of the south-east arm"),
    True: ("sin5_tdata[0] moved to the south edge", move_port("sin5_tdata[0]", "south"),
           "on the east edge of the south-east arm"),
}


def check_bad_inputs(level, def_file, setup_file, lefs, scratch, east_samples=False):
    """Each bad input derived from a placed DEF, and a missing DEF, must fail
    for its own reason."""
    os.makedirs(scratch, exist_ok=True)
    with open(def_file) as handle:
        good = handle.read()
    cases = [("a missing DEF", os.path.join(scratch, "missing.def"), "is missing")]
    changes = BAD_INPUTS[level] + ([SAMPLE_BAD_INPUTS[east_samples]] if level == "dpd_top" else [])
    for index, (name, mutate, reason) in enumerate(changes):
        bad = mutate(good)
        if bad == good:
            raise CheckError(f"bad input '{name}' changed nothing")
        path = os.path.join(scratch, f"{level}.bad{index}.def")
        with open(path, "w") as handle:
            handle.write(bad)
        cases.append((name, path, reason))
    failed = 0
    for name, path, reason in cases:
        report = run_checks(level, path, setup_file, lefs, quiet=True, east_samples=east_samples)
        caught = [text for text in report.failures if reason in text]
        if caught:
            print(f"pass  {name} fails: {caught[0]}")
        else:
            failed += 1
            print(f"FAIL  {name} is not caught" + (f" (other failures: {report.failures[0]})" if report.failures else ""))
    return failed


def main():
    parser = argparse.ArgumentParser(description="placed level against its floorplan targets")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--setup", help="flow settings, default flow/LEVEL/setup.tcl")
    parser.add_argument("--lef", nargs="*", default=[], help="further LEF files")
    parser.add_argument("--bad-inputs", metavar="FOLDER",
                        help="derive bad inputs from the DEF in FOLDER and expect each to fail")
    parser.add_argument("--east-samples", action="store_true",
                        help="hold sin4_* to sin7_* to the east edge, where the released layouts place them")
    args = parser.parse_args()
    if args.east_samples and args.level != "dpd_top":
        parser.error("--east-samples applies to dpd_top only")

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    setup_file = args.setup or os.path.join(root, "flow", args.level, "setup.tcl")
    lefs = [os.path.join(KIT_LEF_DIR, name) for name in KIT_LEFS] + args.lef
    if args.level == "dpd_top" and not args.lef:
        lefs.append(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.def_file))),
                                 "dpd_lane", "dpd_lane.lef"))
    if args.bad_inputs:
        try:
            failed = check_bad_inputs(args.level, args.def_file, setup_file, lefs, args.bad_inputs, args.east_samples)
        except (CheckError, OSError) as error:
            print(f"FAIL  bad inputs of {args.level}: {error}")
            failed = 1
        print(f"check_floorplan bad inputs {args.level}: {'0 failed' if not failed else f'{failed} failed'}")
        return 1 if failed else 0
    report = run_checks(args.level, args.def_file, setup_file, lefs, east_samples=args.east_samples)
    print(f"check_floorplan {args.level}: {report.passes} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
