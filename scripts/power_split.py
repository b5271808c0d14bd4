#!/usr/bin/env python3
"""Splits the sign-off power of a top and its partition by unit and by kind, for one release or
against earlier releases."""

import argparse
import os
import re

from power_reports import (access_energies, block_power, check_release, clock_pin_energies, fail,
                           ram_libraries, read_activity, read_drops, read_groups, read_hashes,
                           read_instances, read_report, window_of)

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

REPAIR_BUFFER = re.compile(r"(rebuffer|hold|fanout|load_slew|max_cap|input|output|split|wire)\d+$")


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
    energies = clock_pin_energies(liberty, cells, CLOCK_SLEW_NS)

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


TOP_UNITS = [("bus repeaters", r"u_bus_(west|east)"), ("photon queues", r"u_photon_queue\d"),
             ("code RAMs", r"u_code_ram\d")]
PARTITION_UNITS = [("accumulator RAMs", r"u_acc_ram\d"), ("read-modify-write lanes", r"g_rmw\[\d+\]")]
WINDOWS = [("stream", "stream"), ("load", "code load"), ("whole", "whole run")]
HOLD_BUFFER = re.compile(r"^hold\d+$")


def release_tables(top, partition, copies, windows, libraries):
    """One release in the stream and the whole run."""
    out = []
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
    return out


# Comparison of releases

def plan_changes(path):
    """The changes of the plan's section Power recovery: text and the saving in the stream and
    over the whole run, as the plan's table gives them."""
    text = open(path).read() if os.path.isfile(path) else fail(f"missing {path}")
    start = re.search(r"^Power recovery\n=+\n", text, re.M)
    if not start:
        fail(f"{path}: no section Power recovery")
    lines = text[start.end():].splitlines()
    rules = [number for number, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        fail(f"{path}: no table of changes in the section Power recovery")
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[rules[0]])]
    header = [lines[rules[0] + 1][begin:end].strip() for begin, end in spans]
    if header[0] != "change" or header[2:] != ["stream", "whole run"]:
        fail(f"{path}: the table of changes has the columns {header}")
    changes = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[begin:end if column < len(spans) - 1 else None].strip()
                 for column, (begin, end) in enumerate(spans)]
        number = re.match(r"(\d+)\. ", cells[0])
        if number:
            changes.append(dict(number=int(number.group(1)), text=cells[0], stream=cells[2],
                                whole=cells[3]))
        elif not changes:
            fail(f"{path}: unparsed line of the table of changes: {line}")
        else:
            last = changes[-1]
            last["text"] += " " + cells[0] if cells[0] else ""
            last["stream"] += " " + cells[2] if cells[2] else ""
            last["whole"] += " " + cells[3] if cells[3] else ""
    if [change["number"] for change in changes] != list(range(1, 7)):
        fail(f"{path}: the table of changes has the rows {[c['number'] for c in changes]}")
    return {change["number"]: change for change in changes}


def hold_power(result):
    return sum(internal + switching + leakage for name, cell, internal, switching, leakage
               in result["rows"] if HOLD_BUFFER.match(name.rsplit(".", 1)[-1]))


def units_sum(result, units):
    return sum(result["by_unit"].get(unit, 0.0) for unit in units)


