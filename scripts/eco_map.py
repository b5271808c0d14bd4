#!/usr/bin/env python3
"""Map of an ECO's new cells over the routed DEF's cells, in the window that holds them.

Writes a binary PPM (convert it to PNG with ImageMagick). Cells whose names start with the prefix
are red, other standard cells grey, fill cells left out. Prints the window and the cell count.
"""
import argparse
import re
import sys

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
CELL = re.compile(r"^\s*- (\S+) (sg13g2_\w+) \+ (?:SOURCE \w+ \+ )?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
SITE_HEIGHT_UM = 3.78
MARGIN_UM = 40.0


def read_cells(path):
    units = None
    cells = []
    with open(path) as handle:
        for line in handle:
            match = UNITS.match(line)
            if match:
                units = float(match.group(1))
                continue
            match = CELL.match(line)
            if match and not match.group(2).startswith("sg13g2_fill"):
                cells.append((match.group(1), float(match.group(3)), float(match.group(4))))
    if units is None:
        sys.exit(f"{path}: no UNITS line")
    return [(name, x / units, y / units) for name, x, y in cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("prefix")
    parser.add_argument("ppm")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    cells = read_cells(arguments.def_file)
    new = [cell for cell in cells if cell[0].startswith(arguments.prefix)]
    if not new:
        sys.exit(f"no cell named {arguments.prefix}* in {arguments.def_file}")
    left = min(x for _, x, _ in new) - MARGIN_UM
    right = max(x for _, x, _ in new) + MARGIN_UM
    bottom = min(y for _, _, y in new) - MARGIN_UM
    top = max(y for _, _, y in new) + MARGIN_UM
    scale = arguments.width / (right - left)
    height = int((top - bottom) * scale)
    image = bytearray(b"\xff" * (arguments.width * height * 3))

    # Each cell is drawn as a square of one row's height at its origin
    def paint(x, y, colour):
        size = max(1, int(SITE_HEIGHT_UM * scale))
        column = int((x - left) * scale)
        row = height - 1 - int((y - bottom) * scale)
        for dy in range(size):
            for dx in range(size):
                if 0 <= column + dx < arguments.width and 0 <= row - dy < height:
                    offset = ((row - dy) * arguments.width + column + dx) * 3
                    image[offset:offset + 3] = colour

    for name, x, y in cells:
        if left <= x <= right and bottom <= y <= top and not name.startswith(arguments.prefix):
            paint(x, y, b"\xb0\xb0\xb0")
    for _, x, y in new:
        paint(x, y, b"\xd0\x10\x10")

    with open(arguments.ppm, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (arguments.width, height))
        out.write(image)
    print(f"eco_map: {len(new)} cells named {arguments.prefix}* in x {left:.0f} to {right:.0f} um, "
          f"y {bottom:.0f} to {top:.0f} um")


if __name__ == "__main__":
    main()
