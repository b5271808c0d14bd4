#!/usr/bin/env python3
"""Cut table of ECO 2 from release 1.3's routed top: eco2_cuts.py NETLIST DEF OUT [--table RST]

We trace the routed netlist from the registers that synthesis named and write what the ECO script
connects: the spare cell of each new gate, its pins, and the existing load pins that move to a new
net. Nothing is looked up by a generated instance name. The trace stops with a FAIL line wherever
the netlist does not have the shape that the change relies on.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
COUNTERS = re.compile(r"^u_config_regs\.(code_restarts|windows_dropped|closes_ignored|near_drops|queue_drops"
                      r"|stale_drops|photons_loaded)\[")
# Spare groups as flow/common/spares.tcl names them
SPARE = re.compile(r"^(spare_x\d+_y\d+)_(inv|buf|nand2|nor2|and2|or2|a21oi|mux2|flop)$")
# The kit's fanout limit, which the new loads must keep to
FANOUT_LIMIT = 8
# The farthest that the flop's reset branch may serve it from, the half pitch of the spare grid
REACH_UM = 87.5


def fail(message):
    sys.exit(f"FAIL eco2_cuts: {message}")


def plain(name):
    return name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]").strip()


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|tdc_4ch|corr_channel\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in pattern.finditer(module):
        master, name, body = match.groups()
        cells[plain(name)] = (master, {p.group(1): plain(p.group(2)) for p in pin.finditer(body)})
    if len(cells) < 1000:
        fail(f"only {len(cells)} cells read from {path}")
    return cells


def read_places(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)((?:\s+\+ \w+ [^;+]*)*?)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             text[start:end]):
        places[plain(match.group(1))] = (int(match.group(4)) / units, int(match.group(5)) / units)
    if not places:
        fail(f"no placed component in {path}")
    return places


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]

    def output(self, name):
        outs = [net for pin, net in self.pins(name).items() if pin in OUTPUTS and pin != "Q_N"]
        return outs[0] if len(outs) == 1 else None

    def sequential(self, name):
        master = self.master(name)
        return not master.startswith("sg13g2_") or any(kind in master for kind in ("dfr", "dll", "lgcp", "sdf"))

    def one(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} cells match {pattern}")
        return found[0]

    def q(self, pattern):
        return self.pins(self.one(pattern))["Q"]

    def gate_cone_back(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = self.driver.get(net)
            if not driver or self.sequential(driver[0]) or driver[0] in seen:
                continue
            seen.add(driver[0])
            stack += [n for p, n in self.pins(driver[0]).items() if p not in OUTPUTS]
        return seen

    def support(self, net):
        """Register outputs and ports that a net depends on"""
        found = set()
        for gate in self.gate_cone_back([net]) | {None}:
            inputs = [net] if gate is None else [n for p, n in self.pins(gate).items() if p not in OUTPUTS]
            for n in inputs:
                driver = self.driver.get(n)
                if not driver:
                    found.add(n)
                elif self.sequential(driver[0]):
                    found.add(driver[0])
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--table")
    arguments = parser.parse_args()

    net = Netlist(read_netlist(arguments.netlist))
    places = read_places(arguments.def_file)

    def where(cell):
        if cell not in places:
            fail(f"{cell} is not placed in {arguments.def_file}")
        return places[cell]

    # Registers that synthesis named
    write = net.q(r"u_reg_bridge\.acc_write\$.*")
    valid = net.q(r"u_reg_bridge\.acc_valid\$.*")
    wdata1 = net.q(r"u_reg_bridge\.acc_wdata\[1\]\$.*")
    run_reg = net.one(r"u_config_regs\.run\$.*")
    run = net.pins(run_reg)["Q"]
    access_error = net.q(r"u_config_regs\.access_error\$.*")
    rdata0 = net.one(r"u_config_regs\.acc_rdata\[0\]\$.*")
    rdata1 = net.one(r"u_config_regs\.acc_rdata\[1\]\$.*")
    high_address = {net.one(rf"u_reg_bridge\.acc_addr\[{bit}\]\$.*") for bit in range(8, 16)}
    counters = {name for name in net.cells if COUNTERS.match(name) and net.sequential(name)}
    if len(counters) != 3 * 16 + 4 * (3 * 16 + 32):
        fail(f"{len(counters)} counter registers, expected 368")

    # Endpoints of a net's gate cone: counter D pins, or anything else
    memo = {}

    def reach(cell):
        """'counter', 'other' or 'mixed' for the registers that a gate's output reaches"""
        if cell in memo:
            return memo[cell]
        memo[cell] = "counter"
        kinds = set()
        for pin, out in net.pins(cell).items():
            if pin not in OUTPUTS:
                continue
            for load, load_pin in net.loads[out]:
                if net.sequential(load):
                    kinds.add("counter" if load in counters and load_pin == "D" else "other")
                else:
                    kinds |= {"counter", "other"} if reach(load) == "mixed" else {reach(load)}
        memo[cell] = "mixed" if len(kinds) == 2 else (kinds.pop() if kinds else "other")
        return memo[cell]

    # The write strobe: the net nearest acc_write through which every path to a counter passes
    forward = []
    level = {write: 0}
    queue = [write]
    while queue:
        current = queue.pop(0)
        for load, _ in net.loads[current]:
            if net.sequential(load):
                continue
            out = net.output(load)
            if out and out not in level:
                level[out] = level[current] + 1
                forward.append(out)
                queue.append(out)
    counter_d = {net.pins(name)["D"] for name in counters}

    def reaches_counter(cut):
        seen = {write}
        stack = [write]
        while stack:
            current = stack.pop()
            if current in counter_d:
                return True
            for load, _ in net.loads[current]:
                if net.sequential(load):
                    continue
                out = net.output(load)
                if out and out != cut and out not in seen:
                    seen.add(out)
                    stack.append(out)
        return False

    strobe = next((candidate for candidate in forward if not reaches_counter(candidate)), None)
    if strobe is None:
        fail("no single net carries acc_write to every counter")
    strobe_gate = net.driver[strobe][0]

    # The strobe's input that says address bits 15 to 8 are not all low
    high_nonzero = [n for p, n in net.pins(strobe_gate).items() if p not in OUTPUTS and net.support(n) == high_address]
    if len(high_nonzero) != 1:
        fail(f"{strobe_gate} ({net.master(strobe_gate)}) has {len(high_nonzero)} inputs that decode address bits 15 to 8")
    high_nonzero = high_nonzero[0]

    # The CONTROL write enable, low for a write, as the run register's next state uses it:
    # D = o21ai(A1 = !wdata[0], A2 = enable_n, B1 = nand2(enable_n, run))
    run_next = net.driver[net.pins(run_reg)["D"]][0]
    hold_gate = net.driver.get(net.pins(run_next).get("B1"), (None,))[0]
    if (net.master(run_next) != "sg13g2_o21ai_1" or hold_gate is None
            or net.master(hold_gate) != "sg13g2_nand2_1" or run not in net.pins(hold_gate).values()):
        fail(f"the run register's next state ({run_next}) is not the o21ai of the CONTROL write it should be")
    enable_n = net.pins(run_next)["A2"]
    if enable_n not in net.pins(hold_gate).values():
        fail(f"the run register's hold gate {hold_gate} does not take the write enable {enable_n}")

    # Readback: bit 1 of the value of addresses 0 to 3, and the decode of address 1 that RUN's uses
    rdata1_cone = net.gate_cone_back([net.pins(rdata1)["D"]])
    readback = [cell for cell in rdata1_cone if access_error in net.pins(cell).values()]
    if len(readback) != 1 or net.master(readback[0]) != "sg13g2_a221oi_1":
        fail(f"bit 1 of the read data has {len(readback)} gates of access_error, expected one a221oi")
    readback = readback[0]
    rdata0_cone = net.gate_cone_back([net.pins(rdata0)["D"]])
    run_term = [cell for cell in rdata0_cone if run in net.pins(cell).values()
                and net.master(cell) in ("sg13g2_a221oi_1", "sg13g2_a22oi_1")]
    if len(run_term) != 1:
        fail(f"bit 0 of the read data has {len(run_term)} and-or-invert gates of run, expected one")
    run_pin = next(p for p, n in net.pins(run_term[0]).items() if n == run)
    partner = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}.get(run_pin)
    if partner is None:
        fail(f"run enters {run_term[0]} on {run_pin}, which has no partner")
    address_one = net.pins(run_term[0])[partner]

    # New cells: role -> (kind, {pin: net}); a net named new:NAME is made by the ECO
    cells = {}
    moves = []
    cells["strobe_read"] = ("nor2", {"A": write, "B": high_nonzero, "Y": "new:strobe_read"})
    cells["strobe_enable"] = ("and2", {"A": valid, "B": "new:read_clears", "X": "new:strobe_enable"})
    cells["strobe_n"] = ("a21oi", {"A1": "new:strobe_read", "A2": "new:strobe_enable", "B1": strobe,
                                   "Y": "new:counter_clear_n"})
    cells["strobe"] = ("inv", {"A": "new:counter_clear_n", "Y": "new:counter_clear"})
    inverse = {"new:counter_clear": "new:counter_clear_n", "new:counter_clear_n": "new:counter_clear"}
    copies = {"sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2", "sg13g2_and2_1": "and2", "sg13g2_and2_2": "and2"}

    origin = {}

    def copy(load, pin, new, kind):
        role = f"copy_{len(origin) + 1}"
        pins = dict(net.pins(load))
        pins[pin] = new
        output = [p for p in pins if p in OUTPUTS][0]
        pins[output] = f"new:{role}"
        cells[role] = (kind, pins)
        origin[role] = load
        split(net.output(load), f"new:{role}", True)

    def split(old, new, below_copy=False):
        """Counter loads of old move to new, and a gate that also feeds other registers is copied.
        Below the strobe itself its buffers and inverters are followed, and below a copy they are
        copied too, as synthesis sized them for the far loads."""
        for load, pin in list(net.loads[old]):
            kind = reach(load)
            master = net.master(load)
            if net.sequential(load) or kind == "other":
                continue
            if kind == "counter":
                moves.append((load, pin, new))
            elif master.startswith(("sg13g2_buf_", "sg13g2_clkbuf_")):
                if below_copy:
                    copy(load, pin, new, "buf")
                else:
                    split(net.output(load), new)
            elif master.startswith("sg13g2_inv_"):
                if below_copy:
                    copy(load, pin, new, "inv")
                elif new in inverse:
                    split(net.output(load), inverse[new])
                else:
                    fail(f"the strobe's inverter {load} feeds registers of both kinds")
            elif master in copies:
                copy(load, pin, new, copies[master])
            else:
                fail(f"{load} ({master}) feeds counters and other registers, and no spare copies it")

    split(strobe, "new:counter_clear")

    cells["control_hold"] = ("mux2", {"A0": wdata1, "A1": "new:read_clears", "S": enable_n, "X": "new:read_clears_next"})
    cells["control"] = ("flop", {"D": "new:read_clears_next", "Q": "new:read_clears", "Q_N": "new:read_clears_n"})
    readback_out = net.output(readback)
    cells["readback"] = ("mux2", {"A0": "new:readback_value", "A1": "new:read_clears_n", "S": address_one,
                                  "X": readback_out})
    # The mux takes the a221oi's output net, so that its loads stay where they are, and the a221oi
    # drives a new net into the mux.
    moves.append((readback, "Y", "new:readback_value"))

    # Spares: every spare gate whose inputs are all on tie nets is free
    groups = defaultdict(dict)
    for name in net.cells:
        match = SPARE.match(name)
        if not match:
            continue
        inputs = [n for p, n in net.pins(name).items() if p not in OUTPUTS]
        tied = all(net.driver.get(n) and net.master(net.driver[n][0]) in ("sg13g2_tielo", "sg13g2_tiehi")
                   for n in inputs)
        if tied:
            groups[match.group(1)][match.group(2)] = name
    if not groups:
        fail("no free spare group")

    group_places = {g: where(next(iter(members.values()))) for g, members in groups.items()}

    def anchor(role):
        """Mean place of the existing cells that a new cell connects to, or of its new neighbours"""
        kind, pins = cells[role]
        if role in origin:
            return where(origin[role])
        points = []
        for pin, n in pins.items():
            if n.startswith("new:"):
                points += [where(load) for load, _, moved in moves if moved == n and pin in OUTPUTS]
                continue
            ends = [net.driver[n][0]] if n in net.driver and pin not in OUTPUTS else []
            ends += [load for load, _ in net.loads[n]] if pin in OUTPUTS else []
            points += [where(cell) for cell in ends if cell in places]
        if not points:
            for other, spare in taken.items():
                shared = set(cells[other][1].values()) & {n for n in pins.values() if n.startswith("new:")}
                if shared:
                    points.append(where(spare))
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    taken = {}
    pending = list(cells)
    while pending:
        placed_any = False
        for role in list(pending):
            point = anchor(role)
            if point is None:
                continue
            kind = cells[role][0]
            free = [(math.dist(group_places[g], point), g) for g in groups if kind in groups[g]]
            if not free:
                fail(f"no free spare {kind} for {role}")
            _, group = min(free)
            taken[role] = groups[group].pop(kind)
            pending.remove(role)
            placed_any = True
        if not placed_any:
            fail(f"no place to start from for {', '.join(pending)}")

    # Clock and reset of the flop: an ungated leaf of clk and a branch of the run register's reset
    # tree, each with fewer than eight loads, nearest the flop
    flop_place = where(taken["control"])

    def ungated(clock_net):
        while True:
            driver = net.driver.get(clock_net)
            if driver is None:
                return clock_net == "clk"
            master = net.master(driver[0])
            if "lgcp" in master or not master.startswith(("sg13g2_buf_", "sg13g2_clkbuf_", "sg13g2_inv_")):
                return False
            clock_net = net.pins(driver[0])["A"]

    def centre(n):
        points = [where(cell) for cell, _ in net.loads[n] if cell in places]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    leaves = [n for n in net.loads if n.startswith("clknet_leaf_") and n.endswith("_clk")
              and len(net.loads[n]) < FANOUT_LIMIT and ungated(n)]
    if not leaves:
        fail("no ungated leaf of clk with room for a sink")
    leaf = min(leaves, key=lambda n: (math.dist(centre(n), flop_place), n))
    tree = []
    reset_net = net.pins(run_reg)["RESET_B"]
    while True:
        tree.append(reset_net)
        driver = net.driver.get(reset_net)
        if not driver or not net.master(driver[0]).startswith("sg13g2_buf_"):
            break
        reset_net = net.pins(driver[0])["A"]
    # Branches by their depth below the tree's root: the flop takes the deepest one with room that
    # serves loads within REACH_UM of it, or failing that the nearest
    depth = {tree[-1]: 0}
    frontier = [tree[-1]]
    while frontier:
        current = frontier.pop()
        for load, _ in net.loads[current]:
            if net.master(load).startswith("sg13g2_buf_"):
                depth[net.output(load)] = depth[current] + 1
                frontier.append(net.output(load))
    roomy = [n for n in depth if len(net.loads[n]) < FANOUT_LIMIT and depth[n] > 0]
    if not roomy:
        fail("no branch of the core reset tree with room for a load")
    near = [n for n in roomy if math.dist(centre(n), flop_place) <= REACH_UM]
    if near:
        reset = max(near, key=lambda n: (depth[n], -math.dist(centre(n), flop_place)))
    else:
        reset = min(roomy, key=lambda n: (math.dist(centre(n), flop_place), n))
    cells["control"][1].update({"CLK": leaf, "RESET_B": reset})

    # New loads on existing nets must keep to the fanout limit
    added = defaultdict(int)
    for role, (kind, pins) in cells.items():
        for pin, n in pins.items():
            if pin not in OUTPUTS and not n.startswith("new:"):
                added[n] += 1
    for load, pin, n in moves:
        if not n.startswith("new:"):
            added[n] += 1
    for n, count in added.items():
        if len(net.loads[n]) + count > FANOUT_LIMIT:
            fail(f"{n} would drive {len(net.loads[n]) + count} inputs")

    with open(arguments.out, "w") as out:
        out.write("# generated by scripts/eco2_cuts.py from release 1.3's routed top, do not edit\n")
        out.write(f"# strobe\t{strobe}\t{strobe_gate}\n# control_enable_n\t{enable_n}\n# clock_leaf\t{leaf}\t"
                  f"{len(net.loads[leaf])}\n# reset\t{reset}\t{len(net.loads[reset])}\n")
        for role, (kind, pins) in cells.items():
            out.write(f"cell\t{role}\t{taken[role]}\t{kind}\n")
            for pin, n in pins.items():
                out.write(f"pin\t{taken[role]}\t{pin}\t{n}\n")
        for load, pin, n in moves:
            out.write(f"move\t{load}\t{pin}\t{n}\n")

    # Summary
    kinds = defaultdict(int)
    for role, (kind, pins) in cells.items():
        kinds[kind] += 1
    print(f"eco2_cuts: strobe {strobe} from {strobe_gate} ({net.master(strobe_gate)}), "
          f"{len(cells)} cells ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}), {len(moves)} pins moved")
    rows = []
    for role, (kind, pins) in cells.items():
        spare = taken[role]
        x, y = where(spare)
        farthest = 0.0
        for pin, n in pins.items():
            if n.startswith("new:"):
                continue
            ends = [cell for cell, _ in net.loads[n] if cell in places]
            if pin in OUTPUTS:
                pass
            elif n in net.driver and net.driver[n][0] in places:
                ends = [net.driver[n][0]]
            for cell in ends:
                farthest = max(farthest, math.dist((x, y), where(cell)))
        for load, pin, n in moves:
            if n == f"new:{role}" or (role == "strobe" and n == "new:counter_clear") or \
                    (role == "strobe_n" and n == "new:counter_clear_n"):
                farthest = max(farthest, math.dist((x, y), where(load)))
        rows.append((role, spare, kind, x, y, farthest))
        print(f"eco2_cuts: {role:14s} {spare:22s} ({x:8.2f}, {y:8.2f}) farthest existing pin {farthest:6.1f} um")
    print(f"eco2_cuts: clock leaf {leaf} ({len(net.loads[leaf])} sinks), reset branch {reset} ({len(net.loads[reset])} loads)")
    for load, pin, n in moves:
        print(f"eco2_cuts: move {load}/{pin} ({net.master(load)}) to {n}")

    if arguments.table:
        write_table(arguments.table, rows, cells, moves, net, strobe, strobe_gate, leaf, reset, enable_n, address_one,
                    readback, origin)


