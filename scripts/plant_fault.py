#!/usr/bin/env python3
"""Bad inputs for the layout and timing checks, written from a routed level's files.

Usage: plant_fault.py KIND IN OUT [CELLS | NETLIST]

Top DEF:
  ring            one cell of tdc_capture moved into the TDC's ring, 2 um east of the TDC
  ring_blockage   the ring's Metal3 routing blockage shrunk to the TDC's own outline
  supply_short    the north VDD_TDC strap run on east until it meets the VDD strap on its track
  supply_drop     every VDD_TDC strap on TopMetal2 drawn at a thousandth of its width
  channel         u_channel1 moved 1 um east, away from u_channel0
  row             u_channel1 moved north by its own height, out of the row of u_channel0
  orientation     u_channel0, a north partition, placed FS like the south ones
  code_ram        u_code_ram0, a north RAM, mirrored to FN
  unplaced        one standard cell made UNPLACED
  no_rows         every ROW statement removed
  unrouted        the wiring of every signal net removed, the power grid kept
  truncated       the file cut off in the middle of its NETS section
  pin_shape       reg_ack left without a pin shape
  pin_side        echo_valid moved from the east edge to the same place on the west edge
  pin_layer       the first VDD_TDC pin shape put on TopMetal1
  top_metal       one TopMetal1 wire segment of a signal net put on TopMetal2
  scan_break      the first scan input (SCD) in the NETS section taken off its net
  supply_strips   every supply pin port of more than one shape removed, the 2 um strips of the
                  power grid, which leaves one 10 um square at each place
  supply_moved    the first VDD square moved 4 um north along its edge

Partition DEF:
  utilization     400 unconnected sg13g2_buf_16 added at the first row's origin

Netlists:
  tdc_clock       top: one capture flop clocked from the clk port, ahead of the whole tree
  unlinked        partition: its module renamed, so the top can't link it
  slow_cells      partition: each buffer named in the file CELLS made a delay cell
  root_gate       either level: a clock gate (root_gate) between the clk port and the first cell
                  of the tree, whose enable is the first scan flop's output and whose test enable
                  is scan_en, so that every sink is behind a gate, as with release 1.6's root gates

SPEF:
  root_gate       the same change in the level's extraction, with the changed NETLIST: the gate
                  takes the first cell's place on the clk wire, a short wire (root_clock) joins the
                  two, and the gate's enables join the wires of the flop and of scan_en

Top SDC, as written flat for the hand-off:
  partition_reference  every clk port delay counted from the first scan flop of u_channel0, taken
                  from the partition's NETLIST, as a mean over all the chip's registers can pick

Each writes OUT and fails unless the change happened exactly once. PARTITION names the partition's
module (corr_channel by default), and row takes its height from the abstract that PARTITION_LEF
names.
"""

import os
import re
import sys

TDC_WIDTH_DBU = 320000
TDC_HEIGHT_DBU = 160000
RING_DBU = 10000
PARTITION = os.environ.get("PARTITION", "corr_channel")


def fail(message):
    sys.exit(f"plant_fault: {message}")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, flags=re.M)
    end = re.search(rf"^END {name}$", text, flags=re.M)
    if not start or not end or end.start() < start.end():
        fail(f"no {name} section")
    return start.end(), end.start()


def in_section(text, name, change):
    """Applies change to the body of one section; change returns (body, count)."""
    start, end = section(text, name)
    body, count = change(text[start:end])
    return text[:start] + body + text[end:], count


def special_net(text, net):
    """Start and end of one special net's statement."""
    start, end = section(text, "SPECIALNETS")
    head = re.compile(rf"^    - {re.escape(net)} \(", flags=re.M).search(text, start, end)
    if not head:
        fail(f"no special net {net}")
    stop = re.compile(r";\n(?=    - |END SPECIALNETS)").search(text, head.start(), end)
    return head.start(), stop.end()


def tdc_origin(text):
    tdc = re.search(r"- u_tdc tdc_4ch \+ FIXED \( (\d+) (\d+) \)", text)
    if not tdc:
        fail("no fixed u_tdc in the DEF")
    return int(tdc.group(1)), int(tdc.group(2))


