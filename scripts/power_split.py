#!/usr/bin/env python3
"""Splits the sign-off power of a top and its partition by unit and by kind, in two windows."""

import argparse
import itertools
import json
import os
import re
import sys

KINDS = [
    ("clock_cells", "clock tree cells"),
    ("clock_wires", "clock tree wires"),
    ("clock_pins", "register clock pins"),
    ("registers", "other register power"),
    ("combinational", "combinational"),
    ("memories", "memories"),
    ("leakage", "leakage"),
]

# Clock-pin energy is read at this input slew. The kit's tables change by under 3% between
# 0.02 and 0.33 ns, so one slew serves every register.
CLOCK_SLEW_NS = 0.1

# States of a register in which a clock edge moves no data
QUIET_STATE = {"SCE": False, "SCD": None, "RESET_B": True, "SET_B": True}

REPAIR_BUFFER = re.compile(r"(rebuffer|hold|fanout|load_slew|max_cap|input|output|split|wire)\d+$")


def fail(message):
    sys.exit(f"power_split: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# Sign-off reports

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                             "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields")
        name, cell, internal, switching, leakage, _ = fields
        rows.append((name, cell, float(internal), float(switching), float(leakage)))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_groups(path):
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("GROUP "):
            _, group, name = line.split(" ", 2)
            if group not in groups:
                fail(f"{path}:{number}: unknown group {group}")
            groups[group].add(name)
        elif line == "SCRIPT FINISHED":
            finished = True
    if not finished or not groups["clock"] or not groups["sequential"]:
        fail(f"{path}: not a finished clock report")
    return groups


ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = ACTIVITY.match(line)
        if line.startswith("foreach ") and activity:
            break
        if not match:
            fail(f"{path}:{number}: unparsed line")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_report(path):
    report = json.loads(read_text(path))
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass")
    return report["figures"]


# Liberty

