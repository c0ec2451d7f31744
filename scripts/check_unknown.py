#!/usr/bin/env python3
# ==============================================================================
# check_unknown.py    Four-state run for unknown control outputs
# ==============================================================================

import argparse

import rtl_sim

NAME = "four-state"

parser = argparse.ArgumentParser()
parser.add_argument("--stim", default="tests/cases/core_reset.stim")
parser.add_argument("--without-tables", action="store_true",
                    help="drop the table writes of the case, so the SRAM tables stay unknown")
parser.add_argument("--out", default="build/scripts/unknown")
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

folder = rtl_sim.ROOT / args.out
image = rtl_sim.build(NAME, folder, ["PROBE_UNKNOWN"])

# Table addresses are 0x200 and up; the configuration registers stay written
stimulus = args.stim
if args.without_tables:
    source = (rtl_sim.ROOT / args.stim).read_text().splitlines()
    kept = [line for line in source if not (line.startswith("W ") and int(line.split()[2], 16) >= 0x200)]
    stimulus = folder / "without_tables.stim"
    stimulus.write_text("\n".join(kept) + "\n")

lines = rtl_sim.run(NAME, folder, image, stimulus, args.timeout)

unknown = [line for line in lines if line.startswith("UNKNOWN")]
checked = [int(line.split()[2]) for line in lines if line.startswith("HARNESS CHECKED")]
samples = checked[0] if checked else 0
for line in unknown[:8]:
    print(line)

signals = sorted({line.split()[4] for line in unknown})
good = samples > 0 and not unknown
print(f"{'PASS' if good else 'FAIL'} four-state: {len(unknown)} unknown samples"
      f"{' of ' + ', '.join(signals) if signals else ''} in {samples} checked after reset"
      f" (out_valid, reg_ack, scan_out, out_data while valid), {stimulus}")
raise SystemExit(0 if good else 1)
