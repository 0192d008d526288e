#!/usr/bin/env python3
"""Read the hand-off views back as chip integration does and compare them with flat timing of the layout."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# interface, mode, and the clock of each port pattern, the first match binding; scan chain 15 runs on fabric_clk
INTERFACES = [
    ("s_axis", "func", [("s_axis_*", "core_clk")]),
    ("m_axis", "func", [("m_axis_*", "core_clk")]),
    ("ahb", "func", [("ahb_*", "fabric_clk")]),
    ("irq_frame", "func", [("irq_frame", "fabric_clk")]),
    ("fabric_rst_n", "func", [("fabric_rst_n", "fabric_clk")]),
    ("core_rst_n", "func", [("core_rst_n", "core_clk")]),
    ("scan", "shift", [("scan_in[15]", "fabric_clk"), ("scan_out[15]", "fabric_clk"), ("scan_in[*]", "core_clk"),
                       ("scan_out[*]", "core_clk")]),
]
MODES = ["func", "shift"]
# A Liberty model carries a reset's release only as a setup arc to the clock pin, so on the flat side these ports
# lose the block's bound on their wire and are timed by their recovery checks, as the model is.
RELEASE_PORTS = {"func": ["core_rst_n"], "shift": []}
# The budgets count from a reference register whose clock path the port registers share in part. The model cannot
# carry the credit of clock reconvergence pessimism removal between the two, so both sides go without it.
CRPR = {"func": 0, "shift": 0}
NOTES = [
    "core_rst_n flat: its release as a recovery check against core_clk at the reset synchronizer, as the model's",
    "  setup arc times it, in place of the block's set_max_delay -ignore_clock_latency",
    "both sides without clock reconvergence pessimism removal, which the model cannot carry on the clock path that",
    "  a port register shares with the reference register of the budgets; flat crpr is flat timing with it, and its",
    "  margin over the model the model's pessimism",
]
MODEL_SUFFIX = {"func": "", "shift": "_shift"}
# what the constraints of either mode carry as signed off
SDC_COMMANDS = ["create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate",
                "set_case_analysis", "set_driving_cell", "set_load", "set_max_fanout", "set_input_delay",
                "set_output_delay"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
COVERED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FREE_LAYERS = ["TopVia2", "TopMetal2"]
INSTANCE = "u_block"
CHIP = "chip"


class CheckError(Exception):
    pass


def matches(name, pattern):
    """Glob match in which brackets stand for themselves, as in bus bit names."""
    return fnmatch.fnmatchcase(name, re.sub(r"([\[\]])", r"[\1]", pattern))


def interface_ports(ports, mode):
    """{interface: {clock: [ports]}} of one mode."""
    found = {}
    for name, interface_mode, patterns in INTERFACES:
        if interface_mode != mode:
            continue
        found[name] = {}
        for port in sorted(ports):
            for pattern, clock in patterns:
                if matches(port, pattern):
                    found[name].setdefault(clock, []).append(port)
                    break
        if not found[name]:
            raise CheckError(f"no port of the block belongs to interface {name}")
    return found


# netlists

def netlist_ports(path, top):
    """{port bit: direction} of the top module, from its declarations."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+\\?{re.escape(top)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*(wire|assign|endmodule|[A-Za-z_]\w*\s+\\?\S+\s*\()", line):
                break
    if not ports:
        raise CheckError(f"{path}: no port declarations of module {top}")
    return ports


