#!/usr/bin/env python3
"""Checks of the hand-off folder against each level's routed DEF.

Usage: check_views.py HANDOFF --def LEVEL=DEF --signoff LEVEL=REPORT [...] [--full-obstruction LEVEL ...]
                      [--partition MODULE]

Prints one PASS or FAIL line a check and exits 1 if any fails. A file that is missing or can't be
read fails its check. Each SDC file is read into a timing session that the command in the
environment variable LAYOUT runs, and without it that check fails. --partition names the
partition's module (corr_channel by default, corr_channel_p8 for the speed grade), whose files carry
its name. A later --signoff of a level replaces an earlier one.
"""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

# The kit's corners as the views must state them: nominal voltage and temperature
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
MODES = ("func", "shift")
# Supply pins of the top and of the partition, their use and layer. The top's must also lie on the
# die edge.
TOP_SUPPLIES = ({"VDD": "POWER", "VSS": "GROUND", "VDD_TDC": "POWER"}, "TopMetal2")
PARTITION_SUPPLIES = ({"VDD": "POWER", "VSS": "GROUND"}, "TopMetal1")
LEVELS = ("coruh_corr", "corr_channel")

failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error.strerror}")


def microns(value):
    return round(float(value) * 1000)


# LEF abstract


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    port = None
    in_obstruction = False
    layer = None
    for line in read_text(path).splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro["name"] is not None:
                raise Unreadable(f"{path} holds more than one macro")
            macro["name"] = words[1]
        elif key == "SIZE" and pin is None:
            macro["size"] = (microns(words[1]), microns(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "PORT":
            port = True
        elif key == "OBS":
            in_obstruction = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            x0, y0, x1, y1 = (microns(number) for number in numbers[:4])
            box = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if in_obstruction:
                macro["obstructions"].setdefault(layer, set()).add(box[1:])
            elif port and pin is not None:
                pin["shapes"].add(box)
            else:
                raise Unreadable(f"{path}: RECT outside a port or obstruction")
        elif key in ("POLYGON", "PATH"):
            raise Unreadable(f"{path}: {key} shapes are not read by this check")
        elif key == "END":
            if port:
                port = None
            elif in_obstruction:
                in_obstruction = False
            elif pin is not None and len(words) > 1:
                pin = None
    if macro["name"] is None or macro["size"] is None:
        raise Unreadable(f"{path} has no macro with a size")
    return macro


# Routed DEF: die, pins and the layers that carry wires

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {name} section")
    return match.group(1)


def def_pin_shapes(statement, scale):
    """Absolute shapes (layer, box in nm) of one DEF pin."""
    shapes = set()
    ports = re.split(r"\+ PORT\b", statement)
    for port in ports:
        boxes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+| \+ SPACING \d+| \+ DESIGNRULEWIDTH \d+)* "
                           r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if "POLYGON" in port:
            raise Unreadable("pin polygons are not read by this check")
        if not boxes:
            continue
        if not place:
            raise Unreadable("pin shape without a placement")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        for layer, *corners in boxes:
            x0, y0 = turn(int(corners[0]), int(corners[1]))
            x1, y1 = turn(int(corners[2]), int(corners[3]))
            box = [origin_x + min(x0, x1), origin_y + min(y0, y1), origin_x + max(x0, x1), origin_y + max(y0, y1)]
            shapes.add((layer, *(round(value * 1000 / scale) for value in box)))
    return shapes


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and design):
        raise Unreadable(f"{path} has no DESIGN, UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (round(int(value) * 1000 / scale) for value in die.groups())
    pins = {}
    for statement in def_section(text, "PINS").split(";"):
        head = re.search(r"- (\S+) \+ NET (\S+)", statement)
        if not head:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[head.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": def_pin_shapes(statement, scale),
        }
    routing = set(re.findall(r"^TRACKS [XY] .* LAYER (\S+) ;", text, re.M))
    wired = set()
    for section in ("SPECIALNETS", "NETS"):
        wired.update(re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\bNEW) (\S+)", def_section(text, section)))
    routed = {unescape(net.group(1)) for net in re.finditer(r"^\s*- (\S+)([^;]*);", def_section(text, "NETS"), re.M)
              if "+ ROUTED" in net.group(2)}
    return {"design": design.group(1), "die": (x0, y0, x1, y1), "pins": pins, "wired": wired & routing,
            "routed": routed}


# Verilog netlist: ports of one module


def bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def read_netlist(path, module):
    text = read_text(path)
    match = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path} has no module {module}")
    body = match.group(1)
    declaration = r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\\\S+ |\w+)\s*;"
    ports = {}
    for kind, width, name in re.findall(declaration, body, re.M):
        for bit in bits(name.strip().lstrip("\\"), width.strip()):
            ports[bit] = kind
    if not ports:
        raise Unreadable(f"{path}: module {module} declares no ports")
    return ports


