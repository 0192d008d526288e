#!/usr/bin/env python3
"""Copy a SPEF with every capacitance times a factor, resistances unchanged.

The sign-off extraction takes the rules' capacitance times 1.12 at the slow corner and 0.88 at the fast one.
An ECO that times copies scaled so sees the long nets as sign-off does.

    spef_scale.py IN.spef FACTOR OUT.spef
"""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    section = None
    nets = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*D_NET"):
                # *D_NET name total
                head, name, total = line.split()
                line = f"{head} {name} {float(total) * factor:.6g}\n"
                nets += 1
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*CONN", "*END", "*INDUCT")):
                section = None
            elif section == "cap" and line.strip():
                # index node value, or index node node value for a coupling
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit(f"spef_scale: no nets in {source}")
    print(f"spef_scale: {nets} nets, capacitance times {factor}, {target}")


if __name__ == "__main__":
    main()
