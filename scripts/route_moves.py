#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files, split by the nets that a change touched.

Usage: route_moves.py compare [--lef TECH_LEF] REFERENCE_DEF CHANGED_DEF TOUCHED_NETS OUT
       route_moves.py plant DEF OUT_DEF
"""

import argparse
import hashlib
import os
import re
import sys
from collections import Counter

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# Net options of one value. NONDEFAULTRULE counts as routing, since it sets the wire widths.
SINGLE = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET", "XTALK",
          "FREQUENCY"}


class Unparsed(Exception):
    pass


def statements(path, header):
    """Statements of the NETS section, each as (line, tokens). DESIGN, UNITS and the names of the
    VIAS section go into header."""
    header["vias"] = set()
    declared = None
    vias = False
    inside = False
    ended = False
    tokens = []
    first = 0
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not inside:
                if words[0] == "VIAS":
                    vias = True
                elif words[:2] == ["END", "VIAS"]:
                    vias = False
                elif vias and words[0] == "-" and len(words) > 1:
                    header["vias"].add(words[1])
                if declared is None and words[0] in ("DESIGN", "UNITS"):
                    header[words[0]] = " ".join(words[1:])
                if declared is None and words[0] == "NETS":
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise Unparsed(f"line {number}: {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                if tokens:
                    raise Unparsed(f"line {first}: a net without its closing semicolon")
                inside = False
                ended = True
                continue
            for word in words:
                if not tokens:
                    first = number
                if word == ";":
                    count += 1
                    yield first, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if declared is None:
        raise Unparsed("no NETS section")
    if not ended:
        raise Unparsed("the NETS section has no END NETS, so the file is cut short")
    if count != declared:
        raise Unparsed(f"NETS declares {declared} nets and the section holds {count}")


def point(tokens, index, previous):
    """A routing point ( x y [ext] ), with * for the previous value. Returns the point and the next index."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unparsed(f"a point of {len(values)} values")
    coordinates = []
    for position, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise Unparsed("a point that repeats a value with no point before it")
            coordinates.append(previous[position])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1], extension), end + 1


def routing(tokens, index, status, vias):
    """Pieces of one regular wiring statement: wires, vias, rectangles and virtual points."""
    pieces = []
    while True:
        if index >= len(tokens):
            raise Unparsed("a wiring statement with no layer")
        layer = tokens[index]
        index += 1
        style = []
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "TAPER":
                style.append("TAPER")
                index += 1
            else:
                style += tokens[index:index + 2]
                index += 2
        style = " ".join(style)
        current = None
        mask = None
        count = len(pieces)
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                place, index = point(tokens, index, current)
                if current is not None:
                    ends = sorted([current, place], key=lambda item: (item[0], item[1], item[2] or 0))
                    pieces.append(("wire", status, layer, style, mask, ends[0], ends[1]))
                current = place
                mask = None
            elif word == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif word == "RECT":
                if current is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise Unparsed("a RECT with no point before it or not of four values")
                offsets = tuple(int(value) for value in tokens[index + 2:index + 6])
                pieces.append(("rect", status, layer, mask, current, offsets))
                index += 7
                mask = None
            elif word == "VIRTUAL":
                place, index = point(tokens, index + 1, current)
                pieces.append(("virtual", status, layer, place))
                current = place
            elif current is not None and word in vias:
                orient = None
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                pieces.append(("via", status, layer, mask, current, word, orient))
                # A wire after a via runs on the via's other layer, which is named by the via
                layer = f"{layer}>{word}"
                mask = None
            else:
                raise Unparsed(f"a routing word {word}")
        if current is None:
            raise Unparsed(f"a wiring statement on {layer} with no point")
        if len(pieces) == count:
            pieces.append(("point", status, layer, style, current))
        if index >= len(tokens) or tokens[index] == "+":
            return pieces, index
        index += 1


