#!/usr/bin/env python3
"""Flow against sign-off hold at each endpoint, the hold margin it asks for, and the hold buffers.

Each level's folder holds the sessions of scripts/hold_spread.tcl, one subfolder each:
flow_kit_flow and flow_platform_flow (the ECO's constraints), flow_kit_func, flow_kit_func_around,
flow_signoff_func_around, flow_platform_func and signoff_func (the functional mode of the sign-off),
and flow_kit_shift_around and signoff_shift (its scan shift mode).
"""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

from rc_fit import spef_nets

# Endpoints whose hold slack lies under this at either side count for the spread
NEAR_NS = 0.3
STEP_PS = 5
RAM_CELLS = re.compile(r"^RM_IHPSG13_")
HOLD_NAME = re.compile(r"^hold\d+$")


def endpoints(path):
    with open(path) as table:
        return {(row["group"], row["endpoint"]): float(row["slack_ns"]) for row in csv.DictReader(table, delimiter="\t")}


def figures(path):
    with open(path) as table:
        return {row["corner"]: (float(row["setup_ns"]), float(row["hold_ns"])) for row in csv.DictReader(table, delimiter="\t")}


def components(def_path):
    """Instance -> cell from a DEF's COMPONENTS."""
    cells = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
    if not cells:
        raise SystemExit(f"hold_spread: no components in {def_path}")
    return cells


def cell_areas(lefs):
    areas = {}
    macro = None
    for lef in lefs:
        for line in open(lef):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def spread(flow, signoff, cells):
    """Flow minus sign-off slack over the endpoints near the limit, RAM pins apart."""
    keys = {key for key, slack in flow.items() if slack < NEAR_NS} | \
           {key for key, slack in signoff.items() if slack < NEAR_NS}
    missing = [key for key in keys if key not in flow or key not in signoff]
    if missing:
        raise SystemExit(f"hold_spread: {len(missing)} endpoints near the limit lack a partner, such as {missing[:3]}")
    result = {"logic": [], "ram": []}
    for group, pin in sorted(keys):
        instance = pin.rsplit("/", 1)[0]
        kind = "ram" if RAM_CELLS.match(cells.get(instance, "")) else "logic"
        result[kind].append((flow[(group, pin)] - signoff[(group, pin)], group, pin,
                             flow[(group, pin)], signoff[(group, pin)]))
    return result


def endpoint_kinds(result, cells):
    """The spread's endpoints by kind: registers and other cells, ports, partition pins, RAM pins."""
    kinds = {}
    for entry in result["logic"]:
        pin = entry[2]
        instance = pin.rsplit("/", 1)[0]
        if "/" not in pin:
            kind = "ports"
        elif cells.get(instance, "").startswith("corr_channel"):
            kind = "partition pins"
        else:
            kind = "registers and cells"
        kinds.setdefault(kind, []).append(entry)
    if result["ram"]:
        kinds["RAM pins"] = result["ram"]
    return kinds


