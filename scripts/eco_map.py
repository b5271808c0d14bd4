#!/usr/bin/env python3
"""Map of an ECO's new cells over the routed DEF's cells, in the window that holds them.

Writes a binary PPM (convert it to PNG with ImageMagick). Cells whose names start with the prefix
are red, other standard cells grey, fill cells left out. Prints the window and the cell count.
With --cuts, the spares that ECO 2's cut table takes are red and the cells whose inputs it moves
blue, and the prefix is not used.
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
    parser.add_argument("--cuts")
    arguments = parser.parse_args()

    cells = read_cells(arguments.def_file)
    moved = set()
    if arguments.cuts:
        taken = set()
        for line in open(arguments.cuts):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                taken.add(fields[2])
            elif fields[0] == "move":
                moved.add(fields[1])
        plain = {name: name.replace("\\", "") for name, _, _ in cells}
        new = [cell for cell in cells if plain[cell[0]] in taken]
        loads = [cell for cell in cells if plain[cell[0]] in moved]
        if len(new) != len(taken) or len(loads) != len(moved):
            sys.exit(f"eco_map: {len(new)} of {len(taken)} spares and {len(loads)} of {len(moved)} loads found")
        marked = {cell[0] for cell in new + loads}
    else:
        new = [cell for cell in cells if cell[0].startswith(arguments.prefix)]
        loads = []
        marked = {cell[0] for cell in new}
    if not new:
        sys.exit(f"no cell named {arguments.prefix}* in {arguments.def_file}")
    left = min(x for _, x, _ in new + loads) - MARGIN_UM
    right = max(x for _, x, _ in new + loads) + MARGIN_UM
    bottom = min(y for _, _, y in new + loads) - MARGIN_UM
    top = max(y for _, _, y in new + loads) + MARGIN_UM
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
        if left <= x <= right and bottom <= y <= top and name not in marked:
            paint(x, y, b"\xb0\xb0\xb0")
    for _, x, y in loads:
        paint(x, y, b"\x10\x40\xd0")
    for _, x, y in new:
        paint(x, y, b"\xd0\x10\x10")

    with open(arguments.ppm, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (arguments.width, height))
        out.write(image)
    what = f"{len(new)} spares and {len(loads)} loads" if arguments.cuts else f"{len(new)} cells named {arguments.prefix}*"
    print(f"eco_map: {what} in x {left:.0f} to {right:.0f} um, y {bottom:.0f} to {top:.0f} um")


if __name__ == "__main__":
    main()
