#!/usr/bin/env python3
"""Copy a netlist with one clock gate's test enable SCE tied low in place of its scan_en net.

The bad input on which the shift test is seen to fail: the gate's bank then shifts only where its functional
enable opens, so its chain reads back wrong.

    sce_off.py NETLIST GATE OUT
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, gate, out = sys.argv[1:]
    text = open(netlist).read()
    name = re.escape("\\" + gate + " ") if "$" in gate else re.escape(gate) + r"\s"
    pattern = re.compile(r"(sg13g2_slgcp_\d+\s+" + name + r"\s*\((?:[^;]*?)\.SCE\()\s*([^()\s]+)\s*\)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"sce_off: no clock gate {gate} with an SCE pin in {netlist}")
    if "scan_en" not in match.group(2):
        sys.exit(f"sce_off: the SCE of {gate} is on {match.group(2)}, not on a scan_en net")
    text = text[:match.start()] + match.group(1) + "1'b0)" + text[match.end():]
    open(out, "w").write(text)
    print(f"sce_off: SCE of {gate} moved from {match.group(2)} to 1'b0 in {out}")


if __name__ == "__main__":
    main()
