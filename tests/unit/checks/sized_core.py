#!/usr/bin/env python3
"""Copy a floorplan geometry with its core grown in height to the size at which the starting utilization is 0.66."""
import json
import sys

geometry = json.load(open(sys.argv[1]))
core = geometry["core"]
width = core[2] - core[0]
cells = max(geometry["scan_area"], geometry.get("netlist_scan_area", 0.0))
core[3] = core[1] + (cells + geometry["macro_area"]) / 0.66 / width
json.dump(geometry, open(sys.argv[2], "w"), indent=1)
