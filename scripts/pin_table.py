#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap
from collections import defaultdict

EDGES = ["north", "south", "west", "east"]


def read_macro(path, name):
    macros = []
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros.append({"name": words[1], "size": None, "pins": []})
        elif not macros:
            continue
        elif words[0] == "SIZE":
            macros[-1]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            macros[-1]["pins"].append(pin)
        elif words[0] == "END" and pin and words[1:] == [pin["name"]]:
            pin = None
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pin["shapes"].append((layer, [float(value) for value in words[1:5]]))
    if name:
        macros = [macro for macro in macros if macro["name"] == name]
    if len(macros) != 1 or not macros[0]["size"]:
        sys.exit(f"{path}: expected one macro{' ' + name if name else ''} with a size, found {len(macros)}")
    macro = macros[0]
    return macro["name"], macro["size"][0], macro["size"][1], macro["pins"]


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(distances, key=distances.get)


def bus_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# longest prefix, ending at an underscore, that another bus on the same edge shares
def group_of(bus, others):
    cuts = [index + 1 for index, character in enumerate(bus) if character == "_"]
    for cut in reversed(cuts):
        prefix = bus[:cut]
        if any(other != bus and other.startswith(prefix) for other in others):
            return prefix + "*"
    return bus


def number(value):
    return f"{value:,.2f}"


def span(axis, low, high):
    return f"{axis} = {number(low)}" if low == high else f"{axis} = {number(low)} to {number(high)}"


def cell(text, first="     - "):
    return textwrap.wrap(text, 79, initial_indent=first, subsequent_indent="       ", break_on_hyphens=False)


def signal_table(pins, width, height):
    buses = defaultdict(lambda: {"bits": [], "centres": [], "layers": set()})
    edges = {}
    for pin in pins:
        if pin["use"] != "SIGNAL" or not pin["shapes"]:
            continue
        layer, rect = pin["shapes"][0]
        edge = edge_of(rect, width, height)
        bus, bit = bus_of(pin["name"])
        if edges.setdefault(bus, edge) != edge:
            sys.exit(f"bus {bus} lies on the {edges[bus]} and the {edge} edge")
        along = (rect[0] + rect[2]) / 2 if edge in ("north", "south") else (rect[1] + rect[3]) / 2
        buses[bus]["centres"].append(along)
        buses[bus]["layers"].add(layer)
        if bit is not None:
            buses[bus]["bits"].append(bit)

    rows = []
    for edge in EDGES:
        names = [bus for bus in buses if edges[bus] == edge]
        groups = defaultdict(list)
        for bus in names:
            groups[group_of(bus, names)].append(bus)
        for group, members in groups.items():
            centres = [centre for bus in members for centre in buses[bus]["centres"]]
            layers = sorted({layer for bus in members for layer in buses[bus]["layers"]})
            ports = []
            for bus in sorted(members, key=lambda bus: min(buses[bus]["centres"])):
                bits = buses[bus]["bits"]
                ports.append(f"``{bus}[{max(bits)}:{min(bits)}]``" if bits else f"``{bus}``")
            axis = "x" if edge in ("north", "south") else "y"
            rows.append((min(centres), edge, f"``{group}``", ", ".join(ports), ", ".join(layers), len(centres),
                         span(axis, min(centres), max(centres))))
    rows.sort(key=lambda row: (EDGES.index(row[1]), row[0]))

    lines = [".. list-table:: Signal pins by edge",
             "   :header-rows: 1",
             "   :widths: 8 12 44 9 7 20",
             "",
             "   * - Edge",
             "     - Group",
             "     - Ports",
             "     - Layer",
             "     - Pins",
             "     - Pin centres (um)"]
    for _, edge, group, ports, layers, count, where in rows:
        lines += [f"   * - {edge}", f"     - {group}", *cell(ports), f"     - {layers}", f"     - {count}",
                  f"     - {where}"]
    return lines


def supply_table(pins):
    lines = [".. list-table:: Supply pins",
             "   :header-rows: 1",
             "   :widths: 10 12 10 10 12 23 23",
             "",
             "   * - Net",
             "     - Layer",
             "     - Straps",
             "     - Width (um)",
             "     - Pitch (um)",
             "     - Strap centres (um)",
             "     - Strap extent (um)"]
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        rects = [rect for _, rect in pin["shapes"]]
        vertical = all(rect[3] - rect[1] > rect[2] - rect[0] for rect in rects)
        low, high = (0, 2) if vertical else (1, 3)
        widths = sorted({round(rect[high] - rect[low], 3) for rect in rects})
        centres = sorted((rect[low] + rect[high]) / 2 for rect in rects)
        pitches = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
        axis, across = ("x", "y") if vertical else ("y", "x")
        start = min(rect[1 - low] for rect in rects)
        end = max(rect[3 - low] for rect in rects)
        lines += [f"   * - ``{pin['name']}``",
                  f"     - {', '.join(layers)}",
                  f"     - {len(rects)} {'vertical' if vertical else 'horizontal'}",
                  f"     - {' or '.join(number(width) for width in widths)}",
                  f"     - {' or '.join(number(pitch) for pitch in pitches)}",
                  f"     - {span(axis, centres[0], centres[-1])}",
                  f"     - {span(across, start, end)}"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro")
    args = parser.parse_args()

    _, width, height, pins = read_macro(args.lef, args.macro)
    print("\n".join(signal_table(pins, width, height)))
    print()
    print("\n".join(supply_table(pins)))


if __name__ == "__main__":
    main()
