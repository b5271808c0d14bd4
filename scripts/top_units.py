#!/usr/bin/env python3
"""Cells, power and wires of the top by unit, from its flat netlist or routed DEF."""

import argparse
import collections
import re
import sys

UNITS = [
    ("code server: head copy", r"u_code_server\.(g_copy_word|copy_top|g_copy\[)"),
    ("code server: head shifter", r"u_code_server\.head_"),
    ("code server: tail aligners", r"u_code_server\.(raw_pair|coarse_pair|previous_pair|tail_mask)"),
    ("code server: merge and bus flops", r"u_code_server\.(code_|u_bus_gate)"),
    ("code server: control", r"u_code_server\."),
    ("echo_out", r"u_echo_out\."),
    ("peak_refine", r"u_peak_refine\."),
    ("photon queues", r"u_photon_queue\d\."),
    ("bus repeaters", r"u_bus_(west|east)\."),
    ("sweep control", r"u_sweep_control\."),
    ("configuration and register port", r"u_(config_regs|reg_port|reg_bridge)\."),
    ("TDC capture", r"u_tdc_capture\."),
    ("chip counter", r"u_chip_counter\."),
    ("photon gate", r"u_photon_gate\."),
    ("reset", r"u_(rst_sync|reg_rst_sync)\."),
    ("scan", r"scan_lockup"),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]

# Within the code server a cell that feeds several parts goes to the first of them here: the
# fine rotation feeds both the aligners' last flops and the merge.
CODE_SERVER_ORDER = [name for name, _ in UNITS if name.startswith("code server")]

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)")
ANTENNA = re.compile(r"^sg13g2_antenna")
TIE = re.compile(r"^sg13g2_tie")

PARTITION_CODE = re.compile(r"^(code_|sweep_)")
PARTITION_CONFIG = re.compile(r"^(peak_threshold|peak_min_lag|readback_)")


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


# Library views

def read_lefs(paths):
    """Pin directions and sizes of every macro in the LEF files."""
    pins = {}
    sizes = {}
    classes = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, sizes, classes


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


# Designs: instances {name: (master, {pin: net})}, ports {name: (direction, net)}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:#]|\S")


def clean(name):
    return name.replace("\\", "")


