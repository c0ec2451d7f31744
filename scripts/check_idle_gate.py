#!/usr/bin/env python3
# ==============================================================================
# check_idle_gate.py    Input clock gate closed before a beat after idle
# ==============================================================================

import argparse
import bisect
import json
import subprocess

import rtl_sim

NAME = "idle gate"

# The gate must have stayed closed this long before the opening that the beat
# or a swap request makes
CLOSED = 1000

# A column start after this many edges without beats is checked
QUIET = 1000

# A swap request this close to a checked beat belongs to it. The gate may
# open from the earlier of the two, so the closed time counts back from there.
NEAR = 16

parser = argparse.ArgumentParser()
parser.add_argument("--stim", default="tests/cases/long_idle.stim")
parser.add_argument("--out", default="build/scripts/idle_gate")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Simulation with the probe as a second top level
# ------------------------------------------------------------------------------

folder = rtl_sim.ROOT / args.out
folder.mkdir(parents=True, exist_ok=True)
design = json.loads((rtl_sim.ROOT / "design.json").read_text())
sources = [rtl_sim.ROOT / "tests/stim_harness.sv", rtl_sim.ROOT / "tests/idle_gate_probe.sv"]
sources += [rtl_sim.ROOT / path for path in design["files"]] + rtl_sim.MODELS
for path in sources:
    if not path.exists():
        rtl_sim.fail(NAME, f"missing {path}")

image = folder / "harness.vvp"
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "stim_harness", "-s", "idle_gate_probe", "-o", str(image)]
command += [str(path) for path in sources]
result = subprocess.run(command, cwd=rtl_sim.ROOT, capture_output=True, text=True)
(folder / "build.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    rtl_sim.fail(NAME, f"iverilog failed, see {folder / 'build.log'}")

lines = rtl_sim.run(NAME, folder, image, args.stim, args.timeout)

# ------------------------------------------------------------------------------
# Probe lines, stimulus and expected beats
# ------------------------------------------------------------------------------

changes = []
swaps = []
seen = []
for line in lines:
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "GATE":
        changes.append((int(fields[1]), fields[2]))
    elif fields[0] == "SWAP":
        swaps.append(int(fields[1]))
    elif fields[0] == "BEAT":
        seen.append((int(fields[1]), fields[2].lower()))

change_edges = [edge for edge, _ in changes]


def enable_after(edge):
    """Enable as sampled after this edge, which gates the next one."""
    index = bisect.bisect_right(change_edges, edge) - 1
    return changes[index][1] if index >= 0 else "x"


def closed_before(edge):
    """Edges before this one whose following edge the gate held off."""
    count = 0
    while count < edge and enable_after(edge - 1 - count) == "0":
        count += 1
    return count


stimulus = rtl_sim.ROOT / args.stim
beats = []
for line in stimulus.read_text().splitlines():
    fields = line.split()
    if fields and fields[0] == "B":
        beats.append((int(fields[1], 16), int(fields[2], 16)))

expected = []
for line in stimulus.with_suffix(".exp").read_text().splitlines():
    fields = line.split()
    if fields and fields[0] == "O":
        expected.append((int(fields[1], 16), fields[2].lower()))

# ------------------------------------------------------------------------------
# Beats after idle
# ------------------------------------------------------------------------------

checked = []
for index in range(1, len(beats)):
    edge, data = beats[index]
    if (data >> 46) & 1 and edge - beats[index - 1][0] > QUIET:
        checked.append(edge)

print(f"stimulus {args.stim}, log {folder / 'run.log'}")
print(f"{'beat':>7}  {'opener':>7}  {'after swap':>10}  {'closed':>6}  {'enable -3..+3':>13}  {'column beats':>12}")

failures = []
closed_times = []
for edge in checked:
    requests = [swap for swap in swaps if abs(swap - edge) <= NEAR]
    opener = min([edge] + requests)
    closed = closed_before(opener)
    closed_times.append(closed)
    around = "".join(enable_after(edge + offset) for offset in range(-3, 4))

    # The column's output beats run from its first column-start beat to the next
    starts = [at for at, data in expected if at > edge and int(data, 16) >> 43 & 1]
    first = starts[0] if starts else None
    following = [at for at in starts if at > first] if first is not None else []
    column = [item for item in expected if first is not None and first <= item[0] < (following[0] if following else 1 << 40)]
    got = [item for item in seen if column and column[0][0] <= item[0] <= column[-1][0]]
    whole = bool(column) and got == column

    offset = f"{edge - requests[0]:+d}" if requests else "-"
    label = "swap" if opener < edge else "beat"
    print(f"{edge:>7}  {label:>7}  {offset:>10}  {closed:>6}  {around:>13}  "
          f"{len(got):>5} of {len(column):<4}")
    if closed < CLOSED:
        failures.append(f"enable low for {closed} cycles before the {label} at edge {opener}")
    if around[3] != "1":
        failures.append(f"gate not opened by the beat at edge {edge}")
    if not whole:
        failures.append(f"column of the beat at edge {edge}: {len(got)} of {len(column)} output beats match")

# The first checked column follows plain idle, and one column starts in the
# cycle after the edge at which a swap request was written
if not checked:
    failures.append(f"no column start after {QUIET} quiet edges")
elif any(abs(swap - checked[0]) <= NEAR for swap in swaps):
    failures.append(f"the first checked column at edge {checked[0]} follows a swap request")
if not any(edge - 1 in swaps for edge in checked):
    failures.append("no checked column starts in the cycle after a swap request")

if seen != expected:
    failures.append(f"run output differs from {stimulus.with_suffix('.exp').name}: "
                    f"{len(seen)} beats seen, {len(expected)} expected")

for text in failures[:8]:
    print(f"  {text}")
good = not failures
print(f"{'PASS' if good else 'FAIL'} idle gate: {len(checked)} columns after idle, "
      f"shortest closed time {min(closed_times, default=0)} cycles "
      f"(at least {CLOSED}), {len(seen)} output beats against {len(expected)} expected")
raise SystemExit(0 if good else 1)