# Liberty


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', text)


def liberty_group(tokens, position):
    """Parses a group body from just after its '{'; returns (attributes, children, position)."""
    attributes, children = {}, []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, children, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            # It ends at ';', or where the next attribute starts if the ';' is left out.
            while tokens[position] not in (";", "}") and tokens[position + 1] != ":":
                value.append(tokens[position])
                position += 1
            attributes[name] = " ".join(value).strip('"')
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                inner, grandchildren, position = liberty_group(tokens, position + 1)
                children.append((name, arguments, inner, grandchildren))
            else:
                attributes.setdefault(name, []).append(arguments)
        else:
            raise Unreadable(f"unexpected '{tokens[position]}' after '{name}'")
    raise Unreadable("unbalanced braces")


def read_liberty(path):
    tokens = liberty_tokens(read_text(path))
    if len(tokens) < 5 or tokens[0] != "library" or tokens[4] != "{":
        raise Unreadable(f"{path} does not start with a library group")
    attributes, children, _ = liberty_group(tokens, 5)
    cells = [child for child in children if child[0] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path} has {len(cells)} cells, not one")
    _, cell_arguments, _, cell_children = cells[0]
    types = {}
    for kind, arguments, inner, _ in children:
        if kind == "type":
            types[arguments[0]] = (int(inner["bit_from"]), int(inner["bit_to"]))
    pins = {}

    def add_pin(name, inner, grandchildren):
        arcs = []
        for kind, _, timing, tables in grandchildren:
            if kind != "timing" or timing.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            values, lightest = [], []
            for table_kind, _, table, _ in tables:
                if table_kind in ("cell_rise", "cell_fall"):
                    rows = [[float(number) for entry in row for number in entry.split(",")]
                            for row in table.get("values", [])]
                    values.extend(number for row in rows for number in row)
                    lightest.append(rows[0][0])
            if values:
                arcs.append((timing.get("related_pin"), min(values), max(values), max(lightest)))
        pins[name] = {"direction": inner.get("direction"), "arcs": arcs}

    for kind, arguments, inner, grandchildren in cell_children:
        if kind == "pin":
            add_pin(arguments[0], inner, grandchildren)
        elif kind == "bus":
            members = [child for child in grandchildren if child[0] == "pin"]
            if members:
                for _, member_arguments, member, member_children in members:
                    add_pin(member_arguments[0], member, member_children)
            else:
                low, high = sorted(types[inner["bus_type"]])
                for index in range(low, high + 1):
                    add_pin(f"{arguments[0]}[{index}]", inner, grandchildren)
    return {
        "cell": cell_arguments[0],
        "voltage": float(attributes.get("nom_voltage", "nan")),
        "temperature": float(attributes.get("nom_temperature", "nan")),
        "pins": pins,
    }


# SPEF


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    design, scale, names, ports, nets, total = None, None, {}, {}, set(), 0.0
    section = None
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key.startswith("*") and not key[1:2].isdigit():
                section = key
                if key == "*DESIGN":
                    design = words[1].strip('"')
                elif key == "*C_UNIT":
                    scale = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
                elif key == "*D_NET":
                    nets.add(names.get(words[1], unescape(words[1])))
                    total += float(words[2])
                continue
            if section == "*NAME_MAP":
                names[key] = unescape(words[1])
            elif section in ("*PORTS", "*PHYSICAL_PORTS"):
                ports[names.get(key, unescape(key))] = words[1]
    if design is None or scale is None:
        raise Unreadable(f"{path} has no *DESIGN or *C_UNIT")
    return {"design": design, "ports": ports, "nets": nets, "capacitance": total * scale}


# Checks of one level


def touches_edge(box, die):
    _, x0, y0, x1, y1 = box
    return x0 == die[0] or y0 == die[1] or x1 == die[2] or y1 == die[3]