def read_verilog(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    widths = {}
    ports = {}
    instances = {}
    position = 0

    def expand(expression):
        bits = []
        for item in expression:
            if item[1] is None and item[0] in widths:
                high, low = widths[item[0]]
                step = -1 if high >= low else 1
                bits.extend(f"{item[0]}[{bit}]" for bit in range(high, low + step, step))
            elif item[1] is None:
                bits.append(item[0])
            else:
                bits.append(f"{item[0]}[{item[1]}]")
        return bits

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = clean(tokens[position])
                    if width:
                        widths[name] = width
                    if token != "wire":
                        ports[name] = token
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            sys.exit(f"{path}: assign statements are not read")
        else:
            master = token
            name = clean(tokens[position + 1])
            if tokens[position + 2] != "(":
                sys.exit(f"{path}: cannot read the statement at {master} {name}")
            position += 3
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    sys.exit(f"{path}: {name}: ordered connections are not read")
                pin = tokens[position + 1]
                position += 3
                expression = []
                depth = 0
                while True:
                    item = tokens[position]
                    if item == "(":
                        depth += 1
                    elif item == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif item in "{},":
                        pass
                    elif tokens[position + 1] == "[":
                        expression.append((clean(item), tokens[position + 2]))
                        position += 3
                    else:
                        expression.append((clean(item), None))
                    position += 1
                position += 1
                bits = expand(expression)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            instances[name] = (master, connections)
            position += 2
    bit_ports = {}
    for name, direction in ports.items():
        for bit in expand([(name, None)]):
            bit_ports[bit] = (direction, bit)
    return instances, bit_ports


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path, with_routes=False):
    """Instances, ports, and for each net its routed segments (layer, x1, y1, x2, y2) in um."""
    instances = {}
    ports = {}
    routes = {}
    units = 1000.0
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif re.match(r"^(COMPONENTS|NETS|PINS) ", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = text.split()
                instances[clean(words[1])] = (words[2], {})
            elif section == "PINS":
                words = text.split()
                name = clean(words[1])
                net = clean(words[4]) if words[2:4] == ["+", "NET"] else name
                match = re.search(r"\+ DIRECTION (\w+)", text)
                ports[name] = (match.group(1).lower() if match else "input", net)
            elif section == "NETS":
                parts = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", text, maxsplit=1)
                head = parts[0]
                wiring = parts[1] if len(parts) > 1 else ""
                words = head.split()
                net = clean(words[1])
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if inst == "PIN":
                        continue
                    inst = clean(inst)
                    if inst in instances:
                        instances[inst][1][clean(pin)] = net
                if with_routes and wiring:
                    segments = []
                    for part in re.split(r"\bNEW\b", wiring):
                        words = part.split()
                        if not words:
                            continue
                        layer = words[0]
                        body = part.split("RECT")[0]
                        points = POINT.findall(body)
                        last = None
                        for x, y in points:
                            x = last[0] if x == "*" else int(x)
                            y = last[1] if y == "*" else int(y)
                            if last is not None and (x, y) != last:
                                segments.append((layer, last[0] / units, last[1] / units, x / units, y / units))
                            last = (x, y)
                    routes[net] = segments
    return instances, ports, routes


# Attribution

class Design:
    def __init__(self, instances, ports, lef_pins, classes):
        self.instances = instances
        self.ports = ports
        self.lef_pins = lef_pins
        self.classes = classes
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        missing = set()
        for name, (master, connections) in instances.items():
            directions = lef_pins.get(master)
            if directions is None:
                missing.add(master)
                continue
            for pin, net in connections.items():
                direction = directions.get(pin)
                if direction is None:
                    sys.exit(f"{name}: pin {pin} of {master} is not in its LEF")
                if direction == "output":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        if missing:
            sys.exit("no LEF for " + ", ".join(sorted(missing)))
        for name, (direction, net) in ports.items():
            if direction == "input":
                self.drivers[net].append((None, name))
            else:
                self.loads[net].append((None, name))

    def master(self, name):
        return self.instances[name][0]

    def is_sequential(self, name):
        master = self.master(name)
        return bool(FLOP.match(master) or LATCH.match(master) or CLOCK_GATE.match(master))

    def is_block(self, name):
        return self.classes.get(self.master(name)) in ("BLOCK", "PAD")

    def is_logic(self, name):
        return not self.is_sequential(name) and not self.is_block(name)

    def sink_label(self, name, pin):
        """What an input pin belongs to: a unit, clock, reset, scan, or 'from' (take the drivers')."""
        if name is None:
            return "scan" if pin.startswith("scan_out") else "from"
        master = self.master(name)
        if self.is_block(name):
            if master == "corr_channel":
                if pin == "clk":
                    return "clock"
                if pin == "rst_n":
                    return "reset"
                if pin.startswith("scan_"):
                    return "scan"
            elif pin in ("clk", "A_CLK"):
                return "clock"
            return "from"
        if not self.is_sequential(name):
            return None
        if pin in ("CLK",) or (LATCH.match(master) and pin.startswith("GATE")):
            return "clock"
        if pin in ("RESET_B", "SET_B"):
            return "reset"
        if pin in ("SCD", "SCE"):
            return "scan"
        return unit_of(name) or "unnamed registers"

    def fan_in(self, nets):
        """Logic cells in the cone behind the nets, and the sequential cells, blocks and ports it starts at."""
        cells = set()
        starts = set()
        todo = list(nets)
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.drivers.get(net, []):
                if name is None or not self.is_logic(name):
                    starts.add((name, pin))
                    continue
                if name in cells:
                    continue
                cells.add(name)
                directions = self.lef_pins[self.master(name)]
                for input_pin, input_net in self.instances[name][1].items():
                    if directions.get(input_pin) != "output":
                        todo.append(input_net)
        return cells, starts

    def start_label(self, start):
        name, pin = start
        if name is None:
            return "input ports"
        if self.is_block(name):
            master = self.master(name)
            if master == "corr_channel":
                return "partition outputs"
            return "macro outputs"
        return unit_of(name) or "unnamed registers"

    def attribute(self):
        """Unit of every instance."""
        # Only registers and clock gates keep their RTL names. Every other cell goes to the units
        # whose register inputs it feeds, or, where it feeds only macro pins and output ports, to
        # the units of the registers that feed it.
        labels = collections.defaultdict(set)
        sinks = collections.defaultdict(set)
        pending = set()
        for net, loads in self.loads.items():
            for name, pin in loads:
                label = self.sink_label(name, pin)
                if label == "from":
                    pending.add(net)
                elif label is not None:
                    sinks[label].add(net)
        for label, nets in sinks.items():
            cells, _ = self.fan_in(nets)
            for cell in cells:
                labels[cell].add(label)
        # Cones that end only at macro pins and output ports take the units that feed them.
        for net in pending:
            cells, starts = self.fan_in([net])
            sources = {"from " + self.start_label(start) for start in starts}
            for cell in cells:
                labels[cell] |= sources
        result = {}
        for name in self.instances:
            master = self.master(name)
            if self.is_block(name):
                result[name] = master
            elif PHYSICAL.match(master) or self.classes.get(master) not in (None, "CORE"):
                result[name] = "physical"
            elif ANTENNA.match(master):
                result[name] = "antenna diodes"
            elif CLOCK_GATE.match(master):
                result[name] = "clock gates"
            elif self.is_sequential(name):
                result[name] = unit_of(name) or "unnamed registers"
            elif TIE.match(master):
                result[name] = "ties"
            else:
                result[name] = self.resolve(labels.get(name, set()))
        return result

    @staticmethod
    def resolve(labels):
        direct = {label for label in labels if not label.startswith("from ")}
        if not direct:
            direct = {label[5:] for label in labels}
        if not direct:
            return "unconnected"
        # A cell that feeds a unit's registers belongs to it, even where it also feeds scan or
        # clear pins. One that feeds only such pins counts as the first of them here.
        special = ("clock", "reset", "scan")
        served = direct - set(special)
        if not served:
            return next(label for label in special if label in direct)
        names = {"code server" if label in CODE_SERVER_ORDER else label for label in served}
        if len(names) > 1:
            return "shared by two or more units"
        if names == {"code server"}:
            return next(label for label in CODE_SERVER_ORDER if label in served)
        return names.pop()


ORDER = [name for name, _ in UNITS] + [
    "clock gates", "clock", "ties", "antenna diodes", "shared by two or more units"]


def ordered(counts):
    return [key for key in ORDER if key in counts] + sorted(key for key in counts if key not in ORDER)


def table(rows, headers):
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), line]
    for row in rows:
        out.append("  ".join(str(cell).rjust(w) if i else str(cell).ljust(w)
                             for i, (cell, w) in enumerate(zip(row, widths))))
    out.append(line)
    return "\n".join(out)


