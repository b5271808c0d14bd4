#!/usr/bin/env python3
"""The kit's antenna rules on a GDS, with no diode counted that only a higher metal joins.

Usage: antenna_strict.py GDS TOPCELL WORK_DIR

The kit's deck takes a gate's net as protected once a diode is on it anywhere, so a long wire
below the metal that reaches the diode passes. A hardened partition's abstract carries no
antenna values, so the router can't see such wires across its edge. This copy of the deck, written
into WORK_DIR at run time, counts a net's diode only on the layers that already join it, and
fails on any marker.
"""

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Each edit must match exactly once, or the kit's deck has changed and the check can't stand.
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", None),
]


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    print("antenna_strict: 0 passed, 1 failed")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, top, work = sys.argv[1:]
    if not os.path.isfile(gds):
        fail(f"missing GDS {gds}")
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    kit_deck = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"missing deck {kit_deck}")
    text = open(kit_deck).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck has {text.count(old)} copies of: {old}")
        text = text.replace(old, new if new is not None else f"script_dir = '{decks}'")
    os.makedirs(work, exist_ok=True)
    deck = os.path.abspath(os.path.join(work, "antenna_strict.drc"))
    with open(deck, "w") as out:
        out.write(text)

    report = os.path.abspath(os.path.join(work, "antenna_strict.lyrdb"))
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={report}"]
    with open(os.path.join(work, "antenna_strict.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the deck ended with {result.returncode} (see {work}/antenna_strict.log)")
    if not os.path.isfile(report):
        fail("the deck wrote no report")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"report not readable: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None or len(categories) == 0:
        fail("report has no rules or no item list")
    counts = {}
    for item in items:
        rule = item.findtext("category", "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    print(f"antenna_strict: {len(categories)} rules run on {top}")
    for rule, count in sorted(counts.items()):
        print(f"FAIL {rule}: {count} markers")
    if counts:
        print(f"antenna_strict: 0 passed, 1 failed ({sum(counts.values())} markers)")
        sys.exit(1)
    print("antenna_strict: 1 passed, 0 failed (no marker)")


main()