def parse_net(tokens, vias):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unparsed("a statement that is not a net")
    name = tokens[1]
    index = 2
    pins = []
    while index < len(tokens) and tokens[index] in ("(", "MUSTJOIN"):
        if tokens[index] == "MUSTJOIN":
            index += 1
        end = tokens.index(")", index)
        pins.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    options = {}
    pieces = []
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unparsed(f"a net word {tokens[index]} where an option should start")
        option = tokens[index + 1]
        index += 2
        if option in WIRING:
            wiring, index = routing(tokens, index, option, vias)
            pieces += wiring
        elif option in SINGLE:
            options[option] = tokens[index]
            index += 1
        elif option == "FIXEDBUMP":
            options[option] = ""
        elif option == "PROPERTY":
            end = index
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            options[option] = " ".join(tokens[index:end])
            index = end
        else:
            raise Unparsed(f"a net option {option} that this script does not read")
    return name, sorted(pins), options, pieces


def canonical(pieces, options):
    text = repr((options.get("NONDEFAULTRULE"), sorted(pieces, key=repr)))
    return hashlib.sha1(text.encode()).digest()


def lef_vias(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL read: the kit's vias: {error}")
        sys.exit(1)
    names = set(re.findall(r"^\s*VIA\s+(\S+)", text, flags=re.MULTILINE | re.IGNORECASE))
    if not names:
        print(f"FAIL read: {path} defines no via")
        sys.exit(1)
    return names


def read_nets(path, kit_vias):
    header = {}
    nets = {}
    vias = None
    try:
        for line, tokens in statements(path, header):
            # The VIAS section comes before NETS, so its names are all known here
            if vias is None:
                vias = kit_vias | header["vias"]
            try:
                name, pins, options, pieces = parse_net(tokens, vias)
            except (Unparsed, ValueError, IndexError) as error:
                raise Unparsed(f"line {line}: {error or 'a net cut short'}")
            if name in nets:
                raise Unparsed(f"line {line}: net {name} a second time")
            # The statement's text is kept to list the pieces of a net that differs
            nets[name] = {"vias": vias, "pins": pins, "use": options.get("USE", ""),
                          "digest": canonical(pieces, options), "text": " ".join(tokens), "routed": bool(pieces)}
    except (Unparsed, OSError, UnicodeDecodeError) as error:
        print(f"FAIL read: {path}: {error}")
        sys.exit(1)
    return header, nets


def plain(name):
    return name.replace("\\", "")


def pieces_of(net):
    return Counter(repr(piece) for piece in parse_net(net["text"].split(), net["vias"])[3])


def compare(args):
    kit_vias = lef_vias(args.lef)
    reference_header, reference = read_nets(args.reference, kit_vias)
    changed_header, changed = read_nets(args.changed, kit_vias)
    for key in ("UNITS", "DESIGN"):
        if reference_header.get(key) != changed_header.get(key):
            print(f"FAIL read: {key} is {reference_header.get(key)} in {args.reference} and "
                  f"{changed_header.get(key)} in {args.changed}")
            sys.exit(1)

    # Touched nets by their names with DEF escapes or without
    try:
        listed = [line.strip() for line in open(args.touched).read().splitlines() if line.strip()]
    except OSError as error:
        print(f"FAIL touched: {error}")
        sys.exit(1)
    known = {}
    for name in list(reference) + list(changed):
        known.setdefault(plain(name), name)
    touched = set()
    missing = []
    for name in listed:
        if name in reference or name in changed:
            touched.add(name)
        elif plain(name) in known:
            touched.add(known[plain(name)])
        else:
            missing.append(name)

    rows = []
    pins_only = []
    for name in sorted(set(reference) | set(changed)):
        before = reference.get(name)
        after = changed.get(name)
        if before and after:
            if before["digest"] == after["digest"]:
                if before["pins"] != after["pins"]:
                    pins_only.append(name)
                continue
            change = "routing"
            old = pieces_of(before)
            new = pieces_of(after)
            removed = sum((old - new).values())
            added = sum((new - old).values())
        else:
            change = "added" if after else "removed"
            removed = len(pieces_of(before)) if before else 0
            added = len(pieces_of(after)) if after else 0
        net = after or before
        clock = "CLOCK" in (net["use"], (before or after)["use"]) or name.split(".")[-1].startswith("clknet_")
        pins = "-" if not (before and after) else "same" if before["pins"] == after["pins"] else "differ"
        group = "touched" if name in touched else "untouched"
        rows.append((name, group, "clock" if clock else "signal", change, pins, removed, added,
                     "yes" if net["routed"] else "no"))

    touched_rows = [row for row in rows if row[1] == "touched"]
    untouched_rows = [row for row in rows if row[1] == "untouched"]
    clock_rows = [row for row in rows if row[2] == "clock"]
    touched_clocks = sum(row[1] == "touched" for row in clock_rows)
    unchanged = sorted(touched - {row[0] for row in rows})
    lines = [
        f"Nets of {args.changed} whose routing differs from {args.reference}",
        f"(scripts/route_moves.py, touched nets from {args.touched})",
        "",
        f"nets in the reference: {len(reference)}",
        f"nets in the change: {len(changed)}",
        f"touched nets listed: {len(listed)}, {len(listed) - len(missing)} found",
        f"nets whose routing differs: {len(rows)}, {len(touched_rows)} touched, {len(untouched_rows)} untouched "
        "(the router's moves)",
        f"clock nets among them: {len(clock_rows)}, {touched_clocks} touched, "
        f"{len(clock_rows) - touched_clocks} untouched",
    ]
    for row in clock_rows:
        lines.append(f"  clock net {row[0]} ({row[1]}, {row[3]})")
    if unchanged:
        lines.append(f"touched nets whose routing is the same: {len(unchanged)}")
        lines += [f"  {name}" for name in unchanged]
    pin_rows = [row for row in untouched_rows if row[4] == "differ"]
    if pin_rows:
        lines.append(f"untouched nets whose pins differ: {len(pin_rows)}")
    if pins_only:
        lines.append(f"nets whose pins differ on the same routing: {len(pins_only)}")
        lines += [f"  {name} ({'touched' if name in touched else 'untouched'})" for name in pins_only]
    lines += ["", "\t".join(["net", "group", "kind", "change", "pins", "pieces_removed", "pieces_added", "routed"])]
    lines += ["\t".join(str(value) for value in row) for row in rows]
    for name in missing:
        lines.append(f"FAIL touched: {name} of {args.touched} is a net of neither DEF")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if "\t" not in line))
    print(f"route_moves: table of {len(rows)} nets written to {args.out}")
    sys.exit(1 if missing else 0)


