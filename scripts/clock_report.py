#!/usr/bin/env python3
"""Clock tree, clock-gate enables, doorway budgets and TDC clock of the routed levels, in one report.

Reads the sessions of scripts/clock_report.tcl, the log of scripts/port_budgets.tcl and those of
scripts/check_tdc_skew.tcl, writes the tables as reStructuredText and prints a short summary. Any
missing file, cut table or line that can't be read ends it with exit status 1, as does a FAIL line
of the checks that it reads.
"""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

WORST = 3


class Unread(Exception):
    pass


def table(path):
    """Rows of a TSV whose last line is "end" and its row count."""
    path = Path(path)
    if not path.is_file():
        raise Unread(f"{path}: missing")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[-1].startswith("end\t"):
        raise Unread(f"{path}: no end line, the table is cut")
    count = int(lines[-1].split("\t")[1])
    rows = list(csv.DictReader(lines[:-1], delimiter="\t"))
    if len(rows) != count:
        raise Unread(f"{path}: {len(rows)} rows, the end line says {count}")
    return rows


def verdict(path, name):
    """Text of a check's log, which must close with its own count line."""
    path = Path(path)
    if not path.is_file():
        raise Unread(f"{path}: missing")
    text = path.read_text()
    closing = re.findall(rf"^{name}: (\d+) passed, (\d+) failed$", text, re.M)
    if not closing:
        raise Unread(f"{path}: no closing line of {name}, the run did not finish")
    return text, int(closing[-1][1])


def skews(path, clocks):
    """OpenSTA's worst setup and hold skew of each clock, without and with the macros' own latency."""
    path = Path(path)
    if not path.is_file():
        raise Unread(f"{path}: missing")
    text = path.read_text()
    if not text.rstrip().endswith("\nend"):
        raise Unread(f"{path}: no end line, the report is cut")
    found = {}
    for section in re.split(r"^== ", text, flags=re.M)[1:]:
        header, _, body = section.partition("\n")
        match = re.fullmatch(r"(setup|hold) internal ([01])", header.strip())
        if not match:
            raise Unread(f"{path}: unknown section '{header}'")
        check, internal = match.group(1), match.group(2) == "1"
        for block in re.split(r"^Clock ", body, flags=re.M)[1:]:
            clock = block.split()[0]
            source = re.search(r"^\s*(-?[0-9.]+) source latency (\S+)", block, re.M)
            target = re.search(r"^\s*(-?[0-9.]+) target latency (\S+)", block, re.M)
            value = re.search(rf"^\s*(-?[0-9.]+) {check} skew$", block, re.M)
            if not (source and target and value):
                raise Unread(f"{path}: clock {clock} under '{header}' not read")
            found[(check, internal, clock)] = (float(value.group(1)), source.group(2), target.group(2))
    for check in ("setup", "hold"):
        for internal in (False, True):
            for clock in clocks:
                if (check, internal, clock) not in found:
                    raise Unread(f"{path}: no {check} skew of {clock}{' with internal latency' if internal else ''}")
    return found


def arrivals(rows):
    values = [(float(row["early_ns"]) + float(row["late_ns"])) / 2 for row in rows]
    if not values:
        return None
    return {"count": len(values), "min": min(values), "mean": statistics.fmean(values), "max": max(values),
            "skew": max(values) - min(values)}


