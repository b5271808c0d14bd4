#!/usr/bin/env python3
"""Design file of a speed grade: derive_design.py IN OUT --src DIR --grade P [--partition NAME]
[--extra-cases DIR] [--define NAME=VALUE ...] [--run PLUSARGS ...]

The grade's sources are a patched copy in DIR, whose partition module is corr_channel_pP unless
--partition names another. Paths of rtl/ and tb/ move into the copy, the partition's names follow
it, and the bench reads the grade's own cases and is told the size. A change on the grade (ECO 2)
can add a folder of cases of its own, which the bench finds through the define EXTRA_CASES.
Each --run replaces the bench's runs with the runs given, for a bench of added checks.
"""

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--src", required=True)
parser.add_argument("--grade", type=int, required=True)
parser.add_argument("--partition")
parser.add_argument("--extra-cases")
parser.add_argument("--define", action="append", default=[])
parser.add_argument("--run", action="append", default=[])
args = parser.parse_args()

partition = args.partition or f"corr_channel_p{args.grade}"
design = json.loads(Path(args.source).read_text())


def moved(path):
    if path == "rtl/corr_channel.sv":
        path = f"rtl/{partition}.sv"
    if path.startswith(("rtl/", "tb/")):
        path = f"{args.src}/{path}"
        if not Path(path).is_file():
            sys.exit(f"FAIL derive_design: {path} is not in the copy")
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if design["top"] == "corr_channel":
    design["top"] = partition
design["macros"] = [partition if name == "corr_channel" else name for name in design["macros"]]

# The grade's cases, and its size for the bench
cases = f"tests/cases/p{args.grade}"
design["bench"]["data"] = [cases]
defines = design["bench"].get("defines", {})
defines.update({"PHOTONS_PER_SWEEP": str(args.grade), "CASES": f'"{cases}/"'})
if args.extra_cases:
    design["bench"]["data"].append(args.extra_cases)
    defines["EXTRA_CASES"] = f'"{args.extra_cases}/"'
for define in args.define:
    name, _, value = define.partition("=")
    defines[name] = value
design["bench"]["defines"] = defines
if args.run:
    design["bench"]["plusargs"] = args.run

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
