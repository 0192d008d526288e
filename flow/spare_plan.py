#!/usr/bin/env python3
import argparse
import json
import math
import re

import numpy

ROW = 3.78
SITE = 0.48
REACH = 200.0
PLAN_REACH = 190.0
EDGE_CLEARANCE = 15.0
STRIP_ROWS = 6

# one island, in placement order along its two rows
CONTENTS = [
    ("gate", "sg13g2_slgcp_1"),
    ("flop0", "sg13g2_sdfrbpq_1"),
    ("flop1", "sg13g2_sdfrbpq_1"),
    ("nand0", "sg13g2_nand2_1"),
    ("nor0", "sg13g2_nor2_1"),
    ("aoi0", "sg13g2_a21oi_1"),
    ("oai0", "sg13g2_o21ai_1"),
    ("mux0", "sg13g2_mux2_1"),
    ("inv0", "sg13g2_inv_1"),
    ("inv1", "sg13g2_inv_1"),
    ("buf0", "sg13g2_buf_2"),
]

WIDTH = {
    "sg13g2_slgcp_1": 8.16, "sg13g2_sdfrbpq_1": 16.8, "sg13g2_nand2_1": 1.92, "sg13g2_nor2_1": 1.92,
    "sg13g2_nand3_1": 2.4, "sg13g2_nor3_1": 2.4, "sg13g2_a21oi_1": 2.4, "sg13g2_o21ai_1": 2.4,
    "sg13g2_a22oi_1": 2.88, "sg13g2_mux2_1": 4.8, "sg13g2_xor2_1": 3.84, "sg13g2_xnor2_1": 3.84,
    "sg13g2_and2_1": 2.4, "sg13g2_or2_1": 2.4, "sg13g2_inv_1": 1.44, "sg13g2_inv_2": 1.92,
    "sg13g2_buf_2": 2.4, "sg13g2_buf_4": 3.84, "sg13g2_dlygate4sd3_1": 4.32, "sg13g2_tiehi": 1.92,
    "sg13g2_tielo": 1.92,
}

INPUTS = {
    "sg13g2_slgcp_1": ["GATE", "SCE"], "sg13g2_sdfrbpq_1": ["D", "SCD", "SCE", "RESET_B"],
    "sg13g2_nand2_1": ["A", "B"], "sg13g2_nor2_1": ["A", "B"], "sg13g2_nand3_1": ["A", "B", "C"],
    "sg13g2_nor3_1": ["A", "B", "C"], "sg13g2_a21oi_1": ["A1", "A2", "B1"], "sg13g2_o21ai_1": ["A1", "A2", "B1"],
    "sg13g2_a22oi_1": ["A1", "A2", "B1", "B2"], "sg13g2_mux2_1": ["A0", "A1", "S"], "sg13g2_xor2_1": ["A", "B"],
    "sg13g2_xnor2_1": ["A", "B"], "sg13g2_and2_1": ["A", "B"], "sg13g2_or2_1": ["A", "B"],
    "sg13g2_inv_1": ["A"], "sg13g2_inv_2": ["A"], "sg13g2_buf_2": ["A"], "sg13g2_buf_4": ["A"],
    "sg13g2_dlygate4sd3_1": ["A"],
}

TIE_FANOUT = 8


def snap(value, origin, pitch):
    return origin + math.floor((value - origin) / pitch + 1e-6) * pitch


def unit_centres(def_path, units):
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    sums = {unit: [0, 0.0, 0.0] for unit in units}
    for match in re.finditer(r"- (\S+) \S+ \+ (?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)", components):
        name = match.group(1).replace("\\", "")
        for unit in units:
            if name.startswith(unit + "."):
                entry = sums[unit]
                entry[0] += 1
                entry[1] += int(match.group(2)) / 1000.0
                entry[2] += int(match.group(3)) / 1000.0
    centres = {}
    for unit, (count, x, y) in sums.items():
        if count == 0:
            raise SystemExit(f"spare plan: no cell of {unit} in {def_path}")
        centres[unit] = (x / count, y / count)
    return centres


def standard_area(def_path, lef_path):
    sizes = {}
    master = None
    for line in open(lef_path):
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            master = fields[1]
        elif fields[:1] == ["SIZE"] and master:
            sizes[master] = float(fields[1]) * float(fields[3])
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    area = 0.0
    for match in re.finditer(r"- \S+ (\S+) \+", components):
        master = match.group(1)
        if master in sizes and "fill" not in master:
            area += sizes[master]
    return area


def keepouts(geometry):
    halo = geometry["halo"]
    width, height = geometry["macro_size"]
    boxes = []
    for macro in geometry["macros"]:
        x, y = macro["x"], macro["y"]
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
    return boxes


