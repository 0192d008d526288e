#!/usr/bin/env python3

import glob
import json
import os
import sys


def walk(node, found):
    if isinstance(node, str):
        if node.endswith((".sv", ".v")) and node.startswith("rtl/"):
            found.append(node)
    elif isinstance(node, list):
        for item in node:
            walk(item, found)
    elif isinstance(node, dict):
        for item in node.values():
            walk(item, found)


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "."
    found = []
    design = os.path.join(root, "design.json")
    if os.path.exists(design):
        walk(json.load(open(design)), found)
    if not found:
        found = sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "rtl", "*.sv")))
    seen = []
    for path in sorted(found, key=lambda path: not path.endswith("_pkg.sv")):
        if path not in seen:
            seen.append(path)
    print(" ".join(seen))


if __name__ == "__main__":
    main()