def block(text, start):
    """The text of the braced block whose header begins at start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail("unbalanced Liberty block")


def groups_named(text, kind, name=None):
    pattern = rf'\b{kind}\s*\(\s*"?{re.escape(name) if name else "[^)]*?"}"?\s*\)\s*\{{'
    return [block(text, match.start()) for match in re.finditer(pattern, text)]


def attribute(text, name):
    match = re.search(rf'\b{name}\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', "")) if value]


def table_value(template, body, templates, slew):
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    if len(values) == 1:
        return values[0]
    index = re.search(r"index_1\s*\((.*?)\)\s*;", body, re.S)
    points = numbers(index.group(1)) if index else templates.get(template)
    if not points or len(points) != len(values):
        fail(f"a power table of {template} that is not one-dimensional in the input slew")
    for low, high, first, second in zip(points, points[1:], values, values[1:]):
        if slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    return values[-1]


def energy(group, templates, slew):
    """Mean of the rise and fall energy of an internal_power group, in pJ."""
    total = 0.0
    for kind in ("rise_power", "fall_power"):
        tables = [(match.group(1).strip().strip('"'), block(group, match.start()))
                  for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", group)]
        if len(tables) != 1:
            fail(f"an internal_power group without one {kind}")
        total += table_value(*tables[0], templates, slew)
    return total / 2


def satisfiable(condition, fixed):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", condition)))
    expression = condition.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    expression = expression.replace("|", " or ").replace("+", " or ")
    free = [name for name in names if fixed.get(name) is None and name not in ("D", "Q")]
    for values in itertools.product([False, True], repeat=len(free) + 1):
        scope = dict(zip(free, values))
        scope["D"] = scope["Q"] = values[-1]
        for name in names:
            if name not in scope:
                scope[name] = fixed[name]
        if eval(expression, {}, scope):
            return True
    return False


def clock_pin_energies(path, cells):
    """Energy of a clock edge that moves no data, for each register cell, in pJ."""
    text = read_text(path)
    templates = {}
    for match in re.finditer(r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        index = re.search(r"index_1\s*\((.*?)\)\s*;", block(text, match.start()), re.S)
        if index:
            templates[match.group(1)] = numbers(index.group(1))
    energies = {}
    for cell in sorted(cells):
        found = groups_named(text, "cell", cell)
        if len(found) != 1:
            fail(f"{path}: cell {cell} found {len(found)} times")
        clock_pins = []
        for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', found[0]):
            body = block(found[0], match.start())
            if attribute(body, "clock") == "true":
                clock_pins.append((match.group(1), body))
        if len(clock_pins) != 1:
            fail(f"{path}: {cell} has {len(clock_pins)} clock pins")
        pin, body = clock_pins[0]
        quiet = []
        for group in groups_named(body, "internal_power"):
            if attribute(group, "related_pin"):
                continue
            condition = attribute(group, "when")
            if condition is None or satisfiable(condition, QUIET_STATE):
                quiet.append(energy(group, templates, CLOCK_SLEW_NS))
        if not quiet:
            fail(f"{path}: {cell} pin {pin} has no internal power without a data change")
        energies[cell] = (pin, sum(quiet) / len(quiet))
    return energies


def access_energies(path):
    """Energy of a read and of a write at each port of a kit RAM, in pJ."""
    text = read_text(path)
    ports = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([AB])_CLK"?\s*\)\s*\{', text):
        port = match.group(1)
        states = {}
        for group in groups_named(block(text, match.start()), "internal_power"):
            condition = attribute(group, "when")
            if condition:
                rise = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*'
                                 r'"?([\d.eE+-]+)', group)
                if rise:
                    states[re.sub(r"\s+", "", condition)] = float(rise.group(1))
        read = states.get(f"{port}_MEN&!{port}_WEN&{port}_REN")
        write = states.get(f"{port}_MEN&{port}_WEN&!{port}_REN")
        if read is None or write is None:
            fail(f"{path}: no read or write energy at {port}_CLK")
        ports[port] = (read, write)
    if not ports:
        fail(f"{path}: no clock pin")
    return ports


# Split

def unit_of(name, groups, sequential, units):
    head = name.split(".", 1)[0]
    if "." in name and re.match(r"[ug]_", head):
        for label, pattern in units:
            if re.fullmatch(pattern, head):
                return label
        return head
    if name in groups["clock"]:
        return "clock tree"
    if REPAIR_BUFFER.match(name):
        return "repair and hold buffers"
    if name in sequential:
        return "registers outside the units"
    return "logic outside the units"


def split(folder, liberty, units, block_cell):
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    groups = read_groups(os.path.join(folder, "power", "clocks.log"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    figures = read_report(os.path.join(folder, "report.json"))

    memories = {name for name, cell, *_ in rows if cell.startswith("RM_IHPSG13_")}
    blocks = {name for name, cell, *_ in rows if cell == block_cell}
    registers = {name for name, cell, *_ in rows
                 if name in groups["sequential"] and cell.startswith("sg13g2_")}
    cells = {cell for name, cell, *_ in rows if name in registers}
    energies = clock_pin_energies(liberty, cells)

    by_unit = {}
    by_kind = {key: 0.0 for key, _ in KINDS}
    items = {}
    for name, cell, internal, switching, leakage in rows:
        if name in blocks:
            if internal or switching or leakage:
                fail(f"{folder}: hardened block {name} carries power of its own in the table")
            continue
        parts = {"leakage": leakage}
        if name in memories:
            parts["memories"] = internal + switching
        elif name in groups["clock"]:
            parts["clock_cells"] = internal
            parts["clock_wires"] = switching
        elif name in registers:
            pin, edge = energies[cell]
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"{folder}: no activity for {key}")
            parts["clock_pins"] = edge * 1e-12 * activity[key][0]
            if parts["clock_pins"] > internal * 1.001:
                fail(f"{folder}: clock edges of {name} alone exceed its internal power")
            parts["registers"] = internal - parts["clock_pins"] + switching
        else:
            parts["combinational"] = internal + switching
        unit = unit_of(name, groups, registers, units)
        for kind, value in parts.items():
            by_kind[kind] += value
            by_unit[unit] = by_unit.get(unit, 0.0) + value
            items[(unit, kind)] = items.get((unit, kind), 0.0) + value

    total = sum(by_kind.values())
    if not blocks and abs(total * 1e3 - figures["power_mw"]) > 1e-3:
        fail(f"{folder}: the table sums to {total * 1e3:.3f} mW against "
             f"{figures['power_mw']:.3f} mW of the report")
    return dict(by_unit=by_unit, by_kind=by_kind, items=items, total=total, figures=figures,
                activity=activity, memories=memories, rows=rows, blocks=len(blocks))


def memory_check(result, period_ns, window_ns, libraries):
    """Accesses from the RAM pins' duty, times the Liberty access energy, against the sign-off."""
    power = {name: internal + switching for name, cell, internal, switching, leakage
             in result["rows"] if name in result["memories"]}
    cell_of = {name: cell for name, cell, *_ in result["rows"] if name in result["memories"]}
    lines = []
    for cell in sorted(set(cell_of.values())):
        energies = access_energies(libraries[cell])
        names = sorted(name for name in cell_of if cell_of[name] == cell)
        reads = writes = expected = 0.0
        for name in names:
            for port, (read_energy, write_energy) in energies.items():
                def duty(pin):
                    key = f"{name}.{port}_{pin}"
                    if key not in result["activity"]:
                        fail(f"no activity for {key}")
                    return result["activity"][key][1]
                # A read holds MEN and REN and a write MEN and WEN, never both at once. The code
                # RAMs' WEN also follows the other RAM's writes with MEN low, so writes are the
                # enabled cycles that do not read.
                read_share = min(duty("MEN"), duty("REN"))
                write_share = min(duty("WEN"), duty("MEN") - read_share)
                reads += read_share * window_ns / period_ns
                writes += write_share * window_ns / period_ns
                expected += (read_share * read_energy + write_share * write_energy) / period_ns
        lines.append(dict(cell=cell, count=len(names), reads=reads / len(names),
                          writes=writes / len(names), expected_mw=expected,
                          signoff_mw=sum(power[name] for name in names) * 1e3))
    return lines