def check_lef(level, lef, layout, ports, full_obstruction):
    die = layout["die"]
    size = (die[2] - die[0], die[3] - die[1])
    result(lef["name"] == level and lef["size"] == size and die[:2] == (0, 0), f"lef_size {level}",
           f"macro {lef['name']} {lef['size'][0] / 1000:.3f} x {lef['size'][1] / 1000:.3f} um, "
           f"routed die {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um from ({die[0] / 1000}, {die[1] / 1000})")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing:
        problems.append(f"{len(missing)} ports without a pin ({', '.join(missing[:4])})")
    if extra:
        problems.append(f"{len(extra)} pins that are no port ({', '.join(extra[:4])})")
    for name in sorted(set(ports) & set(signals)):
        pin = signals[name]
        routed = layout["pins"].get(name)
        if (pin["direction"] or "").lower() != ports[name]:
            problems.append(f"{name} is {pin['direction']} in the LEF and {ports[name]} in the netlist")
        elif routed is None or pin["shapes"] != routed["shapes"]:
            problems.append(f"{name} has other shapes than in the DEF")
        elif not any(touches_edge(box, die) for box in pin["shapes"]):
            problems.append(f"{name} does not reach the die edge")
    layers = sorted({box[0] for pin in signals.values() for box in pin["shapes"]})
    result(not problems, f"lef_pins {level}",
           "; ".join(problems[:6]) if problems else
           f"{len(signals)} signal pins, each on the die edge with the netlist's direction and the DEF's "
           f"shapes, on {', '.join(layers)}")

    problems = []
    supplies, supply_layer = TOP_SUPPLIES if level == "coruh_corr" else PARTITION_SUPPLIES
    for name, use in supplies.items():
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"no pin {name}")
            continue
        routed = layout["pins"].get(name)
        if pin["use"] != use:
            problems.append(f"{name} has USE {pin['use']}")
        if not pin["shapes"] or any(box[0] != supply_layer for box in pin["shapes"]):
            problems.append(f"{name} has shapes off {supply_layer}")
        if routed is None or pin["shapes"] != routed["shapes"]:
            problems.append(f"{name} has other shapes than in the DEF")
        if level == "coruh_corr" and not all(touches_edge(box, die) for box in pin["shapes"]):
            problems.append(f"{name} has shapes off the die edge")
    found = [f"{name} {len(lef['pins'][name]['shapes'])}" for name in supplies if name in lef["pins"]]
    result(not problems, f"lef_supplies {level}", "; ".join(problems) if problems else
           f"shapes on {supply_layer} as in the DEF: {', '.join(found)}")

    problems = []
    for layer in sorted(layout["wired"]):
        boxes = lef["obstructions"].get(layer)
        if not boxes:
            problems.append(f"no obstruction on {layer}")
        elif full_obstruction and (die[0], die[1], die[2], die[3]) not in boxes:
            problems.append(f"the obstruction on {layer} does not cover the die")
    result(not problems, f"lef_obstructions {level}", "; ".join(problems) if problems else
           f"{'whole die' if full_obstruction else 'shapes'} on every layer with wires: "
           f"{', '.join(sorted(layout['wired']))}")


def check_liberty(level, libraries, ports, against="netlist"):
    for corner, library in libraries.items():
        voltage, temperature = CORNERS[corner]
        problems = []
        if library["cell"] != level:
            problems.append(f"cell {library['cell']}")
        if abs(library["voltage"] - voltage) > 1e-6 or abs(library["temperature"] - temperature) > 1e-6:
            problems.append(f"nominal {library['voltage']} V {library['temperature']} C, not the {corner} corner's "
                            f"{voltage} V {temperature} C")
        pins = library["pins"]
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        if missing:
            problems.append(f"{len(missing)} ports without a pin ({', '.join(missing[:4])})")
        if extra:
            problems.append(f"{len(extra)} pins that are no port ({', '.join(extra[:4])})")
        wrong = sorted(name for name in set(ports) & set(pins) if pins[name]["direction"] != ports[name])
        if wrong:
            problems.append(f"{len(wrong)} pins with another direction ({', '.join(wrong[:4])})")
        result(not problems, f"liberty_pins {level}/{corner}", "; ".join(problems) if problems else
               f"{len(pins)} pins equal the {against}'s ports and directions, {voltage} V {temperature} C")

    # Clock-to-output of every output, earliest and latest over its tables, must fall from slow to
    # typ to fast. The figures are taken at the sharpest clock and the lightest load.
    problems = []
    figures = {}
    lightest = {corner: {} for corner in libraries}
    for corner, library in libraries.items():
        for name, pin in library["pins"].items():
            for related, early, late, first in pin["arcs"]:
                known = figures.setdefault((name, related), {}).get(corner, (early, late))
                figures[(name, related)][corner] = (min(early, known[0]), max(late, known[1]))
                lightest[corner][name] = max(first, lightest[corner].get(name, first))
    if not figures:
        problems.append("no clock-to-output arc")
    for (name, related), corners in sorted(figures.items()):
        if set(corners) != set(libraries):
            problems.append(f"{name} from {related} has arcs at {', '.join(sorted(corners))} only")
            continue
        for side, label in ((0, "earliest"), (1, "latest")):
            slow, typ, fast = (corners[corner][side] for corner in ("slow", "typ", "fast"))
            if not fast < typ < slow:
                problems.append(f"{name} from {related} {label} {slow:.3f}/{typ:.3f}/{fast:.3f} ns at slow/typ/fast")
    summary = []
    for corner in ("slow", "typ", "fast"):
        if lightest[corner]:
            times = lightest[corner]
            late, early = max(times, key=times.get), min(times, key=times.get)
            summary.append(f"{corner} {times[early]:.3f} ({early}) to {times[late]:.3f} ns ({late})")
    result(not problems, f"liberty_corners {level}", "; ".join(problems[:6]) if problems else
           f"{len(figures)} clock-to-output arcs, each earlier at fast than typ than slow; at the lightest load "
           + ", ".join(summary))


