#!/usr/bin/env python3

import argparse
import json
import re
import sys


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
                cell = None
    return areas


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"\nmodule\s+%s\s*\((.*?)\nendmodule" % re.escape(top), "\n" + text, re.S)
    if not module:
        sys.exit(f"module {top} not found in {path}")
    body = module.group(1)
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports.append((name, direction))
        else:
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                ports.append((f"{name}[{bit}]", direction))
    cells = {}
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[master] = cells.get(master, 0) + 1
        instances.append((name.lstrip("\\"), master))
    return ports, cells, instances


def scan_twin(master, areas, prefix):
    match = re.match(r"sg13g2_(d\w+)", master)
    if match:
        twin = prefix + match.group(1)
        if twin in areas:
            return twin
    return None


def cell_area(cells, areas, prefix, macro_master):
    standard = 0.0
    with_scan = 0.0
    flops = 0
    buffers = 0
    missing = []
    for master, count in cells.items():
        if master == macro_master:
            continue
        if master not in areas:
            missing.append(master)
            continue
        standard += count * areas[master]
        twin = scan_twin(master, areas, prefix)
        if twin:
            flops += count
            with_scan += count * areas[twin]
        else:
            with_scan += count * areas[master]
        if re.match(r"sg13g2_buf_", master):
            buffers += count
    if missing:
        sys.exit("cells without a Liberty area: " + " ".join(sorted(missing)))
    return standard, with_scan, flops, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dereverb")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--scan-prefix", default="sg13g2_s")
    parser.add_argument("--json")
    args = parser.parse_args()

    areas = read_liberty_areas(args.liberty)
    _, cells, _ = read_netlist(args.netlist, args.top)
    standard, with_scan, flops, buffers = cell_area(cells, areas, args.scan_prefix, args.macro)
    total = sum(count for master, count in cells.items() if master != args.macro)
    result = {"cells": total, "cells_without_buffers": total - buffers, "buffers": buffers, "flops": flops,
              "macros": cells.get(args.macro, 0), "area": round(standard, 1), "area_with_scan": round(with_scan, 1),
              "by_cell": dict(sorted(cells.items()))}
    print(f"cells {total}, without buffers {total - buffers}, flip-flops {flops}, "
          f"macros {result['macros']}")
    print(f"area {standard:.0f} um2, with scan flip-flops {with_scan:.0f} um2")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1)


if __name__ == "__main__":
    main()
