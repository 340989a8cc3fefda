#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : inputs of the scan shift simulation of a level
# ----------------------------------------------------------------------------
import argparse
import gzip
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"^(?P<base>\w+_ASAP7_75t_)(?P<flavor>R|L|SL)$")
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\b")
SCAN_PORTS = ("clk_scan", "scan_mode", "scan_en", "scan_in", "scan_out")
LANE_MASTER = "dpd_lane"
LANE_COUNT = 8
FLOP_DELAY = "#0.001"


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# ============================================================================
# Liberty
# ============================================================================

# Groups and attributes of the cells that the netlists use, as nested dicts:
# {cell: {"pins": {pin: {attribute: value}}, "ff": ..., "latch": ..., ...}}
def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        for line in read_text(path).splitlines():
            line = line.strip()
            opened = re.match(r"^(\w+)\s*\((.*)\)\s*\{", line)
            if opened:
                group, name = opened.group(1), opened.group(2).replace('"', "").strip()
                stack.append((group, name))
                if group == "cell":
                    cell = {"pins": {}} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and len(stack) == 3 and group == "pin":
                    cell["pins"][name] = {}
                elif cell is not None and len(stack) == 3 and group in ("ff", "latch", "statetable"):
                    cell[group] = {"vars": [part.strip() for part in name.split(",")]}
            elif "{" in line:
                stack.append(("", ""))

            # a state table closes on the line of its last row
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
            if opened or "{" in line or "}" in line:
                continue
            attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if cell is None or not attribute or len(stack) < 2:
                continue
            key, value = attribute.groups()
            if len(stack) == 2:
                cell[key] = value.strip()
            elif len(stack) == 3 and stack[2][0] == "pin":
                cell["pins"][stack[2][1]][key] = value.strip()
            elif len(stack) == 3 and stack[2][0] in ("ff", "latch"):
                cell[stack[2][0]][key] = value.strip()
    return cells


OPERAND = re.compile(r"^([A-Za-z_]\w*|[01])$")
OPERATORS = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "(": "(", ")": ")"}


# Liberty may also write AND as a space between two operands. Its XOR binds
# tighter than AND, unlike Verilog's, and the kit's functions have none, so
# it is refused.
def verilog_expression(function):
    out = []
    previous = None
    for token in re.findall(r"[A-Za-z_]\w*|\S", function):
        starts = OPERAND.match(token) or token in ("(", "!")
        follows = previous is not None and (OPERAND.match(previous) or previous == ")")
        if starts and follows:
            out.append("&")
        if OPERAND.match(token):
            out.append(f"1'b{token}" if token in ("0", "1") else token)
        elif token in OPERATORS:
            out.append(OPERATORS[token])
        else:
            raise ValueError(f"operator {token} in '{function}'")
        previous = token
    return " ".join(out)


def edge_of(clock):
    clock = clock.strip()
    if re.match(r"^!\s*\w+$", clock) or re.match(r"^\(\s*!\s*\w+\s*\)$", clock):
        return "negedge", re.search(r"\w+", clock).group(0)
    if re.match(r"^\w+$", clock):
        return "posedge", clock
    raise ValueError(f"clock '{clock}'")