# Wires

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
PORTS = {"clk": "clock", "reg_clk": "clock", "rst_n": "reset", "reg_rst_n": "reset"}


def logical_root(design, net):
    """The net before any buffer or inverter that drives this one."""
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] is None or not BUFFER.match(design.master(drivers[0][0])):
            break
        net = design.instances[drivers[0][0]][1]["A"]
    return net


def logical_loads(design, root):
    """The pins beyond any buffers and inverters that a net reaches, antenna diodes left out."""
    loads = []
    todo = [root]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            master = design.master(name) if name is not None else ""
            if BUFFER.match(master):
                todo.append(design.instances[name][1]["Y" if "inv" in master else "X"])
            elif not ANTENNA.match(master):
                loads.append((name, pin))
    return loads


def end_label(design, units, name, pin, driving):
    if name is None:
        return PORTS.get(pin, "port " + pin.split("_")[0])
    master = design.master(name)
    if master == "corr_channel":
        if pin == "clk":
            return "clock"
        if pin == "rst_n":
            return "reset"
        if pin.startswith("scan_"):
            return "scan"
        if PARTITION_CODE.match(pin):
            return "partition code"
        if PARTITION_CONFIG.match(pin):
            return "partition settings"
        return "partition peak"
    if master.startswith("RM_"):
        return "clock" if pin == "A_CLK" else "code RAM"
    if master == "tdc_4ch":
        return "clock" if pin == "clk" else "TDC"
    if not driving:
        role = design.sink_label(name, pin)
        if role in ("clock", "reset", "scan"):
            return role
    if CLOCK_GATE.match(master):
        return "clock" if driving else unit_of(name) or "clock gates"
    return units[name]


