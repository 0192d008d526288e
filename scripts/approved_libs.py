#!/usr/bin/env python3
"""Build the restricted Liberty and LEF views of the approved cell list from the installed kit."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# removed by yield engineering
REMOVED = [
    "sg13g2_and4_*",
    "sg13g2_nand4_*",
    "sg13g2_nor4_*",
    "sg13g2_or4_*",
    "sg13g2_mux4_*",
    "sg13g2_a221oi_*",
    "sg13g2_dlh*",
    "sg13g2_dll*",
    "sg13g2_ebufn_*",
    "sg13g2_einvn_*",
    "sg13g2_sdfbbp_*",
    "sg13g2_dlygate4sd1_1",
]

# kept in the views, but only the clock tree builder may place them
CLOCK_ONLY = ["sg13g2_buf_16", "sg13g2_inv_16"]


def is_removed(cell):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in REMOVED)


def liberty_cells(text):
    """Yield (name, start, end) of every cell group at the library's top level."""
    depth = 0
    position = 0
    group_start = None
    name = None
    header = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    length = len(text)
    while position < length:
        char = text[position]
        if char == '"':
            position = text.index('"', position + 1) + 1
            continue
        if text.startswith("/*", position):
            position = text.index("*/", position + 2) + 2
            continue
        if char == "{":
            if depth == 1:
                line_start = text.rfind("\n", 0, position) + 1
                match = header.search(text, line_start, position + 1)
                if match:
                    group_start = line_start
                    name = match.group(1)
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 1 and group_start is not None:
                end = text.index("\n", position) + 1
                yield name, group_start, end
                group_start = None
        position += 1
    if depth != 0:
        raise ValueError("unbalanced braces")


def restrict_liberty(source, target):
    text = source.read_text()
    kept, dropped = [], []
    pieces = []
    last = 0
    for name, start, end in liberty_cells(text):
        if is_removed(name):
            pieces.append(text[last:start])
            last = end
            dropped.append(name)
        else:
            kept.append(name)
    pieces.append(text[last:])
    target.write_text("".join(pieces))
    return kept, dropped


def restrict_lef(source, target):
    lines = source.read_text().splitlines(keepends=True)
    kept, dropped = [], []
    output = []
    skipping = None
    in_properties = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PROPERTYDEFINITIONS"]:
            in_properties = True
        elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            in_properties = False
        if skipping is None and not in_properties and len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            if is_removed(name):
                skipping = name
                dropped.append(name)
                continue
            kept.append(name)
        if skipping is not None:
            if len(words) >= 2 and words[0] == "END" and words[1] == skipping:
                skipping = None
            continue
        output.append(line)
    if skipping is not None:
        raise ValueError(f"{source}: MACRO {skipping} has no END")
    target.write_text("".join(output))
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default=ROOT / "build/approved", help="output folder (default build/approved)")
    parser.add_argument("--kit", help="standard cell folder (default $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell)")
    args = parser.parse_args()

    if args.kit:
        kit = Path(args.kit)
    elif "PDK_ROOT" in os.environ:
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell"
    else:
        sys.exit("approved_libs: PDK_ROOT is not set")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    errors = []
    cell_sets = {}

    for corner in CORNERS:
        source = kit / "lib" / f"sg13g2_stdcell_{corner}.lib"
        target = out / f"sg13g2_stdcell_approved_{corner}.lib"
        kept, dropped = restrict_liberty(source, target)
        cell_sets[target.name] = set(kept)
        print(f"{target}: {len(kept)} cells, {len(dropped)} removed")

    lef_source = kit / "lef" / "sg13g2_stdcell.lef"
    lef_target = out / "sg13g2_stdcell_approved.lef"
    kept, dropped = restrict_lef(lef_source, lef_target)
    cell_sets[lef_target.name] = set(kept)
    print(f"{lef_target}: {len(kept)} cells, {len(dropped)} removed")

    # every removal rule must still match the kit, and every view must hold the same cells
    all_cells = set().union(*cell_sets.values()) | set(dropped)
    for pattern in REMOVED:
        if not any(fnmatch.fnmatchcase(cell, pattern) for cell in all_cells):
            errors.append(f"removal {pattern} matches no cell of the kit")
    reference = cell_sets[lef_target.name]
    for name, cells in cell_sets.items():
        if cells != reference:
            errors.append(f"{name} differs from the LEF in {sorted(cells ^ reference)}")
    for cell in CLOCK_ONLY:
        if cell not in reference:
            errors.append(f"clock-only cell {cell} is not in the kit")

    if errors:
        for error in errors:
            print(f"approved_libs: {error}", file=sys.stderr)
        sys.exit(1)

    (out / "approved_cells.txt").write_text("".join(f"{cell}\n" for cell in sorted(reference)))
    (out / "clock_only_cells.txt").write_text("".join(f"{cell}\n" for cell in CLOCK_ONLY))
    print(f"{out / 'approved_cells.txt'}: {len(reference)} cells, of which {len(CLOCK_ONLY)} clock only")


if __name__ == "__main__":
    main()
