#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHAINS = 16
RECORD_LINE = re.compile(r"^scan: chain (\d+) in (\S+), (\d+) flip-flops")
SCAN_CELL = re.compile(r"^\s*sg13g2_sdf\w*\s", re.M)
PLAIN_FLOP = re.compile(r"^\s*sg13g2_df\w*\s", re.M)


def read_record(path):
    chains = {}
    with open(path) as record:
        for line in record:
            match = RECORD_LINE.match(line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


# spare flip-flops stay off the chains: scan enable, scan data and data on a tie-low cell of their island
def check_spares(text, plan_path):
    plan = json.load(open(plan_path))
    flops = [flop for island in plan["islands"] for flop in island["flops"]]
    tie_low = set(re.findall(r"^\s*sg13g2_tielo\s+(\S+)\s*\(\s*\.L_LO\(([^)]+)\)", text, re.M))
    tie_nets = {net.strip() for _, net in tie_low}
    faults = []
    for flop in flops:
        match = re.search(r"^\s*sg13g2_sdf\w*\s+%s\s*\((.*?)\);" % re.escape(flop), text, re.M | re.S)
        if not match:
            faults.append(f"{flop} missing")
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(1)))
        for pin in ("SCE", "SCD", "D"):
            if pins.get(pin, "").strip() not in tie_nets:
                faults.append(f"{flop}/{pin} on {pins.get(pin, 'nothing').strip()}, not on a tie-low cell")
    return len(flops), faults


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--record", default=os.path.join(ROOT, "build/flow/place/place.log"),
                        help="log of the stitching step, with one 'scan: chain' line a chain")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/scan_xprop"))
    parser.add_argument("--spares", help="island plan whose spare flip-flops must stay off the chains")
    args = parser.parse_args()

    for path in (args.netlist, args.record):
        if not os.path.isfile(path):
            print(f"scan: FAIL, {path} is missing")
            return 1
    chains = read_record(args.record)
    if sorted(chains) != list(range(CHAINS)):
        print(f"scan: FAIL, the record {args.record} lists chains {sorted(chains)}")
        return 1
    recorded = sum(length for _, length in chains.values())
    domains = {}
    for domain, length in chains.values():
        domains[domain] = domains.get(domain, 0) + length
    print(f"scan: record {os.path.relpath(args.record, ROOT)}, {CHAINS} chains, {recorded} flip-flops ("
          + ", ".join(f"{domain} {count}" for domain, count in sorted(domains.items())) + ")")

    # a scan flip-flop that no chain holds would shift nothing and go unseen
    with open(args.netlist) as netlist:
        text = netlist.read()
    scan_cells = len(SCAN_CELL.findall(text))
    plain_flops = len(PLAIN_FLOP.findall(text))
    print(f"scan: netlist {args.netlist}, {scan_cells} scan flip-flops, {plain_flops} without scan")
    spare_faults = []
    if args.spares:
        spares, spare_faults = check_spares(text, args.spares)
        scan_cells -= spares
        print(f"scan: {spares} spare flip-flops off the chains, {len(spare_faults)} not tied low")
        if spare_faults:
            print("scan: FAIL, " + "; ".join(spare_faults[:4]))
            return 1
    counts_agree = scan_cells == recorded

    os.makedirs(os.path.join(args.build, "scan"), exist_ok=True)
    lengths = os.path.join(args.build, "scan", "lengths.f")
    with open(lengths, "w") as plusargs:
        for chain in range(CHAINS):
            plusargs.write(f"+length{chain}={chains[chain][1]}\n")

    result = subprocess.run(["make", "--no-print-directory", "-f", "tools/sim.mk", "scan-netlist",
                             f"NETLIST={os.path.abspath(args.netlist)}", f"SCAN_ARGS={lengths}",
                             f"SIM_BUILD={os.path.abspath(args.build)}"], cwd=ROOT)
    if not counts_agree:
        print(f"scan: FAIL, the netlist has {scan_cells} scan flip-flops and the chains hold {recorded}")
        return 1
    return 1 if result.returncode else 0


if __name__ == "__main__":
    sys.exit(main())