class Session:
    def __init__(self, level, mode, corner, folder):
        self.level, self.mode, self.corner = level, mode, corner
        folder = Path(folder)
        text, failures = verdict(folder / "session.log", "clock_report")
        if failures:
            raise Unread(f"{folder / 'session.log'}: " + "; ".join(re.findall(r"^FAIL (.*)$", text, re.M)))
        info = {}
        lines = (folder / "session.tsv").read_text().splitlines() if (folder / "session.tsv").is_file() else []
        if not lines or lines[-1] != f"end\t{len(lines) - 1}":
            raise Unread(f"{folder / 'session.tsv'}: missing or cut")
        for line in lines[:-1]:
            key, _, value = line.partition("\t")
            info[key] = value
        if (info.get("mode"), info.get("corner")) != (mode, corner):
            raise Unread(f"{folder}: a session of {info.get('mode')} {info.get('corner')}, not {mode} {corner}")
        self.module = info["module"]
        self.clocks = info["clocks"].split(",")
        self.sinks = table(folder / "sinks.tsv")
        self.gates = table(folder / "gates.tsv")
        self.skew = skews(folder / "skew.rpt", self.clocks)
        # A sink whose tree does not end at a clock port can't be told gated or not.
        stray = sorted({row["root"] for row in self.sinks if not row["root"].startswith("port:")})
        if stray:
            raise Unread(f"{folder / 'sinks.tsv'}: the walk up the tree stopped at {stray[:3]}, not at a clock port")
        expected = int(info["gates"])
        named = {row["gate"] for row in self.gates}
        if len(named) != expected:
            raise Unread(f"{folder / 'gates.tsv'}: {len(named)} gates, the session found {expected}")

    def tree(self):
        """Arrival figures per clock and class of sink."""
        result = []
        for clock in self.clocks:
            mine = [row for row in self.sinks if row["clock"] == clock]
            classes = [("registers", [row for row in mine if row["kind"].startswith("register")]),
                       ("ungated registers", [row for row in mine if row["kind"].startswith("register") and row["gates"] == "0"]),
                       ("gated registers", [row for row in mine if row["kind"].startswith("register") and row["gates"] != "0"]),
                       ("macro pins", [row for row in mine if row["kind"].startswith("macro")])]
            for name, rows in classes:
                result.append((clock, name, arrivals(rows), rows))
        return result

    def enables(self):
        """Worst setup and hold at the gate enables, and the gates with no timed enable."""
        result = {}
        for check in ("setup", "hold"):
            rows = [row for row in self.gates if row["check"] == check]
            timed = sorted((float(row["slack_ns"]), row["gate"], row["startpoint"]) for row in rows if row["slack_ns"] != "none")
            untimed = sorted(row["gate"] for row in rows if row["slack_ns"] == "none")
            result[check] = (timed, untimed)
        return result


def port_budgets(path):
    text, failures = verdict(path, "port_budgets")
    summary = re.search(r"^port_budgets: (\d+) ports timed, mean clock arrival at their registers (-?[0-9.]+) ns, "
                        r"budget ([0-9.]+) ns a side$", text, re.M)
    slack = re.search(r"^port_budgets: worst slack into the partition ([-+0-9.]+) ns at (\S+), "
                      r"out of it ([-+0-9.]+) ns at (\S+)$", text, re.M)
    sides = {}
    for side in ("top_side", "partition_side"):
        match = re.search(rf"^(PASS|FAIL) {side} (\S+ \S+): worst margin ([-+0-9.]+) ns at (\S+) \(([^)]*)\)$", text, re.M)
        if match:
            sides[side] = match.groups()
    if not summary or not slack or len(sides) != 2:
        raise Unread(f"{path}: port budget lines not found")
    return {"ports": int(summary.group(1)), "mean": float(summary.group(2)), "budget": float(summary.group(3)),
            "into": (float(slack.group(1)), slack.group(2)), "out": (float(slack.group(3)), slack.group(4)),
            "sides": sides, "failures": failures}


def tdc(path, corner):
    text, failures = verdict(path, "check_tdc_skew")
    match = re.search(rf"^(PASS|FAIL) tdc_skew {corner}: TDC clock pin at (-?[0-9.]+) ns \(late\), capture flops within "
                      rf"([0-9.]+) ns, worst (\S+); limit ([0-9.]+) ns, target ([0-9.]+) ns (met|missed)$", text, re.M)
    flops = re.search(r"^PASS capture_flops: (\d+) flops of (\S+)$", text, re.M)
    if not match or not flops:
        raise Unread(f"{path}: no tdc_skew line of the {corner} corner")
    return {"verdict": match.group(1), "pin": float(match.group(2)), "skew": float(match.group(3)),
            "flop": match.group(4), "limit": float(match.group(5)), "target": float(match.group(6)),
            "aim": match.group(7), "flops": int(flops.group(1)), "failures": failures}


def rst_table(out, title, header, rows):
    out.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        out.write("   * - " + "\n     - ".join(str(cell) for cell in row) + "\n")
    out.write("\n")