# Flop outputs change 1 ps after the edge, so that every flop of a chain
# samples its neighbour's old value while the clock tree has no delay.
def cell_model(name, cell):
    pins = cell["pins"]
    ports = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") in ("input", "output"))
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")
    if "ff" in cell:
        flop = cell["ff"]
        state, inverse = flop["vars"]
        edge, clock = edge_of(flop["clocked_on"])
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};"]
        next_state = verilog_expression(flop["next_state"])
        if "clear" not in flop and "preset" not in flop:
            lines.append(f"  always @({edge} {clock}) {state} <= {FLOP_DELAY} {next_state};")
        else:
            both = {"L": "1'b0", "H": "1'b1"}.get(flop.get("clear_preset_var1", "L"))
            if both is None:
                raise ValueError("clear and preset together give no level")
            lines += [f"  wire clear_on = {verilog_expression(flop.get('clear', '0'))};",
                      f"  wire preset_on = {verilog_expression(flop.get('preset', '0'))};",
                      f"  always @({edge} {clock} or posedge clear_on or posedge preset_on)",
                      f"    if (clear_on && preset_on) {state} <= {FLOP_DELAY} {both};",
                      f"    else if (clear_on) {state} <= {FLOP_DELAY} 1'b0;",
                      f"    else if (preset_on) {state} <= {FLOP_DELAY} 1'b1;",
                      f"    else {state} <= {FLOP_DELAY} {next_state};"]
    if "latch" in cell:
        state, inverse = cell["latch"]["vars"]
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  always @* if ({verilog_expression(cell['latch']['enable'])}) "
                  f"{state} <= {FLOP_DELAY} {verilog_expression(cell['latch']['data_in'])};"]
    if "statetable" in cell:
        if cell.get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
            raise ValueError("state table of an unknown kind")
        clock = next(pin for pin, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true")
        enables = [pin for pin, attributes in pins.items()
                   if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true"]
        state = next(pin for pin, attributes in pins.items() if attributes.get("direction") == "internal")
        lines += [f"  reg {state};",
                  f"  always @* if (!{clock}) {state} <= {' | '.join(enables)};"]
    for pin in ports:
        attributes = pins[pin]
        if attributes["direction"] != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise ValueError(f"output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# The three threshold flavors share their functions, so each cell is modelled
# from its RVT twin under its own name.
def write_cell_models(masters, liberty_paths, path):
    twins = {}
    for master in masters:
        if PHYSICAL.match(master):
            continue
        kit = KIT_CELL.match(master)
        if not kit:
            fail(f"{master} is no cell of the kit")
        twins[master] = kit.group("base") + "R"
    cells = liberty_cells(liberty_paths, set(twins.values()))
    models = ["// generated by scripts/scan_shift.py from the kit's Liberty views", "`timescale 1ns / 1ps", ""]
    for master in sorted(masters):
        if PHYSICAL.match(master):
            models += [f"module {master} ();", "endmodule", ""]
            continue
        twin = twins[master]
        if twin not in cells:
            fail(f"{twin} is in no Liberty file given")
        try:
            models += [cell_model(master, cells[twin]), ""]
        except (ValueError, KeyError, StopIteration) as error:
            fail(f"{master} cannot be modelled: {error}")
    with open(path, "w") as stream:
        stream.write("\n".join(models))


# ============================================================================
# Netlists
# ============================================================================

def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = [" ".join(part.split()) for part in match.group(3).split(";")]
    return modules


def module_ports(body):
    ports = []
    for statement in body:
        declared = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if declared:
            width = abs(int(declared.group(3)) - int(declared.group(4))) + 1 if declared.group(2) else 1
            for name in declared.group(5).split(","):
                ports.append((declared.group(1), name.strip(), width))
    return ports


def instance_masters(modules):
    masters = set()
    for body in modules.values():
        for statement in body:
            match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                masters.add(match.group(1))
    return masters


def scan_flop_count(body):
    return sum(1 for statement in body if re.match(r"^SDF\w+\s", statement))


def chain_lengths(path):
    lengths = {}
    for line in read_text(path).splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        fail(f"{path} lists no chains 0 to N")
    return [lengths[index] for index in range(len(lengths))]


# ============================================================================
# Bad inputs
# ============================================================================

# One scan flop is taken off its chain: its scan input is left open (cut)
# or the next flop takes its scan input instead (skip).
def break_chain(text, how, inst_name):
    flops = list(re.finditer(r"\n\s*(SDF\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", text, re.S))
    if not flops:
        fail("the netlist has no scan flops to break")
    chosen = next((flop for flop in flops if flop.group(2) == inst_name), None) if inst_name else flops[len(flops) // 2]
    if chosen is None:
        fail(f"no scan flop {inst_name}")
    body = chosen.group(3)
    scan_in = re.search(r"\.SI\(([^)]*)\)", body)
    scan_out = re.search(r"\.QN\(([^)]*)\)", body)
    if not scan_in or not scan_out:
        fail(f"{chosen.group(2)} has no SI or QN net")
    if how == "cut":
        start, end = chosen.start(3) + scan_in.start(), chosen.start(3) + scan_in.end()
        print(f"scan_shift: {chosen.group(2)} has its scan input cut")
        return text[:start] + ".SI()" + text[end:]
    net = re.escape(scan_out.group(1).strip())
    follower = re.search(r"\.SI\(\s*" + net + r"\s*\)", text)
    if not follower:
        fail(f"the scan output of {chosen.group(2)} feeds no SI pin")
    print(f"scan_shift: the flop after {chosen.group(2)} takes its scan input, one flop short")
    return text[:follower.start()] + f".SI({scan_in.group(1)})" + text[follower.end():]


# ============================================================================
# Bench inputs
# ============================================================================

def write_wrapper(level, ports, path):
    names = {name for _, name, _ in ports}
    for port in SCAN_PORTS:
        if port not in names:
            fail(f"{level} has no port {port}")
    chains = next(width for _, name, width in ports if name == "scan_in")
    connections = []
    for direction, name, width in ports:
        if name in SCAN_PORTS:
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            connections.append(f"    .{name} ({width}'b0)")
        else:
            connections.append(f"    .{name} ()")
    text = [f"// generated by scripts/scan_shift.py from the {level} netlist",
            "module scan_dut (",
            "  input  logic clk_scan,",
            "  input  logic scan_mode,",
            "  input  logic scan_en,",
            f"  input  logic [{chains - 1}:0] scan_in,",
            f"  output logic [{chains - 1}:0] scan_out",
            ");",
            "",
            f"  {level} u_level (",
            ",\n".join(connections),
            "  );",
            "",
            "endmodule",
            ""]
    with open(path, "w") as stream:
        stream.write("\n".join(text))
    return chains


def write_package(level, lengths, path):
    values = ", ".join(str(length) for length in lengths)
    text = [f"// generated by scripts/scan_shift.py from the stitched chains of {level}",
            "package scan_chains_pkg;",
            f"  localparam int CHAINS = {len(lengths)};",
            f"  localparam int SHORTEST = {min(lengths)};",
            f"  localparam int LONGEST = {max(lengths)};",
            f"  localparam int LENGTHS [CHAINS] = '{{{values}}};",
            "endpackage",
            ""]
    with open(path, "w") as stream:
        stream.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["dpd_lane", "dpd_top"])
    parser.add_argument("out_dir")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitched chains of the level")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains")
    parser.add_argument("--liberty", nargs="+", required=True, help="RVT views of the kit cells")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--break", dest="break_how", choices=["cut", "skip"])
    parser.add_argument("--break-flop", help="the scan flop to break; the middle one by default")
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    level_text = read_text(args.netlist)
    if args.break_how:
        level_text = break_chain(level_text, args.break_how, args.break_flop)
        broken = os.path.join(args.out_dir, f"{args.level}.broken.v")
        with open(broken, "w") as stream:
            stream.write(level_text)
        args.netlist = broken

    modules = statements(level_text)
    if args.level not in modules:
        fail(f"module {args.level} is not in {args.netlist}")
    netlists = [args.netlist]
    lengths = chain_lengths(args.chains)
    if scan_flop_count(modules[args.level]) != sum(lengths):
        fail(f"{args.level} has {scan_flop_count(modules[args.level])} scan flops, its chains {sum(lengths)}")
    if args.level == "dpd_top":
        if not args.lane_netlist or not args.lane_chains:
            fail("the top needs the lane's netlist and chains")
        lane_modules = statements(read_text(args.lane_netlist))
        if LANE_MASTER not in lane_modules:
            fail(f"module {LANE_MASTER} is not in {args.lane_netlist}")
        modules.update(lane_modules)
        netlists.append(args.lane_netlist)
        lane_lengths = chain_lengths(args.lane_chains)
        if scan_flop_count(lane_modules[LANE_MASTER]) != sum(lane_lengths):
            fail(f"{LANE_MASTER} has {scan_flop_count(lane_modules[LANE_MASTER])} scan flops, its chains {sum(lane_lengths)}")
        lengths += lane_lengths * LANE_COUNT
    for model in args.models + [args.bench]:
        if not os.path.isfile(model):
            fail(f"{model} is missing")

    macros = {os.path.splitext(os.path.basename(model))[0] for model in args.models}
    masters = instance_masters(modules) - set(modules) - macros
    cells = os.path.join(args.out_dir, "cells.sv")
    write_cell_models(masters, args.liberty, cells)

    wrapper = os.path.join(args.out_dir, "scan_dut.sv")
    chains = write_wrapper(args.level, module_ports(modules[args.level]), wrapper)
    if chains != len(lengths):
        fail(f"{args.level} has {chains} scan inputs, the stitch reports give {len(lengths)} chains")
    package = os.path.join(args.out_dir, "scan_chains_pkg.sv")
    write_package(args.level, lengths, package)

    with open(os.path.join(args.out_dir, "files.f"), "w") as stream:
        stream.write("\n".join([cells] + args.models + netlists + [package, wrapper, args.bench]) + "\n")
    print(f"scan_shift: {args.level}, {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(masters)} cell models")


if __name__ == "__main__":
    main()