# Tables

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows)
              for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    def line(row):
        return " ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def heading(title):
    return [title, "-" * len(title), ""]


def literal(unit):
    return f"``{unit}``" if re.match(r"[ug]_", unit) else unit


def mw(value):
    return f"{value * 1e3:.2f}"


def unit_table(stream, whole, extra=None):
    order = sorted(set(stream["by_unit"]) | set(whole["by_unit"]),
                   key=lambda unit: -stream["by_unit"].get(unit, 0.0))
    rows = [[literal(unit), mw(stream["by_unit"].get(unit, 0.0)),
             mw(whole["by_unit"].get(unit, 0.0))] for unit in order]
    stream_total, whole_total = stream["total"], whole["total"]
    if extra:
        label, stream_value, whole_value = extra
        rows.append([label, mw(stream_value), mw(whole_value)])
        stream_total += stream_value
        whole_total += whole_value
    rows.append(["total", mw(stream_total), mw(whole_total)])
    return rst_table(["unit", "stream (mW)", "whole run (mW)"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-stream", required=True,
                        help="sign-off folder of the top, stream window")
    parser.add_argument("--top-whole", required=True, help="sign-off folder of the top, whole run")
    parser.add_argument("--partition-stream", required=True)
    parser.add_argument("--partition-whole", required=True)
    parser.add_argument("--partition-cell", required=True,
                        help="cell name of the partition at the top")
    parser.add_argument("--partitions", type=int, default=4,
                        help="copies of the partition in the top")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--ram-liberty", action="append", required=True,
                        help="typical Liberty of a kit RAM, once for each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = {}
    for path in args.ram_liberty:
        libraries[os.path.basename(path).split("_typ_")[0]] = path

    top_units = [("bus repeaters", r"u_bus_(west|east)"), ("photon queues", r"u_photon_queue\d"),
                 ("code RAMs", r"u_code_ram\d")]
    partition_units = [("accumulator RAMs", r"u_acc_ram\d"),
                       ("read-modify-write lanes", r"g_rmw\[\d+\]")]
    top = {window: split(folder, args.liberty, top_units, args.partition_cell)
           for window, folder in (("stream", args.top_stream), ("whole", args.top_whole))}
    partition = {window: split(folder, args.liberty, partition_units, args.partition_cell)
                 for window, folder in (("stream", args.partition_stream),
                                        ("whole", args.partition_whole))}

    # The top counts each partition at the partition's own figure
    copies = args.partitions
    for window in ("stream", "whole"):
        if top[window]["blocks"] != copies:
            fail(f"the top's {window} table holds {top[window]['blocks']} partitions, not {copies}")
        figure = top[window]["figures"]["power_mw"]
        expected = top[window]["total"] * 1e3 + copies * partition[window]["figures"]["power_mw"]
        if abs(figure - expected) > 0.01:
            fail(f"the top's {window} figure {figure:.3f} mW is not its own instances and "
                 f"{copies} partitions at {partition[window]['figures']['power_mw']:.3f} mW")

    windows = {}
    for window in ("stream", "whole"):
        clock = top[window]["activity"].get("clk")
        if not clock:
            fail("no activity for the clock port clk")
        windows[window] = (2.0 / clock[0] * 1e9, top[window]["figures"]["workload_ns"])

    out = ["..", "   Generated by scripts/power_split.py (make power-split) from the sign-off's",
           "   power tables. Do not edit.", ""]

    out += heading("Top, by unit")
    out.append(unit_table(top["stream"], top["whole"],
                          (f"partitions, {copies} at their own figure",
                           copies * partition["stream"]["figures"]["power_mw"] / 1e3,
                           copies * partition["whole"]["figures"]["power_mw"] / 1e3)))
    out += heading("Partition, by unit")
    out.append(unit_table(partition["stream"], partition["whole"]))

    out += heading("By kind")
    rows = []
    for key, label in KINDS + [("total", "total")]:
        values = []
        for window in ("stream", "whole"):
            if key == "total":
                own, part = top[window]["total"], partition[window]["total"]
            else:
                own, part = top[window]["by_kind"][key], partition[window]["by_kind"][key]
            values += [own, part, own + copies * part]
        rows.append([label] + [mw(value) for value in values[0::3] + values[1::3] + values[2::3]])
    out.append(rst_table(["kind (mW)", "top, stream", "top, whole", "partition, stream",
                          "partition, whole", "block, stream", "block, whole"], rows))

    out += heading("Memories against their accesses")
    rows = []
    for results in (top, partition):
        for window in ("stream", "whole"):
            period_ns, window_ns = windows[window]
            for line in memory_check(results[window], period_ns, window_ns, libraries):
                rows.append([f"{line['count']} x ``{line['cell']}``, {window}",
                             f"{line['reads']:,.0f}", f"{line['writes']:,.0f}",
                             f"{line['expected_mw']:.2f}", f"{line['signoff_mw']:.2f}",
                             f"{line['signoff_mw'] / line['expected_mw']:.2f}"])
    out.append(rst_table(["RAMs, window", "reads a RAM", "writes a RAM", "accesses (mW)",
                          "sign-off (mW)", "ratio"], rows))

    out += heading("Largest items of the block in the stream window")
    items = []
    labels = dict(KINDS)
    for level, results, scale in (("top", top, 1), ("partition", partition, copies)):
        for (unit, kind), value in results["stream"]["items"].items():
            whole = results["whole"]["items"].get((unit, kind), 0.0)
            items.append((value * scale, whole * scale, f"{level}: {literal(unit)}, {labels[kind]}"
                          + (f" (x {scale})" if scale > 1 else "")))
    items.sort(reverse=True)
    out.append(rst_table(["item", "stream (mW)", "whole run (mW)"],
                         [[label, mw(stream), mw(whole)] for stream, whole, label in items[:5]]))

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