def top_netlists(ports, top, work):
    """The chip's top around the block, connected for timing and bare for the floorplan."""
    buses = {}
    for bit, direction in ports.items():
        match = re.match(r"(.+)\[(\d+)\]$", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        buses.setdefault(name, [direction, set()])[1].add(index)
    lines = [f"module {CHIP} ({', '.join(buses)});"]
    for name, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if None not in indices else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {top} {INSTANCE} ({', '.join(f'.{name}({name})' for name in buses)});")
    lines.append("endmodule")
    (work / "top.v").write_text("\n".join(lines) + "\n")
    (work / "top_floorplan.v").write_text(f"module {CHIP} ();\n  {top} {INSTANCE} ();\nendmodule\n")


# Liberty

def liberty_header(path):
    header = {}
    with open(path) as liberty:
        text = liberty.read(20000)
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*([-0-9.eE+]+)\s*;", text)
        if not match:
            raise CheckError(f"{path}: no {key}")
        header[key] = float(match.group(1))
    match = re.search(r"\blibrary\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    if not match:
        raise CheckError(f"{path}: no library name")
    header["name"] = match.group(1)
    match = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(pf|ff)\s*\)", text, flags=re.I)
    if not match:
        raise CheckError(f"{path}: no capacitive_load_unit in pF or fF")
    header["farads"] = float(match.group(1)) * {"pf": 1e-12, "ff": 1e-15}[match.group(2).lower()]
    return header


def model_pins(path):
    """{pin: (direction, is_clock)} of the model's one cell."""
    text = Path(path).read_text()
    pattern = r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{"
    starts = [(match.start(), match.group(1)) for match in re.finditer(pattern, text)]
    pins = {}
    for index, (start, name) in enumerate(starts):
        body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if not direction:
            raise CheckError(f"{path}: pin {name} has no direction")
        pins[name] = (direction.group(1), re.search(r"\bclock\s*:\s*true", body) is not None)
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


def check_model(path, corner, cells, ports, failures):
    if not path.exists():
        raise CheckError(f"{corner}: {path} is missing")
    header = liberty_header(path)
    if corner not in header["name"]:
        failures.append(f"{corner}: {path.name} is the library {header['name']}")
    for key in ("nom_voltage", "nom_temperature"):
        if not math.isclose(header[key], cells[key], abs_tol=1e-3):
            failures.append(f"{corner}: {path.name} has {key} {header[key]:g}, the corner's cells {cells[key]:g}")
    pins = model_pins(path)
    for port in ports:
        if port not in pins:
            failures.append(f"{corner}: {path.name} has no pin {port}")
    for pin in pins:
        if pin not in ports:
            failures.append(f"{corner}: {path.name} has a pin {pin} that the netlist lacks")
    return pins


# constraints of the views

def view_constraints(options, corner, mode, clocks):
    """The SDC of one mode and corner, which the chip must be able to read with no other file."""
    path = options.views / f"{options.top}_{mode}_{corner}.sdc"
    if not path.exists():
        raise CheckError(f"{corner} {mode}: the views have no constraints ({path.name} is missing)")
    text = path.read_text()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words[:1] == ["source"]:
            sourced = words[-1].strip("{}\"")
            missing = "" if Path(sourced).exists() else ", which is missing"
            raise CheckError(f"{path.name} line {number} sources {sourced}{missing}; the views' constraints must "
                             f"read alone")
    created = set(re.findall(r"^\s*create_clock\b.*?-name\s+\{?([^\s}]+)", text, flags=re.M))
    for clock in sorted(clocks):
        if clock not in created:
            raise CheckError(f"{path.name} creates no clock {clock}")
    commands = set(re.findall(r"^\s*([a-z_]+)\b", text, flags=re.M))
    missing = [command for command in SDC_COMMANDS if command not in commands]
    if missing:
        raise CheckError(f"{path.name} has no {' '.join(missing)}")
    return path


# chip constraints from the limits

def binding(entries, port, mode, key):
    for entry in entries:
        if key in entry and matches(port, entry["name"]) and mode in entry.get("modes", MODES):
            return entry[key]
    return None


def chip_constraints(limits, pins, groups, mode, farads, references, work):
    """Write the chip's clocks and its port budgets of one mode; return the two files."""
    timing = limits.get("timing", {})
    clocks = sorted(name for name, (_, is_clock) in pins.items() if is_clock)
    if not clocks:
        raise CheckError("the model has no clock pin")
    lines = []
    for clock in clocks:
        period = binding(timing.get("clock", []), clock, mode, "period_ns")
        uncertainty = binding(timing.get("clock", []), clock, mode, "uncertainty_ns")
        if period is None or uncertainty is None:
            raise CheckError(f"the limits give {clock} no period or uncertainty in {mode}")
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {clock}]")
        lines.append(f"set_clock_uncertainty -hold {uncertainty[0]} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -setup {uncertainty[1]} [get_clocks {clock}]")
    lines.append("set_propagated_clock [all_clocks]")
    for clock in clocks:
        driver = binding(timing.get("port", []), clock, mode, "driver")
        if driver:
            lines.append(f"set_driving_cell -lib_cell {driver} [get_ports {clock}]")
    clock_file = work / f"chip_clocks_{mode}.sdc"
    clock_file.write_text("\n".join(lines) + "\n")

    entries = timing.get("port", [])
    lines = []
    for port in sorted(pins):
        direction, is_clock = pins[port]
        if is_clock:
            continue
        driver = binding(entries, port, mode, "driver")
        if driver and direction == "input":
            lines.append(f"set_driving_cell -lib_cell {driver} [get_ports {{{port}}}]")
        load = binding(entries, port, mode, "load_ff")
        if load is not None and direction == "output":
            lines.append(f"set_load {load * 1e-15 / farads:.6g} [get_ports {{{port}}}]")

    # The budgets count from the clock arrival at the block's reference register, early or late as the block's own
    # constraints take it, which the chip takes from them on the block's netlist and parasitics, as the Liberty
    # model gives only the earliest and latest clock pin. The chip's clock port has the block's driving cell, so the
    # arrival counts from the chip's clock edge. A port that the limits leave without a budget, core_rst_n in the
    # functional mode, is timed from the reference with no delay, as the block's own constraints time it.
    for clocks_of_ports in groups.values():
        for clock, ports in clocks_of_ports.items():
            for port in ports:
                direction = pins[port][0] if port in pins else None
                if direction not in ("input", "output"):
                    continue
                if (port, "min") not in references or (port, "max") not in references:
                    raise CheckError(f"{mode}: the flat report has no reference of the budgets of {port}")
                budget = binding(entries, port, mode, f"{direction}_ns") or [0.0, 0.0]
                sign = 1 if direction == "input" else -1
                for index, side in enumerate(("min", "max")):
                    delay = budget[index] + sign * references[(port, side)]
                    lines.append(f"set_{direction}_delay -clock {clock} -{side} {delay:.4f} [get_ports {{{port}}}]")
    budget_file = work / f"chip_budgets_{mode}.sdc"
    budget_file.write_text("\n".join(lines) + "\n")
    return clock_file, budget_file


# sessions of the layout tool

def session(options, name, variables):
    log = options.work / f"{name}.log"
    report = options.work / f"{name}.txt"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_THREADS=str(options.threads), CHECK_REPORT=str(report), CHECK_TOP=CHIP,
                       CHECK_INSTANCE=INSTANCE, TOP=options.top, **variables)
    start = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run(options.tool.split() + ["-exit", str(ROOT / "flow/check_views.tcl")], cwd=ROOT,
                                    env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: no end within {options.timeout} s ({log})")
    except OSError as error:
        raise CheckError(f"{name}: {error}")
    print(f"{name}: {time.time() - start:.0f} s")
    if result.returncode != 0:
        tail = "".join(log.read_text().splitlines(True)[-15:])
        raise CheckError(f"{name}: exit status {result.returncode} ({log}):\n{tail}")
    if not report.exists():
        raise CheckError(f"{name}: no report ({log})")
    lines = report.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{name}: report cut short ({report})")
    return lines[:-1]


def slack(word, where):
    if word == "none":
        return None
    try:
        return float(word)
    except ValueError:
        raise CheckError(f"{where}: '{word}' is no slack")


def parse_timing(lines, where):
    found = {"slack": {}, "credited": {}, "arrival": {}, "latency": {}, "reference": {}, "model": None}
    for line in lines:
        words = line.split()
        if words[0] in ("slack", "credited") and len(words) == 4:
            found[words[0]][words[1]] = (slack(words[2], where), slack(words[3], where))
        elif words[0] == "arrival" and len(words) == 7:
            found["arrival"][(words[1], words[2])] = (int(words[3]), float(words[4]), float(words[5]), float(words[6]))
        elif words[0] == "arrival" and len(words) == 4 and words[3] == "0":
            found["arrival"][(words[1], words[2])] = None
        elif words[0] == "reference" and len(words) == 4 and words[2] in ("min", "max"):
            found["reference"][(words[1], words[2])] = float(words[3])
        elif words[0] == "latency" and len(words) == 4:
            found["latency"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "model" and len(words) == 2:
            found["model"] = words[1]
        else:
            raise CheckError(f"{where}: unparsed line '{line}'")
    return found


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


# timing of the model against flat timing

def compare_timing(options, corner, macro_corner, ports, limits, failures, table, clocks_table):
    cell_liberty = options.approved / f"{options.cell_liberty_prefix}{corner}.lib"
    spef = options.views / f"{options.top}_{corner}.spef"
    macro_liberty = Path(options.macro_liberty.replace("{}", macro_corner))
    for path in (cell_liberty, spef, macro_liberty, options.layout):
        if not path.exists():
            raise CheckError(f"{corner}: {path} is missing")
    cells = liberty_header(cell_liberty)

    for mode in MODES:
        groups = interface_ports(ports, mode)
        listed = " ".join(f"{name}.{clock} {clock} {{{' '.join(members)}}}"
                          for name, clocks in groups.items() for clock, members in clocks.items())
        flat = parse_timing(session(options, f"flat_{mode}_{corner}", {
            "CHECK_PART": "flat", "CHECK_LIBS": f"{cell_liberty} {macro_liberty}", "CHECK_ODB": str(options.layout),
            "CHECK_SPEF": str(spef), "CHECK_SDC": str(options.sdc[(corner, mode)]), "CHECK_GROUPS": listed,
            "CHECK_RELEASE_PORTS": " ".join(RELEASE_PORTS[mode]), "CHECK_CRPR": str(CRPR[mode])}),
            f"flat_{mode}_{corner}")

        model_liberty = options.views / f"{options.top}_{corner}{MODEL_SUFFIX[mode]}.lib"
        pins = check_model(model_liberty, corner, cells, ports, failures)
        clock_pins = sorted(name for name, (_, is_clock) in pins.items() if is_clock)
        for clock in clock_pins:
            if flat["arrival"].get(("all", clock)) is None:
                raise CheckError(f"{corner} {mode}: the flat report has no arrival of {clock}")
        clock_file, budget_file = chip_constraints(limits, pins, groups, mode, cells["farads"], flat["reference"],
                                                   options.work)
        model = parse_timing(session(options, f"model_{mode}_{corner}", {
            "CHECK_PART": "model", "CHECK_LIBS": str(cell_liberty), "CHECK_MODEL": str(model_liberty),
            "CHECK_TOP_NETLIST": str(options.work / "top.v"), "CHECK_CLOCKS": str(clock_file),
            "CHECK_BUDGETS": str(budget_file), "CHECK_GROUPS": listed, "CHECK_CRPR": str(CRPR[mode])}),
            f"model_{mode}_{corner}")
        if model["model"] is None or model["model"].split("/")[-1] != options.top:
            failures.append(f"{corner}: the top's block is {model['model']}, not the model of {options.top}")

        for name, clocks in groups.items():
            keys = [f"{name}.{clock}" for clock in clocks]
            for found, side in ((model, "model"), (flat, "flat")):
                for key in keys:
                    if key not in found["slack"]:
                        raise CheckError(f"{corner} {mode}: the {side} report has no slack of {key}")
            for index, check in enumerate(("setup", "hold")):
                model_slack = worst([model["slack"][key][index] for key in keys])
                flat_slack = worst([flat["slack"][key][index] for key in keys])
                credited = worst([flat["credited"][key][index] for key in keys if key in flat["credited"]])
                if model_slack is None and flat_slack is None:
                    table.append((name, mode, corner, check, None, None, None, credited, "no path"))
                    continue
                if model_slack is None or flat_slack is None:
                    table.append((name, mode, corner, check, model_slack, flat_slack, None, credited, "FAIL"))
                    failures.append(f"{corner} {name} {check}: timed on one side only")
                    continue
                difference = model_slack - flat_slack
                state = "ok" if abs(difference) <= options.tolerance else "FAIL"
                table.append((name, mode, corner, check, model_slack, flat_slack, difference, credited, state))
                if state == "FAIL":
                    failures.append(f"{corner} {name} {check}: model {model_slack:.4f} ns, flat {flat_slack:.4f} ns")

        if mode != "func":
            continue
        for clock in clock_pins:
            if clock not in model["latency"] or clock not in flat["latency"]:
                raise CheckError(f"{corner}: no clock latency of {clock} on both sides")
            at_ports = [row for (group, of), row in flat["arrival"].items()
                        if group not in ("all", "port") and of == clock and row]
            if not at_ports:
                raise CheckError(f"{corner}: the flat report has no port register of {clock}")
            count = sum(row[0] for row in at_ports)
            port_mean = sum(row[0] * row[1] for row in at_ports) / count
            model_early, model_late = model["latency"][clock]
            flat_early, flat_late = flat["latency"][clock]
            state = "ok"
            if max(abs(model_early - flat_early), abs(model_late - flat_late)) > options.tolerance:
                state = "FAIL"
                failures.append(f"{corner} {clock} insertion: model {model_early:.4f} to {model_late:.4f} ns, "
                                f"flat {flat_early:.4f} to {flat_late:.4f} ns")
            clocks_table.append((clock, corner, model_early, model_late, flat_early, flat_late,
                                 (model_early + model_late) / 2, port_mean, count,
                                 flat["arrival"][("all", clock)][1], state))


# abstract in a floorplan

def union_area(boxes, clip):
    boxes = [[max(box[0], clip[0]), max(box[1], clip[1]), min(box[2], clip[2]), min(box[3], clip[3])] for box in boxes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        covered, top = 0, None
        for low, high in sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right):
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def check_lef(options, ports, failures):
    lef = options.views / f"{options.top}.lef"
    if not lef.exists():
        raise CheckError(f"{lef} is missing")
    lines = session(options, "lef", {
        "CHECK_PART": "lef", "CHECK_LEF": str(lef), "TECH_LEF": str(options.tech_lef), "CELL_LEF": str(options.cell_lef),
        "CHECK_TOP_NETLIST": str(options.work / "top_floorplan.v")})
    block, pins, obstructions = None, {}, {}
    for line in lines:
        words = line.split()
        if words[0] == "block" and len(words) == 6:
            block = [int(word) for word in words[2:]]
            if words[1] != "BLOCK":
                failures.append(f"LEF: the macro's class is {words[1]}")
        elif words[0] == "pin" and len(words) in (7, 8):
            layers = words[7].split(",") if len(words) == 8 else []
            pins[words[1]] = (words[2], [int(word) for word in words[3:7]], layers)
        elif words[0] == "obstruction" and len(words) == 6:
            obstructions.setdefault(words[1], []).append([int(word) for word in words[2:]])
        else:
            raise CheckError(f"lef: unparsed line '{line}'")
    if block is None:
        raise CheckError("lef: no placed block in the report")

    def inside(box):
        return block[0] <= box[0] <= box[2] <= block[2] and block[1] <= box[1] <= box[3] <= block[3]

    for port in ports:
        if port not in pins:
            failures.append(f"LEF: no pin {port}")
            continue
        kind, box, layers = pins[port]
        if kind not in ("SIGNAL", "CLOCK") or not layers or not inside(box):
            failures.append(f"LEF: pin {port} is {kind} on {layers or 'no layer'} at {box}")
    for supply, kind in SUPPLIES.items():
        if supply not in pins:
            failures.append(f"LEF: no supply pin {supply}")
        elif pins[supply][0] != kind or SUPPLY_LAYER not in pins[supply][2] or not inside(pins[supply][1]):
            failures.append(f"LEF: supply pin {supply} is {pins[supply][0]} on {pins[supply][2]}")
    for pin in pins:
        if pin not in ports and pin not in SUPPLIES:
            failures.append(f"LEF: pin {pin} is no port of the netlist")
    area = (block[2] - block[0]) * (block[3] - block[1])
    for layer in COVERED_LAYERS:
        covered = union_area(obstructions.get(layer, []), block)
        if covered < area:
            failures.append(f"LEF: obstructions cover {100 * covered / area:.2f}% of the block on {layer}")
    for layer in FREE_LAYERS:
        users = [pin for pin, (_, _, layers) in pins.items() if layer in layers]
        if layer in obstructions:
            users.append("obstructions")
        if users:
            failures.append(f"LEF: {layer} is taken by {' '.join(users[:5])}")
    found = len([port for port in ports if port in pins])
    supplies = len([supply for supply in SUPPLIES if supply in pins])
    return (f"abstract: {found} of {len(ports)} ports and {supplies} of {len(SUPPLIES)} supplies found in a floorplan, "
            f"obstructions on {' '.join(sorted(obstructions))}")


# result table

def number(value):
    return "-" if value is None else f"{value:.4f}"


def write_table(path, table, clocks_table, constraints, abstract, failures, tolerance):
    lines = [f"interface slack, the model in a chip top against flat timing of the layout, in ns; "
             f"limit {tolerance * 1000:.0f} ps", ""]
    lines.append(f"{'interface':<14}{'mode':<7}{'corner':<18}{'check':<7}{'model':>10}{'flat':>10}{'difference':>12}"
                 f"  {'state':<9}{'flat crpr':>10}")
    for name, mode, corner, check, model, flat, difference, credited, state in table:
        lines.append(f"{name:<14}{mode:<7}{corner:<18}{check:<7}{number(model):>10}{number(flat):>10}"
                     f"{number(difference):>12}  {state:<9}{number(credited):>10}")
    if table:
        lines += [""] + NOTES
    lines += ["", "clock insertion in ns: earliest early and latest late clock pin, model against flat; beside them",
              "the middle of the model's two, and the mean arrival at the port registers and at all registers", ""]
    lines.append(f"{'clock':<12}{'corner':<18}{'model min':>10}{'model max':>10}{'flat min':>10}{'flat max':>10}"
                 f"{'difference':>11}  {'state':<6}{'model mid':>10}{'port regs':>10}{'difference':>11}{'count':>7}"
                 f"{'all regs':>10}")
    for clock, corner, model_early, model_late, flat_early, flat_late, middle, port_mean, count, everything, state \
            in clocks_table:
        difference = max(model_early - flat_early, model_late - flat_late, key=abs)
        lines.append(f"{clock:<12}{corner:<18}{model_early:>10.4f}{model_late:>10.4f}{flat_early:>10.4f}"
                     f"{flat_late:>10.4f}{difference:>11.4f}  {state:<6}{middle:>10.4f}{port_mean:>10.4f}"
                     f"{middle - port_mean:>11.4f}{count:>7}{everything:>10.4f}")
    if constraints:
        lines += ["", constraints]
    if abstract:
        lines += ["", abstract]
    lines += [""] + [f"fail: {failure}" for failure in failures]
    lines.append("VIEWS CHECK " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--layout", type=Path, required=True, help="final layout database")
    parser.add_argument("--approved", type=Path, required=True, help="folder of the approved cells' Liberty")
    parser.add_argument("--cell-liberty-prefix", default="sg13g2_stdcell_approved_")
    parser.add_argument("--macro-liberty", required=True, help="memory Liberty, {} standing for its corner")
    parser.add_argument("--corners", required=True, help="CORNER:MEMORY_CORNER pairs")
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--cell-lef", type=Path, required=True)
    parser.add_argument("--top", default="dereverb")
    parser.add_argument("--tool", required=True, help="command of the layout tool")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--tolerance", type=float, default=0.050, help="ns")
    parser.add_argument("--parts", default="timing,abstract")
    options = parser.parse_args()
    # the sessions run in the checkout, so paths given from elsewhere are made whole
    for name in ("views", "layout", "approved", "limits", "tech_lef", "cell_lef", "work"):
        setattr(options, name, getattr(options, name).resolve())
    options.corners = [tuple(pair.split(":")) for pair in options.corners.split()]
    options.work.mkdir(parents=True, exist_ok=True)
    parts = options.parts.split(",")

    failures, table, clocks_table, abstract, constraints = [], [], [], "", ""
    try:
        if any(len(pair) != 2 for pair in options.corners) or set(parts) - {"timing", "abstract"}:
            raise CheckError(f"corners {options.corners} or parts {parts} not understood")
        for path in (options.limits, options.views / f"{options.top}.v"):
            if not path.exists():
                raise CheckError(f"{path} is missing")
        with open(options.limits, "rb") as source:
            limits = tomllib.load(source)
        ports = netlist_ports(options.views / f"{options.top}.v", options.top)
        top_netlists(ports, options.top, options.work)
        if "timing" in parts:
            # every corner's constraints before the first session, so that a bad file fails at once
            options.sdc = {}
            for corner, _ in options.corners:
                for mode in MODES:
                    clocks = {clock for groups in interface_ports(ports, mode).values() for clock in groups}
                    options.sdc[(corner, mode)] = view_constraints(options, corner, mode, clocks)
            for corner, macro_corner in options.corners:
                compare_timing(options, corner, macro_corner, ports, limits, failures, table, clocks_table)
            constraints = (f"constraints: {len(options.sdc)} SDC files of the views read alone, "
                           f"{' '.join(sorted(path.name for path in options.sdc.values()))}")
        if "abstract" in parts:
            abstract = check_lef(options, ports, failures)
    except (CheckError, OSError, tomllib.TOMLDecodeError, KeyError, ValueError, IndexError) as error:
        failures.append(str(error))
    write_table(options.work / "views_check.txt", table, clocks_table, constraints, abstract, failures,
                options.tolerance)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
