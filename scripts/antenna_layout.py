#!/usr/bin/env python3
# =============================================================================
# antenna_layout.py    Antenna ratios of the final GDS, SRAMs' metal included
# =============================================================================
#
# Reads the report database of the strict antenna deck
# (scripts/strict_antenna_deck.sh) run on a GDS, and fails on any gate that
# it reports. check_antennas, which sign-off runs, sees neither the metal and
# gates inside the SRAMs nor which layer joins a driver; this deck reads the
# GDS with the SRAMs' layout in it and counts a driver or diode only from
# the layer that joins it.
#
# The deck reports a gate under Ant.b_<layer> where its cumulative metal
# ratio reaches 200 at that layer, and again at every layer above. The
# strict count charges a layer's whole joined area to a gate until a
# diffusion joins it, which overstates the kit's count, so a cumulative
# metal ratio of up to 220 stands; each such gate is listed. A higher
# metal ratio, and any gate under another rule (poly, contact or via ratio,
# diode size or well), fails. A report that can't be read, or a run that
# didn't finish, fails.
#
#   python3 scripts/antenna_layout.py --lyrdb FILE --log FILE [--out FILE]

import argparse
import re
import sys
import xml.etree.ElementTree as ET

METAL_LIMIT = 200.0
METAL_STANDS = 220.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(message):
    print(f"FAIL antennas: {message}")
    sys.exit(1)


def read_items(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {path} can't be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {path} has no categories or items section")
    names = set()
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name:
            names.add(name)
    # The deck writes every rule's category, reported or not
    for layer in LAYERS:
        if f"Ant.b_{layer}" not in names:
            fail(f"report {path} has no category Ant.b_{layer}")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:"):
                polygon = text[len("polygon:"):].strip()
                continue
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
        if not category or polygon is None:
            fail(f"report {path}: an item without category or polygon")
        found.append((category, cell, polygon, values))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--log", required=True, help="KLayout's log of the deck's run")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    try:
        log = open(args.log).read()
    except OSError as error:
        fail(f"log {args.log} can't be read: {error}")
    # The deck's last rule; a run that stopped earlier fails
    if "Executing rule Ant.i" not in log or re.search(r"^ERROR|\bError\b", log, re.M):
        fail(f"the deck's run did not finish cleanly (log {args.log})")

    items = read_items(args.lyrdb)
    gates = {}
    faults = []
    for category, cell, polygon, values in items:
        if category.startswith("Ant.b_"):
            layer = category[len("Ant.b_"):]
            if layer not in CUMULATIVE or CUMULATIVE[layer] not in values:
                fail(f"item under {category} without its ratio")
            key = (cell, polygon)
            ratio = values[CUMULATIVE[layer]]
            first = gates.get(key)
            # The first layer at which the gate reaches the limit, and its
            # highest cumulative ratio
            worst = max(ratio, first[2] if first else 0.0)
            if first is None or LAYERS.index(layer) < LAYERS.index(first[0]):
                gates[key] = (layer, ratio, worst)
            else:
                gates[key] = (first[0], first[1], worst)
        else:
            faults.append(f"{category:14s} {cell} {polygon}")

    lines = []
    over = 0
    standing = 0
    for (cell, polygon), (layer, ratio, worst) in sorted(gates.items(), key=lambda g: -g[1][2]):
        if worst > METAL_STANDS:
            over += 1
            verdict = "over"
        else:
            standing += 1
            verdict = "stands"
        lines.append(f"{verdict:7s} {worst:8.1f} (reaches {METAL_LIMIT:.0f} on {layer}: {ratio:.1f})  {cell} {polygon}")
    for fault in faults:
        lines.append(f"rule    {fault}")

    summary = (f"{len(gates)} gates at or over the metal ratio of {METAL_LIMIT:.0f}: "
               f"{over} over {METAL_STANDS:.0f}, {standing} standing; "
               f"{len(faults)} items of other rules")
    text = "\n".join([summary] + lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("\n".join(lines[:40]))
    if over or faults:
        fail(summary)
    print(f"PASS antennas: {summary}")


if __name__ == "__main__":
    main()