def net_group(design, units, net, cache):
    """Group of a top net, by the two ends of the logical net that it belongs to."""
    root = logical_root(design, net)
    if root in cache:
        return cache[root]
    drivers = design.drivers.get(root, [])
    loads = logical_loads(design, root)
    source = {end_label(design, units, name, pin, True) for name, pin in drivers}
    sinks = {end_label(design, units, name, pin, False) for name, pin in loads}
    functional = sinks - {"scan"}
    if sinks == {"clock"}:
        group = "clock"
    elif sinks == {"reset"} or "reset" in source:
        group = "reset"
    elif not functional or source & {"scan", "port scan"}:
        group = "scan"
    elif "partition code" in functional:
        group = "code bus: repeaters to partitions"
    elif "partition settings" in functional:
        group = "register and configuration: repeaters to partitions"
    elif "partition peak" in source:
        group = "echo: peak port, partitions to peak_refine"
    elif "code RAM" in source | functional:
        group = "code server and code RAMs"
    else:
        group = unit_group(source, functional)
    cache[root] = group
    return group


def spine_group(group):
    """The groups of the run record, from the finer ones of net_group."""
    for prefix, coarse in (("code bus", "code bus to the partitions"),
                           ("code server and code RAMs", "code server to code RAMs"),
                           ("code server inside", None),
                           ("photon queues", "photon queues and gate"),
                           ("register and configuration", "register and configuration bus"),
                           ("echo", "echo path: peak port, peak_refine, echo_out"),
                           ("clock", "clock"), ("reset", "reset"), ("scan", "scan")):
        if group.startswith(prefix):
            return coarse or group
    return "other"


def unit_group(source, sinks):
    def coarse(label):
        return "code server" if label.startswith("code server") else label
    names = {coarse(label) for label in source | sinks}
    if names == {"code server"}:
        part = sorted(source)[0] if source else sorted(sinks)[0]
        return "code server inside: " + part.split(": ")[-1]
    if "code server" in {coarse(label) for label in source} and "bus repeaters" in names:
        return "code bus: server to repeaters"
    if names & {"photon queues", "photon gate"}:
        return "photon queues: " + " and ".join(sorted(names))
    if names & {"configuration and register port", "port reg"}:
        return "register and configuration: " + " and ".join(sorted(names))
    if names & {"echo_out", "peak_refine", "port echo"}:
        return "echo: " + " and ".join(sorted(names))
    return "other: " + " and ".join(sorted(names))


# Reports

def report_cells(design, units, args, sizes):
    # A netlist is measured as synthesis measures it, by the Liberty areas, and a layout by its
    # cells' LEF outlines, which differ for a few cells (sg13g2_sdfrbpq_2, sg13g2_a22oi_1).
    areas = sizes if args.design.endswith(".def") else read_liberty_areas(args.liberty)
    counts = collections.defaultdict(lambda: [0, 0.0, 0])
    for name, unit in units.items():
        master = design.master(name)
        if master not in areas and master not in sizes:
            sys.exit(f"no area for {master}")
        counts[unit][0] += 1
        counts[unit][1] += areas.get(master, sizes.get(master, 0.0))
        counts[unit][2] += 1 if design.is_sequential(name) and not CLOCK_GATE.match(master) else 0
    rows = []
    total = [0, 0.0, 0]
    blocks = [0, 0.0]
    for unit in ordered(counts):
        cells, area, registers = counts[unit]
        if unit in ("corr_channel", "tdc_4ch") or unit.startswith("RM_"):
            blocks[0] += cells
            blocks[1] += area
            continue
        if unit == "physical":
            continue
        rows.append((unit, cells, registers, f"{area:,.0f}"))
        total = [total[0] + cells, total[1] + area, total[2] + registers]
    rows.append(("total of the standard cells", total[0], total[2], f"{total[1]:,.0f}"))
    print(table(rows, ("unit", "cells", "registers", "area um2")))
    print(f"blocks and macros: {blocks[0]} instances, {blocks[1]:,.0f} um2")
    if "physical" in counts:
        print(f"fill and decap cells: {counts['physical'][0]}, {counts['physical'][1]:,.0f} um2")


