#!/usr/bin/env python3
"""Power of a block and its partition with every RAM at its access counts, against the goals.

The sign-off weights a RAM's clock energy in each state of its enables by the product of the pins'
own probabilities, which reads a RAM low wherever its enables are low for part of the time. This
reading counts the RAM's edges in each state instead and keeps the rest of the sign-off's figure.
"""

import argparse

from power_reports import block_power, check_release, fail, ram_libraries, read_hashes

WINDOW_NAMES = {"stream": "stream", "whole": "whole run", "load": "code load"}


def mw(value):
    return f"{value * 1e3:.2f}"


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())


def memory_rows(label, result, copies):
    rows = []
    for level, scale in (("top", 1), ("partition", copies)):
        lines = result[level]["memories"]
        for cell in sorted({line["cell"] for line in lines}):
            own = [line for line in lines if line["cell"] == cell]
            count = len(own) * scale
            rows.append([f"{label}, {count} x {cell}",
                         f"{sum(line['reads'] for line in own) / len(own):,.0f}",
                         f"{sum(line['writes'] for line in own) / len(own):,.0f}",
                         mw(scale * sum(line["clock_w"] for line in own)),
                         mw(scale * sum(line["pins_w"] for line in own)),
                         mw(scale * sum(line["leakage_w"] + line["switching_w"] for line in own)),
                         mw(scale * sum(line["reading_w"] for line in own)),
                         mw(scale * sum(line["signoff_w"] for line in own))])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", nargs=2, required=True, metavar=("TOP", "PARTITION"),
                        help="report folders of the stream window that sets the goals")
    parser.add_argument("--reference-name", default="1.3")
    parser.add_argument("--reference-cell", required=True, help="the reference's partition cell")
    parser.add_argument("--reference-hashes", help="hash list of the reference release's layouts")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("WINDOW", "TOP", "PARTITION", "CELL"),
                        help="WINDOW is stream, whole or load")
    parser.add_argument("--name", default="1.6", help="release of the levels")
    parser.add_argument("--hashes", default="-", help="hash list of the levels' layouts (- for none)")
    parser.add_argument("--ram-liberty", action="append", required=True)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--goal-share", type=float, default=0.9)
    args = parser.parse_args()

    libraries = ram_libraries(args.ram_liberty)
    copies = args.partitions
    hashes = read_hashes(args.reference_hashes) if args.reference_hashes else None
    check_release(args.reference_name, args.reference, hashes)
    reference = block_power(*args.reference, libraries, args.reference_cell, copies)

    check_release(args.name, [folder for _, top, partition, _ in args.level for folder in (top, partition)],
                  read_hashes(args.hashes) if args.hashes != "-" else None)
    results = []
    for window, top, partition, cell in args.level:
        if window not in WINDOW_NAMES:
            fail(f"unknown window {window}")
        results.append((window, block_power(top, partition, libraries, cell, copies)))
    streams = [result for window, result in results if window == "stream"]
    for result in streams:
        if result["window"] != reference["window"]:
            fail(f"the stream window {result['window']} is not the reference's {reference['window']}")

    goals = {level: args.goal_share * reference[level]["reading_w"] for level in ("partition", "block")}
    share = f"{args.goal_share * 100:.0f}%"

    print(f"Reference: release {args.reference_name}, stream "
          f"({reference['window'][0]:g} to {reference['window'][1]:g} ns)")
    rows = []
    for level in ("partition", "block"):
        own = reference[level]
        rows.append([level, mw(own["figure_w"]), mw(own["memory_signoff_w"]),
                     mw(own["memory_reading_w"]), mw(own["reading_w"]),
                     f"{mw(goals[level])} ({share})"])
    print_table(["level", "sign-off", "memories, sign-off", "memories, accesses", "by accesses",
                 "goal by accesses"], rows)

    print(f"\nRelease {args.name} (mW)")
    rows = []
    for window, result in results:
        for level in ("partition", "block"):
            own = result[level]
            verdict = ""
            if window == "stream":
                margin = own["reading_w"] - goals[level]
                verdict = f"over by {mw(margin)}" if margin > 0 else f"met by {mw(-margin)}"
            rows.append([f"{level}, {WINDOW_NAMES[window]}", mw(own["figure_w"]),
                         mw(own["memory_signoff_w"]), mw(own["memory_reading_w"]),
                         mw(own["reading_w"]), verdict])
    print_table(["level, window", "sign-off", "memories, sign-off", "memories, accesses",
                 "by accesses", "against the goal by accesses"], rows)

    print("\nMemories of the block (mW; reads and writes are a RAM's, over the window)")
    rows = memory_rows(f"{args.reference_name}, stream", reference, copies)
    for window, result in results:
        rows += memory_rows(f"{args.name}, {WINDOW_NAMES[window]}", result, copies)
    print_table(["release, window, RAMs", "reads", "writes", "clock pin", "other pins",
                 "leakage, outputs", "by accesses", "sign-off"], rows)


if __name__ == "__main__":
    main()