# Top DEF

def ring(text):
    x, y = tdc_origin(text)
    pattern = r"(- u_tdc_capture\S* sg13g2_\w+ \+ PLACED \( )\d+ \d+( \))"
    return re.subn(pattern, rf"\g<1>{x + TDC_WIDTH_DBU + 2000} {y + 40000}\g<2>", text, count=1)


def ring_blockage(text):
    x, y = tdc_origin(text)
    ring_box = f"( {x - RING_DBU} {y - RING_DBU} ) ( {x + TDC_WIDTH_DBU + RING_DBU} {y + TDC_HEIGHT_DBU + RING_DBU} )"
    tdc_box = f"( {x} {y} ) ( {x + TDC_WIDTH_DBU} {y + TDC_HEIGHT_DBU} )"
    return in_section(text, "BLOCKAGES", lambda body: re.subn(
        rf"(- LAYER Metal3 RECT ){re.escape(ring_box)}", rf"\g<1>{tdc_box}", body))


def supply_short(text):
    start, end = special_net(text, "VDD_TDC")
    strap = re.compile(r"TopMetal2 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) \2 \)").search(text, start, end)
    if not strap:
        fail("no VDD_TDC strap on TopMetal2")
    y = strap.group(2)
    east = max(int(strap.group(1)), int(strap.group(3)))
    vdd_start, vdd_end = special_net(text, "VDD")
    vdd_straps = re.finditer(rf"TopMetal2 \d+ \+ SHAPE STRIPE \( (\d+) {y} \) \( \d+ {y} \)", text[vdd_start:vdd_end])
    starts = [int(match.group(1)) for match in vdd_straps if int(match.group(1)) > east]
    if not starts:
        fail(f"no VDD strap east of VDD_TDC at y {y}")
    old = strap.group(0)
    new = old.replace(f"( {east} {y} )", f"( {min(starts)} {y} )")
    return text[:strap.start()] + new + text[strap.end():], int(new != old)


def supply_drop(text):
    start, end = special_net(text, "VDD_TDC")
    body, count = re.subn(r"(TopMetal2 )(\d+)( \+ SHAPE STRIPE \( \d+ \d+ \) \( )",
                          lambda match: f"{match.group(1)}{int(match.group(2)) // 1000}{match.group(3)}", text[start:end])
    straps = len(re.findall(r"TopMetal2 \d+ \+ SHAPE", text[start:end]))
    return text[:start] + body + text[end:], int(count > 0 and count == straps)


def partition_height():
    path = os.environ.get("PARTITION_LEF", "")
    if not os.path.isfile(path):
        fail(f"PARTITION_LEF names no abstract ('{path}')")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", open(path).read(), flags=re.M)
    if not size:
        fail(f"no SIZE in {path}")
    return round(float(size.group(2)) * 1000)


def channel(text):
    return re.subn(rf"(- u_channel1 {PARTITION} \+ FIXED \( )(\d+)",
                   lambda match: f"{match.group(1)}{int(match.group(2)) + 1000}", text, count=1)


def row(text):
    height = partition_height()
    return re.subn(rf"(- u_channel1 {PARTITION} \+ FIXED \( \d+ )(\d+)",
                   lambda match: f"{match.group(1)}{int(match.group(2)) + height}", text, count=1)


def orientation(text):
    return re.subn(rf"(- u_channel0 {PARTITION} \+ FIXED \( \d+ \d+ \) )N ;", r"\g<1>FS ;", text, count=1)


def code_ram(text):
    return re.subn(r"(- u_code_ram0\.u_macro RM_\S+ \+ FIXED \( \d+ \d+ \) )N ;", r"\g<1>FN ;", text, count=1)


def unplaced(text):
    return in_section(text, "COMPONENTS", lambda body: re.subn(
        r"^(    - u_\S+ sg13g2_(?!fill|decap)\w+ )\+ PLACED \( \d+ \d+ \) \w+ ;", r"\g<1>+ UNPLACED ;", body,
        count=1, flags=re.M))


