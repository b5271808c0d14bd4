"""Proves a netlist of one release against the RTL of another: python3 tools/gate_equiv.py [options] WORK"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("work")
parser.add_argument("--top", required=True)
parser.add_argument("--reference", required=True, help="RTL folder of the reference")
parser.add_argument("--open-gates", metavar="RTL", help="in the reference, gates that this folder's copy of a file lacks pass the clock")
parser.add_argument("--netlist", help="a level's netlist")
parser.add_argument("--stages", help="the stages of the netlist's synthesis")
parser.add_argument("--synthesize", metavar="RTL", help="synthesize the unit from this folder instead")
parser.add_argument("--files", nargs="*", help="files of the RTL folders that a unit takes")
parser.add_argument("--source", action="append", default=[], help="a source of both designs, such as a wrapper")
parser.add_argument("--define", action="append", default=[], help="a macro of the synthesized unit only")
parser.add_argument("--fault", action="append", default=[], metavar="FILE:OLD:NEW", help="planted change in the unit's RTL")
parser.add_argument("--blackbox", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--reset", action="append", default=[], metavar="NAME=0")
parser.add_argument("--const", action="append", default=[], metavar="NAME=0")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--macro-pins", action="store_true", help="compare memory and partition pins by what they do")
parser.add_argument("--mask-inputs", metavar="PORTS:QUALIFIER", help="the netlist's inputs count only with the qualifier")
parser.add_argument("--x-any", action="store_true", help="an x of the reference may take any value that serves")
parser.add_argument("--budget", type=int, default=600)
parser.add_argument("--expect", default="equivalent", help="equivalent, or differ:REGEX of the first point that differs")
parser.add_argument("--witness", action="append", default=[], metavar="NAME=VALUE",
                    help="a signal of the netlist with this value in the last frame of the difference")
options = parser.parse_args()

synth = os.environ.get("SYNTH", "gatesyn")
equiv = os.environ.get("EQUIV", "eqcheck")
threads = os.environ.get("THREADS", "4")

platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
libraries = [platform / "lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             sram / "lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
             sram / "lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
             Path("views/tdc_4ch_slow.lib").resolve()]
lib_words = [word for library in libraries for word in ("--lib", str(library))]
box_words = [word for box in options.blackbox for word in ("--blackbox", box)]

# eqcheck refuses a path through a link and inputs in its own folder, so each proof runs in the
# resolved folder with its inputs one level down.
work = Path(options.work).resolve()
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def sources(folder):
    names = options.files or sorted(path.name for path in Path(folder).glob("*.sv"))
    return [str(Path(folder) / name) for name in names] + [str(Path(path).resolve()) for path in options.source]


# Instances and their pins in RTL and in netlists
PIN = r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)"


def instances(text, cell):
    return list(re.finditer(rf"^(\s*)({cell})\s+(?:#\((?:[^;]*?)\)\s*)?(\\?\S+)\s*\((.*?)\);", text, re.M | re.S))


def clock_gate_names(text):
    return {match[3] for match in instances(text, "clock_gate")}


def open_gates(folder, older):
    """Each clock gate that the older release lacks becomes a plain wire from its clock."""
    opened = []
    for path in sorted(folder.glob("*.sv")):
        text = path.read_text()
        old = Path(older) / path.name
        known = clock_gate_names(old.read_text()) if old.exists() else set()
        for match in reversed(instances(text, "clock_gate")):
            if match[3] in known:
                continue
            pins = dict(re.findall(PIN, match[4]))
            wire = f"{match[1]}assign {pins['gated_clk'].strip()} = {pins['clk'].strip()};"
            text = text[:match.start()] + wire + text[match.end():]
            opened.append(f"{path.stem}.{match[3]}")
        path.write_text(text)
    return opened


# What a pin does decides its comparison. A memory ignores its address and data while it is not
# enabled, and a partition takes the code bus only with its code_valid, so those pins are compared
# masked by their enables. The same rule is written into the reference's RTL and into the netlist.
def memory_rules(pins):
    rules = {}
    for port in ("A", "B"):
        if f"{port}_MEN" not in pins:
            continue
        enable = f"{port}_MEN"
        write = f"{port}_WEN&{port}_MEN"
        rules[f"{port}_WEN"] = write
        rules[f"{port}_REN"] = f"{port}_REN&{port}_MEN"
        rules[f"{port}_ADDR"] = f"{port}_ADDR&{enable}"
        rules[f"{port}_DIN"] = f"{port}_DIN&{write}"
        rules[f"{port}_BM"] = f"{port}_BM&{write}"
    return rules


def partition_rules(pins):
    return {pin: f"{pin}&code_valid" for pin in ("code_slot", "code_half", "code_fraction", "code_chips") if pin in pins}


RULES = [("RM_IHPSG13_\\w+", memory_rules), ("corr_channel\\w*", partition_rules)]


def masked_rtl(folder):
    for path in sorted(folder.glob("*.sv")):
        text = path.read_text()
        for cell, rules_of in RULES:
            for match in reversed(instances(text, cell)):
                if match[2] == "module":
                    continue
                pins = {name: value.strip() for name, value in re.findall(PIN, match[4])}
                rules = rules_of(pins)
                if not rules:
                    continue
                body = match[4]
                for pin, rule in rules.items():
                    terms = [f"({pins[name]})" for name in rule.split("&")]
                    value = " & ".join([terms[0]] + [f"{{$bits({pins[pin]}){{{term}}}}}" for term in terms[1:]])
                    body = re.sub(rf"\.{pin}\s*\({re.escape(pins[pin])}\)", lambda _: f".{pin} ({value})", body)
                text = text[:match.start(4)] + body + text[match.end(4):]
        path.write_text(text)


class Netlist:
    """A flat netlist of gatesyn with cells added for masks"""

    def __init__(self, text):
        self.text = text
        self.added = []
        self.count = 0
        self.widths = {name: int(high) - int(low) + 1
                       for high, low, name in re.findall(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+(\\?\S+)\s*;", text, re.M)}

    def bits(self, value):
        value = value.strip()
        if value.startswith("{"):
            return [bit.strip() + " " for bit in value[1:-1].split(",")]
        width = self.widths.get(value)
        if width:
            return [f"{value}[{index}] " for index in reversed(range(width))]
        return [value + " "]

    def cell(self, kind, a, b):
        self.count += 1
        net = f"_gate_equiv_{self.count}_"
        self.added.append(f"  wire {net};\n  {kind} _gate_equiv_cell_{self.count}_ (.A({a}), .B({b}), .X({net}));\n")
        return net + " "

    def mask(self, bits, enable):
        return [self.cell("sg13g2_and2_1", bit, enable) for bit in bits]

    def finish(self):
        place = re.search(r"^  (assign|sg13g2_|RM_|\\?\w+\s+\\?\S+\s*\()", self.text, re.M).start()
        return self.text[:place] + "".join(self.added) + self.text[place:]


def masked_netlist(netlist):
    gates = {}
    for match in instances(netlist.text, "sg13g2_slgcp_1"):
        pins = {name: value.strip() for name, value in re.findall(PIN, match[4])}
        gates[pins["GCLK"]] = pins
    moved = []

    def rewrite(match, rules_of):
        pins = {name: value for name, value in re.findall(PIN, match[4])}
        rules = rules_of(pins)
        if not rules:
            return match[0]
        bits = {name: netlist.bits(value) for name, value in pins.items()}
        # A memory behind a clock gate takes the plain clock, and the gate's enable joins its
        # memory enables. The kit's memory does nothing at an edge with its enable low.
        for port in ("A", "B"):
            clock = pins.get(f"{port}_CLK", "").strip()
            enable = None
            while clock in gates:
                gate = gates[clock]
                open_now = netlist.cell("sg13g2_or2_1", gate["GATE"] + " ", gate["SCE"] + " ")
                enable = open_now if enable is None else netlist.cell("sg13g2_and2_1", enable, open_now)
                clock = gate["CLK"]
            if enable is not None:
                pins[f"{port}_CLK"] = clock + " "
                bits[f"{port}_MEN"] = netlist.mask(bits[f"{port}_MEN"], enable)
                moved.append(match[3])
        done = {}
        for pin, rule in rules.items():
            names = rule.split("&")
            value = bits[names[0]]
            for name in names[1:]:
                qualifier = done.get(name, bits[name])[0]
                value = netlist.mask(value, qualifier)
            done[pin] = value
        for pin, value in done.items():
            pins[pin] = value[0] if len(value) == 1 else "{ " + ", ".join(value) + " }"
        for port in ("A", "B"):
            if f"{port}_MEN" in pins and bits[f"{port}_MEN"][0] != netlist.bits(pins[f"{port}_MEN"])[0]:
                pins[f"{port}_MEN"] = bits[f"{port}_MEN"][0]
        body = ",\n".join(f"    .{name}({value.strip()} )" for name, value in pins.items())
        return f"{match[1]}{match[2]} {match[3]} (\n{body}\n  );"

    for cell, rules_of in RULES:
        netlist.text = re.sub(rf"^(\s*)({cell})\s+(\\?\S+)\s*\((.*?)\);", lambda match: rewrite(match, rules_of),
                              netlist.text, flags=re.M | re.S)
    return moved


def masked_inputs(netlist, spec):
    ports, qualifier = spec.split(":")
    use = re.compile(rf"(?<![\w\\.$\[])({'|'.join(ports.split(','))})(\[\d+\])?(?![\w\[])")
    masked = {}

    def replace(match):
        name = match[0]
        if name not in masked:
            masked[name] = netlist.cell("sg13g2_and2_1", name + " ", qualifier + " ").strip()
        return masked[name]

    header_end = netlist.text.index(");") + 2
    lines = netlist.text[header_end:].split("\n")
    for number, line in enumerate(lines):
        if not re.match(r"\s*(input|output|wire)\b", line):
            lines[number] = use.sub(replace, line)
    netlist.text = netlist.text[:header_end] + "\n".join(lines)
    return sorted(masked)


def last_values(trace, names):
    """Values of the candidate's signals in the last frame of a difference's waves"""
    codes = {}
    values = {}
    scope = []
    with open(trace) as waves:
        for line in waves:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope[-1:] == ["candidate"] and " ".join(words[4:-1]) in names:
                codes[words[3]] = " ".join(words[4:-1])
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                values[codes[words[0][1:]]] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
                values[codes[words[1]]] = words[0][1:]
    return values


def add_ports(reference_file, netlist_text):
    """Inputs that only the newer release has are added to the reference, unread."""
    text = reference_file.read_text()
    pattern = rf"module\s+\\?{re.escape(options.top)}\s*\((.*?)\);"
    have = {port.strip() for port in re.search(pattern, text, re.S)[1].split(",")}
    wanted = re.search(pattern, netlist_text, re.S)[1].split(",")
    added = []
    for name in (port.strip() for port in wanted):
        declaration = re.search(rf"^\s*input\s+(\[\d+:\d+\]\s+)?{re.escape(name)}\s*;", netlist_text, re.M)
        if name in have or not declaration:
            continue
        header = re.search(pattern, text, re.S)
        text = text[:header.end(1)] + f", {name}" + text[header.end(1):]
        header = re.search(pattern, text, re.S)
        text = text[:header.end()] + f"\n  input {declaration[1] or ''}{name};" + text[header.end():]
        added.append(name)
    reference_file.write_text(text)
    return added


def job(candidate, stages, name, golden_x="free"):
    text = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/{candidate}', 'in/ref.v.boxes']
verilog_design1_top: '{options.top}'
verilog_design2_top: '{options.top}'
liberty_files: [{", ".join(f"'{library}'" for library in libraries)}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: [{", ".join(f"'{clock}'" for clock in options.clock or ["clk"])}]
hints: ['in/{stages}']
threads: {threads}
budget_wall_s: {options.budget}
report_json: {name}.json
trace_vcd: {name}.vcd
"""
    constants = [pair.split("=") for pair in options.const]
    if constants:
        text += "constants: {" + ", ".join(f"{key}: {value}" for key, value in constants) + "}\n"
    if len(options.clock) > 1:
        # Glitches and the crossings between the two clocks are left to the crossing check.
        text += "control_rule: off\n"
    if options.reset:
        pairs = [pair.split("=") for pair in options.reset]
        text += "reset: {" + ", ".join(f"{key}: {value}" for key, value in pairs) + "}\n"
        text += "reset_cycles: 4\n"
    (work / f"{name}.yaml").write_text(text)
    start = time.time()
    with open(work / f"{name}.log", "w") as log:
        code = subprocess.run([equiv, "--config", f"{name}.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    report = work / f"{name}.json"
    why = json.loads(report.read_text()).get("why", "") if report.exists() else "no report"
    return code, seconds, why


# Reference
reference = work / "reference"
shutil.copytree(options.reference, reference)
opened = open_gates(reference, options.open_gates) if options.open_gates else []
if options.macro_pins:
    masked_rtl(reference)
inputs = work / "in"
inputs.mkdir()
command = [synth, "ref", "--top", options.top, "--findings", str(inputs / "findings.txt"), "-o", str(inputs / "ref.v")]
command += lib_words + box_words
command += [word for port in options.remove_port for word in ("--remove-port", port)]
if run(command + sources(reference), work / "reference.log"):
    sys.exit(f"FAIL {work.name}: no reference, see {work / 'reference.log'}")

# Candidate
if options.synthesize:
    # A unit is synthesized from its own RTL, and that netlist is first proved against the same
    # RTL, so that only the step between the releases is left.
    unit = work / "unit_rtl"
    shutil.copytree(options.synthesize, unit)
    for fault in options.fault:
        file, old, new = fault.split(":", 2)
        path = unit / file
        text = path.read_text()
        if old not in text:
            sys.exit(f"FAIL {work.name}: the fault's text is not in {file}")
        path.write_text(text.replace(old, new, 1))
    defines = [word for name in options.define for word in ("-D", name)]
    command = [synth, "--top", options.top, "--same-polarity", "--threads", threads, "--stages", str(inputs / "stages"),
               "-o", str(inputs / "net.v")] + lib_words + box_words + defines + sources(unit)
    if run(command, work / "synth.log"):
        sys.exit(f"FAIL {work.name}: the unit did not synthesize, see {work / 'synth.log'}")
    own = work / "own"
    own.mkdir()
    command = [synth, "ref", "--top", options.top, "-o", str(own / "ref.v")] + lib_words + box_words + defines
    if run(command + sources(unit), work / "own_reference.log"):
        sys.exit(f"FAIL {work.name}: no reference of the unit's own RTL")
    shutil.copy(inputs / "ref.v", work / "reference.v")
    shutil.copy(inputs / "ref.v.boxes", work / "reference.v.boxes")
    shutil.copy(own / "ref.v", inputs / "ref.v")
    shutil.copy(own / "ref.v.boxes", inputs / "ref.v.boxes")
    code, seconds, why = job("net.v", "stages", "own")
    if code != 0:
        sys.exit(f"FAIL {work.name}: the unit's netlist is not proved equal to its own RTL (exit {code}, {why})")
    print(f"{work.name}: unit netlist equal to its own RTL ({seconds:.0f} s)")
    shutil.copy(work / "reference.v", inputs / "ref.v")
    shutil.copy(work / "reference.v.boxes", inputs / "ref.v.boxes")
    netlist = Netlist((inputs / "net.v").read_text())
    stages = "stages"
else:
    netlist = Netlist(Path(options.netlist).read_text())
    shutil.copytree(options.stages, inputs / "stages")
    stages = "stages"

# Outputs taken off the reference become inner wires of the netlist. The scan outputs are one
# such, since only the stitched netlist drives them.
for port in options.remove_port:
    header = re.search(rf"module\s+\\?{re.escape(options.top)}\s*\((.*?)\);", netlist.text, re.S)
    ports = [name.strip() for name in header[1].split(",") if name.strip() and name.strip() != port]
    netlist.text = netlist.text[:header.start(1)] + ", ".join(ports) + netlist.text[header.end(1):]
    netlist.text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};",
                                  netlist.text, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL {work.name}: expected one output {port} in the netlist, found {count}")

moved = masked_netlist(netlist) if options.macro_pins else []
if options.mask_inputs:
    masked_inputs(netlist, options.mask_inputs)
(inputs / "candidate.v").write_text(netlist.finish())
added = add_ports(inputs / "ref.v", netlist.text)

code, seconds, why = job("candidate.v", stages, "proof", "dont_care" if options.x_any else "free")
verdict = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT", 2: "UNDECIDED"}.get(code, f"REFUSED (exit {code})")
if options.expect == "equivalent":
    passed = code == 0
else:
    point = re.search(r"differ at (\S+)", why)
    passed = code == 1 and point is not None and re.fullmatch(options.expect.split(":", 1)[1], point[1]) is not None

# The waves of an expected difference must show its cause
if passed and options.witness:
    wanted = dict(pair.split("=") for pair in options.witness)
    seen = last_values(work / "proof.vcd", set(wanted))
    for name, value in wanted.items():
        if seen.get(name) != value:
            passed = False
            why += f"; the waves show {name} = {seen.get(name, 'nothing')}, not {value}"

notes = []
if options.x_any:
    notes.append("x of the reference taken as any value (the unit's own proof took it as free)")
if added:
    notes.append("inputs that the reference lacks, added unread: " + " ".join(added))
if opened:
    notes.append("gates opened in the reference: " + " ".join(opened))
if moved:
    notes.append("memories moved off their gates: " + " ".join(sorted(set(moved))))
line = f"{'PASS' if passed else 'FAIL'} {work.name}: {verdict} in {seconds:.0f} s, expected {options.expect}; {why}"
print(line)
for note in notes:
    print(f"  {note}")
(work / "verdict.txt").write_text(line + "\n" + "".join(f"  {note}\n" for note in notes))
sys.exit(0 if passed else 1)
