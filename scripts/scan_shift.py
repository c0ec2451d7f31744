#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Shift simulation through every scan chain
# ==============================================================================

import argparse
import re
from pathlib import Path

import gate_sim
from rtl_sim import ROOT, fail

NAME = "scan shift"
CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--db", default="build/flow/4_place.odb")
parser.add_argument("--chains", default="build/flow/reports/scan_chains.rpt")
parser.add_argument("--out", default="build/scripts/scan")
parser.add_argument("--extra", type=int, default=200, help="cycles checked past the longest chain")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Chain lengths from the stitching report
# ------------------------------------------------------------------------------

if not Path(args.chains).exists():
    fail(NAME, f"missing {args.chains}")
lengths = {}
for line in Path(args.chains).read_text().splitlines():
    found = re.match(r"chain\s+(\d+)\s+(\d+)\s+flops", line)
    if found:
        lengths[int(found.group(1))] = int(found.group(2))
if sorted(lengths) != list(range(CHAINS)):
    fail(NAME, f"{args.chains} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

folder = ROOT / args.out
netlist = gate_sim.write_netlist(NAME, folder, args.db)
sources = [ROOT / "tests/scan_harness.sv", netlist] + gate_sim.cell_models(NAME, folder)
image = gate_sim.build(NAME, folder, "scan_harness", sources, [])
cycles = max(lengths.values()) + args.extra
lines = gate_sim.run(NAME, folder, image, [f"+cycles={cycles}"], "shift.log", args.timeout)

# scan_out is printed most significant bit first, as is scan_in
outputs = {}
inputs = {}
for line in lines:
    fields = line.split()
    if fields and fields[0] == "SHIFT":
        outputs[int(fields[1])] = fields[2][::-1]
        inputs[int(fields[1])] = fields[3][::-1]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# The bit put in before cycle n leaves a chain of L flops at cycle n + L
print(f"netlist of {args.db}, chains from {args.chains}, {cycles} shift cycles at 40 ns")
print(f"{'chain':>5}  {'length':>6}  {'checked':>7}  {'wrong':>5}  first wrong cycle")
passed = 0
for chain in range(CHAINS):
    length = lengths[chain]
    checked = 0
    wrong = []
    for cycle in range(length, cycles):
        if cycle not in outputs or cycle - length not in inputs:
            continue
        checked += 1
        if outputs[cycle][chain] != inputs[cycle - length][chain]:
            wrong.append(cycle)
    if checked >= args.extra and not wrong:
        passed += 1
    first = wrong[0] if wrong else "-"
    print(f"{chain:>5}  {length:>6}  {checked:>7}  {len(wrong):>5}  {first}")

total = sum(lengths.values())
verdict = "PASS" if passed == CHAINS else "FAIL"
print(f"{verdict} scan shift: {passed} of {CHAINS} chains give the pattern at scan_out "
      f"after their length ({total} flops)")
raise SystemExit(0 if passed == CHAINS else 1)