ROLES = {
    "strobe_read": "read term: not acc_write, address bits 15 to 8 low",
    "strobe_enable": "read term: acc_valid and READ_CLEARS",
    "strobe_n": "inverted counter strobe",
    "strobe": "counter strobe",
    "control_hold": "READ_CLEARS next state",
    "control": "READ_CLEARS",
    "readback": "bit 1 of CONTROL's read value",
}


def write_table(path, rows, cells, moves, net, strobe, strobe_gate, leaf, reset, enable_n, address_one, readback, origin):
    def name(n):
        return n[4:] if n.startswith("new:") else f"``{n}``"

    lines = ["============", "ECO 2 cells", "============", "",
             "This file is generated by ``scripts/eco2_cuts.py`` from release 1.3's routed top and is not",
             "edited by hand. It was written by::", "",
             "    python3 scripts/eco2_cuts.py build/coruh_corr_p8/final.v build/coruh_corr_p8/final.def \\",
             "        build/coruh_corr_p8_eco2/cuts.tsv --table doc/eco2_cuts.rst", "",
             f"The counters' write strobe is ``{strobe}``, the output of ``{strobe_gate}``"
             f" ({net.master(strobe_gate)}). The CONTROL write enable (low for a write) is ``{enable_n}``,",
             f"the decode of address bits 1 and 0 at 01 is ``{address_one}``, and bit 1 of the register",
             f"value of addresses 0 to 3 comes from ``{readback}``. The READ_CLEARS flop is clocked by",
             f"``{leaf}`` and reset by ``{reset}``. A new net is named without quotes.", "",
             "Spare cells taken", "=================", "",
             "The distance is from the spare to the farthest existing cell that it connects to, in um.", ""]
    header = ("new net", "function", "spare cell", "x (um)", "y (um)", "distance", "inputs")
    table = []
    for role, spare, kind, x, y, farthest in rows:
        pins = cells[role][1]
        inputs = ", ".join(f"{pin} {name(n)}" for pin, n in pins.items() if pin not in OUTPUTS)
        output = ", ".join(name(n) for pin, n in pins.items() if pin in OUTPUTS)
        function = ROLES.get(role) or f"counter loads of ``{origin[role]}``"
        table.append((output, function, f"``{spare}``", f"{x:,.2f}", f"{y:,.2f}", f"{farthest:,.0f}", inputs))
    lines += rst_table(header, table)
    lines += ["", "Pins moved", "==========", "",
              "Each existing input below leaves its net for the new one. The a221oi of the readback keeps",
              "its loads through the mux, which takes over its output net.", ""]
    table = [(f"``{load}``", net.master(load)[7:], pin, name(n)) for load, pin, n in moves]
    lines += rst_table(("cell", "kind", "pin", "new net"), table)
    open(path, "w").write("\n".join(lines) + "\n")


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return out + [rule]


if __name__ == "__main__":
    main()
