"""Proves a level's netlist equal to its RTL: python3 tools/eqcheck_job.py LEVEL NETLIST STAGES WORK"""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

level, netlist, stages, work = sys.argv[1:5]
synth = os.environ.get("SYNTH", "gatesyn")
equiv = os.environ.get("EQUIV", "eqcheck")
threads = os.environ.get("THREADS", "4")
budget = os.environ.get("EQUIV_BUDGET_S", "1800")

platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
libraries = [platform / "lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             sram / "lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
             sram / "lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
             Path("views/tdc_4ch_slow.lib").resolve()]
clocks = ["clk"] if level == "corr_channel" else ["clk", "reg_clk"]
# A speed grade's copy of the RTL (RTL_DIR) names its partition module (PARTITION).
rtl = Path(os.environ.get("RTL_DIR", "rtl"))
partition = os.environ.get("PARTITION", "corr_channel")
boxes = ["tdc_4ch"] if level == "corr_channel" else ["tdc_4ch", partition]
top = partition if level == "corr_channel" else level

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level down.
work = Path(work).resolve()
inputs = work / "in"
shutil.rmtree(inputs, ignore_errors=True)
inputs.mkdir(parents=True)

# Reference from the RTL
# The scan outputs exist only in the stitched netlist, so they leave both designs.
command = [synth, "ref", "--top", top, "--remove-port", "scan_out", "--findings", str(inputs / "findings.txt"),
           "-o", str(inputs / "ref.v")]
command += [word for library in libraries for word in ("--lib", str(library))]
command += [word for box in boxes for word in ("--blackbox", box)]
command += sorted(str(path) for path in rtl.glob("*.sv"))
subprocess.run(command, check=True)

# Netlist with scan_out as an inner wire
text = Path(netlist).read_text()
header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{netlist}: no module {top}")
ports = [port.strip() for port in header[1].split(",") if port.strip() and port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[3:0\]|\[7:0\])\s+scan_out\s*;", r"wire \1 scan_out;", text)
if count != 1:
    sys.exit(f"{netlist}: expected one declaration of the output scan_out, found {count}")
(inputs / "net.v").write_text(text)

shutil.copytree(stages, inputs / "stages")

job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{", ".join(f"'{library}'" for library in libraries)}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{", ".join(f"'{clock}'" for clock in clocks)}]
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {threads}
budget_wall_s: {budget}
"""
if len(clocks) > 1:
    # Glitches and the crossings between the two clocks are left to the crossing check.
    job += "control_rule: off\n"
# EQUIV_RESET (NAME=0,NAME=0) compares both designs from their reset, held for EQUIV_RESET_CYCLES.
if os.environ.get("EQUIV_RESET"):
    pairs = [pair.split("=") for pair in os.environ["EQUIV_RESET"].split(",")]
    job += "reset: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}\n"
    job += f"reset_cycles: {os.environ.get('EQUIV_RESET_CYCLES', '4')}\n"
(work / "job.yaml").write_text(job)

# Only exit 0 is a proof: 2 is no answer, which counts as a failure.
with open(work / "equiv.log", "w") as log:
    done = subprocess.run([equiv, "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
verdict = [line for line in (work / "equiv.log").read_text().splitlines() if "Verdict" in line]
print(verdict[-1] if verdict else f"no verdict, see {work / 'equiv.log'}")
sys.exit(done.returncode)