def change_table(data, names, copies, plan):
    """Each change's saving as the plan predicts it against the saving measured, in mW of the block.

    Changes 1 to 5 are measured from the second last release to the last, change 6 from the first
    to the second last. In the code load only the partition's gate acts, so the partition's saving
    there is change 1's alone, and changes 2, 4 and 5 take only their running part of the whole run.
    """
    first, base, new = names[0], names[-2], names[-1]
    share = data[new]["load"]["reading"]["top"]["workload_ns"] / \
        data[new]["whole"]["reading"]["top"]["workload_ns"]

    measured = {}

    # Change 1: the partition's whole saving in the code load
    load_saving = copies * (data[base]["load"]["reading"]["partition"]["reading_w"]
                            - data[new]["load"]["reading"]["partition"]["reading_w"])
    measured[1] = dict(stream=None, load=load_saving, whole=share * load_saving)

    def running(stream, load, whole):
        return dict(stream=stream, load=None, whole=whole - share * load)

    def split_delta(level, window, units):
        return units_sum(data[base][window]["split"][level], units) - \
            units_sum(data[new][window]["split"][level], units)

    peak = {window: copies * split_delta("partition", window, ["u_peak_pick"]) for window, _ in WINDOWS}
    measured[2] = running(peak["stream"], peak["load"], peak["whole"])

    top_units = ["u_code_server", "u_config_regs", "bus repeaters", "u_peak_refine", "u_echo_out"]
    measured[3] = {window: split_delta("top", window, top_units) for window, _ in WINDOWS}

    memories = {window: copies * (data[base][window]["reading"]["partition"]["memory_reading_w"]
                                  - data[new][window]["reading"]["partition"]["memory_reading_w"])
                for window, _ in WINDOWS}
    measured[4] = running(memories["stream"], memories["load"], memories["whole"])

    tree_partition = {window: copies * split_delta("partition", window, ["clock tree"])
                      for window, _ in WINDOWS}
    tree_top = {window: split_delta("top", window, ["clock tree"]) for window, _ in WINDOWS}
    measured[5] = dict(stream=tree_partition["stream"] + tree_top["stream"], load=tree_top["load"],
                       whole=tree_partition["whole"] - share * tree_partition["load"]
                       + tree_top["whole"])

    measured[6] = {window: copies * (hold_power(data[first][window]["split"]["partition"])
                                     - hold_power(data[base][window]["split"]["partition"]))
                   + hold_power(data[first][window]["split"]["top"])
                   - hold_power(data[base][window]["split"]["top"]) for window, _ in WINDOWS}

    total = {window: data[base][window]["reading"]["block"]["reading_w"]
             - data[new][window]["reading"]["block"]["reading_w"] for window, _ in WINDOWS}
    listed = {window: sum(measured[number][window] or 0.0 for number in range(1, 6))
              for window, _ in WINDOWS}

    units = {1: f"every unit of the partition (x {copies})", 2: f"``u_peak_pick`` (x {copies})",
             3: ", ".join(literal(unit) for unit in top_units),
             4: f"accumulator RAMs at their accesses (x {copies})",
             5: f"clock tree of the partition (x {copies}) and of the top",
             6: f"hold buffers (x {copies} in the partition, and the top's), release {first} to {base}"}
    rows = []
    for number in range(1, 7):
        change = plan[number]
        title = re.sub(r"\s+", " ", change["text"])
        rows.append([title, units[number], change["stream"],
                     value(measured[number]["stream"], "in changes 2 to 5"),
                     change["whole"], value(measured[number]["whole"]),
                     value(measured[number]["load"], "in change 1")])
    rows.append([f"other units, release {base} to {new}", "", "",
                 value(total["stream"] - listed["stream"]), "",
                 value(total["whole"] - listed["whole"]), value(total["load"] - listed["load"])])
    rows.append([f"block at its accesses, release {base} to {new}", "", "", value(total["stream"]),
                 "", value(total["whole"]), value(total["load"])])
    return list_table(["change", "measured on", "stream, plan", "stream, measured",
                       "whole run, plan", "whole run, measured", "code load, measured"], rows)


def value(number, missing="none"):
    return missing if number is None else mw(number)


def list_table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - " + (row[0] or ""))
        out += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return "\n".join(out + [""])


