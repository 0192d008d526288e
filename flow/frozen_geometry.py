#!/usr/bin/env python3
"""Floorplan geometry of a frozen outline, read from a released layout's DEF.

Release 1.2 keeps the die, core, rows, pins, pin order and memory places of release 1.1, so its floorplan is not
sized from its own netlist. This reads them from the 1.1 final DEF and writes the same Tcl and JSON that
floorplan.py writes, so that the floorplan, placement and checks read them unchanged. The channels between the
memory stacks follow from the memory places; they are taken from the plan that sized the outline (the 1.0
floorplan's geometry.json), after the die, core, memory places and pins of that plan are checked to equal the
DEF's. Any difference is an error, since the channels would then be wrong.

    frozen_geometry.py --def 1.1_final.def --plan geometry.json --tcl out.tcl --json out.json
"""
import argparse
import json
import re
import sys

ORIENTS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # the core is the box of the rows
    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit("frozen_geometry: no rows in the DEF")
    site_height = None
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        x, y, count_x, step_x = int(x), int(y), int(count_x), int(step_x)
        boxes.append((x, y, x + count_x * step_x, y))
    # a row's height is the distance between the lowest two row origins
    origins = sorted({box[1] for box in boxes})
    site_height = origins[1] - origins[0]
    core = [min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
            max(b[2] for b in boxes) / units, (max(b[3] for b in boxes) + site_height) / units]

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (RM_\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", components, re.M):
        macros[name] = {"x": int(x) / units, "y": int(y) / units, "orient": ORIENTS[orient]}

    pins_text = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for entry in pins_text.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry).group(1)
        x, y = (int(v) for v in re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry).groups())
        x, y = x / units, y / units
        # the pins were placed on the die edge by their centre line: snap the edge coordinate back to it
        edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        side = min(edges, key=edges.get)
        if side == "west":
            x = die[0]
        elif side == "east":
            x = die[2]
        elif side == "south":
            y = die[1]
        else:
            y = die[3]
        pins[name] = {"name": name, "side": side, "layer": layer, "x": round(x, 4), "y": round(y, 4)}
    return die, core, macros, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--cells", help="cell count of the netlist laid out here (flow/cell_count.py --json)")
    args = parser.parse_args()

    die, core, macros, pins = read_def(args.def_file)
    plan = json.load(open(args.plan))
    faults = []
    close = lambda a, b: abs(a - b) < 0.0015
    if not all(close(a, b) for a, b in zip(die, plan["die"])):
        faults.append(f"die {die} against the plan's {plan['die']}")
    if not all(close(a, b) for a, b in zip(core, plan["core"])):
        faults.append(f"core {core} against the plan's {plan['core']}")
    placements = []
    for place in plan["macros"]:
        found = macros.pop(place["instance"], None)
        if found is None:
            faults.append(f"memory {place['instance']} is not in the DEF")
            continue
        if not (close(found["x"], place["x"]) and close(found["y"], place["y"]) and found["orient"] == place["orient"]):
            faults.append(f"memory {place['instance']} at {found} against the plan's {place}")
        placements.append(dict(place, x=found["x"], y=found["y"], orient=found["orient"]))
    faults += [f"memory {name} is not in the plan" for name in macros]
    ordered = []
    for pin in plan["pins"]:
        found = pins.pop(pin["name"], None)
        if found is None:
            faults.append(f"pin {pin['name']} is not in the DEF")
            continue
        if not (close(found["x"], pin["x"]) and close(found["y"], pin["y"]) and found["layer"] == pin["layer"]):
            faults.append(f"pin {pin['name']} at {found} against the plan's {pin}")
        ordered.append(found)
    faults += [f"pin {name} is not in the plan" for name in pins]
    if faults:
        sys.exit("frozen_geometry: the DEF and the plan differ:\n  " + "\n  ".join(faults[:20]))

    geometry = dict(plan, die=die, core=core, macros=placements, pins=ordered, frozen_from=args.def_file)
    if args.cells:
        # the netlist laid out in the frozen outline, beside the plan's sizing figures
        counted = json.load(open(args.cells))
        geometry["netlist_scan_area"] = counted["area_with_scan"]
        geometry["netlist_cells"] = counted["cells"]
    with open(args.json, "w") as out:
        json.dump(geometry, out, indent=1)
    with open(args.tcl, "w") as out:
        out.write(f"set die_area {{{die[0]} {die[1]} {die[2]} {die[3]}}}\n")
        out.write(f"set core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}}\n\n")
        out.write("set macro_places {\n")
        for place in placements:
            out.write(f"  {{{place['instance']}}} {{{place['x']} {place['y']} {place['orient']}}}\n")
        out.write("}\n\nset channels {\n")
        for channel in plan["channels"]:
            out.write(f"  {{{channel['x'][0]} {channel['y'][0]} {channel['x'][1]} {channel['y'][1]}}}\n")
        out.write("}\n\nset pin_places {\n")
        for pin in ordered:
            out.write(f"  {{{pin['name']}}} {{{pin['layer']} {pin['x']} {pin['y']}}}\n")
        out.write("}\n")
    print(f"frozen outline from {args.def_file}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{len(placements)} memories, {len(ordered)} pins, equal to the plan")
    if args.cells:
        free = (core[2] - core[0]) * (core[3] - core[1]) - plan["macro_area"]
        print(f"this netlist fills {geometry['netlist_scan_area'] / free:.3f} of the area beside the memories with scan "
              f"flip-flops, the plan's netlist {plan['scan_area'] / free:.3f}")


if __name__ == "__main__":
    main()
