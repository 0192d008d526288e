#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

from cell_count import cell_area, read_liberty_areas, read_netlist

# stacks from the top of the core down; each pair of memories faces one channel
MACRO_STACKS = [
    ("west", ["u_pbank_0", "u_pbank_1", "u_pbank_2", "u_pbank_3", "u_gbank_0", "u_hist"]),
    ("east", ["u_pbank_4", "u_pbank_5", "u_pbank_6", "u_pbank_7", "u_pbank_8", "u_gbank_1"]),
]
STACK_ORIENTS = ["R0", "MX", "R0", "MX", "R0", "MX"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}")
            words = value.split()
            settings[match.group(1)] = words if len(words) > 1 else value
    return settings


def read_lef(path):
    macros = {}
    sites = {}
    text = open(path).read()
    for match in re.finditer(r"\nMACRO (\S+)\n(.*?)\nEND \1", text, re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        pins = {}
        for pin in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", match.group(2), re.S):
            rect = re.search(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2))
            if rect and "USE SIGNAL" in pin.group(2):
                pins[pin.group(1)] = [float(v) for v in rect.groups()]
        macros[match.group(1)] = {"size": [float(size.group(1)), float(size.group(2))], "pins": pins}
    for match in re.finditer(r"\nSITE\s+(\S+)\s*\n(.*?)\nEND\s+\1", text, re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        sites[match.group(1)] = [float(size.group(1)), float(size.group(2))]
    return macros, sites


def snap(value, pitch, up=False):
    steps = value / pitch
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * pitch, 4)


