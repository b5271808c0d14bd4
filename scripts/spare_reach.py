#!/usr/bin/env python3
"""Distance from every standard cell of a routed level to its nearest spare group.

Usage: spare_reach.py [--lef STDCELL_LEF] [--within UM] [--out TEXT] --level NAME DEF SPARE_TSV ...
"""

import argparse
import math
import os
import re
import sys

GROUP = re.compile(r"^(spare_(?:bus_[a-z]+_)?x\d\d_y\d\d)_[a-z0-9]+$")
ROTATED = {"E", "W", "FE", "FW"}
# Grid bin for the search, in um, well under the spare pitch
BIN = 50.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def lef_cells(path):
    """Size (um) and class of every cell of the kit's standard-cell LEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"read: {error}")
    cells = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.MULTILINE | re.DOTALL):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.MULTILINE)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, flags=re.MULTILINE)
        if not size or not kind:
            fail(f"read: {path} gives no SIZE or CLASS for {name}")
        cells[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
    if not cells:
        fail(f"read: {path} holds no cell")
    return cells


def read_def(path):
    """Units, regions and the placed components of a DEF: name, master, x, y, orientation."""
    units = None
    regions = {}
    components = []
    declared = None
    section = None
    ended = False
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"read: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("REGIONS", "COMPONENTS"):
                    section = words[0]
                    if words[0] == "COMPONENTS":
                        declared = int(words[1])
                continue
            if words == ["END", section]:
                if statement:
                    fail(f"read: {path} line {number}: a statement without its closing semicolon")
                if section == "COMPONENTS":
                    ended = True
                    break
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "REGIONS":
                points = [int(value) for value in statement if value.lstrip("-").isdigit()]
                boxes = [points[index:index + 4] for index in range(0, len(points) - 3, 4)]
                regions[statement[1]] = boxes
            else:
                place = next((index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")), None)
                if statement[0] != "-" or len(statement) < 4:
                    fail(f"read: {path} line {number}: not a component")
                if place is None:
                    fail(f"read: {path} line {number}: component {statement[1]} is not placed")
                if statement[place + 1] != "(" or statement[place + 4] != ")":
                    fail(f"read: {path} line {number}: component {statement[1]} has no place")
                x, y = int(statement[place + 2]), int(statement[place + 3])
                components.append((statement[1], statement[2], x, y, statement[place + 5]))
            statement = []
    if units is None or declared is None:
        fail(f"read: {path} has no UNITS or COMPONENTS")
    if not ended:
        fail(f"read: {path} has no END COMPONENTS, so the file is cut short")
    if len(components) != declared:
        fail(f"read: {path} declares {declared} components and holds {len(components)}")
    return units, regions, components


def box_of(component, cells, units):
    name, master, x, y, orient = component
    width, height, _ = cells[master]
    if orient in ROTATED:
        width, height = height, width
    left, bottom = x / units, y / units
    return left, bottom, left + width, bottom + height


def nearest(x, y, grid, metric):
    """Nearest group centre by rings of bins. A group beyond ring r is at least r bins away."""
    column, row = int(x // BIN), int(y // BIN)
    best = (math.inf, None)
    ring = 0
    limit = grid["rings"]
    while ring <= limit:
        if ring == 0:
            places = [(column, row)]
        else:
            places = [(i, j) for i in range(column - ring, column + ring + 1) for j in (row - ring, row + ring)]
            places += [(i, j) for j in range(row - ring + 1, row + ring) for i in (column - ring, column + ring)]
        for place in places:
            for centre in grid["bins"].get(place, ()):
                distance = metric(x - centre[0], y - centre[1])
                if distance < best[0]:
                    best = (distance, centre[2])
        if best[0] <= ring * BIN:
            break
        ring += 1
    return best


def euclidean(dx, dy):
    return math.hypot(dx, dy)


def manhattan(dx, dy):
    return abs(dx) + abs(dy)


def percentile(values, share):
    return values[max(0, math.ceil(share * len(values)) - 1)]


def measure(name, def_path, listing, cells):
    units, regions, components = read_def(def_path)

    # Spare groups from the DEF, checked against the listing of the floorplan stage
    members = {}
    placed = {}
    for component in components:
        match = GROUP.match(component[0])
        if match:
            if component[1] not in cells:
                fail(f"spares: {name} spare {component[0]} is a {component[1]}, which the LEF does not hold")
            members.setdefault(match.group(1), []).append(box_of(component, cells, units))
            placed[component[0]] = component
    try:
        rows = open(listing).read().splitlines()
    except OSError as error:
        fail(f"read: {error}")
    if not rows or rows[0].split("\t") != ["name", "cell", "x_um", "y_um"]:
        fail(f"read: {listing} has no header line")
    listed = set()
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) != 4 or fields[0] not in placed:
            fail(f"spares: {listing} line {number} is not a spare cell of {def_path}: {row}")
        component = placed[fields[0]]
        if component[1] != fields[1] or abs(component[2] / units - float(fields[2])) > 0.005 \
                or abs(component[3] / units - float(fields[3])) > 0.005:
            fail(f"spares: {fields[0]} stands as {component[1]} at ({component[2] / units}, {component[3] / units}) "
                 f"in {def_path} and as {fields[1]} at ({fields[2]}, {fields[3]}) in {listing}")
        listed.add(fields[0])
    if listed != set(placed):
        fail(f"spares: {len(set(placed) - listed)} spare cells of {def_path} are not in {listing}")
    if not members:
        fail(f"spares: {def_path} holds no spare group")

    grid = {"bins": {}}
    centres = []
    for group, boxes in members.items():
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        grid["bins"].setdefault((int(x // BIN), int(y // BIN)), []).append((x, y, group))
        centres.append((x, y))
    span = (min(x for x, y in centres), min(y for x, y in centres), max(x for x, y in centres),
            max(y for x, y in centres))
    columns = [key[0] for key in grid["bins"]]
    lines = [key[1] for key in grid["bins"]]

    # Standard cells: every kit cell but the spares, fill and decap (CORE SPACER) and any tap
    found = []
    skipped = {"spare": 0, "fill": 0, "tap": 0, "macro": 0}
    for component in components:
        master = component[1]
        if component[0] in placed:
            skipped["spare"] += 1
            continue
        if master not in cells:
            skipped["macro"] += 1
            continue
        kind = cells[master][2]
        if kind == "CORE SPACER":
            skipped["fill"] += 1
            continue
        if kind in ("CORE WELLTAP", "ENDCAP") or "tap" in master:
            skipped["tap"] += 1
            continue
        left, bottom, right, top = box_of(component, cells, units)
        found.append((component[0], master, (left + right) / 2, (bottom + top) / 2))
    if not found:
        fail(f"cells: {def_path} holds no standard cell")
    farthest = max(max(cell[2], cell[3]) for cell in found)
    grid["rings"] = max(abs(key) for key in columns + lines) + int(farthest // BIN) + 2

    results = []
    for cell in found:
        distance, group = nearest(cell[2], cell[3], grid, euclidean)
        walk, _ = nearest(cell[2], cell[3], grid, manhattan)
        results.append((distance, walk, cell, group))

    def inside(cell, boxes):
        return any(box[0] <= cell[2] * units <= box[2] and box[1] <= cell[3] * units <= box[3] for box in boxes)

    # The groups' span is the box of their centres. The top has groups in the spine alone.
    def spanned(cell):
        return span[0] <= cell[2] <= span[2] and span[1] <= cell[3] <= span[3]

    parts = [("all", results)]
    parts.append(("inside the groups' span", [result for result in results if spanned(result[2])]))
    parts.append(("outside the groups' span", [result for result in results if not spanned(result[2])]))
    for region, boxes in sorted(regions.items()):
        parts.append((f"region {region}", [result for result in results if inside(result[2], boxes)]))
    if regions:
        parts.append(("outside the regions", [result for result in results
                                              if not any(inside(result[2], boxes) for boxes in regions.values())]))
    return {"name": name, "groups": len(members), "span": span, "skipped": skipped, "parts": parts}


def report(levels, within):
    lines = []
    header = ["level", "cells", "largest (um)", "p95 (um)", "p99 (um)", "largest, Manhattan (um)"]
    if within is not None:
        header.append(f"beyond {within:g} um")
    header += ["farthest cell", "at (um)", "nearest group"]
    table = [header]
    for level in levels:
        for label, results in level["parts"]:
            if not results:
                table.append([f"{level['name']} {label}", "0"] + [""] * (len(header) - 2))
                continue
            distances = sorted(result[0] for result in results)
            worst = max(results, key=lambda result: result[0])
            row = [level["name"] if label == "all" else f"{level['name']} {label}", f"{len(results)}",
                   f"{worst[0]:.1f}", f"{percentile(distances, 0.95):.1f}", f"{percentile(distances, 0.99):.1f}",
                   f"{max(result[1] for result in results):.1f}"]
            if within is not None:
                beyond = sum(distance > within for distance in distances)
                row.append(f"{beyond} ({100.0 * beyond / len(distances):.1f}%)")
            cell = worst[2]
            row += [f"{cell[0]} ({cell[1]})", f"({cell[2]:.1f}, {cell[3]:.1f})", worst[3]]
            table.append(row)
    widths = [max(len(row[index]) for row in table) for index in range(len(header))]
    for row in table:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append("")
    for level in levels:
        skipped = ", ".join(f"{count} {kind}" for kind, count in level["skipped"].items())
        left, bottom, right, top = level["span"]
        lines.append(f"{level['name']}: {level['groups']} spare groups, their centres spanning "
                     f"({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}); left out {skipped}")
    return lines


platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
parser = argparse.ArgumentParser(description="Distance from every standard cell to its nearest spare group")
parser.add_argument("--lef", default=os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
parser.add_argument("--within", type=float, help="also count the cells farther than this (um)")
parser.add_argument("--out", help="text file for the table")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "SPARE_TSV"))
arguments = parser.parse_args()

kit = lef_cells(arguments.lef)
measured = [measure(name, def_path, listing, kit) for name, def_path, listing in arguments.level]
text = report(measured, arguments.within)
print("\n".join(text))
if arguments.out:
    with open(arguments.out, "w") as out:
        out.write("\n".join(text) + "\n")
