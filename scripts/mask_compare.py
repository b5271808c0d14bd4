#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of one design, compared cell by cell.

Usage: mask_compare.py compare --allowed LIST REFERENCE_GDS CHANGED_GDS OUT
       mask_compare.py plant FAULT GDS OUT_GDS

Run in the Python that has the klayout module.
"""

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Interconnect stack, bottom up. Every other layer of the kit is a base layer here: the front end,
# and the marker and text layers, which a metal-only change keeps as well.
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]
TOP_METAL2 = ["TopVia2", "TopMetal2"]

FAULTS = ["base_layer", "moved_cell", "top_metal2", "metal5"]


def fail_now(message):
    print(f"FAIL {message}")
    sys.exit(1)


def kit_layer_names():
    """Kit layer name of each GDS layer number, from the kit's layer properties."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        fail_now(f"read: missing the kit's layer properties {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if not match or "." not in name:
            continue
        number = int(match.group(1))
        base = name.split(".")[0]
        if names.setdefault(number, base) != base:
            fail_now(f"read: layer {number} has two names in {path}, {names[number]} and {base}")
    for name in STACK:
        if name not in names.values():
            fail_now(f"read: {path} names no layer {name}")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        fail_now(f"read: missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail_now(f"read: {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail_now(f"read: {path} has {len(tops)} top cells")
    return layout


def geometry(shape):
    # Properties (net and instance names) are left out, since no mask carries them
    if shape.is_box():
        return str(shape.box)
    if shape.is_path():
        return str(shape.path)
    if shape.is_text():
        return str(shape.text)
    if shape.is_edge():
        return str(shape.edge)
    if shape.is_point():
        return str(shape.point)
    return str(shape.polygon)


class Summary:
    """Own shapes of every cell by layer (a digest), its instances, and the layers of its hierarchy."""

    def __init__(self, layout):
        self.layout = layout
        self.layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                       for index in layout.layer_indexes()}
        self.top = layout.top_cell().name
        self.own = {}
        self.instances = {}
        names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        for cell in layout.each_cell():
            digests = {}
            for index, key in self.layers.items():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                text = "\n".join(sorted(geometry(shape) for shape in shapes.each()))
                digests[key] = hashlib.sha1(text.encode()).digest()
            self.own[cell.name] = digests
            # The array's text after its cell index holds the transformation and any array steps
            self.instances[cell.name] = Counter(
                (names[instance.cell_index], str(instance.cell_inst).partition(" ")[2]) for instance in cell.each_inst())
        self.deep = {}
        for cell in layout.each_cell_bottom_up():
            name = layout.cell(cell).name
            layers = set(self.own[name])
            for child in {key[0] for key in self.instances[name]}:
                layers |= self.deep[child]
            self.deep[name] = layers

    def shape_list(self, name, key):
        cell = self.layout.cell(name)
        index = self.layout.find_layer(*key)
        if index is None:
            return Counter()
        return Counter(geometry(shape) for shape in cell.shapes(index).each())

    def content(self):
        """Digest of each cell's whole hierarchy, to pair cells that were only renamed."""
        digests = {}
        for cell in self.layout.each_cell_bottom_up():
            name = self.layout.cell(cell).name
            parts = [f"{key}:{digest.hex()}" for key, digest in sorted(self.own[name].items())]
            parts += sorted(f"{digests[key[0]]}:{key[1:]}:{count}" for key, count in self.instances[name].items())
            digests[name] = hashlib.sha1("\n".join(parts).encode()).hexdigest()
        return digests


def listing(items):
    items = list(items)
    return ", ".join(items) + (" differs" if len(items) == 1 else " differ")


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def layer_label(names, key):
    name = names.get(key[0])
    return name if name else f"{key[0]}/{key[1]}"


def compare(args):
    names = kit_layer_names()

    allowed = []
    if not os.path.isfile(args.allowed):
        fail_now(f"allowed: missing {args.allowed}")
    for number, line in enumerate(open(args.allowed).read().splitlines(), start=1):
        name = line.strip()
        if not name:
            continue
        if name not in names.values():
            fail_now(f"allowed: {args.allowed} line {number} names no layer of the kit: {name}")
        if name not in STACK or name in TOP_METAL2:
            fail_now(f"allowed: {args.allowed} line {number} names {name}, which a metal-only change keeps")
        allowed.append(name)
    if not allowed:
        fail_now(f"allowed: {args.allowed} names no layer")

    start = time.time()
    reference = Summary(read_gds(args.reference))
    changed = Summary(read_gds(args.changed))
    if reference.layout.dbu != changed.layout.dbu:
        fail_now(f"read: {args.reference} has a database unit of {reference.layout.dbu} um and {args.changed} "
                 f"of {changed.layout.dbu} um")

    # Cells are paired by name, the tops by place, and what is left by content
    alias = {changed.top: reference.top}
    only_changed = [name for name in changed.own if name not in reference.own and name != changed.top]
    only_reference = [name for name in reference.own if name not in changed.own and name != reference.top]
    if only_changed and only_reference:
        by_content = {}
        reference_content = reference.content()
        for name in only_reference:
            by_content.setdefault(reference_content[name], []).append(name)
        changed_content = changed.content()
        for name in only_changed:
            match = by_content.get(changed_content[name])
            if match:
                alias[name] = match.pop(0)
    for name in changed.own:
        alias.setdefault(name, name)
    source_name = {target: name for name, target in alias.items()}
    paired = [(alias[name], name) for name in changed.own if alias[name] in reference.own]

    # Cells where each layer differs, and a line for each cell
    differs = {}
    cell_lines = []
    for reference_name, changed_name in sorted(paired):
        notes = []
        own_keys = sorted(set(reference.own[reference_name]) | set(changed.own[changed_name]))
        for key in own_keys:
            if reference.own[reference_name].get(key) == changed.own[changed_name].get(key):
                continue
            before = reference.shape_list(reference_name, key)
            after = changed.shape_list(changed_name, key)
            removed = sum((before - after).values())
            added = sum((after - before).values())
            label = layer_label(names, key)
            differs.setdefault(label, set()).add(reference_name)
            notes.append(f"{label} {key[0]}/{key[1]} shapes {removed} removed, {added} added")

        before = reference.instances[reference_name]
        after = Counter()
        for key, count in changed.instances[changed_name].items():
            after[(alias[key[0]],) + key[1:]] += count
        removed = before - after
        added = after - before
        moved = {}
        for key, count in removed.items():
            moved.setdefault(key[0], [0, 0])[0] += count
            for layer in reference.deep[key[0]]:
                differs.setdefault(layer_label(names, layer), set()).add(reference_name)
        for key, count in added.items():
            moved.setdefault(key[0], [0, 0])[1] += count
            for layer in changed.deep[source_name[key[0]]]:
                differs.setdefault(layer_label(names, layer), set()).add(reference_name)
        for child, (gone, new) in sorted(moved.items())[:8]:
            notes.append(f"instances of {child} {gone} removed, {new} added")
        if len(moved) > 8:
            notes.append(f"instances of {len(moved) - 8} more cells")
        if notes:
            cell_lines.append(f"{reference_name}: " + "; ".join(notes))
    seconds = time.time() - start

    order = {name: position for position, name in enumerate(STACK)}
    changed_layers = sorted(differs, key=lambda name: (order.get(name, -1), name))
    failures = []
    base = [name for name in changed_layers if name not in order and "/" not in name]
    if base:
        failures.append(f"base_layers: {listing(base)}, in "
                        f"{', '.join(sorted(set().union(*(differs[name] for name in base))))}")
    top_metal = [name for name in changed_layers if name in TOP_METAL2]
    if top_metal:
        failures.append(f"top_metal2: {listing(top_metal)}, in "
                        f"{', '.join(sorted(set().union(*(differs[name] for name in top_metal))))}")
    unlisted = [name for name in changed_layers if name in order and name not in TOP_METAL2 and name not in allowed]
    if unlisted:
        failures.append(f"unlisted: {listing(unlisted)}, and {args.allowed} does not name it")
    unnamed = [name for name in changed_layers if "/" in name]
    if unnamed:
        failures.append(f"unnamed: {listing(unnamed)}, and the kit names no such layer")

    lines = [
        f"Mask layers of {args.changed} that differ from {args.reference}",
        f"(scripts/mask_compare.py, allowed list {args.allowed})",
        "",
        "Layers that differ:",
    ]
    lines += [f"  {name} ({'allowed' if name in allowed else 'not allowed'})" for name in changed_layers]
    if not changed_layers:
        lines.append("  none")
    lines += ["", "Cells that differ:"]
    lines += [f"  {line}" for line in cell_lines] or ["  none"]
    new_cells = sorted(name for name in changed.own if alias[name] not in reference.own)
    targets = set(alias.values())
    gone_cells = sorted(name for name in reference.own if name not in targets)
    if new_cells:
        lines.append(f"  cells only in the changed file: {', '.join(new_cells)}")
    if gone_cells:
        lines.append(f"  cells only in the reference: {', '.join(gone_cells)}")
    renamed = sorted((name, target) for name, target in alias.items() if name != target)
    if renamed:
        lines.append("  cells renamed, content alike: " + ", ".join(f"{target} as {name}" for name, target in renamed))
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} mask_compare: {plural(len(changed_layers), 'layer')} and "
                 f"{plural(len(cell_lines), 'cell')} differ ({len(paired)} cells compared in {seconds:.1f} s)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


def plant(args):
    layout = read_gds(args.gds)
    top = layout.top_cell()
    centre = top.bbox().center()

    # Small boxes at the die's centre
    if args.fault == "base_layer":
        top.shapes(layout.layer(5, 0)).insert(db.Box(centre.x, centre.y, centre.x + 130, centre.y + 1000))
        what = "a GatPoly box in the top cell"
    elif args.fault == "top_metal2":
        top.shapes(layout.layer(134, 0)).insert(db.Box(centre.x, centre.y, centre.x + 2000, centre.y + 10000))
        what = "a TopMetal2 box in the top cell"
    elif args.fault == "metal5":
        top.shapes(layout.layer(67, 0)).insert(db.Box(centre.x, centre.y, centre.x + 200, centre.y + 2000))
        what = "a Metal5 box in the top cell"
    else:
        # The lowest and then westmost standard cell of the top, one site (0.48 um) east
        chosen = None
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            if not cell.name.startswith("sg13g2_") or cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            place = (instance.trans.disp.y, instance.trans.disp.x)
            if chosen is None or place < chosen[0]:
                chosen = (place, instance)
        if chosen is None:
            fail_now(f"plant: {args.gds} has no standard cell in its top")
        instance = chosen[1]
        name = layout.cell(instance.cell_index).name
        top.transform(instance, db.Trans(480, 0))
        what = f"{name} at ({chosen[0][1]}, {chosen[0][0]}) moved one site east"

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"mask_compare: planted {what} in {args.out}")


parser = argparse.ArgumentParser(description="Mask layers that differ between two GDS files")
commands = parser.add_subparsers(dest="command", required=True)
compare_command = commands.add_parser("compare")
compare_command.add_argument("--allowed", required=True, help="layer names the change may use, one a line")
compare_command.add_argument("reference")
compare_command.add_argument("changed")
compare_command.add_argument("out")
plant_command = commands.add_parser("plant")
plant_command.add_argument("fault", choices=FAULTS)
plant_command.add_argument("gds")
plant_command.add_argument("out")
arguments = parser.parse_args()
compare(arguments) if arguments.command == "compare" else plant(arguments)