def spread(names, start, pitch):
    return [(name, round(start + index * pitch, 3)) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dereverb")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    utilization = float(settings["core_utilization"])
    aspect = float(settings["aspect_ratio"])
    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    macro_master = settings["macro_master"]
    prefix = settings["scan_twin_prefix"]
    pin_pitch = float(settings["pin_pitch"])

    areas = read_liberty_areas(args.liberty)
    _, sites = read_lef(args.cell_lef)
    macros, _ = read_lef(args.macro_lef)
    site_width, row_height = sites["CoreSite"]
    macro_width, macro_height = macros[macro_master]["size"]
    ports, cells, instances = read_netlist(args.netlist, args.top)

    # area with every flip-flop at its scan twin
    standard, with_scan, flops, buffers = cell_area(cells, areas, prefix, macro_master)
    macro_instances = [name for name, master in instances if master == macro_master]
    if len(macro_instances) != 12:
        sys.exit(f"expected 12 {macro_master} instances, found {len(macro_instances)}")
    macro_area = len(macro_instances) * macro_width * macro_height
    core_area = with_scan / utilization + macro_area

    # outline
    # utilization holds; where the channels would fall below their least height, the outline grows taller
    least_width = 2 * macro_width + float(settings["min_centre_width"])
    back_gap = float(settings["macro_back_gap"])
    least_height = 6 * macro_height + 3 * float(settings["min_channel_height"]) + 2 * back_gap
    core_width = snap(max(math.sqrt(core_area * aspect), least_width), site_width, up=True)
    core_height = snap(max(core_area / core_width, least_height), row_height, up=True)
    core_x = snap(margin + float(settings["edge_corridor"]), site_width, up=True)
    core_y = snap(margin, row_height, up=True)
    die_width = round(core_x * 2 + core_width, 4)
    die_height = round(core_y * 2 + core_height, 4)

    # two stacks of six memories on the west and east edges, pins facing three channels each
    # memory pairs between channels sit back to back, so every channel is lined with pins on both sides
    stack_x = {"west": core_x, "east": core_x + snap(core_width - macro_width, site_width)}
    channel = (core_height - 6 * macro_height - 2 * back_gap) / 3
    slot_y = []
    top = core_y + core_height
    for pair in range(3):
        upper = snap(top - macro_height - (back_gap if pair else 0), row_height)
        lower = snap(upper - channel - macro_height, row_height)
        slot_y += [upper, lower]
        top = lower
    slot_y[-1] = core_y
    centre = [stack_x["west"] + macro_width, stack_x["east"]]

    by_role = {}
    for name in macro_instances:
        match = re.search(r"(u_pbank_\d+|u_gbank_\d+|u_hist)(?![\w])", name)
        if not match:
            sys.exit(f"macro {name} has no bank name")
        by_role[match.group(1)] = name
    placements = []
    for side, roles in MACRO_STACKS:
        for slot, (role, orient) in enumerate(zip(roles, STACK_ORIENTS)):
            if role not in by_role:
                sys.exit(f"no macro for {role}")
            placements.append({"role": role, "instance": by_role[role], "stack": side, "slot": slot,
                               "x": round(stack_x[side], 4), "y": round(slot_y[slot], 4), "orient": orient,
                               "pins": "down" if orient == "R0" else "up"})

    # channels between the pin edges, from the top down
    channels = []
    for side in ("west", "east"):
        for pair in range(3):
            low = slot_y[2 * pair + 1] + macro_height
            high = slot_y[2 * pair]
            channels.append({"side": side, "x": [round(stack_x[side], 4), round(stack_x[side] + macro_width, 4)],
                             "y": [round(low, 4), round(high, 4)]})
    channel_height = min(channel["y"][1] - channel["y"][0] for channel in channels)

    # pins
    groups = {"west": [], "east": [], "north": [], "south_core": [], "south_test": []}
    for name, direction in ports:
        base = name.split("[")[0]
        if base.startswith("s_axis_"):
            groups["west"].append(name)
        elif base.startswith("m_axis_"):
            groups["east"].append(name)
        elif base.startswith("ahb_") or base in ("irq_frame", "fabric_clk", "fabric_rst_n"):
            groups["north"].append(name)
        elif base in ("core_clk", "core_rst_n", "test_mode", "scan_en"):
            groups["south_core"].append(name)
        elif base in ("scan_in", "scan_out"):
            groups["south_test"].append(name)
        else:
            sys.exit(f"port {name} has no side")

    def centred(names, low, high, pitch, grid):
        length = (len(names) - 1) * pitch
        if length > high - low:
            sys.exit(f"{len(names)} pins do not fit between {low:.1f} and {high:.1f}")
        start = snap((low + high - length) / 2, grid)
        return spread(names, start, pitch)

    pins = []
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    track_x = float(settings["track_pitch_x"])
    track_y = float(settings["track_pitch_y"])
    y_pitch = snap(pin_pitch, track_y, up=True)
    x_pitch = snap(pin_pitch, track_x, up=True)
    # input stream at the mouth of the history channel, output stream at the east middle channel
    west_channel = channels[2]["y"]
    east_channel = channels[4]["y"]
    for name, y in centred(groups["west"], west_channel[0] + halo, west_channel[1] - halo, y_pitch, track_y):
        pins.append({"name": name, "side": "west", "layer": horizontal, "x": 0.0, "y": y})
    for name, y in centred(groups["east"], east_channel[0] + halo, east_channel[1] - halo, y_pitch, track_y):
        pins.append({"name": name, "side": "east", "layer": horizontal, "x": die_width, "y": y})
    for name, x in centred(groups["north"], centre[0] + halo, centre[1] - halo, x_pitch, track_x):
        pins.append({"name": name, "side": "north", "layer": vertical, "x": x, "y": die_height})
    south = groups["south_core"] + groups["south_test"]
    for name, x in centred(south, centre[0] + halo, centre[1] - halo, 2 * x_pitch, track_x):
        pins.append({"name": name, "side": "south", "layer": vertical, "x": x, "y": 0.0})

    geometry = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [core_x, core_y, round(core_x + core_width, 4), round(core_y + core_height, 4)],
        "cells": sum(count for master, count in cells.items() if master != macro_master),
        "buffers": buffers,
        "flops": flops,
        "standard_area": round(standard, 1),
        "scan_area": round(with_scan, 1),
        "macro_area": round(macro_area, 1),
        "utilization": utilization,
        "channel_height": round(channel_height, 2),
        "centre": [round(v, 4) for v in centre],
        "macro_size": [macro_width, macro_height],
        "halo": halo,
        "macros": placements,
        "channels": channels,
        "pins": pins,
    }
    with open(args.json, "w") as out:
        json.dump(geometry, out, indent=1)

    with open(args.tcl, "w") as out:
        die = geometry["die"]
        core = geometry["core"]
        out.write(f"set die_area {{{die[0]} {die[1]} {die[2]} {die[3]}}}\n")
        out.write(f"set core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}}\n\n")
        out.write("set macro_places {\n")
        for place in placements:
            out.write(f"  {{{place['instance']}}} {{{place['x']} {place['y']} {place['orient']}}}\n")
        out.write("}\n\n")
        out.write("set channels {\n")
        for channel in channels:
            out.write(f"  {{{channel['x'][0]} {channel['y'][0]} {channel['x'][1]} {channel['y'][1]}}}\n")
        out.write("}\n\n")
        out.write("set pin_places {\n")
        for pin in pins:
            out.write(f"  {{{pin['name']}}} {{{pin['layer']} {pin['x']} {pin['y']}}}\n")
        out.write("}\n")

    print(f"cells {geometry['cells']} (buffers {buffers}), flip-flops {flops}")
    print(f"standard-cell area {standard:.0f} um2, with scan flip-flops {with_scan:.0f} um2")
    print(f"core {core_width:.2f} x {core_height:.2f} um ({core_width / core_height:.2f}:1), "
          f"die {die_width:.2f} x {die_height:.2f} um")
    print(f"channels {channel_height:.1f} um high, centre column {centre[1] - centre[0]:.1f} um wide")


if __name__ == "__main__":
    main()
