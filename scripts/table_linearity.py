#!/usr/bin/env python3
# ==============================================================================
# table_linearity.py    Departure of the timing models' load tables from a line
# ==============================================================================
#
# Between table points an STA tool interpolates linearly. For each delay table
# of an output, the middle of every three load points is compared with the
# line through its neighbours, and the largest departure is given for the
# triples that end at or below each outside load.

import argparse
import re
import sys

TABLE = re.compile(r"(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{\s*"
                   r"index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\);", re.S)

parser = argparse.ArgumentParser()
parser.add_argument("libraries", nargs="+")
parser.add_argument("--loads", default="0.0936,1.2", help="outside loads in pF, comma-separated")
args = parser.parse_args()
limits = [float(load) for load in args.loads.split(",")]

status = 0
for path in args.libraries:
    text = open(path).read()
    worst = {kind: {limit: 0.0 for limit in limits} for kind in ("delay", "transition")}
    tables = 0
    for kind, index, values in TABLE.findall(text):
        points = [float(value) for value in index.split(",")]
        delays = [float(value) for value in values.split(",")]
        if len(points) != len(delays) or len(points) < 3:
            print(f"FAIL {path}: a {kind} table of {len(points)} points and {len(delays)} values")
            status = 1
            continue
        tables += 1
        group = "delay" if kind.startswith("cell") else "transition"
        own = points[0]
        for middle in range(1, len(points) - 1):
            low, high = points[middle - 1], points[middle + 1]
            line = delays[middle - 1] + (delays[middle + 1] - delays[middle - 1]) * \
                (points[middle] - low) / (high - low)
            departure = abs(delays[middle] - line)
            for limit in limits:
                if high - own <= limit + 1e-6:
                    worst[group][limit] = max(worst[group][limit], departure)
    if not tables:
        print(f"FAIL {path}: no load table found")
        status = 1
        continue
    for group, by_limit in worst.items():
        figures = ", ".join(f"{1000 * value:.1f} ps up to {limit} pF" for limit, value in by_limit.items())
        print(f"{path}: {tables} tables, {group} {figures}")
sys.exit(status)
