#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's antenna deck credits a diode to every gate of a net, even where only a higher metal joins the two,
# so a gate inside a memory can pass on a net whose diode sits beyond the memory edge. These edits count each
# diode only from the layer on which it joins the gate, and give the deck its own folder for the rule tables.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"fail  {message}")
    sys.exit(1)


def strict_deck(kit_deck, path):
    try:
        text = open(kit_deck).read()
    except OSError as error:
        fail(f"cannot read {kit_deck}: {error.strerror}")
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: match.expand(replacement), text)
        if count == 0:
            fail(f"the deck {kit_deck} has no '{pattern}' to change")
    folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{folder}'", text)
    if count == 0:
        fail(f"the deck {kit_deck} sets no script_dir")
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit-deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict_antenna.drc")
    # the deck reads a relative report path from the layout's folder
    report = os.path.abspath(os.path.join(args.work, "antenna.lyrdb"))
    log = os.path.join(args.work, "antenna.log")
    strict_deck(args.kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}"]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout ended with {result.returncode}, see {log}")
    if not os.path.exists(report):
        fail(f"no report from the deck, see {log}")

    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot parse {report}: {error}")
    rules = [name for name in (element.findtext("name") for element in root.iter("category")) if name
             and name.startswith("Ant.")]
    if not rules:
        fail(f"{report} lists no antenna rule")
    counts = {}
    for item in root.iter("item"):
        category = item.find("category")
        name = category.text.strip("'") if category is not None and category.text else "unknown"
        counts[name] = counts.get(name, 0) + 1

    for name in sorted(counts):
        print(f"fail  {name}: {counts[name]} markers")
    total = sum(counts.values())
    print(f"{len(rules)} rules checked, {total} markers ({report})")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
