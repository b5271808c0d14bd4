#!/usr/bin/env python3
"""Writes or checks the partition figure of a top's power study from the partition study's report.

Usage: power_macro.py write|check TOP_CONFIG PARTITION_CONFIG PARTITION_REPORT

The sign-off takes a partition's power from the partition's own sign-off report, never from a study
report, so a top study states it as macro_mw. This line is generated from the partition study of
the same window and layout.
"""

import hashlib
import json
import os
import re
import sys
import tomllib

GENERATOR = "scripts/power_macro.py"


def fail(message):
    sys.exit(f"FAIL power_macro: {message}")


def load(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, "rb") as handle:
        try:
            return tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")


def window(path):
    """The power window of a configuration and the files it includes, as (from_ns, to_ns)."""
    config = load(path)
    found = []
    power = config.get("power", {})
    if "from_ns" in power or "to_ns" in power:
        found.append((float(power.get("from_ns", 0.0)), power.get("to_ns")))
    includes = config.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        inner = window(included)
        if inner:
            found.append(inner)
    if len(found) > 1:
        fail(f"{path}: more than one power window")
    return found[0] if found else None


def partition_cell(config, path):
    cells = list(config.get("power", {}).get("macro_mw", {}))
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} macro_mw entries, not one")
    return cells[0]


def report_figure(path, cell, expected_window):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass")
    if report.get("top") != cell:
        fail(f"{path}: a report of {report.get('top')}, not of {cell}")

    # The window as the sign-off states it
    counted = [note for note in power.get("notes", []) if note.startswith("activity is counted from")]
    workload = report["figures"]["workload_ns"]
    if expected_window:
        start, end = expected_window
        match = re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)",
                             counted[0]) if len(counted) == 1 else None
        if not match:
            fail(f"{path}: no window note, but the top study has {start} to {end} ns")
        if abs(float(match.group(1)) - start) > 1 or abs(float(match.group(2)) - end) > 1 \
                or abs(workload - (end - start)) > 1:
            fail(f"{path}: window {match.group(1)} to {match.group(2)} ns, not {start} to {end} ns")
    elif counted:
        fail(f"{path}: {counted[0]}, but the top study has the whole run")

    # The report must be of the layout that the build holds now
    layouts = [name for name in report.get("inputs", {}) if name.endswith(f"{cell}/final.def")]
    if len(layouts) != 1:
        fail(f"{path}: no final.def of {cell} among its inputs")
    if not os.path.isfile(layouts[0]):
        fail(f"missing {layouts[0]}")
    with open(layouts[0], "rb") as handle:
        if hashlib.sha256(handle.read()).hexdigest() != report["inputs"][layouts[0]]:
            fail(f"{path} was made on another {layouts[0]} than the build holds")

    return report["figures"]["power_mw"]


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__.strip())
    action, top_path, partition_path, report_path = sys.argv[1:]

    top = load(top_path)
    cell = partition_cell(top, top_path)
    top_window, partition_window = window(top_path), window(partition_path)
    if top_window != partition_window:
        fail(f"{top_path} has the window {top_window}, {partition_path} {partition_window}")
    figure = f"{report_figure(report_path, cell, top_window):.3f}"

    study = os.path.splitext(os.path.basename(partition_path))[0]
    comment = f"generated from the study {study} by {GENERATOR}"
    line = re.compile(rf"^macro_mw\.{re.escape(cell)}[ \t]*=[ \t]*([0-9.]+)[ \t]*(#.*)?$", re.M)
    with open(top_path) as handle:
        text = handle.read()
    found = line.findall(text)
    if len(found) != 1:
        fail(f"{top_path}: {len(found)} macro_mw.{cell} lines, not one")

    if action == "check":
        value, remark = found[0]
        if value != figure:
            fail(f"{top_path} counts {cell} at {value} mW, its study's report {report_path} "
                 f"gives {figure} mW")
        if GENERATOR not in remark:
            fail(f"{top_path}: the macro_mw.{cell} line does not say that it is generated")
        print(f"power_macro: {top_path}: {cell} at {figure} mW, as {report_path}")
        return

    text = line.sub(f"macro_mw.{cell} = {figure}   # {comment}", text)
    with open(top_path, "w") as handle:
        handle.write(text)
    print(f"power_macro: {top_path}: {cell} at {figure} mW from {report_path}")


if __name__ == "__main__":
    main()
