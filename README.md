# Cuillin-ICAL

Cuillin-ICAL is the multi-echo intensity calibration and crosstalk
suppression block of a lidar SoC. It takes each azimuth column of returns
from the peak detector, subtracts the optical crosstalk of neighboring
channels from every return's intensity, and scales the result by range
squared, a channel gain and a pulse-width correction into a binary16
reflectivity. It is one flat block, `cuillin_ical`, in IHP SG13G2 at
137.5 MHz (7.27 ns at the slow corner), with eight SRAM macros of the kit and
a 50 MHz configuration port.

![Placed layout](runs/layout_placed.png)

The picture is the placed database of run 002 (south and north SRAM strips,
the turned kernel SRAM at the north-west corner and the turned gain SRAM at
the south-east corner, TopMetal1 supply stripes).

## Targets and results

Figures come from commit `HEAD` as named in each run record under `runs/`.
The design is **not signed off**: routing and the full sign-off run are still
open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Column throughput (`FIGURE column_cycles`) | at most 385 cycles | 384 | bench, workload run |
| Latency, frame-store read to output | one value, at most 20 | 16 by specification; script pending | — |
| Placed setup WNS, slow corner, ideal clocks | no worse than −0.36 ns | −0.121 ns | 002 |
| Start utilization | 54% | 54.0% | 002 |
| Cells as placed | about 32,000 (ceiling 64,000) | 42,608 instances (41,654 without tie cells) | 002 |
| Fanout per flop through buffer trees | at most 16 | open | — |
| Idle power ratio | at most 15% | open | — |
| Hold-buffer area | under 8% | open | — |
| Static IR drop | 3% per rail | open | — |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | bench, commit b0b170d |
| Coverage | 90% lines and branches | 100% lines, 99.2% branches | bench, commit b0b170d |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cuillin_ical.sv` |
| `tb/` | self-checking testbench |
| `model/` | bit-exact, cycle-exact reference model in Python and its unit tests |
| `tests/` | case generator (`gen_cases.py`) and the generated cases in `tests/cases/` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow, one file per stage, driven by the `Makefile` |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review findings |
| `runs/` | run records and report excerpts |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts'
ihp-sg13g2 platform in `$FLOW_HOME`. Nothing of the kit is copied into the
repository. Only `SIGNOFF PASS` from `signoff run signoff/cuillin_ical.toml`
counts as signed off.

## Use

The test command is:

    make check

It runs the model's unit tests, checks that the committed cases are what the
generator gives, runs `signoff run signoff/cuillin_ical.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its
gate (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), the floorplan check and its failing case, and
`signoff run --early` on the placed database. `.ci/run` installs what is
missing and calls it.

Other targets: `make synth`, `make scan`, `make floorplan`, `make place`
(each saves its database under `build/flow/`), `make test`, `make early`.
`make -j8 THREADS=8` repeats a run exactly; the thread count is pinned.

## Status

Closed:
- specification, interface and review findings (R1 to R8, C1 to C4, F1 to F4)
- reference model; RTL of every unit at full size; the testbench with eleven
  runs, all passing; coverage and mutants above their bars
- REACH chosen from the first synthesis (run 001)
- flow through placement on the designed floorplan

Open:
- clock tree, routing, GDS and the full sign-off run
- project scripts: latency, fanout, idle power, hold-buffer area, scan shift
  simulation, four-state simulation
- RTL freeze
