#!/usr/bin/env python3
"""Global-route markers of the start layout around an ECO's cells and on the nets that it touched."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--congestion", required=True, help="congestion report of the start layout's global route")
    parser.add_argument("--added", required=True, help="added cells: name, master, x and y in um")
    parser.add_argument("--touched", required=True, help="nets that the ECO touched, one a line")
    parser.add_argument("--margin", type=float, default=100.0, help="um around the added cells")
    options = parser.parse_args()

    xs = []
    ys = []
    for line in open(options.added):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"eco region: unparsed line in {options.added}: {line.strip()}")
        xs.append(float(fields[2]))
        ys.append(float(fields[3]))
    if not xs:
        sys.exit(f"eco region: {options.added} lists no cells")
    region = (min(xs) - options.margin, min(ys) - options.margin, max(xs) + options.margin, max(ys) + options.margin)
    touched = {line.strip().replace("\\", "") for line in open(options.touched) if line.strip()}

    markers = 0
    near = 0
    shared = set()
    text = open(options.congestion).read()
    for block in text.split("violation type:")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        sources = re.search(r"srcs:(.*)", block)
        if not box or not sources:
            sys.exit("eco region: a marker without bbox or sources")
        markers += 1
        x0, y0, x1, y1 = (float(value) for value in box.groups())
        if x1 >= region[0] and x0 <= region[2] and y1 >= region[1] and y0 <= region[3]:
            near += 1
        nets = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources.group(1))}
        shared |= nets & touched

    print(f"eco region: ({region[0]:.0f}, {region[1]:.0f}) to ({region[2]:.0f}, {region[3]:.0f}) um, "
          f"the added cells and {options.margin:.0f} um round them")
    print(f"eco region: {markers} markers in the start layout's global route, {near} of them in the region")
    print(f"eco region: {len(shared)} of {len(touched)} touched nets cross a marked edge"
          + (": " + " ".join(sorted(shared)) if shared else ""))


if __name__ == "__main__":
    main()
