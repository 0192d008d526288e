#!/usr/bin/env python3

import argparse
import re

from floorplan import read_settings


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    modules = read_settings(args.settings)["synchronizer_modules"]
    modules = modules if isinstance(modules, list) else [modules]
    names = "|".join(re.escape(module) for module in modules)
    pattern = re.compile(r"\b(%s)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*([A-Za-z_]\w*)\s*(\[[^\]]*\])?\s*\(" % names)
    instances = set()
    for path in args.sources:
        text = strip_comments(open(path).read())
        for match in pattern.finditer(text):
            if re.search(r"\bmodule\s*$", text[:match.start()]):
                continue
            instances.add(match.group(3))

    with open(args.tcl, "w") as out:
        out.write("set synchronizer_instances {%s}\n" % " ".join(sorted(instances)))
    print(f"synchronizer instances: {' '.join(sorted(instances)) or 'none'}")


if __name__ == "__main__":
    main()
