#!/usr/bin/env python3
"""Scan shift through every chain of a partition netlist, simulated with cells from Liberty.

Usage: scan_shift.py NETLIST WORK_DIR

The simulator command comes from SIMULATE, as the make include defines it.
"""

import os
import random
import re
import subprocess
import sys

TOP = "corr_channel"
CHAINS = 4
PATTERN_BITS = 256
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
REPEATER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")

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


def read_netlist(path):
    """Ports of the top and, for each instance, its master and pin connections."""
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    text = open(path).read()
    header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not header:
        fail(f"no module {TOP} in {path}")
    body = header.group(2)
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        fail(f"no port declarations in {path}")
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for master, name, pins in pattern.findall(body):
        instances[net_name(name)] = (master, {pin: net_name(net) for pin, net in pin_pattern.findall(pins) if net})
    if not instances:
        fail(f"no cell instances in {path}")
    return ports, instances


def trace_chains(instances):
    """Scan flops of each chain in order, from scan_in[k] through repeaters to scan_out[k]."""
    loads = {}
    outputs = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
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
                found.append(("port", int(match.group(1)), inverted))
            for name, master, pin in loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif REPEATER.match(master) or INVERTER.match(master):
                    out = outputs.get(name, {})
                    for next_net in out.values():
                        queue.append((next_net, inverted ^ bool(INVERTER.match(master))))
        return found

    chains = []
    for k in range(CHAINS):
        net = f"scan_in[{k}]"
        if net not in loads:
            fail(f"scan_in[{k}] drives nothing")
        flops = []
        inverted = False
        while True:
            following = successors(net)
            if len(following) != 1:
                fail(f"chain {k} has {len(following)} successors after {len(flops)} flops")
            kind, item, flip = following[0]
            inverted ^= flip
            if kind == "port":
                if item != k:
                    fail(f"chain {k} ends at scan_out[{item}]")
                break
            if item in flops:
                fail(f"chain {k} loops at {item}")
            flops.append(item)
            net = instances[item][1].get("Q")
            if net is None:
                fail(f"scan flop {item} has no Q net")
        if inverted:
            fail(f"chain {k} inverts its data")
        chains.append(flops)
    every = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    chained = set().union(*chains)
    if every - chained:
        fail(f"{len(every - chained)} scan flops in no chain, such as {sorted(every - chained)[0]}")
    return chains


def run_yosys(script):
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cell models not written: {result.stderr.strip()[-300:]}")


def cell_models(work, instances):
    """Cell models from the kit's typical Liberty, the RAMs as empty boxes."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    cells = os.path.join(platform, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    rams = [os.path.join(sram, f"{name}_typ_1p20V_25C.lib")
            for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
    for path in [cells] + rams:
        if not os.path.isfile(path):
            fail(f"missing Liberty {path}")
    models = os.path.join(work, "cells.v")
    script = f"read_liberty -ignore_miss_func {cells}; delete sg13g2_slgcp_1 sg13g2_lgcp_1; "
    script += f"write_verilog -noattr {models}"
    run_yosys(script)
    modelled = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))

    # Cells without a function (RAMs, diodes) as empty boxes
    used = {master for master, _ in instances.values()}
    boxed = sorted(used - modelled - {"sg13g2_slgcp_1"})
    boxes = os.path.join(work, "boxes.v")
    script = "".join(f"read_liberty -lib {path}; " for path in rams + [cells])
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


def write_bench(work, ports, chains):
    lengths = [len(chain) for chain in chains]
    generator = random.Random(1)
    patterns = ["".join(generator.choice("01") for _ in range(PATTERN_BITS)) for _ in range(CHAINS)]
    connections = []
    for direction, name, width in ports:
        if name in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
    lines = [
        "`timescale 1ns/1ps",
        "module tb_scan_shift;",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int BITS = {PATTERN_BITS};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "  localparam logic [BITS-1:0] PATTERN [CHAINS] = '{"
        + ", ".join(f"{PATTERN_BITS}'b{pattern[::-1]}" for pattern in patterns) + "};",
        "  logic clk = 1'b0;",
        "  logic rst_n = 1'b1;",
        "  logic scan_en = 1'b1;",
        f"  logic [{CHAINS - 1}:0] scan_in = '0;",
        f"  wire [{CHAINS - 1}:0] scan_out;",
        "  int matched [CHAINS];",
        "  int wrong [CHAINS];",
        "",
        f"  {TOP} dut (" + ", ".join(connections) + ");",
        "",
        "  // Shift with the reset released and scan_en held. The bit put in before edge m",
        "  // leaves chain k before edge m + LENGTH[k].",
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
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, work = sys.argv[1:]
    command = os.environ.get("SIMULATE", "").split()
    if not command:
        fail("SIMULATE names no simulator")
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    ports, instances = read_netlist(netlist)
    chains = trace_chains(instances)
    print(f"scan_shift: {len(chains)} chains of {[len(chain) for chain in chains]} flops traced in {netlist}")
    files = cell_models(work, instances) + [os.path.abspath(netlist), write_bench(work, ports, chains)]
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
    if result.returncode != 0 or len(passes) != CHAINS:
        print(result.stderr.strip()[-800:])
        fail(f"simulation ended with {result.returncode} and {len(passes)} of {CHAINS} chains passed")
    print(f"scan_shift: {CHAINS} passed, 0 failed")


main()
