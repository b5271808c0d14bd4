#!/usr/bin/env python3
"""Scan shift through every chain of a routed netlist, simulated with cells from Liberty.

Usage: scan_shift.py NETLIST WORK_DIR [--block NETLIST]... [--lib LIBERTY]... [--require NAME]...

NETLIST's first module is the level under test. Each --block names the routed netlist of a
hardened block that NETLIST instantiates: its chains are traced on their own, and a top chain
that enters the block's scan_in[j] continues at its scan_out[j]. Each --lib gives Liberty for a
black box that is not a kit cell (such as a hard macro). Chains are traced from scan_in[k]
through repeaters, inverters and lockup latches to scan_out[k]; the shift then runs every
clock input of the level from one tester clock, with every reset input released and scan_en
held high, and each chain must give out the pattern shifted in. Each --require names a flop of
the level (its instance name from the netlist, or the register name that synthesis put ahead of a
'$') that must lie in exactly one of its chains.

The simulator command comes from SIMULATE, as the make include defines it.
"""

import argparse
import os
import random
import re
import subprocess
import sys

PATTERN_BITS = 256
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
REPEATER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
LOCKUP = re.compile(r"^sg13g2_dllrq_\d+$")
CELL_OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
CLOCK_PORTS = re.compile(r"^(clk|\w+_clk)$")
RESET_PORTS = re.compile(r"^(rst_n|\w+_rst_n)$")