def strips(geometry):
    halo = geometry["halo"]
    width, height = geometry["macro_size"]
    core_y = geometry["core"][1]
    boxes = []
    for macro in geometry["macros"]:
        x, y = macro["x"], macro["y"]
        if macro["orient"] == "MX":
            edge = y + height + halo
            bottom = core_y + math.ceil((edge - core_y) / ROW - 1e-6) * ROW
            boxes.append((x, bottom, x + width + halo, bottom + STRIP_ROWS * ROW))
        else:
            edge = y - halo
            top = core_y + math.floor((edge - core_y) / ROW + 1e-6) * ROW
            boxes.append((x, top - STRIP_ROWS * ROW, x + width + halo, top))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def island_box(geometry, centre_x, centre_y, width):
    core_x, core_y = geometry["core"][0], geometry["core"][1]
    x = snap(centre_x - width / 2, core_x, SITE)
    y = snap(centre_y - ROW, core_y, ROW)
    return (round(x, 3), round(y, 3), round(x + width, 3), round(y + 2 * ROW, 3))


def free_points(geometry, step=5.0):
    core = geometry["core"]
    blocked = keepouts(geometry)
    xs, ys = numpy.meshgrid(numpy.arange(core[0] + step / 2, core[2], step),
                            numpy.arange(core[1] + step / 2, core[3], step))
    xs = xs.ravel()
    ys = ys.ravel()
    free = numpy.ones(xs.shape, dtype=bool)
    for box in blocked:
        free &= ~((xs >= box[0]) & (xs <= box[2]) & (ys >= box[1]) & (ys <= box[3]))
    return numpy.stack([xs[free], ys[free]], axis=1)


def reach(points, centres):
    nearest = numpy.full(len(points), numpy.inf)
    for x, y in centres:
        numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y), out=nearest)
    return float(nearest.max())


