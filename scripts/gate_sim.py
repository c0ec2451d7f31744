# ==============================================================================
# gate_sim.py    Icarus runs of a netlist written from a database
# ==============================================================================

import os
import re
import subprocess
from pathlib import Path

from rtl_sim import KIT, ROOT, fail

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CELL_LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CELL_VERILOG = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
CELL_PRIMITIVES = KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"


def flow_environment(threads, **settings):
    environment = dict(os.environ, THREADS=str(threads), **settings)
    environment.setdefault("DESIGN", "cuillin_ical")
    environment.setdefault("BUILD", "build/flow")
    return environment


def write_netlist(name, folder, database, root_gates_open=False):
    if not Path(database).exists():
        fail(name, f"missing {database}")
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"
    environment = flow_environment(1, NETLIST_DB=str(database), NETLIST_OUT=str(netlist))
    if root_gates_open:
        environment["ROOT_GATES_OPEN"] = "1"
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                             "scripts/write_sim_netlist.tcl"], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    (folder / "netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.exists():
        fail(name, f"cannot write the netlist of {database}, see {folder / 'netlist.log'}")
    return netlist


# Cells are modeled from Liberty, whose flops take their data with
# nonblocking assignments. The kit's own flop primitives switch in the
# active region, so a flop behind a clock gate or clock buffer would see a
# neighbor's new output in a zero-delay run. The clock gates have no
# Liberty function and come from the kit's Verilog.
def cell_models(name, folder):
    models = folder / "cells.v"
    script = f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(name, f"yosys cannot model the cells: {result.stderr.strip()[-200:]}")

    kit = CELL_VERILOG.read_text()
    gates = re.findall(r"module sg13g2_slgcp_1\b.*?endmodule", kit, re.S)
    if len(gates) != 1:
        fail(name, f"no sg13g2_slgcp_1 model in {CELL_VERILOG}")
    gate_model = folder / "clock_gate.v"
    gate_model.write_text("`timescale 1ns/10ps\n" + gates[0] + "\n")
    return [models, gate_model, CELL_PRIMITIVES] + SRAM_MODELS


def build(name, folder, top, sources, defines):
    image = folder / "netlist.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DNETLIST", "-s", top, "-o", str(image)]
    command += [f"-D{define}" for define in defines] + [str(path) for path in sources]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(name, f"iverilog failed, see {folder / 'build.log'}")
    return image


def run(name, folder, image, plusargs, log_name, timeout):
    log = folder / log_name
    try:
        with open(log, "w") as output:
            result = subprocess.run(["vvp", "-n", str(image)] + plusargs, cwd=ROOT,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(name, f"simulation ran past {timeout} s, see {log}")
    lines = log.read_text().splitlines()
    if result.returncode != 0 or not any(line.startswith("HARNESS END") for line in lines):
        fail(name, f"simulation did not finish, see {log}")
    return lines
