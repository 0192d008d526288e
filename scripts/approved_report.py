#!/usr/bin/env python3
"""List every cell of a flat Verilog netlist or a DEF against the approved cell list."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# cells through which a clock passes: name pattern, clock inputs, output
CLOCK_PATHS = [
    (re.compile(r"sg13g2_buf_\d+$"), ("A",), "X"),
    (re.compile(r"sg13g2_inv_\d+$"), ("A",), "Y"),
    (re.compile(r"sg13g2_s?lgcp_\d+$"), ("CLK",), "GCLK"),
    (re.compile(r"sg13g2_mux2_\d+$"), ("A0", "A1"), "X"),
]

ROLES = [
    (re.compile(r"sg13g2_s?df"), "register"),
    (re.compile(r"sg13g2_dl[hl]"), "latch"),
    (re.compile(r"sg13g2_dlygate"), "hold"),
    (re.compile(r"sg13g2_tie(hi|lo)$"), "tie"),
    (re.compile(r"sg13g2_(fill|decap)_"), "filler"),
    (re.compile(r"sg13g2_antenna"), "antenna"),
    (re.compile(r"tap", re.IGNORECASE), "tap"),
]


class Design:
    def __init__(self, source):
        self.source = source
        self.cells = {}  # instance: master
        self.pins = defaultdict(dict)  # instance: {pin: net}
        self.ports = defaultdict(set)  # port: nets
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[second] = first


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def verilog_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def expression(tokens):
    """Join the tokens of a connection into one net name, or None for a constant or a concatenation."""
    if not tokens or tokens[0] == "{" or re.match(r"\d", tokens[0]):
        return None
    return unescape(tokens[0]) + "".join(tokens[1:])


def read_verilog(path, top):
    modules = {}
    current = None
    for statement in verilog_statements(Path(path).read_text()):
        head = statement[0]
        if head == "module":
            current = {"name": unescape(statement[1]), "instances": [], "assigns": []}
            modules[current["name"]] = current
        elif head == "endmodule":
            current = None
        elif current is None or head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            equal = statement.index("=")
            current["assigns"].append((statement[1:equal], statement[equal + 1:]))
        else:
            current["instances"].append(statement)

    if not modules:
        raise ValueError(f"{path}: no module")
    instantiated = {unescape(s[0]) for module in modules.values() for s in module["instances"]}
    if top is None:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise ValueError(f"{path}: give --top, the candidates are {tops}")
        top = tops[0]
    if top not in modules:
        raise ValueError(f"{path}: no module {top}")

    design = Design(path)
    module = modules[top]
    for statement in module["instances"]:
        master = unescape(statement[0])
        if master in modules:
            raise ValueError(f"{path}: {top} instantiates the module {master}; give a flat netlist")
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                token = statement[position]
                depth += token == "("
                depth -= token == ")"
                position += 1
                if depth == 0 and token == ")":
                    break
        name = unescape(statement[position])
        design.cells[name] = master
        body = statement[position + 2:-1]
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = unescape(body[index + 1])
                depth, start = 0, index + 2
                end = start
                while end < len(body):
                    depth += body[end] == "("
                    depth -= body[end] == ")"
                    end += 1
                    if depth == 0:
                        break
                net = expression(body[start + 1:end - 1])
                if net is not None:
                    design.pins[name][pin] = net
                index = end
            else:
                index += 1
    for left, right in module["assigns"]:
        left_net, right_net = expression(left), expression(right)
        if left_net and right_net:
            design.join(right_net, left_net)
    return design


# DEF

def def_statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, flags=re.S | re.M)
    if not match:
        return
    for chunk in match.group(1).split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            yield words[1:]


def def_name(word):
    return word.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = Design(path)
    for words in def_statements(text, "COMPONENTS"):
        design.cells[def_name(words[0])] = words[1]
    for words in def_statements(text, "NETS"):
        net = def_name(words[0])
        index = 1
        while index + 3 < len(words) and words[index] == "(":
            owner, pin = def_name(words[index + 1]), def_name(words[index + 2])
            if owner == "PIN":
                design.ports[pin].add(net)
            else:
                design.pins[owner][pin] = net
            index += 4
    return design


# clock nets

def clock_nets(design, roots):
    driven_by_port = {root: {design.net(root)} | {design.net(n) for n in design.ports.get(root, ())} for root in roots}
    clock = set().union(*driven_by_port.values()) if driven_by_port else set()
    readers = defaultdict(list)
    for instance, master in design.cells.items():
        for pattern, inputs, output in CLOCK_PATHS:
            if pattern.match(master):
                for pin in inputs:
                    net = design.pins[instance].get(pin)
                    if net is not None:
                        readers[design.net(net)].append((instance, output))
    tree = set()
    work = list(clock)
    while work:
        net = work.pop()
        for instance, output in readers.get(net, ()):
            tree.add(instance)
            out = design.pins[instance].get(output)
            if out is not None and design.net(out) not in clock:
                clock.add(design.net(out))
                work.append(design.net(out))
    return clock, tree


def role(master, instance, tree, macros):
    if master in macros:
        return "macro"
    if instance in tree:
        return "clock"
    for pattern, name in ROLES:
        if pattern.search(master):
            return name
    return "logic"


def report(path, args, approved, clock_only):
    design = read_def(path) if path.lower().endswith(".def") else read_verilog(path, args.top)
    clock, tree = clock_nets(design, args.clock)

    counts = Counter()
    exceptions = defaultdict(list)
    for instance, master in sorted(design.cells.items()):
        kind = role(master, instance, tree, args.macro)
        if kind == "macro":
            status = "macro"
        elif master not in approved:
            status = "NOT APPROVED"
        elif master in clock_only:
            net = design.pins[instance].get("A")
            if net is not None and design.net(net) in clock:
                status = "clock only"
            else:
                status = "OFF CLOCK"
        else:
            status = "approved"
        counts[(master, kind, status)] += 1
        if status in ("NOT APPROVED", "OFF CLOCK"):
            exceptions[(master, status)].append(instance)

    print(f"{path}: {len(design.cells)} cells, {len(clock)} clock nets from {', '.join(args.clock)}")
    width = max([len(master) for master, _, _ in counts] + [4])
    print(f"  {'cell':<{width}}  {'role':<8}  {'count':>7}  status")
    for (master, kind, status), count in sorted(counts.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"  {master:<{width}}  {kind:<8}  {count:>7}  {status}")
    by_role = Counter()
    for (master, kind, status), count in counts.items():
        by_role[kind] += count
    print("  by role: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_role.items())))

    total = sum(len(names) for names in exceptions.values())
    for (master, status), names in sorted(exceptions.items()):
        shown = ", ".join(names[:10]) + (f" and {len(names) - 10} more" if len(names) > 10 else "")
        print(f"  exception: {master} {status.lower()}: {shown}")
    print(f"{path}: {total} exceptions")
    return total


def read_list(path):
    return {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="flat Verilog netlists (.v) or DEF files (.def)")
    parser.add_argument("--approved", default=ROOT / "build/approved", help="folder of approved_cells.txt and clock_only_cells.txt")
    parser.add_argument("--clock", action="append", help="clock port (default core_clk and fabric_clk)")
    parser.add_argument("--macro", action="append", help="macro master (default RM_IHPSG13_1P_512x64_c2_bm_bist)")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    args = parser.parse_args()
    args.clock = args.clock or ["core_clk", "fabric_clk"]
    args.macro = set(args.macro or ["RM_IHPSG13_1P_512x64_c2_bm_bist"])

    try:
        approved = read_list(Path(args.approved) / "approved_cells.txt")
        clock_only = read_list(Path(args.approved) / "clock_only_cells.txt")
        total = sum(report(path, args, approved, clock_only) for path in args.designs)
    except (OSError, ValueError) as error:
        print(f"approved_report: {error}", file=sys.stderr)
        sys.exit(2)

    print("APPROVED CELLS " + ("PASS" if total == 0 else f"FAIL ({total} exceptions)"))
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