def spread(low, high, count):
    if count == 1:
        return [(low + high) / 2]
    pitch = (high - low) / count
    return [low + pitch * (index + 0.5) for index in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--start", required=True, help="layout whose control units the extra islands follow")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    geometry = json.load(open(args.geometry))
    core = geometry["core"]
    blocked = keepouts(geometry)
    pin_strips = strips(geometry)
    island_width = 0.0
    for _, master in CONTENTS:
        island_width += WIDTH[master]
    low_inputs = sum(len(INPUTS[master]) for _, master in CONTENTS) - sum(
        1 for _, master in CONTENTS if master == "sg13g2_sdfrbpq_1")
    high_inputs = sum(1 for _, master in CONTENTS if master == "sg13g2_sdfrbpq_1")
    low_ties = math.ceil(low_inputs / TIE_FANOUT)
    high_ties = math.ceil(high_inputs / TIE_FANOUT)
    island_width += (low_ties + high_ties) * WIDTH["sg13g2_tielo"]
    island_width = math.ceil(island_width / 2 / SITE) * SITE + 2 * SITE

    # centre column: staggered rows
    west_edge = max(box[2] for box in blocked if box[0] < sum(geometry["centre"]) / 2)
    east_edge = min(box[0] for box in blocked if box[0] > sum(geometry["centre"]) / 2)
    column = (west_edge + EDGE_CLEARANCE + island_width / 2, core[1] + EDGE_CLEARANCE + ROW,
              east_edge - EDGE_CLEARANCE - island_width / 2, core[3] - EDGE_CLEARANCE - ROW)
    points = free_points(geometry)
    best = None
    for rows in range(3, 16, 2):
        for per_row in range(2, 8):
            centres = []
            edges = numpy.linspace(column[0], column[2], per_row + 1)
            for index, y in enumerate(numpy.linspace(column[1], column[3], rows)):
                xs = edges if index % 2 == 0 else (edges[:-1] + edges[1:]) / 2
                centres += [("centre", float(x), float(y)) for x in xs]
            for channels_each in range(2, 7):
                layout = list(centres)
                for number, channel in enumerate(geometry["channels"]):
                    y = (channel["y"][0] + channel["y"][1]) / 2
                    low = channel["x"][0] + EDGE_CLEARANCE if channel["side"] == "west" else channel["x"][0]
                    high = channel["x"][1] if channel["side"] == "west" else channel["x"][1] - EDGE_CLEARANCE
                    layout += [(f"channel_{channel['side']}_{number % 3}", x, y)
                               for x in spread(low, high, channels_each)]
                if best is not None and len(layout) >= len(best):
                    continue
                if reach(points, [(x, y) for _, x, y in layout]) <= PLAN_REACH:
                    best = layout
    if best is None:
        raise SystemExit("spare plan: no layout of islands reaches every free point")

    # extra islands beside the control logic, fabric clock beside the register slave
    units = {"u_regs": "fabric_clk", "u_core.u_sequencer": "core_clk"}
    centres = unit_centres(args.start, list(units))
    islands = []
    for region, x, y in best:
        islands.append({"region": region, "clock": "core_clk", "centre": (x, y)})
    for unit, clock in units.items():
        x, y = centres[unit]
        for offset in (-40.0, 40.0):
            islands.append({"region": unit, "clock": clock, "centre": (x + offset, y)})

    plan = []
    boxes = []
    for number, island in enumerate(islands):
        x, y = island["centre"]
        box = island_box(geometry, x, y, island_width)
        shift = 0
        while any(overlaps(box, other) for other in blocked + pin_strips) or any(
                overlaps((box[0] - 10, box[1] - 10, box[2] + 10, box[3] + 10), other) for other in boxes):
            shift += 1
            if shift > 40:
                raise SystemExit(f"spare plan: no free site near {x:.1f} {y:.1f}")
            direction = 1 if shift % 2 else -1
            box = island_box(geometry, x, y + direction * ((shift + 1) // 2) * 2 * ROW, island_width)
        boxes.append(box)
        name = f"spare_{number}"
        cells = []
        rows = [[box[0], box[1]], [box[0], box[1] + ROW]]
        sinks = []
        for role, master in CONTENTS:
            row = 0 if rows[0][0] - box[0] <= rows[1][0] - box[0] else 1
            cells.append({"name": f"{name}_{role}", "master": master, "x": round(rows[row][0], 3),
                          "y": round(rows[row][1], 3)})
            rows[row][0] += WIDTH[master]
            for pin in INPUTS[master]:
                sinks.append((f"{name}_{role}", pin))
        ties = []
        low = [sink for sink in sinks if sink[1] != "RESET_B"]
        high = [sink for sink in sinks if sink[1] == "RESET_B"]
        for kind, group, master in (("low", low, "sg13g2_tielo"), ("high", high, "sg13g2_tiehi")):
            for index in range(math.ceil(len(group) / TIE_FANOUT)):
                row = 0 if rows[0][0] <= rows[1][0] else 1
                tie = f"{name}_tie{kind}{index}"
                cells.append({"name": tie, "master": master, "x": round(rows[row][0], 3),
                              "y": round(rows[row][1], 3)})
                rows[row][0] += WIDTH[master]
                ties.append({"cell": tie, "loads": [list(sink) for sink in group[index * TIE_FANOUT:
                                                                                   (index + 1) * TIE_FANOUT]]})
        if max(rows[0][0], rows[1][0]) > box[2] + 1e-6:
            raise SystemExit(f"spare plan: island {name} overflows its box")
        plan.append({"name": name, "region": island["region"], "clock": island["clock"],
                     "box": list(box), "cells": cells, "ties": ties,
                     "clock_gate": f"{name}_gate",
                     "flops": [cell["name"] for cell in cells if cell["master"] == "sg13g2_sdfrbpq_1"]})

    placed_area = standard_area(args.start, args.lef)
    area = sum(WIDTH[cell["master"]] * ROW for island in plan for cell in island["cells"])
    island_centres = [((i["box"][0] + i["box"][2]) / 2, (i["box"][1] + i["box"][3]) / 2) for i in plan]
    summary = {
        "islands": len(plan),
        "island_size": [round(island_width, 3), 2 * ROW],
        "cells_per_island": len(plan[0]["cells"]),
        "spare_area_um2": round(area, 1),
        "spare_share_pct": round(100 * area / placed_area, 3),
        "plan_reach_um": round(reach(points, island_centres), 1),
        "reach_limit_um": REACH,
        "pin_strip_rows": STRIP_ROWS,
    }
    generator = "generated by flow/spare_plan.py (make spare-plan) from the 1.2 floorplan and final layout"
    json.dump({"generated_by": generator, "summary": summary, "islands": plan}, open(args.json, "w"), indent=1)

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# {generator}\n")
        tcl.write("set spare_islands {\n")
        for island in plan:
            cells = " ".join(f"{{{cell['name']} {cell['master']} {cell['x']} {cell['y']}}}" for cell in island["cells"])
            ties = " ".join("{%s {%s}}" % (tie["cell"], " ".join(f"{{{c} {p}}}" for c, p in tie["loads"]))
                            for tie in island["ties"])
            flops = " ".join(island["flops"])
            tcl.write(f"  {{{island['name']} {island['clock']} {{{' '.join(map(str, island['box']))}}} "
                      f"{island['clock_gate']} {{{flops}}} {{{cells}}} {{{ties}}}}}\n")
        tcl.write("}\n")
    print(" ".join(f"{key} {value}" for key, value in summary.items()))


if __name__ == "__main__":
    main()