def check_spef(level, parasitics, ports, layout):
    problems = []
    for corner, spef in parasitics.items():
        if spef["design"] != level:
            problems.append(f"{corner} is of design {spef['design']}")
        wanted = {name: {"input": "I", "output": "O", "inout": "B"}[kind] for name, kind in ports.items()}
        if spef["ports"] != wanted:
            different = sorted(set(spef["ports"].items()) ^ set(wanted.items()))
            names = ", ".join(name for name, _ in different[:4])
            problems.append(f"{corner} ports differ from the netlist's ({names})")
        unknown = sorted(spef["nets"] - layout["routed"])
        unextracted = sorted(layout["routed"] - spef["nets"])
        if unknown or unextracted:
            problems.append(f"{corner} has {len(unknown)} nets that the DEF has not routed "
                            f"({', '.join(unknown[:3])}) and lacks {len(unextracted)} routed nets "
                            f"({', '.join(unextracted[:3])})")
    if not problems:
        slow, typ, fast = (parasitics[corner]["capacitance"] for corner in ("slow", "typ", "fast"))
        if not fast < typ < slow:
            problems.append(f"total capacitance {slow * 1e12:.1f}/{typ * 1e12:.1f}/{fast * 1e12:.1f} pF "
                            "does not fall from slow to typ to fast")
    figures = ", ".join(f"{corner} {spef['capacitance'] * 1e12:.1f} pF" for corner, spef in parasitics.items())
    result(not problems, f"spef {level}", "; ".join(problems) if problems else
           f"exactly the DEF's {len(layout['routed'])} routed nets and the netlist's ports at every corner, "
           f"total {figures}")


