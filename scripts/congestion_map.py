#!/usr/bin/env python3
"""Congestion map of a level: the global router's congestion report over the placed DEF's blocks.

Writes a binary PPM (convert it to PNG with ImageMagick). Each overflowing gcell edge is painted
from yellow (1 track over) to red (8 or more over); blocks are grey. Prints the total overflow.
"""
import argparse
import re
import sys

BLOCKS = re.compile(r"^\s*- (\S+) (corr_channel|RM_IHPSG13_\w+|tdc_4ch) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
MACRO = re.compile(r"^MACRO (\S+)")
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;")


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                match = MACRO.match(line)
                if match:
                    name = match.group(1)
                match = SIZE.match(line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
                    name = None
    return sizes


def read_def(path, sizes):
    die = None
    units = None
    blocks = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            else:
                match = BLOCKS.match(line)
                if match:
                    master = match.group(2)
                    if master not in sizes:
                        sys.exit(f"no size for {master}: pass its LEF")
                    width, height = sizes[master]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    blocks.append((x, y, x + width, y + height))
    if die is None or units is None:
        sys.exit(f"{path}: no DIEAREA or UNITS line")
    return (die[0] / units, die[1] / units), blocks


def read_report(path):
    edges = []
    over = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
            if match:
                over = int(match.group(3))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if over is None:
                    sys.exit(f"{path}: bbox without a congestion line")
                edges.append(tuple(float(match.group(i)) for i in range(1, 5)) + (over,))
                over = None
    return edges


def final_total(path):
    """Tracks over capacity at the end of the stage: the last total or overflow line of its log."""
    total = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$", line)
            if match:
                total = int(match.group(3))
            match = re.search(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks", line)
            if match:
                total = int(match.group(1))
    if total is None:
        sys.exit(f"{path}: no congestion total")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("ppm")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--log", required=True, help="log of the global route stage")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    die, blocks = read_def(args.def_file, macro_sizes(args.lef))
    # The report keeps the edges of an earlier route of the same stage when the last one ends
    # clean, so the log's last total decides, and the report must agree with it.
    total = final_total(args.log)
    edges = []
    if total:
        edges = read_report(args.report)
        if sum(edge[4] for edge in edges) != total:
            sys.exit(f"{args.report} gives {sum(edge[4] for edge in edges)} tracks over, {args.log} ends with {total}")
    scale = args.width / die[0]
    width = args.width
    height = int(round(die[1] * scale))
    pixels = bytearray([24, 24, 32] * width * height)

    def paint(box, colour):
        x0, y0, x1, y1 = box
        left = max(0, int(x0 * scale))
        right = min(width, max(left + 1, int(round(x1 * scale))))
        top = max(0, height - max(int(round(y1 * scale)), int(y0 * scale) + 1))
        bottom = min(height, height - int(y0 * scale))
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + 3 * (right - left)] = bytes(colour) * (right - left)

    for block in blocks:
        paint(block, (96, 96, 104))
    for x0, y0, x1, y1, over in sorted(edges, key=lambda edge: edge[4]):
        level = min(over, 8) / 8.0
        paint((x0, y0, x1, y1), (255, int(230 * (1 - level)), 0))

    with open(args.ppm, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        handle.write(pixels)
    print(f"congestion map: {len(edges)} gcell edges over capacity, {sum(e[4] for e in edges)} tracks over")


if __name__ == "__main__":
    main()
