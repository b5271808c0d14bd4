#!/usr/bin/env python3
"""Four-state simulation of coruh_corr from an unknown start through both resets.

Usage: four_state.py WORK_DIR [--design-root DIR] [--design FILE]

The simulator command comes from SIMULATE, as the make include defines it. --design-root names a
folder that holds design.json and the RTL files it lists, in place of the checkout's own. --design
names another design file, whose paths are taken from the design root, as the sign-off reads a
speed grade's design file from the checkout.
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "four_state", "tb_four_state.sv")
TDC_STUB = "rtl/tdc_4ch.sv"
TDC_MODEL = os.path.join(ROOT, "tb", "tdc_4ch_model.sv")
TIME_LIMIT_S = 600

# The macro models take their behavioural core only with FUNCTIONAL defined. Without it the core
# hangs on nets that only the timing checks drive.
SRAM_CORES = {
    "1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}


def fail(message):
    print(f"FAIL four_state: {message}")
    print("four_state: 0 passed, 1 failed")
    sys.exit(1)


def is_tdc_stub(name):
    return name == TDC_STUB or name.endswith("/" + TDC_STUB)


def design_files(design_root, path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    design = json.load(open(path))
    files = design.get("files", [])
    if not any(is_tdc_stub(name) for name in files):
        fail(f"{TDC_STUB} is not among the design files, so the TDC model has no place")
    sources = [TDC_MODEL if is_tdc_stub(name) else os.path.join(design_root, name) for name in files]

    # Kit models of the RAMs and of the clock gate
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    memories = [name for name in design.get("macros", []) if name.startswith("RM_IHPSG13_")]
    if not memories:
        fail(f"no RAM macros listed in {path}")
    for name in memories:
        kind = re.match(r"RM_IHPSG13_(1P|2P)_", name)
        if not kind:
            fail(f"no behavioural core known for {name}")
        sources += [os.path.join(sram, f"{name}.v"), os.path.join(sram, SRAM_CORES[kind.group(1)])]
    # The clock gate's cell model passes its clock through the delayed signals of its timing
    # checks, so a simulator that drops timing checks stops every gated clock.
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sources += [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]

    sources.append(BENCH)
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("work_dir")
    parser.add_argument("--design-root", default=ROOT)
    parser.add_argument("--design")
    arguments = parser.parse_args()
    command = os.environ.get("SIMULATE", "").split()
    if not command:
        fail("SIMULATE names no simulator")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")

    work = os.path.abspath(arguments.work_dir)
    os.makedirs(work, exist_ok=True)
    design_root = os.path.abspath(arguments.design_root)
    sources = design_files(design_root, arguments.design or os.path.join(design_root, "design.json"))

    # The RTL and the RAM models carry no time unit of their own, so one is set ahead of them.
    timescale = os.path.join(work, "timescale.v")
    with open(timescale, "w") as out:
        out.write("`timescale 1ns/1ps\n")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join([timescale, "+define+FUNCTIONAL"] + sources) + "\n")

    try:
        result = subprocess.run(command + ["-f", file_list, "--top", "tb_four_state", "--seed", "1"],
                                capture_output=True, text=True, cwd=work, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation still running after {TIME_LIMIT_S} s")
    except OSError as error:
        fail(f"simulator not started: {error}")
    with open(os.path.join(work, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)

    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("four_state:", "PASS four_state", "FAIL four_state")):
            print(line)
    passed = any(line.startswith("PASS four_state") for line in lines)
    failed = any(line.startswith("FAIL four_state") for line in lines)
    if result.returncode != 0 or not passed or failed:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:12]) if errors else result.stderr.strip()[-1500:])
        fail(f"simulation ended with {result.returncode}, {'a' if passed else 'no'} PASS line")
    print("four_state: 1 passed, 0 failed")


main()
