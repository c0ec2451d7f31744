#!/usr/bin/env python3
# ==============================================================================
# measure_latency.py    Latency from frame-store read to output beat
# ==============================================================================

import argparse
from collections import Counter, defaultdict, deque

import rtl_sim

NAME = "latency"
LIMIT = 20

parser = argparse.ArgumentParser()
parser.add_argument("--stim", default="tests/cases/workload.stim")
parser.add_argument("--reach", type=int)
parser.add_argument("--out", default="build/scripts/latency")
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

folder = rtl_sim.ROOT / args.out
image = rtl_sim.build(NAME, folder, ["PROBE_LATENCY"], args.reach)
lines = rtl_sim.run(NAME, folder, image, args.stim, args.timeout)

# ------------------------------------------------------------------------------
# Match beats to reads
# ------------------------------------------------------------------------------

# A read of the pass's own column lies in the group of its slot, at the half
# of the bank that the slot selects. Reads in the other group are neighbors.
pending = defaultdict(deque)
latencies = Counter()
unmatched = []
unknown = 0

for line in lines:
    fields = line.split()
    if not fields:
        continue

    if fields[0] == "READ":
        edge, bank, address, slot = (int(field) for field in fields[1:5])
        valid = fields[5]
        if bank // 3 != slot % 2 or address // 128 != slot // 2:
            continue
        if valid not in ("0", "1"):
            unknown += 1
        elif valid == "1":
            channel = address % 128
            echo = (bank % 3 - channel) % 3
            pending[(channel, echo)].append(edge)

    elif fields[0] == "BEAT":
        edge = int(fields[1])
        if any(digit in "xXzZ" for digit in fields[2]):
            unknown += 1
            continue
        data = int(fields[2], 16)
        channel = (data >> 34) & 0x7F
        echo = (data >> 41) & 0x3
        reads = pending[(channel, echo)]
        if reads and reads[0] < edge:
            latencies[edge - reads.popleft()] += 1
        else:
            unmatched.append(f"edge {edge} channel {channel} echo {echo}")

    # A core reset drops every return in flight
    elif fields[0] == "RESET":
        pending.clear()

left = sum(len(reads) for reads in pending.values())

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

returns = sum(latencies.values())
print(f"stimulus {args.stim}, REACH {args.reach or 'as in the RTL'}, log {folder / 'run.log'}")
print(f"{'latency':>8}  {'returns':>8}")
for latency in sorted(latencies):
    print(f"{latency:>8}  {latencies[latency]:>8}")
for text in unmatched[:5]:
    print(f"beat without its read: {text}")
print(f"beats without a read {len(unmatched)}, reads without a beat {left}, unknown reads or beats {unknown}")

figure = "/".join(str(latency) for latency in sorted(latencies)) or "none"
good = (returns > 0 and len(latencies) == 1 and max(latencies) <= LIMIT
        and not unmatched and left == 0 and unknown == 0)
verdict = "PASS" if good else "FAIL"
print(f"{verdict} latency {figure} cycles over {returns} returns (limit: one value, at most {LIMIT})")
raise SystemExit(0 if good else 1)