def plant(args):
    # The first horizontal wire of a NEW statement is made one site (0.48 um) longer
    wire = re.compile(r"^(\s*NEW \S+ \( \d+ \d+ \) \( )(\d+)( \* \)\s*)$")
    net = None
    inside = False
    planted = None
    lines = open(args.reference).read().splitlines(keepends=True)
    for position, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif inside and line.lstrip().startswith("- "):
            net = line.split()[1]
        elif inside and planted is None:
            match = wire.match(line)
            if match:
                lines[position] = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}"
                planted = net
                break
    if planted is None:
        print(f"FAIL plant: {args.reference} has no wire to lengthen")
        sys.exit(1)
    with open(args.changed, "w") as out:
        out.writelines(lines)
    print(planted)


parser = argparse.ArgumentParser(description="Nets whose routing differs between two DEF files")
commands = parser.add_subparsers(dest="command", required=True)
compare_command = commands.add_parser("compare")
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
compare_command.add_argument("--lef", default=os.path.join(platform, "lef", "sg13g2_tech.lef"),
                             help="technology LEF whose vias the nets may use")
compare_command.add_argument("reference")
compare_command.add_argument("changed")
compare_command.add_argument("touched", help="names of the nets the change touched, one a line")
compare_command.add_argument("out")
plant_command = commands.add_parser("plant")
plant_command.add_argument("reference", metavar="DEF")
plant_command.add_argument("changed", metavar="OUT_DEF")
arguments = parser.parse_args()
compare(arguments) if arguments.command == "compare" else plant(arguments)
