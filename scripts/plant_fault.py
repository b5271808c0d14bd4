#!/usr/bin/env python3
"""Bad inputs for the layout checks, written from a routed level's files.

Usage: plant_fault.py KIND IN OUT

  ring       DEF: one cell of tdc_capture moved into the TDC's ring, 2 um east of the TDC
  tdc_clock  netlist: one capture flop clocked from the clk port, ahead of the whole tree
  unlinked   netlist: the partition's module renamed, so the top can't link it

Each writes OUT and fails if the change did not happen exactly once.
"""

import re
import sys

TDC_WIDTH_DBU = 320000


def ring(text):
    tdc = re.search(r"- u_tdc tdc_4ch \+ FIXED \( (\d+) (\d+) \)", text)
    if not tdc:
        sys.exit("plant_fault: no fixed u_tdc in the DEF")
    x = int(tdc.group(1)) + TDC_WIDTH_DBU + 2000
    y = int(tdc.group(2)) + 40000
    pattern = r"(- u_tdc_capture\S* sg13g2_\w+ \+ PLACED \( )\d+ \d+( \))"
    return re.subn(pattern, rf"\g<1>{x} {y}\g<2>", text, count=1)


def tdc_clock(text):
    pattern = r"(sg13g2_sdfrbpq?_\d+ \\u_tdc_capture\.\S+\s*\([^;]*?\.CLK\()tdc_clock_branch\d+(\))"
    return re.subn(pattern, r"\g<1>clk\g<2>", text, count=1, flags=re.S)


def unlinked(text):
    return re.subn(r"^module corr_channel\b", "module corr_channel_renamed", text, count=1, flags=re.M)


def main():
    kinds = {"ring": ring, "tdc_clock": tdc_clock, "unlinked": unlinked}
    if len(sys.argv) != 4 or sys.argv[1] not in kinds:
        sys.exit(__doc__)
    kind, source, target = sys.argv[1:]
    text, count = kinds[kind](open(source).read())
    if count != 1:
        sys.exit(f"plant_fault: {kind} changed {count} places in {source}")
    with open(target, "w") as out:
        out.write(text)
    print(f"plant_fault: {kind} written to {target}")


main()