# The kit's clock gate comes as a Liberty state table, which the Liberty reader leaves out.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"FAIL scan_shift: {message}")
    print("scan_shift: 0 passed, 1 failed")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_nets(text):
    """Nets of a connection, most significant first: one name, or a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_netlist(path, top=None):
    """Name, ports and instances (master, {pin or pin[i]: net}) of the first or the named module."""
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    text = open(path).read()
    if top is None:
        first = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not first:
            fail(f"no module in {path}")
        top = first.group(1)
    header = re.search(r"module\s+" + top + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not header:
        fail(f"no module {top} in {path}")
    body = header.group(2)
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        fail(f"no port declarations in {path}")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)", re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            if not net:
                continue
            nets = split_nets(net)
            if len(nets) == 1 and not net.strip().startswith("{"):
                connections[pin] = nets[0]
            else:
                for index, bit in enumerate(reversed(nets)):
                    connections[f"{pin}[{index}]"] = bit
        instances[net_name(name)] = (master, connections)
    if not instances:
        fail(f"no cell instances in {path}")
    return top, ports, instances


def port_width(ports, name):
    for _, port, width in ports:
        if port == name:
            return width
    fail(f"no port {name}")


def trace_chains(top, ports, instances, blocks):
    """Elements of each chain in order: ('flop', name) or ('block', instance, chain, length)."""
    count = port_width(ports, "scan_in")
    if port_width(ports, "scan_out") != count:
        fail("scan_in and scan_out differ in width")
    loads = {}
    outputs = {}
    for name, (master, pins) in instances.items():
        block = master in blocks
        for pin, net in pins.items():
            if block:
                if re.fullmatch(r"scan_out\[\d+\]", pin):
                    outputs.setdefault(name, {})[pin] = net
                else:
                    loads.setdefault(net, []).append((name, master, pin))
            elif pin in CELL_OUTPUTS:
                outputs.setdefault(name, {})[pin] = net
            else:
                loads.setdefault(net, []).append((name, master, pin))

    def successors(net):
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                found.append((("port", int(match.group(1))), inverted))
            for name, master, pin in loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((("flop", name), inverted))
                elif master in blocks:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        chain = int(match.group(1))
                        found.append((("block", name, chain, len(blocks[master][chain])), inverted))
                elif LOCKUP.match(master) and pin == "D":
                    # A lockup latch holds the bit for half a cycle and adds no stage.
                    queue.append((outputs.get(name, {}).get("Q"), inverted))
                elif REPEATER.match(master) or INVERTER.match(master):
                    for next_net in outputs.get(name, {}).values():
                        queue.append((next_net, inverted ^ bool(INVERTER.match(master))))
        return found

    chains = []
    for k in range(count):
        net = f"scan_in[{k}]"
        if net not in loads:
            fail(f"{top}: scan_in[{k}] drives nothing")
        elements = []
        inverted = False
        while True:
            following = successors(net)
            if len(following) != 1:
                fail(f"{top}: chain {k} has {len(following)} successors after {len(elements)} elements")
            element, flip = following[0]
            inverted ^= flip
            if element[0] == "port":
                if element[1] != k:
                    fail(f"{top}: chain {k} ends at scan_out[{element[1]}]")
                break
            if element in elements:
                fail(f"{top}: chain {k} loops at {element[1]}")
            elements.append(element)
            if element[0] == "flop":
                net = instances[element[1]][1].get("Q")
                if net is None:
                    fail(f"scan flop {element[1]} has no Q net")
            else:
                net = outputs.get(element[1], {}).get(f"scan_out[{element[2]}]")
                if net is None:
                    fail(f"{element[1]} has no net on scan_out[{element[2]}]")
        if inverted:
            fail(f"{top}: chain {k} inverts its data")
        chains.append(elements)

    every = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    chained = {element[1] for chain in chains for element in chain if element[0] == "flop"}
    if every - chained:
        fail(f"{top}: {len(every - chained)} scan flops in no chain, such as {sorted(every - chained)[0]}")
    used = {(element[1], element[2]) for chain in chains for element in chain if element[0] == "block"}
    for name, (master, _) in instances.items():
        if master in blocks:
            for j in range(len(blocks[master])):
                if (name, j) not in used:
                    fail(f"{top}: chain {j} of {name} is in no chain")
    return chains


def chain_length(chain):
    return sum(1 if element[0] == "flop" else element[3] for element in chain)


def run_yosys(script):
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cell models not written: {result.stderr.strip()[-300:]}")


def cell_models(work, masters, extra_libs):
    """Cell models from the kit's typical Liberty; RAMs and macros as empty boxes."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    cells = os.path.join(platform, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    rams = [os.path.join(sram, f"{name}_typ_1p20V_25C.lib")
            for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
    for path in [cells] + rams + extra_libs:
        if not os.path.isfile(path):
            fail(f"missing Liberty {path}")
    models = os.path.join(work, "cells.v")
    script = f"read_liberty -ignore_miss_func {cells}; delete sg13g2_slgcp_1 sg13g2_lgcp_1; "
    script += f"write_verilog -noattr {models}"
    run_yosys(script)
    modelled = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))

    # Cells without a function (RAMs, diodes, macros) as empty boxes
    boxed = sorted(masters - modelled - {"sg13g2_slgcp_1"})
    boxes = os.path.join(work, "boxes.v")
    script = "".join(f"read_liberty -lib {path}; " for path in rams + extra_libs + [cells])
    script += f"write_verilog -noattr -blackboxes {boxes}"
    run_yosys(script)
    kept = [text for text in re.findall(r"^module.*?^endmodule", open(boxes).read(), re.M | re.S)
            if re.match(r"module\s+(\w+)", text).group(1) in boxed]
    if len(kept) != len(boxed):
        fail(f"no Liberty view for some of {boxed}")
    with open(boxes, "w") as out:
        out.write("\n\n".join(kept) + "\n")
    gate = os.path.join(work, "clock_gate.v")
    with open(gate, "w") as out:
        out.write(CLOCK_GATE_MODEL)
    return [models, boxes, gate]