def check_signoff_run(level, report_path, def_path):
    """The sign-off run that extracted the SPEF must have read this DEF and signed it off."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        result(False, f"signoff_run {level}", f"can't read {report_path}: {error}")
        result(False, f"verdict {level}", f"no report read from {report_path}")
        return
    # An ECO's run also reads the DEF that it started from, so the input must be this very file.
    inputs = {path: digest for path, digest in report.get("inputs", {}).items()
              if os.path.normpath(path) == os.path.normpath(def_path)}
    passed = report.get("checks", {}).get("parasitics", {}).get("status")
    if len(inputs) != 1:
        result(False, f"signoff_run {level}", f"{report_path} does not name {def_path} among its inputs")
    elif next(iter(inputs.values())) != sha256(def_path):
        result(False, f"signoff_run {level}", f"the run read another {next(iter(inputs))} than {def_path}")
    elif passed != "pass":
        result(False, f"signoff_run {level}", f"its parasitics check is {passed}")
    else:
        result(True, f"signoff_run {level}", "on this final.def, parasitics passed")

    # The report holds the verdict without its SIGNOFF prefix (PASS for SIGNOFF PASS).
    verdict = report.get("verdict")
    if verdict is None:
        result(False, f"verdict {level}", f"{report_path} has no verdict")
    else:
        result(verdict == "PASS", f"verdict {level}", f"SIGNOFF {verdict} in {report_path}"
               + ("" if verdict == "PASS" else ", and only SIGNOFF PASS is signed off"))


# Constraints and manifest


def sdc_files():
    """{path in the hand-off: (level, corner)} of the flat SDC files"""
    return {os.path.join("sdc", f"{level}_{mode}_{corner}.sdc"): (level, corner)
            for level in LEVELS for mode in MODES for corner in CORNERS}


def check_sdc(handoff):
    folder = os.path.join(handoff, "sdc")
    wanted = sdc_files()
    present = sorted(os.path.join("sdc", name) for name in os.listdir(folder)) if os.path.isdir(folder) else []
    missing = sorted(set(wanted) - set(present))
    extra = sorted(set(present) - set(wanted))
    problems = []
    if missing:
        problems.append(f"missing {', '.join(missing[:4])}")
    if extra:
        problems.append(f"files beside the mode files: {', '.join(extra[:4])}")
    result(not problems, "sdc_files", "; ".join(problems) if problems else
           f"{len(wanted)} files, one for each level, mode and corner")

    # A flat file reads nothing else.
    problems = []
    readable = []
    for path in wanted:
        try:
            text = read_text(os.path.join(handoff, path))
        except Unreadable as error:
            problems.append(str(error))
            continue
        readable.append(path)
        for number, line in enumerate(text.splitlines(), 1):
            if re.match(r"\s*(source|read_sdc|include)\b", line):
                problems.append(f"{path} line {number}: {line.strip()[:80]}")
    result(not problems, "sdc_source", "; ".join(problems[:4]) if problems else
           f"{len(readable)} files, none sources or reads another file")

    # Each file in a timing session of the hand-off netlist and views of its level and corner
    command = shlex.split(os.environ.get("LAYOUT", ""))
    if not command:
        result(False, "sdc_objects", "LAYOUT is not set, so no file was read into a timing session")
        return
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_sdc.tcl")
    problems = []
    clocks = {}
    for path in readable:
        level, corner = wanted[path]
        environment = {key: value for key, value in os.environ.items() if key != "EXTRA_LIBS"}
        environment.update(HANDOFF=handoff, LEVEL=level, CORNER=corner, CHECK_SDC=os.path.join(handoff, path),
                           PARTITION=LEVELS[1])
        try:
            session = subprocess.run(command + [script], env=environment, capture_output=True, text=True,
                                     timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            problems.append(f"{path}: the session did not finish ({error})")
            continue
        output = (session.stdout + session.stderr).splitlines()
        begin = next((at for at, line in enumerate(output) if line.startswith("---- read_sdc ")), len(output))
        done = next((line for line in output if line.startswith("---- read_sdc done: ")), None)
        failure = next((line for line in output if line.startswith("---- error: ")), None)
        unresolved = [line.strip() for line in output[begin:] if re.search(r"\bnot found\b", line, re.I)]
        if unresolved:
            problems.append(f"{path}: {len(unresolved)} objects not found ({unresolved[0][:120]})")
        if failure or done is None or session.returncode != 0:
            reason = failure[len("---- "):] if failure else f"exit {session.returncode} without its last line"
            problems.append(f"{path}: {reason[:160]}")
            continue
        clocks[path] = int(re.search(r"(\d+) clocks", done).group(1))
        if not clocks[path]:
            problems.append(f"{path} defines no clock")
    counts = ", ".join(f"{count} in {sum(1 for value in clocks.values() if value == count)}"
                       for count in sorted(set(clocks.values())))
    result(not problems and len(clocks) == len(wanted), "sdc_objects", "; ".join(problems[:4]) if problems else
           f"{len(clocks)} files read into the hand-off netlists at their corners, every object found; "
           f"clocks {counts or 'none'}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(handoff):
    present = set()
    for root, _, names in os.walk(handoff):
        for name in names:
            present.add(os.path.relpath(os.path.join(root, name), handoff))
    present.discard("MANIFEST.tsv")
    problems = []
    try:
        lines = read_text(os.path.join(handoff, "MANIFEST.tsv")).splitlines()
    except Unreadable as error:
        result(False, "manifest", str(error))
        return
    if not lines or not lines[0].startswith("#") or "generated" not in lines[0].lower():
        problems.append("the first line does not say that the file is generated")
    listed = {}
    commits = set()
    for line in lines[1:]:
        if line.startswith("#") or line.startswith("file\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            problems.append(f"unparsed line '{line[:60]}'")
            continue
        listed[fields[0]] = fields
        commits.add(fields[3])
    for name in sorted(present - set(listed)):
        problems.append(f"{name} is not listed")
    for name in sorted(set(listed) - present):
        problems.append(f"{name} is listed but missing")
    for name in sorted(present & set(listed)):
        path = os.path.join(handoff, name)
        _, size, digest, _ = listed[name]
        if size != str(os.path.getsize(path)) or digest != sha256(path):
            problems.append(f"{name} differs from its size or SHA-256")
    if len(commits) != 1 or not re.fullmatch(r"[0-9a-f]{40}(-modified)?", next(iter(commits), "")):
        problems.append(f"commits {sorted(commits)}, not one commit")
    result(not problems, "manifest", "; ".join(problems[:6]) if problems else
           f"{len(present)} files listed with size and SHA-256, from {next(iter(commits))}")


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off folder")
    parser.add_argument("handoff")
    parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=DEF")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT")
    parser.add_argument("--full-obstruction", action="append", default=[], metavar="LEVEL")
    parser.add_argument("--partition", default="corr_channel", metavar="MODULE")
    arguments = parser.parse_args()

    global LEVELS
    LEVELS = ("coruh_corr", arguments.partition)
    handoff = arguments.handoff
    expected = [f"{level}.{kind}" for kind in ("gds", "lef") for level in LEVELS] + ["tdc_4ch.lef"]
    expected += [f"{level}.v" for level in LEVELS] + ["MANIFEST.tsv"] + list(sdc_files())
    for level in LEVELS + ("tdc_4ch",):
        expected += [f"{level}_{corner}.lib" for corner in CORNERS]
    for level in LEVELS:
        expected += [f"{level}_{corner}.spef" for corner in CORNERS]
    missing = [name for name in expected if not os.path.isfile(os.path.join(handoff, name))
               or os.path.getsize(os.path.join(handoff, name)) == 0]
    result(not missing, "files", f"missing or empty: {', '.join(missing)}" if missing else
           f"{len(expected)} files present")

    if not arguments.layouts:
        result(False, "layouts", "no --def given")
    reports = dict(pair.partition("=")[::2] for pair in arguments.signoff)
    for pair in arguments.layouts:
        level, _, def_path = pair.partition("=")
        try:
            layout = read_def(def_path)
            ports = read_netlist(os.path.join(handoff, f"{level}.v"), level)
        except Unreadable as error:
            result(False, f"layout {level}", str(error))
            continue
        if layout["design"] != level:
            result(False, f"layout {level}", f"{def_path} is of {layout['design']}")
            continue
        if level in reports:
            check_signoff_run(level, reports[level], def_path)
        else:
            result(False, f"signoff_run {level}", "no --signoff report given")
            result(False, f"verdict {level}", "no --signoff report given")
        for name, read, check in (
            ("lef", lambda: read_lef(os.path.join(handoff, f"{level}.lef")),
             lambda lef: check_lef(level, lef, layout, ports, level in arguments.full_obstruction)),
            ("liberty", lambda: {corner: read_liberty(os.path.join(handoff, f"{level}_{corner}.lib"))
                                 for corner in CORNERS},
             lambda libraries: check_liberty(level, libraries, ports)),
            ("spef", lambda: {corner: read_spef(os.path.join(handoff, f"{level}_{corner}.spef"))
                              for corner in CORNERS},
             lambda parasitics: check_spef(level, parasitics, ports, layout)),
        ):
            try:
                view = read()
            except (Unreadable, KeyError, ValueError, IndexError) as error:
                result(False, f"{name} {level}", f"unreadable: {error}")
                continue
            check(view)

    # The TDC has no netlist here: its views are held to its abstract's pins.
    try:
        abstract = read_lef(os.path.join(handoff, "tdc_4ch.lef"))
        ports = {name: pin["direction"].lower() for name, pin in abstract["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND")}
        libraries = {corner: read_liberty(os.path.join(handoff, f"tdc_4ch_{corner}.lib")) for corner in CORNERS}
    except (Unreadable, KeyError, ValueError, IndexError, AttributeError) as error:
        result(False, "liberty tdc_4ch", f"unreadable: {error}")
    else:
        check_liberty("tdc_4ch", libraries, ports, against="abstract")

    for name, check in (("sdc", check_sdc), ("manifest", check_manifest)):
        try:
            check(handoff)
        except (OSError, Unreadable) as error:
            result(False, name, f"unreadable: {error}")

    print(f"check_views: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
