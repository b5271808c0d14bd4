#!/usr/bin/env python3
"""Faulty clock enables planted in copies of the spin's bench sources, each run by its own run.

gate_faults.py [NAME ...] [--threads N]

Each fault in tests/cases/gate_faults/NAME.toml names its review row, the run that must notice it
and the text changes that plant it. A change must match its file exactly once. The copy of
build/coruh_corr_p8lp/checks_src gets the changes, a design file lists the fault's run alone, and
the sign-off's bench check runs it. The fault is caught when that run fails at one of the bench's
own checks; a build error or a crash is no catch.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

SOURCE = Path("build/coruh_corr_p8lp/checks_src")
TEMPLATE = Path("build/coruh_corr_p8lp/checks_short.json")
FAULTS = Path("tests/cases/gate_faults")
OUT = Path("build/coruh_corr_p8lp/gate_faults")
CONFIG = "signoff/coruh_corr_p8lp_checks.toml"

parser = argparse.ArgumentParser()
parser.add_argument("names", nargs="*")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

if not SOURCE.is_dir() or not TEMPLATE.is_file():
    sys.exit(f"FAIL gate_faults: {SOURCE} or {TEMPLATE} is missing (make p8lp-bench first)")
files = sorted(FAULTS.glob("*.toml"))
if args.names:
    files = [FAULTS / f"{name}.toml" for name in args.names]
if not files:
    sys.exit(f"FAIL gate_faults: no faults in {FAULTS}")


def plant(fault, copy):
    for change in fault["change"]:
        path = copy / change["file"]
        text = path.read_text()
        count = text.count(change["old"])
        if count != 1:
            return f"{change['file']}: the text to replace occurs {count} times"
        path.write_text(text.replace(change["old"], change["new"]))
    return None


def first_failure(log):
    text = log.read_text(errors="replace") if log.is_file() else ""
    match = re.search(r"tb_coruh_corr\.fail: (.*)", text)
    if match:
        return match.group(1).strip()
    if "BENCH FAIL" in text:
        return "BENCH FAIL"
    return None


results = []
for path in files:
    name = path.stem
    fault = tomllib.loads(path.read_text())
    folder = OUT / name
    shutil.rmtree(folder, ignore_errors=True)
    copy = folder / "src"
    copy.mkdir(parents=True)
    for part in ("rtl", "tb"):
        shutil.copytree(SOURCE / part, copy / part)

    problem = plant(fault, copy)
    if problem:
        results.append((name, fault["row"], fault["run"], "FAIL", problem))
        continue

    # Design file of the copy with the fault's run alone
    design = json.loads(TEMPLATE.read_text())
    prefix = f"{SOURCE}/"
    design["files"] = [file.replace(prefix, f"{copy}/") for file in design["files"]]
    design["bench"]["files"] = [file.replace(prefix, f"{copy}/")
                                for file in design["bench"]["files"]]
    design["bench"]["plusargs"] = [fault["run"]]
    variant = f"fault_{name}"
    Path(f"build/coruh_corr_p8lp/checks_{variant}.json").write_text(json.dumps(design, indent=2))

    report_folder = folder / "signoff"
    with open(folder / "signoff.log", "w") as log:
        subprocess.run(["signoff", "run", CONFIG, "--only", "bench", "-D", f"variant={variant}",
                        "-j", str(args.threads), "--out", str(report_folder)],
                       stdout=log, stderr=subprocess.STDOUT)

    run_name = fault["run"].replace(" ", ",").replace("+", "", 1).replace(",+", ",")
    report = report_folder / "report.json"
    status = None
    if report.is_file():
        items = json.loads(report.read_text())["checks"].get("bench", {}).get("items", [])
        status = {item["name"]: item["status"] for item in items}.get(f"run/{run_name}")
    message = first_failure(report_folder / "bench" / f"run.{run_name}.log")
    if status == "fail" and message:
        results.append((name, fault["row"], fault["run"], "caught", message))
    elif status == "pass":
        results.append((name, fault["row"], fault["run"], "FAIL", "the run passed"))
    else:
        results.append((name, fault["row"], fault["run"], "FAIL",
                        f"no result from the run (status {status}), see {folder}/signoff.log"))

with open(OUT / "summary.tsv", "w") as summary:
    summary.write("fault\trow\trun\tresult\tfirst failure\n")
    for result in results:
        summary.write("\t".join(result) + "\n")
        print(f"gate_faults: {result[0]} ({result[1]}, {result[2]}): {result[3]}: {result[4]}")
missed = [result[0] for result in results if result[3] != "caught"]
if missed:
    sys.exit(f"FAIL gate_faults: not caught: {', '.join(missed)}")
print(f"gate_faults: all {len(results)} faults caught")
