#!/usr/bin/env python3

import argparse
import json
import re
import sys

sys.path.insert(0, "flow")
from floorplan import MACRO_STACKS, STACK_ORIENTS, read_settings  # noqa: E402

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, name, ok, detail):
        (self.passes if ok else self.failures).append(f"{name}: {detail}")
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")


def read_cell_lef(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\nMACRO\s+(\S+)\s*\n(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            pins = {}
            for pin in re.finditer(r"\n\s*PIN\s+(\S+)\s*\n(.*?)\n\s*END\s+\1", match.group(2), re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            cells[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return cells


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;", stripped)
            if match:
                section = match.group(1)
                continue
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
            if match:
                design["units"] = int(match.group(1))
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
            if match:
                design["die"] = [int(v) for v in match.groups()]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][unescape(name)] = (master, status, int(x), int(y), orient)
            else:
                match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                design["components"][unescape(match.group(1))] = (match.group(2), "UNPLACED", 0, 0, "N")
        elif section == "PINS":
            name = re.match(r"-\s+(\S+)", text).group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            net = re.search(r"\+\s+NET\s+(\S+)", text)
            if re.search(r"\+\s+(SPECIAL|USE\s+(POWER|GROUND))\b", text):
                continue
            design["pins"][unescape(name)] = {
                "layer": layer.group(1) if layer else None,
                "xy": (int(place.group(2)), int(place.group(3))) if place else None,
                "net": unescape(net.group(1)) if net else unescape(name),
            }
        elif section == "NETS":
            name = unescape(re.match(r"-\s+(\S+)", text).group(1))
            design["nets"][name] = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:\+\s+ROUTED|NEW)\s+(\S+)", text):
                design["special_layers"].add(layer)
        elif section == "BLOCKAGES":
            if text.startswith("- PLACEMENT"):
                density = re.search(r"\+\s+PARTIAL\s+([\d.]+)", text)
                box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if box:
                    design["blockages"].append((float(density.group(1)) if density else 100.0,
                                                [int(v) for v in box.groups()]))
    return design


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_spares(report, design, cells, geometry, settings, plan, driver, loads, chained, box_of):
    units = design["units"]
    components = design["components"]
    islands = plan["islands"]
    planned = plan["summary"]["islands"]
    spare_names = spare_cells_of(plan)
    output_net = {source: net for net, source in driver.items()}
    near_islands = []
    for name, component in components.items():
        if name in spare_names or component[1] == "UNPLACED" or not component[0].startswith("sg13g2_"):
            continue
        x, y = component[2] / units, component[3] / units
        if any(island["box"][0] - 20 <= x <= island["box"][2] and island["box"][1] - 4 <= y <= island["box"][3]
               for island in islands):
            near_islands.append(name)

    # count and contents
    content_faults = []
    contents = [(c["name"].split("_", 2)[2], c["master"]) for c in islands[0]["cells"]] if islands else []
    for island in islands:
        own = [(c["name"].split("_", 2)[2], c["master"]) for c in island["cells"]]
        if own != contents:
            content_faults.append(f"{island['name']} holds other cells than the first island")
        for cell in island["cells"]:
            placed = components.get(cell["name"])
            if placed is None:
                content_faults.append(f"{cell['name']} missing")
            elif placed[0] != cell["master"]:
                content_faults.append(f"{cell['name']} is {placed[0]}, planned {cell['master']}")
            elif placed[1] not in ("FIXED", "FIRM") or abs(placed[2] / units - cell["x"]) > 0.001 \
                    or abs(placed[3] / units - cell["y"]) > 0.001:
                content_faults.append(f"{cell['name']} {placed[1]} at ({placed[2] / units}, {placed[3] / units}), "
                                      f"planned fixed at ({cell['x']}, {cell['y']})")
            elif any(overlaps(shrunk(box_of(cell["name"])), box_of(name)) for name in near_islands):
                content_faults.append(f"{cell['name']} overlaps another cell")
    whole = [island for island in islands if all(c["name"] in components for c in island["cells"])]
    report.check("spare islands", not content_faults and len(whole) == planned and len(islands) == planned,
                 "; ".join(content_faults[:4]) or
                 f"{len(whole)} whole islands of {len(contents)} cells (planned {planned}), every cell fixed at its site")

    # places: outside macro keep-outs and the pin strips along the memory pin edges
    halo = float(settings["macro_halo"])
    strip_rows = int(settings["strip_rows"])
    width, height = geometry["macro_size"]
    core_y = geometry["core"][1]
    row = 3.78
    forbidden = []
    for macro in geometry["macros"]:
        x, y = macro["x"], macro["y"]
        forbidden.append(("keep-out", [x - halo, y - halo, x + width + halo, y + height + halo]))
        if macro["pins"] == "up":
            edge = y + height + halo
            low = core_y + -(-(edge - core_y - 1e-6) // row) * row
            forbidden.append(("pin strip", [x, low, x + width + halo, low + strip_rows * row]))
        else:
            edge = y - halo
            high = core_y + ((edge - core_y + 1e-6) // row) * row
            forbidden.append(("pin strip", [x, high - strip_rows * row, x + width + halo, high]))
    place_faults = []
    for island in islands:
        for kind, box in forbidden:
            if overlaps(island["box"], box):
                place_faults.append(f"{island['name']} in a {kind}")
    report.check("spare places", not place_faults, "; ".join(place_faults[:4]) or
                 f"no island in a macro keep-out or in the {strip_rows}-row pin strips")

    # reach: every placed logic cell within the limit of a whole island
    centres = [((i["box"][0] + i["box"][2]) / 2, (i["box"][1] + i["box"][3]) / 2) for i in whole]
    limit = plan["summary"]["reach_limit_um"]
    worst, worst_cell = 0.0, None
    if centres:
        for name, component in components.items():
            master = component[0]
            if name in spare_names or not master.startswith("sg13g2_") or "fill" in master \
                    or "decap" in master or component[1] == "UNPLACED":
                continue
            box = box_of(name)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if nearest > worst:
                worst, worst_cell = nearest, name
    report.check("spare reach", centres and worst <= limit,
                 f"the farthest logic cell, {worst_cell}, is {worst:.1f} um from the centre of a whole island "
                 f"(limit {limit})")

    # ties, open outputs, clocks and chains
    tie_faults = []
    fanout_limit = int(settings["max_fanout"])
    for island in islands:
        names = {c["name"] for c in island["cells"]}
        for cell in island["cells"]:
            master = cell["master"]
            pins = cells.get(master, {}).get("pins", {})
            for pin, direction in pins.items():
                if pin in ("VDD", "VSS") or master.startswith("sg13g2_tie"):
                    continue
                net = loads.get((cell["name"], pin))
                if direction == "OUTPUT":
                    users = [c for c in design["nets"].get(output_net.get((cell["name"], pin)), [])
                             if c != (cell["name"], pin)]
                    if pin == "GCLK":
                        wanted = {(flop, "CLK") for flop in island["flops"]}
                        if not wanted <= set(users):
                            tie_faults.append(f"{cell['name']} does not clock its island's flip-flops")
                    elif users:
                        tie_faults.append(f"{cell['name']}/{pin} drives {len(users)} pins")
                    continue
                if pin == "CLK":
                    continue
                source = driver.get(net)
                tie = components.get(source[0], ("",))[0] if source else ""
                wanted = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
                if tie != wanted or source[0] not in names:
                    tie_faults.append(f"{cell['name']}/{pin} on {source}, not on a {wanted} of its island")
                elif len([c for c in design["nets"][net] if c[0] != "PIN"]) - 1 > fanout_limit:
                    tie_faults.append(f"{source[0]} drives more than {fanout_limit} pins")
        gate_clock = loads.get((island["clock_gate"], "CLK"))
        if gate_clock is None:
            tie_faults.append(f"{island['clock_gate']} has no clock")
    on_chain = [name for name in spare_names if name in chained]
    report.check("spare tie-offs", not tie_faults and not on_chain,
                 "; ".join(tie_faults[:4] + on_chain[:2]) or
                 "every spare input on a tie cell of its island within the fanout limit, every output open but "
                 "the clock gates', which clock their islands, and no spare flip-flop on a scan chain")


def shrunk(box):
    return [box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001]


def spare_cells_of(plan):
    return {cell["name"] for island in plan["islands"] for cell in island["cells"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--spares", help="island plan of a layout with spare cells")
    parser.add_argument("--start-utilization", action="store_true",
                        help="judge only the starting utilization, which stands apart from the other items")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    geometry = json.load(open(args.geometry))
    cells = read_cell_lef([args.cell_lef, args.macro_lef])
    design = read_def(args.def_file)
    units = design["units"]
    report = Report()
    macro_master = settings["macro_master"]
    halo = float(settings["macro_halo"])

    def box_of(name):
        master, _, x, y, orient = design["components"][name]
        width, height = cells[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return [x / units, y / units, x / units + width, y / units + height]

    # outline
    core = geometry["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_names = [n for n, c in design["components"].items() if c[0] == macro_master]
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in map(box_of, macro_names))
    target = float(settings["core_utilization"])

    # utilization as the requirements and the placer count it: cells with scan flip-flops and macros over the core
    if args.start_utilization:
        start = (geometry["scan_area"] + geometry["macro_area"]) / core_area
        detail = f"{start:.3f} for the netlist at RTL freeze"
        current = start
        if "frozen_from" in geometry:
            current = (geometry["netlist_scan_area"] + geometry["macro_area"]) / core_area
            detail += f", {current:.3f} for this netlist"
        report.check("start utilization", max(start, current) <= target + 0.005,
                     f"{detail}, in {core_area / 1e6:.2f} mm2 of core (limit {target})")
        return 1 if report.failures else 0

    # the sizing of flow/floorplan.py: scan cell area at core_utilization of the core beside the macros
    sizing = geometry["scan_area"] / (core_area - geometry["macro_area"])
    if "frozen_from" in geometry:
        # a frozen outline was sized for an earlier netlist: that sizing holds, and this netlist has to fit it
        filled = geometry["netlist_scan_area"] / (core_area - geometry["macro_area"])
        report.check("outline sizing", abs(sizing - target) < 0.01 and filled <= target + 0.01,
                     f"outline frozen from {geometry['frozen_from']}, sized at {sizing:.3f} of the core beside the "
                     f"macros for its netlist; this netlist with scan flip-flops fills {filled:.3f}")
    else:
        report.check("outline sizing", abs(sizing - target) < 0.01,
                     f"{sizing:.3f} of the core beside the macros for the netlist with scan flip-flops")
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = float(settings["aspect_ratio"])
    report.check("aspect ratio", abs(width / height - aspect) < 0.05 * aspect, f"{width / height:.2f}:1 (target {aspect}:1)")

    standard_area = 0.0
    for name, component in design["components"].items():
        master = component[0]
        if master != macro_master and master in cells:
            standard_area += cells[master]["size"][0] * cells[master]["size"][1]
    placed = standard_area / (core_area - macro_area)
    limit = float(settings["max_placed_utilization"])
    report.check("placed utilization", placed <= limit, f"{placed:.3f} after placement and repair (limit {limit})")

    # macros
    expected = {m["instance"]: m for m in geometry["macros"]}
    rows_ok = len(macro_names) == 12 and set(macro_names) == set(expected)
    report.check("macro count", rows_ok, f"{len(macro_names)} instances of {macro_master}")
    orient_faults = []
    for name in macro_names:
        master, status, x, y, orient = design["components"][name]
        actual = DEF_ORIENT.get(orient, orient)
        want = expected.get(name)
        if actual not in ("R0", "MX"):
            orient_faults.append(f"{name} in {actual}")
        elif want and actual != want["orient"]:
            orient_faults.append(f"{name} in {actual}, its slot wants {want['orient']}")
        if want and (abs(x / units - want["x"]) > 0.01 or abs(y / units - want["y"]) > 0.01):
            orient_faults.append(f"{name} at ({x / units}, {y / units}), planned ({want['x']}, {want['y']})")
        if status not in ("FIXED", "FIRM"):
            orient_faults.append(f"{name} is {status}")
    report.check("macro stacks and orientation", not orient_faults, "; ".join(orient_faults) or
                 "two stacks of six, pins facing their channels (R0 down, MX up), all at their planned places")
    slots = {role: (side, slot) for side, members in MACRO_STACKS for slot, role in enumerate(members)}
    role_faults = [m["role"] for m in geometry["macros"]
                   if slots[m["role"]] != (m["stack"], m["slot"]) or STACK_ORIENTS[m["slot"]] != m["orient"]]
    report.check("bank map", not role_faults, ", ".join(role_faults) or "P0 to P8, G0, G1 and H in their slots")

    # keep-outs
    keepouts = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in map(box_of, macro_names)]
    intruders = []
    for name, component in design["components"].items():
        if component[0] == macro_master or component[1] == "UNPLACED":
            continue
        box = box_of(name)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))
    unplaced = [n for n, c in design["components"].items() if c[1] == "UNPLACED"]
    report.check("all cells placed", not unplaced, f"{len(unplaced)} unplaced")

    # channels: each lies between two memory pin edges and is open to the centre column
    channel_faults = []
    least = float(settings["min_channel_height"])
    for channel in geometry["channels"]:
        low, high = channel["y"]
        if high - low < least:
            channel_faults.append(f"{channel['side']} channel at y {low:.0f} is {high - low:.1f} um high")
        facing = [m for m in geometry["macros"] if m["stack"] == channel["side"] and
                  ((m["pins"] == "up" and abs(m["y"] + geometry["macro_size"][1] - low) < 0.01) or
                   (m["pins"] == "down" and abs(m["y"] - high) < 0.01))]
        if len(facing) != 2:
            channel_faults.append(f"{channel['side']} channel at y {low:.0f} faces {len(facing)} pin edges")
    report.check("channels", not channel_faults, "; ".join(channel_faults) or
                 f"{len(geometry['channels'])} channels of at least {least} um, each between two pin edges")

    # memories standing back to back keep a gap for the p-well between their n-wells
    gap_faults = []
    back_gap = float(settings["macro_back_gap"])
    for side, _ in MACRO_STACKS:
        stack = sorted((m for m in geometry["macros"] if m["stack"] == side), key=lambda m: m["y"])
        for lower, upper in zip(stack, stack[1:]):
            if lower["pins"] == "down" and upper["pins"] == "up":
                gap = upper["y"] - lower["y"] - geometry["macro_size"][1]
                if gap < back_gap - 0.001:
                    gap_faults.append(f"{lower['role']} and {upper['role']} {gap:.2f} um apart")
    report.check("back-to-back gaps", not gap_faults, "; ".join(gap_faults) or
                 f"memories back to back stand at least {back_gap} um apart")

    # pin sides
    die = [v / units for v in design["die"]]
    centre = geometry["centre"]
    west_channel = geometry["channels"][2]["y"]
    east_channel = geometry["channels"][4]["y"]
    pin_faults = []
    for name, pin in design["pins"].items():
        if pin["xy"] is None:
            pin_faults.append(f"{name} unplaced")
            continue
        x, y = pin["xy"][0] / units, pin["xy"][1] / units
        base = name.split("[")[0]
        in_centre = centre[0] <= x <= centre[1]
        if base.startswith("s_axis_"):
            ok = x <= die[0] + 1 and west_channel[0] <= y <= west_channel[1]
            side = "west at the history channel"
        elif base.startswith("m_axis_"):
            ok = x >= die[2] - 1 and east_channel[0] <= y <= east_channel[1]
            side = "east at the middle channel"
        elif base.startswith("ahb_") or base in ("irq_frame", "fabric_clk", "fabric_rst_n"):
            ok = y >= die[3] - 1 and in_centre
            side = "north over the centre column"
        elif base in ("core_clk", "core_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
            ok = y <= die[1] + 1 and in_centre
            side = "south under the centre column"
        else:
            ok, side = False, "a side"
        if not ok:
            pin_faults.append(f"{name} at ({x:.1f}, {y:.1f}) is not {side}")
        if pin["layer"] not in (settings["pin_layer_horizontal"], settings["pin_layer_vertical"]):
            pin_faults.append(f"{name} on {pin['layer']}")
    report.check("pin sides", not pin_faults, "; ".join(pin_faults[:5]) or f"{len(design['pins'])} pins on their edges")

    # routing layers
    low, high = settings["signal_layers"].split("-")
    top_signal = LAYERS.index(high)
    layer_faults = []
    if LAYERS.index(low) != 0 or high != "Metal5":
        layer_faults.append(f"signal layers {settings['signal_layers']}, not Metal1-Metal5")
    if "TopMetal2" in design["special_layers"]:
        layer_faults.append("the grid uses TopMetal2")
    for needed in ("Metal1", "Metal5", "TopMetal1"):
        if needed not in design["special_layers"]:
            layer_faults.append(f"no grid on {needed}")
    for name, pin in design["pins"].items():
        if pin["layer"] and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > top_signal:
            layer_faults.append(f"{name} on {pin['layer']}")
    report.check("routing layers", not layer_faults, "; ".join(layer_faults) or
                 "signals on Metal1 to Metal5, grid on Metal1, Metal5 and TopMetal1, no TopMetal2")

    # scan chains
    driver = {}
    loads = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            master = design["components"].get(component, (None,))[0]
            direction = cells.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (component, pin)
            loads[(component, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def clock_root(net):
        for _ in range(40):
            for name, port in port_net.items():
                if port == net and name in design["pins"]:
                    return name
            if net not in driver:
                return "undriven"
            component, _ = driver[net]
            for pin in ("CLK", "A"):
                if (component, pin) in loads:
                    net = loads[(component, pin)]
                    break
            else:
                return component
        return "deep"

    spare_plan = json.load(open(args.spares)) if args.spares else {"islands": []}
    spare_cells = {cell["name"]: cell for island in spare_plan["islands"] for cell in island["cells"]}
    scan_flops = {n for n, c in design["components"].items()
                  if "SCD" in cells.get(c[0], {}).get("pins", {}) and n not in spare_cells}
    plain_flops = [n for n, c in design["components"].items()
                   if re.match(r"sg13g2_d(fr|ff)", c[0]) and n not in scan_flops]
    report.check("scan flip-flops", not plain_flops,
                 f"{len(scan_flops)} scan flip-flops, {len(plain_flops)} left without scan")

    synchronizers = re.search(r"\{(.*)\}", open(args.synchronizers).read()).group(1).split()
    sync_pattern = re.compile(r"(^|\.)(%s)(\[\d+\])?\." % "|".join(map(re.escape, synchronizers))) if synchronizers else None
    port_of_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port_of_net[net] = pin

    def source(net):
        for _ in range(64):
            if net is None:
                return None
            if net in port_of_net and net not in driver:
                return ("PIN", port_of_net[net])
            if net not in driver:
                return None
            component, pin = driver[net]
            if re.match(r"sg13g2_(buf|inv)_", design["components"][component][0]):
                net = loads.get((component, "A"))
                continue
            return (component, pin)
        return None

    next_flop = {}
    for flop in scan_flops:
        origin = source(loads.get((flop, "SCD")))
        if origin is not None:
            next_flop.setdefault(origin[0] if origin[0] != "PIN" else origin[1], []).append(flop)

    chains = int(settings["scan_chains"])
    chain_faults = []
    seen = set()
    lengths = []
    for index in range(chains):
        start = f"scan_in[{index}]"
        chain = []
        current = next_flop.get(start, [])
        while len(current) == 1 and current[0] not in seen:
            chain.append(current[0])
            seen.add(current[0])
            current = next_flop.get(current[0], [])
        if len(current) > 1:
            chain_faults.append(f"chain {index} forks")
        if not chain:
            chain_faults.append(f"scan_in[{index}] drives no chain")
            continue
        lengths.append(len(chain))
        if source(port_net.get(f"scan_out[{index}]")) != (chain[-1], "Q"):
            chain_faults.append(f"chain {index} does not end at scan_out[{index}]")
        domains = {clock_root(loads[(flop, "CLK")]) for flop in chain if (flop, "CLK") in loads}
        if len(domains) != 1:
            chain_faults.append(f"chain {index} mixes clocks {sorted(domains)}")
        if sync_pattern and sync_pattern.search(chain[-1]):
            chain_faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
    missing = scan_flops - seen
    if missing:
        chain_faults.append(f"{len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")
    detail = "; ".join(chain_faults[:6]) or (f"{chains} chains of {min(lengths)} to {max(lengths)} flip-flops, "
                                             "one clock each, none ending on a synchronizer")
    report.check("scan chains", not chain_faults, detail)

    if args.spares:
        check_spares(report, design, cells, geometry, settings, spare_plan, driver, loads, seen, box_of)

    enable = port_net.get("scan_en")
    fanout = len([c for c in design["nets"].get(enable, []) if c[0] != "PIN"])
    limit = int(settings["max_fanout"])
    report.check("scan enable tree", 0 < fanout <= limit, f"scan_en drives {fanout} pins (limit {limit})")

    print(f"{len(report.passes)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
