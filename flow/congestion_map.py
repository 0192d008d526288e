#!/usr/bin/env python3

import argparse
import json
import re
import struct
import zlib

import numpy


def read_report(path):
    markers = []
    entry = {}
    for line in open(path):
        match = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
        if match:
            entry["capacity"] = int(match.group(1))
            entry["usage"] = int(match.group(2))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            entry["box"] = [float(v) for v in match.groups()]
            if "usage" in entry:
                markers.append(entry)
            entry = {}
    return markers


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--scale", type=float, default=2.5)
    parser.add_argument("--mouth", type=float, default=100.0)
    args = parser.parse_args()

    geometry = json.load(open(args.geometry))
    markers = read_report(args.report)
    die = geometry["die"]
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1
    pixels = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    pixels[:, :] = (24, 24, 32)

    def fill(box, colour):
        x0, y0 = int(box[0] / args.scale), int(box[1] / args.scale)
        x1, y1 = int(box[2] / args.scale), int(box[3] / args.scale)
        top = height - 1 - min(height - 1, y1)
        bottom = height - 1 - max(0, y0)
        pixels[top:bottom + 1, max(0, x0):min(width, x1 + 1)] = colour

    macro_width, macro_height = geometry["macro_size"]
    for macro in geometry["macros"]:
        fill([macro["x"], macro["y"], macro["x"] + macro_width, macro["y"] + macro_height], (90, 90, 100))

    # overflow per gcell edge, white at none to red at twice the capacity
    for marker in sorted(markers, key=lambda m: m["usage"] - m["capacity"]):
        excess = (marker["usage"] - marker["capacity"]) / max(1, marker["capacity"])
        level = min(1.0, max(0.0, excess))
        fill(marker["box"], (255, int(230 * (1 - level)), int(120 * (1 - level))))

    # channels, their mouths into the centre column, and the centre itself
    regions = []
    centre = geometry["centre"]
    core = geometry["core"]
    for index, channel in enumerate(geometry["channels"], start=1):
        left, right = channel["x"]
        low, high = channel["y"]
        regions.append((f"channel {index} ({channel['side']})", [left, low, right, high]))
        if channel["side"] == "west":
            mouth = [right - args.mouth, low, right + args.mouth, high]
        else:
            mouth = [left - args.mouth, low, left + args.mouth, high]
        regions.append((f"channel {index} mouth", mouth))
    regions.append(("centre column", [centre[0], core[1], centre[1], core[3]]))
    for _, box in regions:
        for edge in ([box[0], box[1], box[2], box[1]], [box[0], box[3], box[2], box[3]],
                     [box[0], box[1], box[0], box[3]], [box[2], box[1], box[2], box[3]]):
            fill(edge, (80, 160, 255))
    write_png(args.png, width, height, pixels)

    total = sum(max(0, m["usage"] - m["capacity"]) for m in markers)
    lines = [f"overflow over the die: {total} tracks on {len(markers)} gcell edges"]
    for name, box in regions:
        inside = [m for m in markers if overlap(m["box"], box) > 0]
        excess = sum(max(0, m["usage"] - m["capacity"]) for m in inside)
        lines.append(f"{name}: {excess} tracks on {len(inside)} gcell edges")
    with open(args.summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
