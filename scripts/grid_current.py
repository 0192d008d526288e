#!/usr/bin/env python3
"""Holds the supply grid's currents from a static IR run to the technology LEF's DC current limits."""

import argparse
import csv
import re
import sys
from collections import defaultdict

CUT_BETWEEN = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}


def read_limits(path):
    limits = {}
    layer = None
    for line in open(path):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", line)
        if match and layer:
            limits[layer] = float(match.group(1))
    return limits


def read_grid(path, nets):
    """Narrowest wire of each layer and fewest cuts of each cut layer in the supply nets."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = {}
    vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if vias:
        for match in re.finditer(r"- (\S+)(.*?);", vias.group(1), re.S):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", match.group(2))
            if layers and rowcol:
                cuts[match.group(1)] = (layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2)))
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not special:
        sys.exit(f"{path}: no SPECIALNETS section")
    widths = defaultdict(lambda: float("inf"))
    fewest = defaultdict(lambda: float("inf"))
    for net in re.finditer(r"\n\s*- (\S+) (.*?);", special.group(1), re.S):
        if net.group(1) not in nets:
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)([^\n]*)", net.group(2)):
            layer, width, rest = wire.group(1), int(wire.group(2)), wire.group(3)
            if width > 0:
                widths[layer] = min(widths[layer], width / units)
            for name in re.findall(r"\)\s+(\S+)\s*$", rest):
                if name in cuts:
                    cut_layer, count = cuts[name]
                    fewest[cut_layer] = min(fewest[cut_layer], count)
    return widths, fewest


def read_macro_pins(paths):
    """Narrowest supply pin shape of the macros on each layer."""
    widths = defaultdict(lambda: float("inf"))
    for path in paths:
        text = open(path).read()
        for pin in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", text, re.S):
            if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            layer = None
            for line in pin.group(2).splitlines():
                match = re.match(r"\s*LAYER (\S+)", line)
                if match:
                    layer = match.group(1)
                match = re.match(r"\s*RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", line)
                if match and layer:
                    x0, y0, x1, y1 = map(float, match.groups())
                    widths[layer] = min(widths[layer], abs(x1 - x0), abs(y1 - y0))
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of macros whose supply pins carry grid current")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the IR run")
    args = parser.parse_args()

    limits = read_limits(args.lef)
    nets = [path.rsplit("/", 1)[-1].split(".")[0] for path in args.currents]
    widths, fewest = read_grid(args.def_file, nets)
    for layer, width in read_macro_pins(args.macro_lef).items():
        widths[layer] = min(widths[layer], width)

    # worst density per layer, in mA per um of width or mA per cut
    worst = {}
    failures = 0
    for path in args.currents:
        rows = 0
        with open(path) as handle:
            for row in csv.DictReader(handle):
                rows += 1
                try:
                    low, high = row["Node0 Layer"], row["Node1 Layer"]
                    current = abs(float(row["Current"])) * 1000.0
                except (KeyError, ValueError):
                    sys.exit(f"{path}: line {rows + 1} not understood")
                if low == high:
                    layer, share = low, widths[low]
                else:
                    layer = CUT_BETWEEN.get((low, high)) or CUT_BETWEEN.get((high, low))
                    if layer is None:
                        sys.exit(f"{path}: line {rows + 1} joins {low} and {high}, which share no cut layer")
                    share = fewest[layer]
                if share == float("inf"):
                    sys.exit(f"{path}: {layer} carries current but the layout's grid has no width or cut count for it")
                if layer not in limits:
                    sys.exit(f"{path}: the LEF gives {layer} no DC current limit")
                density = current / share
                key = (path, layer)
                if key not in worst or density > worst[key][0]:
                    worst[key] = (density, row)
        if rows == 0:
            sys.exit(f"{path}: no segments")

    for (path, layer), (density, row) in sorted(worst.items()):
        limit = limits[layer]
        unit = "mA/um" if layer.startswith(("Metal", "TopMetal")) else "mA/cut"
        status = "pass" if density <= limit else "FAIL"
        failures += status == "FAIL"
        where = f"({row['Node0 X location']}, {row['Node0 Y location']})"
        print(f"{status}  {path.rsplit('/', 1)[-1]:18} {layer:10} {density:9.4f} {unit:6} of {limit:5.2f}  at {where}")
    print(f"{len(worst) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
