#!/usr/bin/env python3

import argparse
import re
import sys


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"fail  cannot read {path}: {error.strerror}")


def count(text, label, path):
    match = re.search(rf"^{label} (\d+)", text, re.M)
    if not match:
        sys.exit(f"fail  no '{label}' line in {path}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="route.txt of the route stage")
    parser.add_argument("--layout", required=True, help="layout.txt of the finish stage")
    parser.add_argument("--drc", required=True, help="router check of the finished layout")
    parser.add_argument("--timing", required=True, help="timing.txt of the finish stage")
    args = parser.parse_args()

    failures = []
    results = []

    route = read(args.route)
    layout = read(args.layout)
    for label, text, path in (("router violations", route, args.route),
                              ("antenna violations", route, args.route),
                              ("antenna violations", layout, args.layout),
                              ("unrouted nets", layout, args.layout)):
        value = count(text, label, path)
        (failures if value else results).append(f"{label} {value} ({path})")

    markers = len(re.findall(r"violation type", read(args.drc)))
    (failures if markers else results).append(f"router check markers {markers} ({args.drc})")

    # every mode, corner and kind must be present with a number
    timing = read(args.timing)
    worst = {}
    for scene, kind, slack in re.findall(r"^(\S+)\s+(setup|hold)\s+worst slack (\S*)", timing, re.M):
        try:
            worst[(scene, kind)] = float(slack)
        except ValueError:
            sys.exit(f"fail  {scene} {kind} has no worst slack in {args.timing}")
    expected = [(scene, kind) for scene in ("func_slow", "func_fast", "shift_slow", "shift_fast")
                for kind in ("setup", "hold")]
    missing = [f"{scene} {kind}" for scene, kind in expected if (scene, kind) not in worst]
    if missing:
        sys.exit(f"fail  no slack for {', '.join(missing)} in {args.timing}")
    for (scene, kind), slack in sorted(worst.items()):
        (failures if slack < 0 else results).append(f"{scene} {kind} worst slack {slack:+.3f} ns")

    for line in results:
        print(f"pass  {line}")
    for line in failures:
        print(f"fail  {line}")
    print(f"{len(results)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