def report_power(design, units, args):
    if not args.power:
        sys.exit("power needs --power")
    power = collections.defaultdict(float)
    cells = collections.Counter()
    seen = 0
    with open(args.power) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name = clean(fields[0])
            if name not in units:
                sys.exit(f"{args.power}: {name} is not in {args.design}")
            power[units[name]] += float(fields[column])
            cells[units[name]] += 1
            seen += 1
    if seen != len(units):
        sys.exit(f"{args.power} has {seen} instances, {args.design} {len(units)}")
    total = sum(power.values())
    rows = [(unit, cells[unit], f"{1e3 * power[unit]:.2f}", f"{100 * power[unit] / total:.1f}")
            for unit in ordered({key: (value, 0) for key, value in power.items()})]
    rows.append(("total", sum(cells.values()), f"{1e3 * total:.2f}", "100.0"))
    print(table(rows, ("unit", "instances", "power mW", "share %")))


def report_wires(design, units, args, routes):
    strips = []
    for text in args.strip:
        name, _, box = text.partition("=")
        strips.append((name, [float(value) for value in box.split(",")]))
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0] + [0.0] * len(strips))
    cache = {}
    for net in routes:
        group = net_group(design, units, net, cache)
        entry = groups[group if args.detail else spine_group(group)]
        entry[0] += 1
        for layer, x1, y1, x2, y2 in routes[net]:
            entry[1] += abs(x2 - x1) + abs(y2 - y1)
            if layer != args.layer or y1 != y2:
                continue
            entry[2] += abs(x2 - x1)
            low, high = sorted((x1, x2))
            for index, (_, box) in enumerate(strips):
                if box[1] <= y1 < box[3]:
                    entry[3 + index] += max(0.0, min(high, box[2]) - max(low, box[0]))
    totals = [sum(entry[i] for entry in groups.values()) for i in range(3 + len(strips))]
    rows = []
    for group in sorted(groups, key=lambda g: -groups[g][1]) + ["total"]:
        entry = totals if group == "total" else groups[group]
        row = [group, entry[0], f"{entry[1] / 1000:,.1f}", f"{entry[2] / 1000:,.1f}"]
        for index in range(len(strips)):
            inside = entry[3 + index]
            row += [f"{inside / 1000:,.2f}", f"{100 * inside / totals[3 + index]:.1f}" if totals[3 + index] else "-"]
        rows.append(row)
    headers = ["group", "nets", "wire mm", f"{args.layer} horizontal mm"]
    for name, _ in strips:
        headers += [f"{name} mm", f"{name} %"]
    print(table(rows, headers))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["cells", "power", "wires"])
    parser.add_argument("design", help="flat Verilog netlist (cells) or routed DEF (all)")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--liberty", action="append", default=[], help="for the areas of a netlist")
    parser.add_argument("--power", help="instance power table (instance, cell, ..., total_w)")
    parser.add_argument("--strip", action="append", default=[],
                        help="NAME=x1,y1,x2,y2 in um: a box whose horizontal wire on --layer is counted")
    parser.add_argument("--layer", default="Metal3")
    parser.add_argument("--detail", action="store_true", help="wires: the finer groups")
    parser.add_argument("--units", help="write instance and unit to this file")
    args = parser.parse_args()

    lef_pins, sizes, classes = read_lefs(args.lef)
    routes = {}
    if args.design.endswith(".def"):
        instances, ports, routes = read_def(args.design, with_routes=args.command == "wires")
    else:
        instances, ports = read_verilog(args.design)
    design = Design(instances, ports, lef_pins, classes)
    units = design.attribute()
    if args.units:
        with open(args.units, "w") as handle:
            for name in sorted(units):
                handle.write(f"{name}\t{design.master(name)}\t{units[name]}\n")

    if args.command == "cells":
        report_cells(design, units, args, sizes)
    elif args.command == "power":
        report_power(design, units, args)
    else:
        report_wires(design, units, args, routes)


if __name__ == "__main__":
    main()