def comparison_tables(data, names, copies, plan):
    new = names[-1]
    out = []

    out += heading("Totals")
    rows = []
    for window, label in WINDOWS:
        for level, text in (("block", "block"), ("partition", "partition"), ("top", "top's own")):
            signoff = [data[name][window]["reading"][level]["figure_w"] if level != "top" else
                       data[name][window]["reading"]["top"]["own_w"] for name in names]
            reading = [data[name][window]["reading"][level]["reading_w"] for name in names]
            rows.append([f"{text}, {label}"] + [mw(figure) for figure in signoff + reading])
    out.append(rst_table(["level, window (mW)"] + [f"sign-off, {name}" for name in names]
                         + [f"accesses, {name}" for name in names], rows))

    out += heading("Drop at the stream's power")
    rows = []
    for level in ("partition", "top"):
        for name in names:
            drops = data[name]["stream"]["drops"][level]
            tdc = drops.get("VDD_TDC")
            rows.append([f"{level}, {name}"]
                        + [f"{drops[net]['pct']:.3f}" for net in ("VDD", "VSS")]
                        + [f"{drops[net]['mv']:.2f}" for net in ("VDD", "VSS")]
                        + ([f"{tdc['pct']:.3f}", f"{tdc['load_w'] * 1e6:.2f}"] if tdc else
                           ["none", "none"])
                        + [f"{drops['VDD']['limit_pct']:g}"])
    out.append(rst_table(["level, release", "VDD (%)", "VSS (%)", "VDD (mV)", "VSS (mV)",
                          "VDD_TDC (%)", "VDD_TDC load (uW)", "limit (%)"], rows))

    for level, title in (("top", "Top"), ("partition", "Partition")):
        for window, label in WINDOWS:
            out += heading(f"{title} by unit, {label}")
            results = [data[name][window]["split"][level] for name in names]
            order = sorted(set().union(*(result["by_unit"] for result in results)),
                           key=lambda unit: -results[-1]["by_unit"].get(unit, 0.0))
            rows = [[literal(unit)] + [mw(result["by_unit"].get(unit, 0.0)) for result in results]
                    + [mw(results[0]["by_unit"].get(unit, 0.0) - results[-1]["by_unit"].get(unit, 0.0))]
                    for unit in order]
            rows.append(["total"] + [mw(result["total"]) for result in results]
                        + [mw(results[0]["total"] - results[-1]["total"])])
            out.append(rst_table(["unit (mW)"] + names + [f"saved, {names[0]} to {new}"], rows))

    for window, label in WINDOWS:
        out += heading(f"By kind, {label}")
        rows = []
        for key, kind in KINDS + [("total", "total")]:
            values = []
            for level in ("block", "partition"):
                for name in names:
                    entry = data[name][window]["split"]
                    pick = (lambda result: result["total"]) if key == "total" else \
                        (lambda result: result["by_kind"][key])
                    own = pick(entry["top"]) + copies * pick(entry["partition"]) if level == "block" \
                        else pick(entry["partition"])
                    values.append(own)
            rows.append([kind] + [mw(figure) for figure in values])
        out.append(rst_table(["kind (mW)"] + [f"block, {name}" for name in names]
                             + [f"partition, {name}" for name in names], rows))

    out += heading("Memories at their accesses")
    rows = []
    for name in names:
        for window, label in WINDOWS:
            reading = data[name][window]["reading"]
            for level, scale in (("top", 1), ("partition", copies)):
                lines = reading[level]["memories"]
                for cell in sorted({line["cell"] for line in lines}):
                    own = [line for line in lines if line["cell"] == cell]
                    accesses = scale * sum(line["reading_w"] for line in own)
                    signoff = scale * sum(line["signoff_w"] for line in own)
                    rows.append([f"{name}, {label}, {len(own) * scale} x ``{cell}``",
                                 f"{sum(line['reads'] for line in own) / len(own):,.0f}",
                                 f"{sum(line['writes'] for line in own) / len(own):,.0f}",
                                 mw(accesses), mw(signoff), f"{signoff / accesses:.2f}"])
    out.append(rst_table(["release, window, RAMs", "reads a RAM", "writes a RAM",
                          "accesses (mW)", "sign-off (mW)", "ratio"], rows))

    out += heading("Changes against the plan")
    out.append(change_table(data, names, copies, plan))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", nargs=3, action="append", required=True,
                        metavar=("NAME", "CELL", "HASHES"),
                        help="a release, oldest first, its partition cell and the hash list of its "
                             "layouts (- for none)")
    parser.add_argument("--reports", nargs=4, action="append", required=True,
                        metavar=("NAME", "LEVEL", "WINDOW", "FOLDER"),
                        help="a report folder of a release: LEVEL top or partition, WINDOW stream, "
                             "whole or load")
    parser.add_argument("--partitions", type=int, default=4, help="copies of the partition in the top")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--ram-liberty", action="append", required=True,
                        help="typical Liberty of a kit RAM, once for each")
    parser.add_argument("--plan", help="the plan, whose section Power recovery predicts the savings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [name for name, _, _ in args.release]
    cells = {name: cell for name, cell, _ in args.release}
    folders = {name: {} for name in names}
    for name, level, window, folder in args.reports:
        if name not in folders or level not in ("top", "partition") or \
                window not in dict(WINDOWS):
            fail(f"--reports {name} {level} {window}: no such release, level or window")
        if (level, window) in folders[name]:
            fail(f"two {level} reports of release {name} in the window {window}")
        folders[name][(level, window)] = folder
    windows_given = {name: {window for _, window in folders[name]} for name in names}
    for name in names:
        for level, window in folders[name]:
            if (("top" if level == "partition" else "partition"), window) not in folders[name]:
                fail(f"release {name} has a {level} report in the window {window} but no other level")
    for name, _, hashes in args.release:
        check_release(name, list(folders[name].values()),
                      read_hashes(hashes) if hashes != "-" else None)

    copies = args.partitions
    data = {}
    for name in names:
        data[name] = {}
        for window in sorted(windows_given[name]):
            top = split(folders[name][("top", window)], args.liberty, TOP_UNITS, cells[name])
            partition = split(folders[name][("partition", window)], args.liberty, PARTITION_UNITS,
                              cells[name])
            # The top counts each partition at the partition's own figure
            if top["blocks"] != copies:
                fail(f"the top's {window} table of release {name} holds {top['blocks']} "
                     f"partitions, not {copies}")
            figure = top["figures"]["power_mw"]
            expected = top["total"] * 1e3 + copies * partition["figures"]["power_mw"]
            if abs(figure - expected) > 0.01:
                fail(f"the top's {window} figure {figure:.3f} mW of release {name} is not its own "
                     f"instances and {copies} partitions at "
                     f"{partition['figures']['power_mw']:.3f} mW")
            data[name][window] = dict(split=dict(top=top, partition=partition))

    if len(names) == 1:
        name = names[0]
        if windows_given[name] != {"stream", "whole"}:
            fail("a single release is split in the stream and the whole run")
        libraries = {os.path.basename(path).split("_typ_")[0]: path for path in args.ram_liberty}
        windows = {}
        for window in ("stream", "whole"):
            clock = data[name][window]["split"]["top"]["activity"].get("clk")
            if not clock:
                fail("no activity for the clock port clk")
            windows[window] = (2.0 / clock[0] * 1e9,
                               data[name][window]["split"]["top"]["figures"]["workload_ns"])
        top = {window: data[name][window]["split"]["top"] for window in ("stream", "whole")}
        partition = {window: data[name][window]["split"]["partition"] for window in ("stream", "whole")}
        out = ["..", "   Generated by scripts/power_split.py (make power-split) from the sign-off's",
               "   power tables. Do not edit.", ""]
        out += release_tables(top, partition, copies, windows, libraries)
    else:
        if not args.plan:
            fail("a comparison of releases needs --plan")
        for name in names:
            if windows_given[name] != set(dict(WINDOWS)):
                fail(f"release {name} lacks the windows {set(dict(WINDOWS)) - windows_given[name]}")
        libraries = ram_libraries(args.ram_liberty)
        for name in names:
            for window, _ in WINDOWS:
                entry = data[name][window]
                entry["reading"] = block_power(folders[name][("top", window)],
                                               folders[name][("partition", window)], libraries,
                                               cells[name], copies)
                entry["drops"] = {level: read_drops(folders[name][(level, window)])
                                  for level in ("top", "partition")}
            if window_of(folders[name][("top", "stream")]) != \
                    window_of(folders[names[0]][("top", "stream")]):
                fail(f"release {name}'s stream window is not release {names[0]}'s")
        out = ["..", "   Generated by scripts/power_split.py (make power-split) from the sign-off's",
               f"   power and drop reports of releases {', '.join(names[:-1])} and {names[-1]}. "
               "Do not edit.", ""]
        out += comparison_tables(data, names, copies, plan_changes(args.plan))

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