def ns(value):
    return "--" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--session", nargs=4, action="append", required=True, metavar=("LEVEL", "MODE", "CORNER", "DIR"),
                        help="a session folder of scripts/clock_report.tcl")
    parser.add_argument("--port-budgets", required=True, help="log of scripts/port_budgets.tcl")
    parser.add_argument("--tdc", nargs=2, action="append", required=True, metavar=("CORNER", "LOG"),
                        help="log of scripts/check_tdc_skew.tcl at a corner")
    parser.add_argument("--title", required=True, help="what was timed, for the tables' titles")
    parser.add_argument("--rst", action="append", required=True, help="reStructuredText file of the tables")
    args = parser.parse_args()

    try:
        sessions = [Session(*item) for item in args.session]
        budgets = port_budgets(args.port_budgets)
        tdcs = [(corner, tdc(log, corner)) for corner, log in args.tdc]
    except (Unread, KeyError, ValueError) as error:
        print(f"FAIL clock_report: {error}")
        return 1

    lines = []
    tree_rows = []
    skew_rows = []
    macro_rows = []
    for session in sessions:
        if session.mode != "func":
            continue
        for clock, name, figures, rows in session.tree():
            if figures is None:
                tree_rows.append([session.level, session.corner, clock, name, 0, "--", "--", "--", "--"])
                continue
            tree_rows.append([session.level, session.corner, clock, name, figures["count"], ns(figures["min"]),
                              ns(figures["mean"]), ns(figures["max"]), ns(figures["skew"])])
            if name == "macro pins":
                for row in rows:
                    middle = (float(row["early_ns"]) + float(row["late_ns"])) / 2
                    macro_rows.append([session.level, session.corner, row["pin"], row["master"],
                                       "yes" if row["gates"] != "0" else "no", ns(middle)])
        for clock in session.clocks:
            cells = [session.level, session.corner, clock]
            for check in ("setup", "hold"):
                for internal in (False, True):
                    value, source, target = session.skew[(check, internal, clock)]
                    cells.append(f"{value:.3f} ({source} to {target})" if not internal else f"{value:.3f}")
            skew_rows.append(cells)
        figures = {name: figures for clock, name, figures, _ in session.tree() if clock == session.clocks[0]}
        every, ungated, gated = figures["registers"], figures["ungated registers"], figures["gated registers"]
        lines.append(f"tree {session.level} {session.corner} {session.clocks[0]}: {every['count']} registers, "
                     f"insertion {every['min']:.3f} to {every['max']:.3f} ns (mean {every['mean']:.3f}), "
                     f"skew {every['skew']:.3f} ns; "
                     + (f"gated {gated['count']} at {gated['mean']:.3f} ns mean, skew {gated['skew']:.3f}; " if gated else "no gated; ")
                     + (f"ungated {ungated['count']} at {ungated['mean']:.3f} ns mean, skew {ungated['skew']:.3f}" if ungated else "no ungated")
                     + f"; OpenSTA setup skew {session.skew[('setup', False, session.clocks[0])][0]:.3f} ns, "
                       f"hold {session.skew[('hold', False, session.clocks[0])][0]:.3f} ns")

    gate_rows = []
    worst_rows = []
    failures = []
    for session in sessions:
        enables = session.enables()
        cells = [session.level, session.mode, session.corner, len({row["gate"] for row in session.gates})]
        parts = []
        for check in ("setup", "hold"):
            timed, untimed = enables[check]
            if untimed:
                failures.append(f"{session.level} {session.mode} {session.corner}: {len(untimed)} gates without a "
                                f"timed {check} check at the enable, such as {untimed[:3]}")
            if timed:
                slack, gate, start = timed[0]
                cells += [len(timed), f"{slack:.3f}", gate]
                parts.append(f"{check} {slack:.3f} ns at {gate}")
                for slack, gate, start in timed[:WORST]:
                    worst_rows.append([session.level, session.mode, session.corner, check, f"{slack:.3f}", gate, start])
            else:
                cells += [0, "--", "--"]
                parts.append(f"{check} not timed")
            if any(slack < 0 for slack, _, _ in timed):
                failures.append(f"{session.level} {session.mode} {session.corner}: {check} missed at a gate enable")
        gate_rows.append(cells)
        lines.append(f"gates {session.level} {session.mode} {session.corner}: {cells[3]} gates, worst " + ", ".join(parts))

    into, out = budgets["into"], budgets["out"]
    top, partition = budgets["sides"]["top_side"], budgets["sides"]["partition_side"]
    lines.append(f"doorway {top[1]}: {budgets['ports']} ports from a mean clock arrival of {budgets['mean']:.3f} ns, "
                 f"{budgets['budget']:.3f} ns a side; worst slack in {into[0]:+.3f} ns ({into[1]}), out {out[0]:+.3f} ns "
                 f"({out[1]}); margins top side {top[2]} ns ({top[0]}), partition side {partition[2]} ns ({partition[0]})")
    if budgets["failures"]:
        failures.append(f"port budgets: {budgets['failures']} FAIL lines in {args.port_budgets}")
    flops = sorted({figures["flops"] for _, figures in tdcs})
    lines.append(f"tdc: {'/'.join(map(str, flops))} capture flops within "
                 + " and ".join(f"{figures['skew']:.3f} ns ({corner}, {figures['verdict']}, target {figures['aim']})"
                                for corner, figures in tdcs)
                 + f" of the TDC clock pin, limit {tdcs[0][1]['limit']:.2f} ns, target {tdcs[0][1]['target']:.2f} ns")
    for corner, figures in tdcs:
        if figures["failures"]:
            failures.append(f"TDC clock at {corner}: {figures['failures']} FAIL lines")

    for path in args.rst:
        with open(path, "w") as rst:
            rst.write(".. Generated by scripts/clock_report.py (make clock-report); do not edit.\n\n")
            rst_table(rst, f"Clock arrival at the sinks in func mode, {args.title} (ns, midway between early and late)",
                      ["level", "corner", "clock", "sinks", "count", "least", "mean", "most", "most minus least"], tree_rows)
            rst_table(rst, f"Macro clock pins in func mode, {args.title} (ns)",
                      ["level", "corner", "pin", "macro", "behind a gate", "arrival"], macro_rows)
            rst_table(rst, f"OpenSTA's worst skew in func mode, {args.title} (ns, source to target)",
                      ["level", "corner", "clock", "setup", "setup with the macros' own latency", "hold",
                       "hold with the macros' own latency"], skew_rows)
            rst_table(rst, f"Clock-gate enables, {args.title} (slack in ns)",
                      ["level", "mode", "corner", "gates", "setup timed", "worst setup", "gate", "hold timed", "worst hold", "gate"],
                      gate_rows)
            rst_table(rst, f"Worst {WORST} gate enables of each check, {args.title} (slack in ns)",
                      ["level", "mode", "corner", "check", "slack", "gate", "startpoint"], worst_rows)
            rst_table(rst, f"Doorway budgets and TDC clock, {args.title}",
                      ["check", "figure"],
                      [["doorway budgets, " + top[1], f"{budgets['ports']} ports, mean clock arrival {budgets['mean']:.3f} ns, "
                        f"{budgets['budget']:.3f} ns a side"],
                       ["worst slack into the partition", f"{into[0]:+.3f} ns at {into[1]}"],
                       ["worst slack out of the partition", f"{out[0]:+.3f} ns at {out[1]}"],
                       ["top side margin", f"{top[2]} ns at {top[3]} ({top[4]}), {top[0]}"],
                       ["partition side margin", f"{partition[2]} ns at {partition[3]} ({partition[4]}), {partition[0]}"]]
                      + [[f"TDC clock, {corner}", f"{figures['flops']} flops within {figures['skew']:.3f} ns of the pin "
                          f"({figures['flop']}), limit {figures['limit']:.2f} ns, target {figures['target']:.2f} ns {figures['aim']}"]
                         for corner, figures in tdcs])

    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL clock_report: {failure}")
    print(f"clock_report: {len(sessions)} sessions, port budgets and {len(tdcs)} TDC corners read, "
          f"{len(failures)} failures; tables in {', '.join(args.rst)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
