"""Readers of the sign-off's power and drop reports and of the kit's Liberty, for the power scripts."""

import itertools
import json
import os
import re
import sys

PROGRAM = os.path.splitext(os.path.basename(sys.argv[0]))[0]


def fail(message):
    sys.exit(f"FAIL {PROGRAM}: {message}")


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
        try:
            rows.append((name, cell, float(internal), float(switching), float(leakage)))
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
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


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def read_report(path):
    report = read_json(path)
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass")
    return report["figures"]


DROP_ITEM = re.compile(r"(\S+) % \(at most (\S+)\), (\S+) mV at (.+)$")
DROP_LOG = {"total_w": r"Total power\s*:\s*(\S+) W", "supply_v": r"Supply voltage\s*:\s*(\S+) V",
            "worst_v": r"Worstcase IR drop\s*:\s*(\S+) V"}


def read_drops(folder):
    """Static drop of each supply net, from the ir check's items and each net's own log."""
    report = read_json(os.path.join(folder, "report.json"))
    check = report.get("checks", {}).get("ir", {})
    if check.get("status") != "pass":
        fail(f"{folder}: the ir check did not pass or did not run")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = DROP_ITEM.match(item["text"])
        if not match:
            fail(f"{folder}: unparsed ir item {item['name']}: {item['text']}")
        log = read_text(os.path.join(folder, "ir", f"{net}.log"))
        values = {}
        for key, pattern in DROP_LOG.items():
            found = re.search(pattern, log)
            if not found:
                fail(f"{folder}/ir/{net}.log: no {pattern.split(chr(92))[0]}")
            values[key] = float(found.group(1))
        # The item and the net's log must tell the same drop
        if abs(values["worst_v"] * 1e3 - float(match.group(3))) > 0.01:
            fail(f"{folder}: {net} drops {match.group(3)} mV in the report and "
                 f"{values['worst_v'] * 1e3:.3f} mV in its log")
        drops[net] = dict(pct=float(match.group(1)), limit_pct=float(match.group(2)),
                          mv=float(match.group(3)), at=match.group(4), load_w=values["total_w"])
    if "VDD" not in drops or "VSS" not in drops:
        fail(f"{folder}: no drop of VDD or VSS in the ir check")
    return drops


def input_hashes(folder):
    """The layout files that a report was made from, as hashes by their path under the build."""
    report = read_json(os.path.join(folder, "report.json"))
    return {name.split("/", 1)[1]: digest for name, digest in report.get("inputs", {}).items()
            if name.startswith("build/") and re.search(r"/final\.(def|gds)$", name)}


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


# States of a register in which a clock edge moves no data
QUIET_STATE = {"SCE": False, "SCD": None, "RESET_B": True, "SET_B": True}


def clock_pin_energies(path, cells, slew):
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
                quiet.append(energy(group, templates, slew))
        if not quiet:
            fail(f"{path}: {cell} pin {pin} has no internal power without a data change")
        energies[cell] = (pin, sum(quiet) / len(quiet))
    return energies


def access_energies(path):
    """Energy of a read and of a write at each port of a kit RAM, in pJ."""
    ram = ram_liberty(path)
    ports = {}
    for port, states in ram["clocks"].items():
        if port not in ("A", "B"):
            continue
        read = states.get((True, False, True))
        write = states.get((True, True, False))
        ports[port] = (read[0], write[0])
    return ports


# Kit RAMs

SCALAR = re.compile(r'(rise|fall)_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([\d.eE+-]+)"?\s*\)')
ENABLES = ("MEN", "WEN", "REN")


