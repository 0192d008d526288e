#!/usr/bin/env python3
"""Power of a layout by kind, clock tree level, clock and unit, from the sign-off power check's instance table.

The instance table (power/instances.tsv of a sign-off run) gives each cell's power on the workload run. The
netlist of the same layout tells which cells are flip-flops, clock gates and clock tree buffers, which clock
reaches each register, and how deep each tree buffer stands. With the run's activity (activity/activity.tcl)
the duty of each clock gate's enable pin is given too, since that is the share of clocks that its bank takes.

    power_table.py --netlist L.v --instances instances.tsv [--activity activity.tcl] [--json out.json]
"""
import argparse
import collections
import json
import re
import sys

ROOTS = ("core_clk", "fabric_clk")
COARSE_GATE = "u_band_clock_gate.u_cell"
FLOP = re.compile(r"^sg13g2_s?df|^sg13g2_sdfrbp")
GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        cells[clean(name)] = (cell, {pin: clean(net) for pin, net in PIN.findall(pins) if net})
    if not cells:
        sys.exit(f"power_table: no cells read from {path}")
    return cells


def clock_structure(cells):
    """Tree buffers with their depth and root, and the clock that reaches each register."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK", "A_CLK"):
                loads[net].append((name, pin))
    tree = {}      # buffer -> (root, depth, behind a fine gate)
    reach = {}     # register or gate or memory -> (root, gate or None)
    frontier = [(root, root, 0, None) for root in ROOTS]
    while frontier:
        net, root, depth, gate = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if pin == "A" and BUFFER.match(cell) and name not in tree:
                tree[name] = (root, depth, gate)
                output = pins.get("X") or pins.get("Y")
                if output:
                    frontier.append((output, root, depth + 1, gate))
            elif pin == "CLK" and GATE.match(cell) and name not in reach:
                reach[name] = (root, gate)
                if name == COARSE_GATE:
                    frontier.append((pins["GCLK"], "band_clk", depth + 1, gate))
                else:
                    frontier.append((pins["GCLK"], root, depth + 1, name))
            elif pin in ("CLK", "A_CLK") and name not in reach:
                reach[name] = (root, gate)
    return tree, reach


def kind_of(name, cell, tree):
    if cell.startswith("RM_"):
        return "memories"
    if FLOP.match(cell):
        return "flip-flops"
    if GATE.match(cell):
        return "clock gates"
    if name in tree:
        return "clock tree"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "fill, decap, diodes"
    return "logic"


def unit_of(name):
    parts = re.split(r"[./]", name.replace("$", "."))
    if parts[0] == "u_core" and len(parts) > 2:
        part = re.sub(r"\[\d+\]$", "", parts[1])
        return "u_core." + part
    if len(parts) > 1:
        return parts[0]
    return "top"


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_table: no activity read from {path}")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity")
    parser.add_argument("--json")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    tree, reach = clock_structure(cells)
    power = {}
    with open(args.instances) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or "total_w" not in head:
            sys.exit("power_table: unexpected instance table head " + repr(head))
        column = head.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = float(fields[column])
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit(f"power_table: {len(missing)} cells of the netlist have no power, such as {missing[0]}")
    total = sum(power.values())

    by_kind = collections.Counter()
    count_kind = collections.Counter()
    by_level = collections.defaultdict(lambda: [0, 0.0])
    by_clock = collections.defaultdict(lambda: {"flops": 0, "flop_w": 0.0, "tree": 0, "tree_w": 0.0,
                                                "gated_flops": 0, "gated_flop_w": 0.0})
    by_unit = collections.defaultdict(lambda: collections.Counter())
    gates = {}
    for name, (cell, pins) in cells.items():
        kind = kind_of(name, cell, tree)
        watts = power[name]
        by_kind[kind] += watts
        count_kind[kind] += 1
        if kind == "clock tree":
            root, depth, gate = tree[name]
            level = "behind fine gates" if gate else f"level {depth}"
            by_level[level][0] += 1
            by_level[level][1] += watts
            by_clock[root]["tree"] += 1
            by_clock[root]["tree_w"] += watts
            continue
        unit = unit_of(name)
        by_unit[unit][kind] += watts
        by_unit[unit]["total"] += watts
        if kind == "flip-flops":
            by_unit[unit]["flops"] += 1
            root, gate = reach.get(name, ("unclocked", None))
            by_clock[root]["flops"] += 1
            by_clock[root]["flop_w"] += watts
            if root == "band_clk" and not gate:
                gates.setdefault(COARSE_GATE, []).append(name)
            if gate:
                by_clock[root]["gated_flops"] += 1
                by_clock[root]["gated_flop_w"] += watts
                gates.setdefault(gate, []).append(name)
        if kind == "clock gates":
            gates.setdefault(name, [])

    activity = read_activity(args.activity) if args.activity else None
    gate_rows = []
    for gate, flops in sorted(gates.items()):
        cell, pins = cells[gate]
        duty = None
        if activity is not None:
            enable = gate + ".GATE"
            if enable not in activity:
                sys.exit(f"power_table: no activity for the enable pin {enable}")
            duty = activity[enable][1]
        unit = "band_clk (coarse gate)" if gate == COARSE_GATE else (unit_of(flops[0]) if flops else unit_of(gate))
        gate_rows.append({"gate": gate, "unit": unit,
                          "flops": len(flops), "duty": duty})

    mw = lambda watts: round(watts * 1e3, 3)
    print(f"total {mw(total)} mW, {len(cells)} cells")
    print("\nkind                   cells      mW   share")
    for kind, watts in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"{kind:20s} {count_kind[kind]:7d} {mw(watts):8.3f} {100 * watts / total:6.1f}%")
    print("\nclock tree            buffers     mW")
    for level in sorted(by_level, key=lambda text: (text.startswith("behind"), int(text.split()[-1]) if text[0] == "l" else 0)):
        print(f"{level:20s} {by_level[level][0]:7d} {mw(by_level[level][1]):8.3f}")
    print("\nclock          flops  flop mW  uW/flop  gated flops  gated mW  tree buffers  tree mW")
    for clock, row in sorted(by_clock.items()):
        per = 1e6 * row["flop_w"] / row["flops"] if row["flops"] else 0.0
        print(f"{clock:12s} {row['flops']:7d} {mw(row['flop_w']):8.3f} {per:8.2f} {row['gated_flops']:12d} "
              f"{mw(row['gated_flop_w']):9.3f} {row['tree']:13d} {mw(row['tree_w']):8.3f}")
    print("\nunit                        flops  flops mW  logic mW  gates mW  memories mW  total mW")
    for unit, row in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        print(f"{unit:26s} {row['flops']:7d} {mw(row['flip-flops']):9.3f} {mw(row['logic']):9.3f} "
              f"{mw(row['clock gates']):9.3f} {mw(row['memories']):12.3f} {mw(row['total']):9.3f}")
    if gate_rows:
        print("\nunit                        gates  flops gated  mean duty")
        units = collections.defaultdict(list)
        for row in gate_rows:
            units[row["unit"]].append(row)
        for unit, rows in sorted(units.items(), key=lambda item: -sum(r["flops"] for r in item[1])):
            flops = sum(r["flops"] for r in rows)
            duty = "-" if activity is None else \
                f"{sum(r['duty'] * r['flops'] for r in rows) / max(flops, 1):.4f}"
            print(f"{unit:26s} {len(rows):7d} {flops:12d} {duty:>10s}")
    if activity is not None:
        # registers that no gate holds, by RTL name: how often their output moves against their clock edges
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (cell, pins) in cells.items():
            if not FLOP.match(cell) or reach.get(name, (None, None))[1]:
                continue
            stem = re.sub(r"\$_\w+$", "", name)
            stem = re.sub(r"\[\d+\]", "[]", stem)
            clock = activity.get(name + ".CLK", (0.0, 0.0))[0]
            output = activity.get(name + ".Q", (0.0, 0.0))[0]
            row = groups[stem]
            row[0] += 1
            row[1] += power[name]
            row[2] += clock
            row[3] += output
        ungated_rows = sorted(groups.items(), key=lambda item: -item[1][1])
        print("\nregisters without a fine gate   flops       mW  clock edges/s  output moves per edge")
        for stem, (count, watts, clock, output) in ungated_rows[:25]:
            edges = clock / 2 / count
            moves = output / clock * 2 if clock else 0.0
            print(f"{stem[:32]:32s} {count:5d} {mw(watts):8.3f} {edges:14.3e} {moves:22.4f}")
    if args.json:
        json.dump({"total_mw": mw(total), "kinds": {k: mw(v) for k, v in by_kind.items()},
                   "kind_counts": dict(count_kind),
                   "levels": {k: [v[0], mw(v[1])] for k, v in by_level.items()},
                   "clocks": {k: dict(v) for k, v in by_clock.items()},
                   "units": {k: {kk: (mw(vv) if kk != "flops" else vv) for kk, vv in v.items()}
                             for k, v in by_unit.items()},
                   "gates": gate_rows}, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
