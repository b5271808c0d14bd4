#!/usr/bin/env python3
"""Supply pins of two layouts, compared place by place.

Usage: supply_pins.py OLD.def NEW.def [--lef OLD.lef NEW.lef]
"""

import argparse
import math
import re
import sys
from collections import defaultdict

EDGES = ("west", "east", "south", "north")

passed = 0
failed = 0


def result(ok, name, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    print(f"supply_pins: {passed} passed, {failed} failed")
    sys.exit(int(failed > 0 or passed == 0))


class Unreadable(Exception):
    pass


def microns(nanometres):
    return f"{nanometres / 1000:.3f}"


# Orientations of DEF, applied to a shape's offsets from the pin's placement
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;$", text, flags=re.M)
    end = re.search(rf"^END {name}$", text, flags=re.M)
    if not start or not end or end.start() < start.end():
        raise Unreadable(f"{path} has no {name} section")
    return text[start.end():end.start()]


def supply_nets(text):
    """Nets that a SPECIALNETS or NETS statement marks USE POWER or GROUND."""
    nets = set()
    for name in ("SPECIALNETS", "NETS"):
        start = re.search(rf"^{name} \d+ ;$", text, flags=re.M)
        end = re.search(rf"^END {name}$", text, flags=re.M)
        if not start or not end:
            continue
        net = None
        for line in text[start.end():end.start()].split("\n"):
            head = re.match(r"\s*- (\S+)", line)
            if head:
                net = head.group(1)
            if net and re.search(r"\+ USE (POWER|GROUND)\b", line):
                nets.add(net)
    return nets


def read_def(path):
    """Die box and supply shapes [(pin, net, layer, box)] in nanometres."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, flags=re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = 1000 / int(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(corners) != 2:
        raise Unreadable(f"{path}: the die area is no rectangle")
    die_box = tuple(round(value * scale) for value in (*corners[0], *corners[1]))
    power = supply_nets(text)

    shapes = []
    for statement in section(text, "PINS", path).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: unparsed pin statement '{' '.join(tokens[:8])}'")
        pin = tokens[1]
        words = " ".join(tokens)
        net = re.search(r"\+ NET (\S+)", words)
        net = net.group(1) if net else pin
        if not re.search(r"\+ USE (POWER|GROUND)\b", words) and net not in power:
            continue
        ports = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"boxes": [], "place": None})
                if word == "PORT":
                    index += 1
                    continue
            if word == "LAYER":
                match = re.match(r"LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(tokens[index:index + 16]))
                if not match:
                    raise Unreadable(f"{path}: unparsed shape of pin {pin}")
                ports[-1]["boxes"].append((match.group(1), *map(int, match.groups()[1:])))
                index += len(match.group(0).split())
            elif word in ("FIXED", "PLACED", "COVER"):
                if not ports or tokens[index + 1] != "(" or tokens[index + 5] not in ORIENT:
                    raise Unreadable(f"{path}: unparsed placement of pin {pin}")
                ports[-1]["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                index += 6
            elif word in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}: pin {pin} has a {word}, which this script does not read")
            else:
                index += 1
        for port in ports:
            if port["boxes"] and port["place"] is None:
                raise Unreadable(f"{path}: pin {pin} has shapes but no placement")
            for layer, x1, y1, x2, y2 in port["boxes"]:
                x, y, orient = port["place"]
                points = [ORIENT[orient](px, py) for px, py in ((x1, y1), (x2, y2))]
                xs = [round((x + px) * scale) for px, _ in points]
                ys = [round((y + py) * scale) for _, py in points]
                shapes.append((pin, net, layer, (min(xs), min(ys), max(xs), max(ys))))
    return die_box, shapes


def read_lef(path):
    """Die box and supply shapes of the one macro of an abstract, in nanometres."""
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, flags=re.M | re.S)
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, flags=re.M)
    origin = re.search(r"^\s*ORIGIN (-?[0-9.]+) (-?[0-9.]+) ;", body, flags=re.M)
    if not size:
        raise Unreadable(f"{path}: macro {name} has no SIZE")
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    die_box = tuple(round(value * 1000) for value in (x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2))))

    shapes = []
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, flags=re.M | re.S):
        if not re.search(r"^\s*USE (POWER|GROUND) ;", pin_body, flags=re.M):
            continue
        for port in re.findall(r"^\s*PORT$(.*?)^\s*END$", pin_body, flags=re.M | re.S):
            layer = None
            for line in port.strip().split("\n"):
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    numbers = [word for word in words[1:] if word != ";"]
                    if numbers[:1] == ["MASK"]:
                        numbers = numbers[2:]
                    if layer is None or len(numbers) != 4:
                        raise Unreadable(f"{path}: unparsed shape of pin {pin}: '{line.strip()}'")
                    x1, y1, x2, y2 = (round(float(number) * 1000) for number in numbers)
                    shapes.append((pin, pin, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif words:
                    raise Unreadable(f"{path}: pin {pin} has '{line.strip()}', which this script does not read")
    return die_box, shapes


def place_of(box, die):
    """A shape's place: the die edge that it touches and its centre along that edge, or its centre
    where it touches no edge or more than one."""
    x1, y1, x2, y2 = box
    touching = [edge for edge, at in zip(EDGES, (x1 <= die[0], x2 >= die[2], y1 <= die[1], y2 >= die[3])) if at]
    if len(touching) == 1 and touching[0] in ("west", "east"):
        return touching[0], ((y1 + y2) // 2,)
    if len(touching) == 1:
        return touching[0], ((x1 + x2) // 2,)
    return "+".join(touching) or "inside", ((x1 + x2) // 2, (y1 + y2) // 2)


def describe(edge, position):
    if len(position) == 1:
        return f"{edge} {'y' if edge in ('west', 'east') else 'x'} {microns(position[0])} um"
    return f"{edge} ({microns(position[0])}, {microns(position[1])}) um"


def places(label, die, shapes):
    """{(edge, position, net, layer): [pins, shapes]}, with a table of places per net and edge."""
    found = {}
    for pin, net, layer, box in shapes:
        edge, position = place_of(box, die)
        entry = found.setdefault((edge, position, net, layer), [set(), 0])
        entry[0].add(pin)
        entry[1] += 1
    counts = defaultdict(lambda: [0, 0])
    for (edge, _, net, layer), (_, number) in found.items():
        counts[net, edge, layer][0] += 1
        counts[net, edge, layer][1] += number
    print(f"{label}: supply places by net and edge")
    print(f"    {'net':10} {'edge':8} {'layer':10} {'places':>6} {'shapes':>6}")
    for (net, edge, layer), (number, shape_count) in sorted(counts.items()):
        print(f"    {net:10} {edge:8} {layer:10} {number:6} {shape_count:6}")
    doubled = sum(1 for _, number in found.values() if number > 1)
    print(f"    {len(found)} places, {len(shapes)} shapes, {doubled} places with more than one shape")
    return found


def compare(name, old_label, old, new_label, new):
    old_only = {key: value for key, value in old.items() if key not in new}
    new_only = {key: value for key, value in new.items() if key not in old}

    def pins(entry):
        return "/".join(sorted(entry[0]))

    faults = []
    # Same place, other layer or net
    for key in list(old_only):
        edge, position, net, layer = key
        for other in list(new_only):
            if other[:2] != (edge, position) or key not in old_only:
                continue
            if other[2] == net and other[3] != layer:
                faults.append(("layer", f"pin {pins(old_only[key])} ({net}) at {describe(edge, position)} is on "
                                        f"{layer} in {old_label} and on {other[3]} in {new_label}"))
            elif other[3] == layer and other[2] != net:
                faults.append(("net", f"pin {pins(old_only[key])} at {describe(edge, position)} on {layer} is "
                                      f"{net} in {old_label} and {other[2]} in {new_label}"))
            else:
                continue
            del old_only[key], new_only[other]

    # Same net, layer and edge, another position
    for key in sorted(old_only):
        edge, position, net, layer = key
        candidates = [other for other in new_only if other[0] == edge and other[2:] == (net, layer)]
        if not candidates:
            continue
        nearest = min(candidates, key=lambda other: math.dist(other[1], position))
        faults.append(("moved", f"pin {pins(old_only[key])} ({net}) on {layer} at {describe(edge, position)} in "
                                f"{old_label} is at {describe(edge, nearest[1])} in {new_label}"))
        del old_only[key], new_only[nearest]

    for key, entry in sorted(old_only.items()):
        faults.append(("missing", f"pin {pins(entry)} ({key[2]}) on {key[3]} at {describe(*key[:2])} in "
                                  f"{old_label} has no place in {new_label}"))
    for key, entry in sorted(new_only.items()):
        faults.append(("added", f"pin {pins(entry)} ({key[2]}) on {key[3]} at {describe(*key[:2])} in "
                                f"{new_label} has no place in {old_label}"))

    for kind, detail in faults:
        result(False, f"{kind} {name}", detail)
    if not faults:
        nets = sorted({key[2] for key in old})
        result(True, name, f"{len(old)} places of {', '.join(nets)} agree by edge, position, layer and net")


def main():
    parser = argparse.ArgumentParser(description="Compares the supply pins of two layouts by place, layer and net.")
    parser.add_argument("old_def")
    parser.add_argument("new_def")
    parser.add_argument("--lef", nargs=2, metavar=("OLD_LEF", "NEW_LEF"))
    arguments = parser.parse_args()

    views = {}
    reads = [("old", arguments.old_def, read_def), ("new", arguments.new_def, read_def)]
    if arguments.lef:
        reads += [("old_lef", arguments.lef[0], read_lef), ("new_lef", arguments.lef[1], read_lef)]
    for key, path, reader in reads:
        try:
            die, shapes = reader(path)
        except (OSError, Unreadable) as error:
            result(False, "read", str(error))
            finish()
        if not shapes:
            result(False, "read", f"{path} has no supply pin")
            finish()
        views[key] = (path, places(path, die, shapes))

    compare("def", *views["old"], *views["new"])
    if arguments.lef:
        compare("lef", *views["old_lef"], *views["new_lef"])
        compare("abstract old", *views["old"], *views["old_lef"])
        compare("abstract new", *views["new"], *views["new_lef"])
    finish()


main()
