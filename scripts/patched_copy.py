#!/usr/bin/env python3
"""Copy the RTL, testbench and design.json under a folder and apply release patches to the copy."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True, help="folder of the patched copy, inside the project")
    parser.add_argument("patches", type=Path, nargs="+")
    options = parser.parse_args()

    root = Path.cwd()
    out = options.out
    if out.is_absolute() or ".." in out.parts:
        sys.exit(f"patched copy: {out} must be a relative path inside the project")

    # fresh copy
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(root / folder, out / folder)
    shutil.copy(root / "design.json", out / "design.json")

    for patch in options.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"patched copy: {patch} does not apply cleanly\n{result.stderr}")

    # the sign-off command reads design.json paths from the project's root
    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix()

    def moved(path):
        return f"{prefix}/{path}" if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"]:
        if not Path(path).is_file():
            sys.exit(f"patched copy: {path} is missing")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    (out / "sources.txt").write_text("\n".join(design["files"]) + "\n")
    print(f"patched copy: {len(design['files'])} design files, {len(design['bench']['files'])} bench files in {out}")


if __name__ == "__main__":
    main()