def write_bench(work, top, ports, lengths):
    chains = len(lengths)
    generator = random.Random(1)
    patterns = ["".join(generator.choice("01") for _ in range(PATTERN_BITS)) for _ in range(chains)]
    connections = []
    for direction, name, width in ports:
        if direction != "input":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
        elif name in ("scan_en", "scan_in"):
            connections.append(f".{name}({name})")
        elif CLOCK_PORTS.match(name):
            connections.append(f".{name}(clk)")
        elif RESET_PORTS.match(name):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'d0)")
    lines = [
        "`timescale 1ns/1ps",
        "module tb_scan_shift;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int BITS = {PATTERN_BITS};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "  localparam logic [BITS-1:0] PATTERN [CHAINS] = '{"
        + ", ".join(f"{PATTERN_BITS}'b{pattern[::-1]}" for pattern in patterns) + "};",
        "  logic clk = 1'b0;",
        "  logic scan_en = 1'b1;",
        f"  logic [{chains - 1}:0] scan_in = '0;",
        f"  wire [{chains - 1}:0] scan_out;",
        "  int matched [CHAINS];",
        "  int wrong [CHAINS];",
        "",
        f"  {top} dut (" + ", ".join(connections) + ");",
        "",
        "  // Shift with the resets released and scan_en held; every clock input follows clk.",
        "  // The bit put in before edge m leaves chain k before edge m + LENGTH[k].",
        "  initial begin",
        "    int total;",
        "    int failed;",
        "    total = BITS;",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      matched[k] = 0;",
        "      wrong[k] = 0;",
        "      if (LENGTH[k] + BITS > total) total = LENGTH[k] + BITS;",
        "    end",
        "    #100;",
        "    for (int m = 0; m < total; m++) begin",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        if (m >= LENGTH[k] && m < LENGTH[k] + BITS) begin",
        "          if (scan_out[k] === PATTERN[k][m - LENGTH[k]]) matched[k]++;",
        "          else wrong[k]++;",
        "        end",
        "        scan_in[k] = m < BITS ? PATTERN[k][m] : 1'b0;",
        "      end",
        "      #20 clk = 1'b1;",
        "      #20 clk = 1'b0;",
        "    end",
        "    failed = 0;",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      if (matched[k] == BITS && wrong[k] == 0)",
        "        $display(\"PASS chain %0d: %0d flops, %0d bits out as shifted in\", k, LENGTH[k], matched[k]);",
        "      else begin",
        "        $display(\"FAIL chain %0d: %0d flops, %0d of %0d bits wrong\", k, LENGTH[k], wrong[k], BITS);",
        "        failed++;",
        "      end",
        "    end",
        "    $display(\"scan_shift: %0d passed, %0d failed\", CHAINS - failed, failed);",
        "    if (failed) $error(\"scan shift failed\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    bench = os.path.join(work, "tb_scan_shift.sv")
    with open(bench, "w") as out:
        out.write("\n".join(lines))
    return bench


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--require", action="append", default=[])
    args = parser.parse_args()
    command = os.environ.get("SIMULATE", "").split()
    if not command:
        fail("SIMULATE names no simulator")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    blocks = {}
    masters = set()
    for path in args.block:
        name, ports, instances = read_netlist(path)
        chains = trace_chains(name, ports, instances, {})
        blocks[name] = [[element[1] for element in chain] for chain in chains]
        masters |= {master for master, _ in instances.values()}
        print(f"scan_shift: {name}: {len(chains)} chains of {[len(chain) for chain in chains]} flops in {path}")
    top, ports, instances = read_netlist(args.netlist)
    chains = trace_chains(top, ports, instances, blocks)
    lengths = [chain_length(chain) for chain in chains]
    for k, chain in enumerate(chains):
        parts = [f"{element[1]} chain {element[2]}" for element in chain if element[0] == "block"]
        own = sum(1 for element in chain if element[0] == "flop")
        through = f" through {', '.join(parts)}" if parts else ""
        print(f"scan_shift: {top} chain {k}: {lengths[k]} flops, {own} of its own{through}")
    for name in args.require:
        places = [(k, index) for k, chain in enumerate(chains) for index, element in enumerate(chain)
                  if element[0] == "flop" and (element[1] == name or element[1].startswith(name + "$"))]
        if len(places) != 1:
            fail(f"{name} is in {len(places)} chains, not one")
        k, index = places[0]
        print(f"scan_shift: {name} is element {index} of {top} chain {k}")
    masters |= {master for master, _ in instances.values()}
    masters -= set(blocks)
    files = cell_models(work, masters, [os.path.abspath(path) for path in args.lib])
    files += [os.path.abspath(path) for path in args.block]
    files += [os.path.abspath(args.netlist), write_bench(work, top, ports, lengths)]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")
    result = subprocess.run(command + ["-f", file_list, "--top", "tb_scan_shift", "--seed", "1"],
                            capture_output=True, text=True, cwd=work)
    with open(os.path.join(work, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    passes = [line for line in result.stdout.splitlines() if line.startswith("PASS chain")]
    for line in result.stdout.splitlines():
        if line.startswith(("PASS chain", "FAIL chain")):
            print(line)
    if result.returncode != 0 or len(passes) != len(chains):
        print(result.stderr.strip()[-800:])
        fail(f"simulation ended with {result.returncode} and {len(passes)} of {len(chains)} chains passed")
    print(f"scan_shift: {len(chains)} passed, 0 failed")


main()