def summary(differences):
    if not differences:
        return None
    values = sorted(entry[0] for entry in differences)
    worst = max(differences)
    return {
        "count": len(values),
        "min_ps": values[0] * 1e3,
        "median_ps": values[len(values) // 2] * 1e3,
        "max_ps": values[-1] * 1e3,
        "worst": worst,
    }


def margin_ps(worst_ns):
    return max(0, math.ceil(round(worst_ns * 1e3, 3) / STEP_PS) * STEP_PS)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "SESSIONS", "DEF", "SPEF", "REPORT", "POWER"),
                        help="a level: its sessions' folder, routed DEF, the sign-off's typical SPEF, report.json "
                             "and power/instances.tsv")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF for the areas")
    parser.add_argument("--release", required=True, help="release of the layouts, for the tables' titles")
    parser.add_argument("--margin-ps", type=float, required=True, help="the ECO stage's hold margin")
    parser.add_argument("--rst", required=True, help="generated tables for the run record")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    timing_rows = []
    spread_rows = []
    buffer_rows = []
    extraction_rows = []
    margins = {}
    coverage = []
    for name, sessions, def_path, spef_path, report_path, power_path in args.level:
        sessions = Path(sessions)
        cells = components(def_path)
        signed = json.load(open(report_path))["figures"]

        # Worst slack, flow sessions against the sign-off's own figures
        reference = {(mode, corner): (signed[f"setup_slack_{mode}_{corner}_ns"], signed[f"hold_slack_{mode}_{corner}_ns"])
                     for mode in ("func", "shift") for corner in ("slow_1p08V_125C", "fast_1p32V_m40C")}
        for session, label in (("flow_platform_flow", "flow, platform rules, flow SDC"),
                               ("flow_kit_flow", "flow, kit rules, flow SDC"),
                               ("flow_platform_func", "flow, platform rules, func SDC"),
                               ("flow_kit_func", "flow, kit rules, func SDC"),
                               ("flow_kit_func_around", "flow, kit rules, func SDC read after the wires"),
                               ("flow_signoff_func_around", "flow, sign-off's SPEF, func SDC read after the wires"),
                               ("signoff_func", "sign-off's SPEF, fast alone, func SDC"),
                               ("flow_kit_shift_around", "flow, kit rules, shift SDC read after the wires"),
                               ("signoff_shift", "sign-off's SPEF, fast alone, shift SDC")):
            worst = figures(sessions / session / "figures.tsv")
            slow = worst.get("slow", (None, None))
            fast = worst["fast"]
            timing_rows.append((name, label, slow[0], fast[1], slow[1]))
        for mode in ("func", "shift"):
            slow, fast = reference[(mode, "slow_1p08V_125C")], reference[(mode, "fast_1p32V_m40C")]
            timing_rows.append((name, f"sign-off report, {mode}", slow[0], fast[1], slow[1]))

        # The flow's typical extraction against the sign-off's, net by net
        signed_nets = spef_nets(spef_path)
        for session, label in (("flow_kit_func", "kit rules"), ("flow_platform_func", "platform rules")):
            flow_nets = spef_nets(sessions / session / "extracted.spef")
            missing = [net for net in signed_nets if net not in flow_nets]
            if missing:
                raise SystemExit(f"hold_spread: {len(missing)} nets of {name} lack flow parasitics, such as {missing[:3]}")
            pairs = [(flow_nets[net], signed_nets[net]) for net in signed_nets if signed_nets[net][0] > 0]
            capacitance = sorted(flow[0] / signed[0] for flow, signed in pairs)
            resistance = sorted(flow[1] / signed[1] for flow, signed in pairs if signed[1] > 0)
            extraction_rows.append((name, label, len(pairs),
                                    sum(flow[0] for flow, _ in pairs) / sum(signed[0] for _, signed in pairs),
                                    capacitance[len(capacitance) // 2],
                                    sum(flow[1] for flow, _ in pairs) / sum(signed[1] for _, signed in pairs),
                                    resistance[len(resistance) // 2]))

        # Per-endpoint spread at the fast corner, each mode against the sign-off's session of that mode
        for mode, session, label in (("func", "flow_kit_func", "kit rules"),
                                     ("func", "flow_kit_func_around", "kit rules, SDC after the wires"),
                                     ("func", "flow_platform_func", "platform rules"),
                                     ("shift", "flow_kit_shift_around", "kit rules, SDC after the wires")):
            signoff = endpoints(sessions / f"signoff_{mode}" / "hold_fast.tsv")
            result = spread(endpoints(sessions / session / "hold_fast.tsv"), signoff, cells)
            for kind in ("logic", "ram"):
                figures_of = summary(result[kind])
                if figures_of is None:
                    spread_rows.append((name, mode, label, kind, 0, None, None, None, "--"))
                    continue
                worst = figures_of["worst"]
                spread_rows.append((name, mode, label, kind, figures_of["count"], figures_of["min_ps"],
                                    figures_of["median_ps"], figures_of["max_ps"],
                                    f"{worst[2]} ({worst[1]}, flow {worst[3]:.4f}, sign-off {worst[4]:.4f})"))
                if kind == "logic":
                    margins[(name, f"{mode}, {label}")] = margin_ps(worst[0])
            if session.endswith("_around"):
                # The ECO repairs with the kit's rules and the SDC after the wires. Its margin is
                # held against each kind of endpoint apart, the RAM pins against their own 0.1 ns.
                for kind, entries in endpoint_kinds(result, cells).items():
                    worst = max(entries)
                    allowed = 100.0 if kind == "RAM pins" else args.margin_ps
                    over = sum(1 for entry in entries if entry[0] * 1e3 > allowed)
                    coverage.append((name, mode, kind, len(entries), worst[0] * 1e3, worst[2], allowed, over))

        # Hold buffers
        power = {}
        with open(power_path) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                power[row["instance"].replace("\\", "")] = float(row["total_w"])
        holds = [instance for instance in cells if HOLD_NAME.match(instance.rsplit(".", 1)[-1])]
        unknown = [cells[instance] for instance in holds if cells[instance] not in areas]
        if unknown:
            raise SystemExit(f"hold_spread: no area for {sorted(set(unknown))}")
        without_power = [instance for instance in holds if instance not in power]
        if without_power:
            raise SystemExit(f"hold_spread: {len(without_power)} hold buffers of {name} lack power, such as {without_power[:3]}")
        masters = {}
        for instance in holds:
            masters[cells[instance]] = masters.get(cells[instance], 0) + 1
        standard = [instance for instance in cells if cells[instance] in areas and not instance.startswith("FILLER")]
        buffer_rows.append((name, len(holds), ", ".join(f"{cell} {count}" for cell, count in sorted(masters.items())),
                            sum(areas[cells[instance]] for instance in holds),
                            sum(areas[cells[instance]] for instance in standard),
                            sum(power[instance] for instance in holds), sum(power.values())))

    def value(number, digits=3):
        return "--" if number is None else f"{number:.{digits}f}"

    def table(rst, title, header, rows):
        rst.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            rst.write("   * - " + "\n     - ".join(row) + "\n")
        rst.write("\n")

    with open(args.rst, "w") as rst:
        rst.write(".. Generated by scripts/hold_spread.py (make hold-spread); do not edit.\n\n")
        table(rst, f"Worst slack in ns on release {args.release}'s layouts",
              ["level", "session", "setup, slow", "hold, fast", "hold, slow"],
              [[name, label, value(setup), value(fast), value(slow)] for name, label, setup, fast, slow in timing_rows])
        table(rst, "The flow's typical extraction over the sign-off's, net by net",
              ["level", "flow extraction", "nets", "capacitance, sum", "capacitance, median net",
               "resistance, sum", "resistance, median net"],
              [[name, label, str(count)] + [f"{number:.3f}" for number in ratios]
               for name, label, count, *ratios in extraction_rows])
        table(rst, f"Fast-corner hold on release {args.release}'s layouts, flow minus sign-off, endpoints under {NEAR_NS} ns (ps)",
              ["level", "mode", "flow extraction", "pins", "endpoints", "least", "median", "most", "endpoint of the most"],
              [[name, mode, label, kind, str(count), value(low, 1), value(middle, 1), value(high, 1), worst]
               for name, mode, label, kind, count, low, middle, high, worst in spread_rows])
        table(rst, f"The ECO's hold margin against the largest spread on release {args.release}'s layouts, kit rules and "
                   f"SDC after the wires (ps)",
              ["level", "mode", "endpoints", "count", "most", "endpoint of the most", "margin", "over the margin"],
              [[name, mode, kind, str(count), f"{most:+.1f}", endpoint, f"{allowed:.0f}", str(over)]
               for name, mode, kind, count, most, endpoint, allowed, over in coverage])
        table(rst, f"Hold buffers of release {args.release}",
              ["level", "buffers", "cells", "area (um2)", "share of standard-cell area", "power (mW)", "share of power"],
              [[name, str(count), masters, f"{area:.1f}", f"{area / total_area:.2%}", f"{watts * 1e3:.3f}",
                f"{watts / total_watts:.2%}"] for name, count, masters, area, total_area, watts, total_watts in buffer_rows])
    print(open(args.rst).read())
    for (name, label), value_ps in margins.items():
        print(f"hold_spread: {name}, {label}: margin {value_ps} ps", file=sys.stderr)
    for name, mode, kind, count, most, endpoint, allowed, over in coverage:
        print(f"hold_spread: {name}, {mode}, {count} {kind}: largest spread {most:+.1f} ps at {endpoint}; the {allowed:.0f} ps "
              f"margin {'covers it' if over == 0 else f'does not cover {over} of them'}", file=sys.stderr)


if __name__ == "__main__":
    main()
