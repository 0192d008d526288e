#!/usr/bin/env python3
"""Before-and-after tables of two sign-off runs, from the figures of their report.json.

Slack of each mode and corner, the clock figures, power by group and the layout's size, as RST list tables.

    release_compare.py --before NAME=report.json --after NAME=report.json
"""
import argparse
import json
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CLOCK = [("clock_latency_ns", "clock latency (ns)", 3), ("clock_skew_ns", "clock skew (ns)", 3),
         ("port_skew_ns", "port skew (ns)", 3), ("clock_slew_ps", "clock slew (ps)", 1)]
POWER = [("power_mw", "total"), ("sequential_power_mw", "sequential (flip-flops, clock gates)"),
         ("clock_power_mw", "clock tree"), ("combinational_power_mw", "logic"), ("macro_power_mw", "memories"),
         ("internal_power_mw", "of which internal"), ("switching_power_mw", "of which switching"),
         ("leakage_power_mw", "of which leakage"), ("workload_energy_nj", "workload energy (nJ)")]
SIZE = [("synth_cells", "synthesized cells", 0), ("registers", "registers", 0), ("placed_cells", "placed cells", 0),
        ("cell_area_um2", "cell area (um2)", 0), ("utilisation_pct", "utilization (%)", 1),
        ("wire_length_um", "wire length (um)", 0), ("vias", "vias", 0)]


def load(spec):
    name, _, path = spec.partition("=")
    if not path:
        sys.exit(f"release_compare: give NAME=report.json, not {spec}")
    report = json.load(open(path))
    return name, report.get("figures", {}), report.get("verdict", "?")


def figure(figures, key):
    if key not in figures:
        sys.exit(f"release_compare: the report has no figure {key}")
    return figures[key]


def table(title, head, rows):
    print(f"\n{title}\n")
    print(".. list-table::\n   :header-rows: 1\n")
    for index, row in enumerate([head] + rows):
        for column, cell in enumerate(row):
            print(f"   {'* -' if column == 0 else '  -'} {cell}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    (name_a, a, verdict_a), (name_b, b, verdict_b) = load(args.before), load(args.after)
    head = ["", name_a, name_b, "change"]
    print(f"verdicts: {name_a} {verdict_a}, {name_b} {verdict_b}")

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                x, y = figure(a, key), figure(b, key)
                rows.append([f"{mode} {corner.split('_')[0]} {kind} (ns)", f"{x:+.3f}", f"{y:+.3f}", f"{y - x:+.3f}"])
    table("Worst slack by mode and corner", head, rows)

    rows = [[label, f"{figure(a, key):.{digits}f}", f"{figure(b, key):.{digits}f}",
             f"{figure(b, key) - figure(a, key):+.{digits}f}"] for key, label, digits in CLOCK]
    table("Clock figures", head, rows)

    rows = []
    for key, label in POWER:
        x, y = figure(a, key), figure(b, key)
        rows.append([label + ("" if "nJ" in label else " (mW)"), f"{x:.2f}", f"{y:.2f}",
                     f"{y - x:+.2f} ({100 * (y - x) / x:+.0f}%)" if x else "-"])
    table("Power on the workload run, typical corner", head, rows)

    rows = [[label, f"{figure(a, key):,.{digits}f}", f"{figure(b, key):,.{digits}f}",
             f"{figure(b, key) - figure(a, key):+,.{digits}f}"] for key, label, digits in SIZE]
    table("Size", head, rows)


if __name__ == "__main__":
    main()