def no_rows(text):
    body, count = re.subn(r"^ROW .*\n", "", text, flags=re.M)
    return body, int(count > 0 and not re.search(r"^ROW ", body, flags=re.M))


def unrouted(text):
    def strip(body):
        kept = []
        removed = 0
        for line in body.split("\n"):
            words = line.lstrip()
            if words.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "NEW ")):
                removed += 1
                if words.endswith(";"):
                    kept[-1] += " ;"
                continue
            kept.append(line)
        return "\n".join(kept), removed
    text, count = in_section(text, "NETS", strip)
    wired = re.search(r"^\s*(\+ ROUTED|NEW )", text[slice(*section(text, "NETS"))], flags=re.M)
    return text, int(count > 0 and not wired)


def truncated(text):
    start, end = section(text, "NETS")
    cut = text.index("\n", (start + end) // 2) + 1
    return text[:cut], int(start < cut < end)


def pin_shape(text):
    return in_section(text, "PINS", lambda body: re.subn(
        r"(    - reg_ack \+ NET reg_ack [^\n]*?)\n      \+ PORT\n(        \+ (LAYER|FIXED|PLACED) [^\n]*\n)*?"
        r"        \+ (FIXED|PLACED) [^\n]* ;\n", r"\g<1> ;\n", body, count=1))


def pin_side(text):
    die = re.search(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \) ;", text, flags=re.M)
    if not die:
        fail("no DIEAREA")
    west, east = int(die.group(1)), int(die.group(2))
    return in_section(text, "PINS", lambda body: re.subn(
        r"(    - echo_valid \+ NET echo_valid [^;]*?\+ (?:FIXED|PLACED) \( )(\d+)",
        lambda match: f"{match.group(1)}{west + east - int(match.group(2))}", body, count=1))


def pin_layer(text):
    return in_section(text, "PINS", lambda body: re.subn(
        r"(    - VDD_TDC \+ NET VDD_TDC [^;]*?\+ LAYER )TopMetal2", r"\g<1>TopMetal1", body, count=1))


def top_metal(text):
    return in_section(text, "NETS", lambda body: re.subn(
        r"^(      NEW )TopMetal1( \( [-\d*]+ [-\d*]+ \) \( [-\d*]+ [-\d*]+ \))$", r"\g<1>TopMetal2\g<2>", body,
        count=1, flags=re.M))


def scan_break(text):
    return in_section(text, "NETS", lambda body: re.subn(r" \( \S+ SCD \)", "", body, count=1))


def in_supply_pins(text, change):
    """Applies change to each USE POWER or GROUND pin statement; change returns (statement, count)."""
    total = 0

    def one(match):
        nonlocal total
        statement, count = change(match.group(0))
        total += count
        return statement
    return in_section(text, "PINS", lambda body: (re.sub(
        r"^    - \S+ \+ NET [^;]*?\+ USE (?:POWER|GROUND)[^;]*;", one, body, flags=re.M), total))


def ports(statement):
    head, *bodies = statement.split("\n      + PORT\n")
    return head, bodies


def supply_strips(text):
    def strip(statement):
        head, bodies = ports(statement)
        kept = [body for body in bodies if body.count("+ LAYER ") == 1]
        if not kept:
            return statement, 0
        joined = "\n      + PORT\n".join([head] + kept)
        return joined if joined.endswith(";") else joined + " ;", len(bodies) - len(kept)
    text, count = in_supply_pins(text, strip)
    return text, int(count > 0)


def supply_moved(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    if not units:
        fail("no UNITS")
    shift = 4 * int(units.group(1))
    done = 0

    def move(statement):
        nonlocal done
        if done or not statement.startswith("    - VDD + NET VDD "):
            return statement, 0
        head, bodies = ports(statement)
        for index, body in enumerate(bodies):
            if body.count("+ LAYER ") == 1:
                bodies[index] = re.sub(r"(\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)",
                                       lambda match: f"{match.group(1)}{int(match.group(2)) + shift}", body, count=1)
                done = 1
                return "\n      + PORT\n".join([head] + bodies), 1
        return statement, 0
    return in_supply_pins(text, move)


# Partition DEF

def utilization(text):
    row = re.search(r"^ROW \S+ \S+ (\d+) (\d+) ", text, flags=re.M)
    components = re.search(r"^COMPONENTS (\d+) ;$", text, flags=re.M)
    end = re.search(r"^END COMPONENTS$", text, flags=re.M)
    if not row or not components or not end:
        fail("no ROW or COMPONENTS section")
    added = 400
    cells = "".join(f"    - utilization_fault_{index} sg13g2_buf_16 + PLACED ( {row.group(1)} {row.group(2)} ) N ;\n"
                    for index in range(added))
    text = text[:end.start()] + cells + text[end.start():]
    return re.subn(r"^COMPONENTS \d+ ;$", f"COMPONENTS {int(components.group(1)) + added} ;", text, count=1, flags=re.M)


# Netlists

def tdc_clock(text):
    pattern = r"(sg13g2_sdfrbpq?_\d+ \\u_tdc_capture\.\S+\s*\([^;]*?\.CLK\()tdc_clock_branch\d+(\))"
    return re.subn(pattern, r"\g<1>clk\g<2>", text, count=1, flags=re.S)


def unlinked(text):
    return re.subn(rf"^module {PARTITION}\b", f"module {PARTITION}_renamed", text, count=1, flags=re.M)


def slow_cells(text, names):
    if not names:
        fail("no cells named")
    for name in names:
        text, count = re.subn(rf"^(\s*)sg13g2_buf_\d+ ({re.escape(name)} \()", r"\g<1>sg13g2_dlygate4sd3_1 \g<2>", text,
                              flags=re.M)
        if count != 1:
            fail(f"buffer {name} found {count} times")
    return text, 1


def root_gate(text):
    """The netlist with a clock gate between the clk port and the tree's first cell."""
    root = re.search(r"^(\s*)(sg13g2_(?:buf|inv)_\d+) (\S+) \(([^;]*?)\.A\(clk\)", text, flags=re.M | re.S)
    flop = re.search(r"^\s*sg13g2_sdfrbpq?_\d+ \S+\s+\([^;]*?\.Q\(([^()]+)\)", text, flags=re.M | re.S)
    if not root or not flop:
        fail("no buffer on the clk port or no scan flop with a Q net")
    text = text[:root.start()] + (f"{root.group(1)}sg13g2_slgcp_1 root_gate (.CLK(clk),\n    .GCLK(root_clock),\n"
                                  f"    .GATE({flop.group(1)}),\n    .SCE(scan_en));\n") + \
        text[root.start():root.end()].replace(".A(clk)", ".A(root_clock)") + text[root.end():]
    text, count = re.subn(r"^(\s*wire [^;]*;\n)", r"\1 wire root_clock;\n", text, count=1, flags=re.M)
    return text, count


def spef_block(text, net):
    """Start and end of the D_NET of a net given by its name-map index or name."""
    start = re.search(rf"^\*D_NET {re.escape(net)} ", text, flags=re.M)
    if not start:
        fail(f"no D_NET {net}")
    return start.start(), text.index("*END", start.start())


def add_load(text, net, pin):
    """A load pin joined to the net's driver by a wire of no size."""
    start, end = spef_block(text, net)
    block = text[start:end]
    driver = re.search(r"^\*[PI] (\S+) [OI]\b", block, flags=re.M)
    if not driver or "*RES" not in block:
        fail(f"D_NET {net} has no connection or no resistors")
    block = block.replace("*CONN\n", f"*CONN\n*I {pin} I *D sg13g2_slgcp_1\n", 1)
    block = block.replace("*CAP\n", f"*CAP\n900001 {pin} 0\n", 1)
    block = block.replace("*RES\n", f"*RES\n900001 {driver.group(1)} {pin} 0.001\n", 1)
    return text[:start] + block + text[end:]


def root_gate_spef(text, netlist):
    """The parasitics of the same change: the gate takes the root cell's place on the clk wire, a short
    new wire joins it to that cell, and its enables join the wires of the flop and of scan_en."""
    root = re.search(r"^\s*sg13g2_(?:buf|inv)_\d+ (\S+) \([^;]*?\.A\(root_clock\)", netlist, flags=re.M | re.S)
    gate = re.search(r"\.GATE\(([^()]+)\)", netlist[netlist.index("root_gate (.CLK"):])
    if not root or not gate:
        fail("the netlist has no root_gate")
    names = {}
    for match in re.finditer(r"^\*(\d+) (\S+)$", text[:text.index("*PORTS") if "*PORTS" in text else len(text)], flags=re.M):
        names[match.group(2).replace("\\", "")] = f"*{match.group(1)}"
    cell = names.get(root.group(1).lstrip("\\"))
    clock, enable, test = names.get("clk"), names.get(gate.group(1).strip().lstrip("\\")), names.get("scan_en")
    if not all((cell, clock, enable, test)):
        fail("the root cell, clk, the enable or scan_en is not in the name map")
    start, end = spef_block(text, clock)
    block, count = re.subn(rf"{re.escape(cell)}:A\b", "root_gate:CLK", text[start:end])
    block = re.sub(r"(\*I root_gate:CLK I \*D )\S+", r"\1sg13g2_slgcp_1", block)
    text = text[:start] + block + text[end:]
    text = add_load(text, enable, "root_gate:GATE")
    text = add_load(text, test, "root_gate:SCE")
    text += (f"\n*D_NET root_clock 0.001\n*CONN\n*I root_gate:GCLK O *D sg13g2_slgcp_1\n*I {cell}:A I\n"
             f"*CAP\n1 root_gate:GCLK 0.0005\n2 {cell}:A 0.0005\n*RES\n1 root_gate:GCLK {cell}:A 1\n*END\n")
    return text, int(count > 0)


# Top SDC

def partition_reference(text, netlist):
    flop = re.search(r"^\s*sg13g2_sdfrbpq?_\d+ \\?(\S+)\s+\(", netlist, flags=re.M)
    if not flop:
        fail("no scan flop in the partition's netlist")
    pin = f"u_channel0/{flop.group(1)}/CLK"
    text, count = re.subn(r"(-clock \[get_clocks \{clk\}\][^\n]*?-reference_pin \[get_pins \{)[^}]*(\}\])",
                          lambda match: f"{match.group(1)}{pin}{match.group(2)}", text)
    return text, int(count > 0)


KINDS = {
    "ring": ring, "ring_blockage": ring_blockage, "supply_short": supply_short, "supply_drop": supply_drop,
    "channel": channel, "row": row, "orientation": orientation, "code_ram": code_ram, "unplaced": unplaced,
    "no_rows": no_rows, "unrouted": unrouted, "truncated": truncated, "pin_shape": pin_shape,
    "pin_side": pin_side, "pin_layer": pin_layer, "top_metal": top_metal, "scan_break": scan_break,
    "utilization": utilization, "tdc_clock": tdc_clock, "unlinked": unlinked,
    "supply_strips": supply_strips, "supply_moved": supply_moved, "root_gate": root_gate,
}


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 4 and arguments[0] == "slow_cells":
        kind, source, target, cells = arguments
        names = open(cells).read().split()
        text, count = slow_cells(open(source).read(), names)
    elif len(arguments) == 4 and arguments[0] == "root_gate":
        kind, source, target, netlist = arguments
        text, count = root_gate_spef(open(source).read(), open(netlist).read())
    elif len(arguments) == 4 and arguments[0] == "partition_reference":
        kind, source, target, netlist = arguments
        text, count = partition_reference(open(source).read(), open(netlist).read())
    elif len(arguments) == 3 and arguments[0] in KINDS:
        kind, source, target = arguments
        text, count = KINDS[kind](open(source).read())
    else:
        sys.exit(__doc__)
    if count != 1:
        fail(f"{kind} changed {count} places in {source}")
    with open(target, "w") as out:
        out.write(text)
    print(f"plant_fault: {kind} written to {target}")


main()
