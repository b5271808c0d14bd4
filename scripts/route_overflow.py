#!/usr/bin/env python3
"""Tracks over the derated capacity at the end of global routing, one route log a placer seed.

Usage: route_overflow.py LOG...  (each LOG in a folder named after its seed)
Reads the last final congestion report of each log and fails if any seed has an edge over.
"""

import re
import sys
from pathlib import Path

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")

failed = False
figures = []
for log in sys.argv[1:]:
    seed = Path(log).parent.name
    lines = Path(log).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        print(f"FAIL overflow seed {seed}: no final congestion report in {log}")
        failed = True
        continue
    found = None
    for line in lines[starts[-1]:]:
        match = TOTAL.match(line.strip())
        if match:
            found = int(match[3])
            break
    if found is None:
        print(f"FAIL overflow seed {seed}: the last congestion report of {log} has no total line")
        failed = True
        continue
    figures.append(found)
    if found:
        print(f"FAIL overflow seed {seed}: {found} tracks over the derated capacity")
        failed = True
    else:
        print(f"PASS overflow seed {seed}: no track over")
if not sys.argv[1:]:
    print("FAIL overflow: no route log given")
    failed = True
print("overflow by seed:", ", ".join(str(figure) for figure in figures))
sys.exit(1 if failed else 0)