def pin_names(name):
    """A Liberty pin name, with a bit range such as A_ADDR[7:0] spread into its bits."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def scalar_energies(group, where):
    found = dict((kind, float(value)) for kind, value in SCALAR.findall(group))
    if set(found) != {"rise", "fall"} or len(re.findall(r"\b(rise|fall)_power\s*\(", group)) != 2:
        fail(f"{where}: an internal_power group without one scalar rise and fall energy")
    return found["rise"], found["fall"]


def ram_liberty(path):
    """A kit RAM's clock pin energy in each state of its enables, its other pins' energy for each
    toggle, and its leakage. Energies in pJ, leakage in W."""
    text = read_text(path)
    cells = re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, not one")
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?\s*;', text)
    scale = {"nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "pW": 1e-12}.get(unit.group(1)) if unit else None
    leakage = re.findall(r"\bcell_leakage_power\s*:\s*([\d.eE+-]+)\s*;", text)
    if scale is None or len(leakage) != 1 or re.search(r"\bleakage_power\s*\(", text):
        fail(f"{path}: leakage not given as one cell_leakage_power")

    clocks, pins = {}, {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        body = block(text, match.start())
        if re.search(r"\b(pin|bus)\s*\(", body):
            fail(f"{path}: pin {name} holds pins of its own")
        groups = groups_named(body, "internal_power")

        # A clock pin's energy depends on the state of its port's enables
        if attribute(body, "clock") == "true":
            port = name[:-len("_CLK")] if name.endswith("_CLK") else None
            if not port:
                fail(f"{path}: clock pin {name} is not the clock of a port")
            states = {}
            for group in groups:
                condition = attribute(group, "when")
                if condition is None or attribute(group, "related_pin"):
                    fail(f"{path}: {name} has internal power outside the states of its enables")
                state = {}
                for term in condition.split("&"):
                    pin = term.strip().lstrip("!").strip()
                    if pin not in [f"{port}_{enable}" for enable in ENABLES]:
                        fail(f"{path}: {name} state {condition} names {pin}")
                    state[pin[len(port) + 1:]] = not term.strip().startswith("!")
                if set(state) != set(ENABLES):
                    fail(f"{path}: {name} state {condition} does not name every enable")
                states[tuple(state[enable] for enable in ENABLES)] = \
                    scalar_energies(group, f"{path} {name}")
            if len(states) != 8:
                fail(f"{path}: {name} gives {len(states)} of the 8 states of its enables")
            clocks[port] = states
            continue

        energies = []
        for group in groups:
            if attribute(group, "related_pin"):
                fail(f"{path}: {name} has internal power related to another pin")
            condition = attribute(group, "when")
            if condition is not None and not re.fullmatch(r"!?\s*\w+", condition):
                fail(f"{path}: {name} has internal power when {condition}")
            energies.append((condition.replace(" ", "") if condition else None,
                             *scalar_energies(group, f"{path} {name}")))
        for bit in pin_names(name):
            if energies:
                pins.setdefault(bit, []).extend(energies)
    if "A" not in clocks:
        fail(f"{path}: no clock pin A_CLK")
    return dict(cell=cells[0], clocks=clocks, pins=pins, leakage_w=float(leakage[0]) * scale)


# Period of the clock of every RAM (clk)
RAM_PERIOD_NS = 7.5


def enable_states(duties):
    """Share of clock edges in each state of (MEN, WEN, REN), from the enables' duties.

    The activity gives each pin alone, so the joint states follow from how the design drives the
    pins: a read holds MEN and REN, a write MEN and WEN, and WEN and REN are never high together.
    A code RAM's WEN and REN also follow the other RAM's access with its own MEN low.
    """
    men, wen, ren = (duties[enable] for enable in ENABLES)
    read = min(men, ren)
    write = min(wen, men - read)
    shares = {(True, False, True): read, (True, True, False): write,
              (False, True, False): wen - write, (False, False, True): ren - read,
              (True, False, False): men - read - write, (True, True, True): 0.0,
              (False, True, True): 0.0}
    shares[(False, False, False)] = 1.0 - sum(shares.values())
    if min(shares.values()) < -1e-6:
        fail(f"enable duties MEN {men:.4f}, WEN {wen:.4f}, REN {ren:.4f} fit no state of a kit RAM")
    return shares


def memory_reading(rows, activity, libraries, window_ns):
    """Each RAM at its access counts times the kit's energies.

    rows are the sign-off's instances, libraries the RAM Liberty files by cell. Returns a line for
    each RAM instance, in W and in accesses over the window.
    """
    lines = []
    for name, cell, internal, switching, leakage in rows:
        if not cell.startswith("RM_IHPSG13_"):
            continue
        if cell not in libraries:
            fail(f"no Liberty of {cell}")
        ram = libraries[cell]

        def pin_activity(pin):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            return activity[key]

        reads = writes = clock = 0.0
        for port, states in ram["clocks"].items():
            edges = pin_activity(f"{port}_CLK")[0] / 2
            duties = {enable: pin_activity(f"{port}_{enable}")[1] for enable in ENABLES}

            # A RAM behind a clock gate sees edges only while the gate is open, and its enables,
            # registered behind the same gate, are high only then. Their duties over the window
            # are then shares of the open time.
            running = edges * RAM_PERIOD_NS * 1e-9
            if 0.0 < running < 0.999:
                duties = {enable: min(1.0, duty / running) for enable, duty in duties.items()}
            shares = enable_states(duties)
            reads += shares[(True, False, True)] * edges * window_ns * 1e-9
            writes += shares[(True, True, False)] * edges * window_ns * 1e-9
            clock += edges * sum(shares[state] * sum(states[state]) for state in states) * 1e-12

        pins = 0.0
        for pin, energies in ram["pins"].items():
            density, _ = pin_activity(pin)
            if not density:
                continue
            per_toggle = weights = 0.0
            for condition, rise, fall in energies:
                weight = 1.0
                if condition:
                    duty = pin_activity(condition.lstrip("!"))[1]
                    weight = 1.0 - duty if condition.startswith("!") else duty
                per_toggle += weight * (rise + fall) / 2
                weights += weight
            if abs(weights - 1.0) > 1e-6:
                fail(f"{cell} pin {pin}: its internal power conditions do not cover every state once")
            pins += density * per_toggle * 1e-12

        lines.append(dict(name=name, cell=cell, reads=reads, writes=writes, clock_w=clock,
                          pins_w=pins, leakage_w=ram["leakage_w"], switching_w=switching,
                          reading_w=clock + pins + ram["leakage_w"] + switching,
                          signoff_w=internal + switching + leakage))
    return lines


# Windows and releases

WINDOW_NOTE = re.compile(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)$")


def window_of(folder):
    """The power window of a report as (from_ns, to_ns), the whole run as (0, its length)."""
    report = read_json(os.path.join(folder, "report.json"))
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    counted = [note for note in notes if note.startswith("activity is counted from")]
    length = report["figures"]["workload_ns"]
    if not counted:
        return (0.0, length)
    match = WINDOW_NOTE.match(counted[0])
    if len(counted) != 1 or not match:
        fail(f"{folder}: unparsed window note {counted}")
    start, end = float(match.group(1)), float(match.group(2))
    if abs(end - start - length) > 1:
        fail(f"{folder}: a window of {start} to {end} ns, but {length} ns of activity")
    return (start, end)


def read_hashes(path):
    hashes = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        hashes[match.group(2)] = match.group(1)
    return hashes


def check_release(name, folders, hashes=None):
    """Every report of a release must be made from the same layouts, and from the release's own
    where its hash list is given."""
    seen = {}
    for folder in folders:
        inputs = input_hashes(folder)
        if not any(path.endswith("/final.def") for path in inputs):
            fail(f"{folder}: no final.def among the report's inputs")
        for path, digest in inputs.items():
            if hashes is not None and path in hashes and hashes[path] != digest:
                fail(f"{folder} was made from another {path} than release {name}'s")
            if seen.setdefault(path, (digest, folder))[0] != digest:
                fail(f"{folder} and {seen[path][1]} of release {name} were made from different {path}")


# Readings of a level

def ram_libraries(paths):
    libraries = {}
    for path in paths:
        ram = ram_liberty(path)
        libraries[ram["cell"]] = ram
    return libraries


def level_power(folder, libraries, block_cell=None):
    """A level's own instances in one window: the sign-off's total and memories, and the memories
    at their access counts. A top's hardened partitions are left out and counted."""
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    figures = read_report(os.path.join(folder, "report.json"))
    blocks = [row for row in rows if row[1] == block_cell]
    for name, cell, internal, switching, leakage in blocks:
        if internal or switching or leakage:
            fail(f"{folder}: hardened block {name} carries power of its own in the table")
    own = [row for row in rows if row[1] != block_cell]
    memories = memory_reading(own, activity, libraries, figures["workload_ns"])
    return dict(folder=folder, figure_w=figures["power_mw"] * 1e-3, blocks=len(blocks),
                own_w=sum(internal + switching + leakage for _, _, internal, switching, leakage in own),
                memories=memories, memory_signoff_w=sum(line["signoff_w"] for line in memories),
                memory_reading_w=sum(line["reading_w"] for line in memories),
                window=window_of(folder), workload_ns=figures["workload_ns"])


