# ==============================================================================
# rtl_sim.py    Icarus build and run of the case player
# ==============================================================================

import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

# Kit models: SRAM behavior under FUNCTIONAL, and the cell library for the
# clock gate sg13g2_slgcp_1 with its latch primitive
MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
]


def fail(name, message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def build(name, folder, defines, reach=None):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / "tests/stim_harness.sv"] + [ROOT / f for f in design["files"]] + MODELS
    for path in sources:
        if not path.exists():
            fail(name, f"missing {path}")

    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "harness.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "stim_harness", "-o", str(image)]
    command += [f"-D{define}" for define in defines]
    if reach is not None:
        command.append(f"-Pstim_harness.REACH={reach}")
    command += [str(path) for path in sources]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(name, f"iverilog failed, see {folder / 'build.log'}")
    return image


def run(name, folder, image, stimulus, timeout):
    if not Path(stimulus).exists():
        fail(name, f"missing {stimulus}")
    log = folder / "run.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(["vvp", "-n", str(image), f"+stim={stimulus}"], cwd=ROOT,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(name, f"simulation ran past {timeout} s, see {log}")
    lines = log.read_text().splitlines()
    if result.returncode != 0 or not any(line.startswith("HARNESS END") for line in lines):
        fail(name, f"simulation did not reach the end of {stimulus}, see {log}")
    return lines
