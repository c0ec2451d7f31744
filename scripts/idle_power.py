#!/usr/bin/env python3
# ==============================================================================
# idle_power.py    Idle against full-load standard-cell power
# ==============================================================================

import argparse
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor

import gate_sim
from rtl_sim import ROOT, fail

NAME = "idle power"
LIMIT = 0.15
LIMIT_MW = 6.0
COLUMN = 384

parser = argparse.ArgumentParser()
parser.add_argument("--db", default="build/flow/6_final.odb")
parser.add_argument("--case", default="tests/cases/workload")
parser.add_argument("--out", default="build/scripts/power")
parser.add_argument("--idle-margin", type=int, default=64, help="cycles skipped after the last beat")
parser.add_argument("--idle-length", type=int, default=2000)
parser.add_argument("--idle-before-column", action="store_true",
                    help="end the idle window at the first beat after the longest stretch without input")
parser.add_argument("--root-gates-open", action="store_true",
                    help="tie the root clock gates' enables high in the simulated and measured netlist")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Windows from the case
# ------------------------------------------------------------------------------

stimulus = ROOT / f"{args.case}.stim"
expected = ROOT / f"{args.case}.exp"
for path in (stimulus, expected):
    if not path.exists():
        fail(NAME, f"missing {path}")


def edges(path, kind):
    found = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == kind:
            found.append((int(fields[1], 16), int(fields[2], 16)))
    return found


beats = edges(stimulus, "B")
outputs = edges(expected, "O")

# Full load: the first column whose 384 beats leave on consecutive edges,
# while the column two later streams in
full = None
for index, (edge, data) in enumerate(outputs):
    run = outputs[index:index + COLUMN]
    if (data >> 43) & 1 and len(run) == COLUMN and run[-1][0] - edge == COLUMN - 1:
        full = (edge, edge + COLUMN)
        break
if full is None:
    fail(NAME, f"no full column in {expected}")

# Idle: the longest stretch without a beat in or out, as the testbench
# reports it, less a margin for the write buffer and pipeline to empty
events = sorted({edge for edge, _ in beats} | {edge for edge, _ in outputs})
gap_start, gap_end = max(((after + 1, before) for after, before in zip(events, events[1:])),
                         key=lambda gap: gap[1] - gap[0])
idle_start = gap_start + args.idle_margin
idle = (idle_start, min(gap_end, idle_start + args.idle_length))

# Before a column that follows a long stretch without input, the held columns
# have flushed and every root gate is closed
if args.idle_before_column:
    starts = sorted(edge for edge, _ in beats)
    after, before = max(zip(starts, starts[1:]), key=lambda gap: gap[1] - gap[0])
    idle = (max(after + 1 + args.idle_margin, before - args.idle_length), before)
    if any(idle[0] <= edge < idle[1] for edge, _ in outputs):
        fail(NAME, f"an output beat lies in the idle window {idle[0]}-{idle[1]} of {args.case}")
if idle[1] - idle[0] < 100:
    fail(NAME, f"no idle stretch in {args.case}")

# ------------------------------------------------------------------------------
# Gate-level simulation of both windows
# ------------------------------------------------------------------------------

folder = ROOT / args.out
netlist = gate_sim.write_netlist(NAME, folder, args.db, args.root_gates_open)
sources = [ROOT / "tests/stim_harness.sv", netlist] + gate_sim.cell_models(NAME, folder)
image = gate_sim.build(NAME, folder, "stim_harness", sources, ["DUMP_WINDOW"])


def simulate(label, window):
    plusargs = [f"+stim={stimulus}", f"+dump_from={window[0]}", f"+dump_to={window[1]}",
                f"+dump_file={folder / label}.vcd"]
    return gate_sim.run(NAME, folder, image, plusargs, f"{label}_sim.log", args.timeout)


with ThreadPoolExecutor(max_workers=2) as pool:
    runs = dict(zip(("full", "idle"), pool.map(simulate, ("full", "idle"), (full, idle))))

# The netlist run must give the case's own beats, or its activity means nothing
for label, lines in runs.items():
    seen = [(int(line.split()[1]), line.split()[2]) for line in lines if line.startswith("BEAT")]
    wanted = [(edge, f"{data:016x}") for edge, data in outputs if edge < (full if label == "full" else idle)[1]]
    if seen != wanted:
        fail(NAME, f"the {label} run's output beats differ from {expected}, see {folder / label}_sim.log")

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------


def power(label):
    environment = gate_sim.flow_environment(2, POWER_DB=str(ROOT / args.db),
                                            POWER_VCD=f"{folder / label}.vcd")
    if args.root_gates_open:
        environment["ROOT_GATES_OPEN"] = "1"
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                             "scripts/window_power.tcl"], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=args.timeout)
    log = folder / f"{label}_power.log"
    log.write_text(result.stdout + result.stderr)
    totals = {}
    for line in result.stdout.splitlines():
        found = re.match(r"(Total|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            totals[found.group(1)] = float(found.group(5))
    annotated = re.search(r"Annotated (\d+) pin activities", result.stdout)
    if result.returncode != 0 or len(totals) != 2 or not annotated:
        fail(NAME, f"no power report for the {label} window, see {log}")
    return totals["Total"] - totals["Macro"], int(annotated.group(1))


with ThreadPoolExecutor(max_workers=2) as pool:
    (full_power, full_pins), (idle_power, idle_pins) = pool.map(power, ("full", "idle"))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

ratio = idle_power / full_power
print(f"netlist of {args.db}{', root clock gates held open' if args.root_gates_open else ''},"
      f" activity of {args.case} simulated at gate level, typical corner")
print(f"{'window':<6}  {'edges':>13}  {'cells mW':>9}  {'annotated pins':>14}")
print(f"{'full':<6}  {full[0]:>6}-{full[1]:<6}  {full_power * 1e3:>9.3f}  {full_pins:>14}")
print(f"{'idle':<6}  {idle[0]:>6}-{idle[1]:<6}  {idle_power * 1e3:>9.3f}  {idle_pins:>14}")
verdict = "PASS" if ratio <= LIMIT else "FAIL"
print(f"{verdict} idle power: {100 * ratio:.1f} % of full load (limit {100 * LIMIT:.0f} %), macros excluded")
verdict_mw = "PASS" if idle_power * 1e3 <= LIMIT_MW else "FAIL"
print(f"{verdict_mw} idle power: {idle_power * 1e3:.3f} mW (limit {LIMIT_MW:.1f} mW), macros excluded")
raise SystemExit(0 if ratio <= LIMIT and idle_power * 1e3 <= LIMIT_MW else 1)