def block_power(top_folder, partition_folder, libraries, partition_cell, copies):
    """A block in one window: the top's own instances and its partitions, each partition at the
    partition's figure in the same window, by the sign-off and at the memories' access counts."""
    partition = level_power(partition_folder, libraries)
    top = level_power(top_folder, libraries, partition_cell)
    if top["blocks"] != copies:
        fail(f"{top_folder}: {top['blocks']} partitions, not {copies}")
    if top["window"] != partition["window"]:
        fail(f"{top_folder} and {partition_folder} have different windows")
    if abs(partition["own_w"] - partition["figure_w"]) > 1e-6:
        fail(f"{partition_folder}: the instances sum to {partition['own_w'] * 1e3:.3f} mW against "
             f"{partition['figure_w'] * 1e3:.3f} mW of the report")
    expected = top["own_w"] + copies * partition["figure_w"]
    if abs(top["figure_w"] - expected) > 1e-5:
        fail(f"{top_folder}: {top['figure_w'] * 1e3:.3f} mW is not its own instances and {copies} "
             f"partitions at {partition['figure_w'] * 1e3:.3f} mW of {partition_folder}")
    for level in (partition, top):
        level["reading_w"] = level["own_w"] - level["memory_signoff_w"] + level["memory_reading_w"]
    block = dict(figure_w=top["figure_w"],
                 memory_signoff_w=top["memory_signoff_w"] + copies * partition["memory_signoff_w"],
                 memory_reading_w=top["memory_reading_w"] + copies * partition["memory_reading_w"],
                 reading_w=top["reading_w"] + copies * partition["reading_w"])
    return dict(top=top, partition=partition, block=block, window=top["window"])
