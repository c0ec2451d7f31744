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

The picture is the placed database of run 002: the south and north SRAM
strips, the turned kernel SRAM at the north-west corner, the turned gain SRAM
at the south-east corner, and the TopMetal1 supply stripes.

## Targets and results

The design is **not signed off**. The first full `signoff run` on the routed
layout ended in SIGNOFF FAIL (run 005: 23 checks passed, DRC clean, IR drop
0.08%; slack, electrical, antenna, lvs, structure, rtl and record failed), and
the fanout target is still missed by one flop. The
routed figures (run 003) come from the RTL of commit `b0b170d` (REACH 1) with
the flow of commit `3e99a54`; the fanout and placement figures of run 004
come from the RTL of commit `e1c356b`, which adds registered copies and has
not been routed yet. Each figure names its run record under `runs/` or the
check that printed it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Column throughput (`FIGURE column_cycles`) | at most 385 cycles | 384 | bench, workload run |
| Latency, frame-store read to output | one value, at most 20 | 16 for all 5,376 returns | `make measure-latency` |
| Setup, slow corner, 7.27 ns | WNS ≥ 0 at sign-off | **−0.914 ns** in the sign-off run's extraction; −0.490 ns in the flow's | runs 005, 003 |
| Placed setup WNS, ideal clocks | no worse than −0.36 ns | −0.187 ns (−0.121 ns before the copies) | runs 004, 002 |
| Hold, both corners, both modes | WNS ≥ 0 at sign-off | **−0.122 ns** functional, **−1.488 ns** shift, in the sign-off run | run 005 |
| Hold-buffer area | under 8% of cell area | 1.02% (476 cells) | run 003, `make measure-hold` |
| Fanout per flop through buffer trees | at most 16 | **25** (`u_input.beat_valid`, 1 of 6,263); 615 before the copies | run 004, `make measure-fanout` |
| Idle power ratio | at most 15% | 10.5% (estimate: typical corner, placement parasitics) | `make measure-idle-power` on the global-route database |
| Start utilization | 54% | 54.0% | run 002, `make measure-utilization` |
| Cells as placed | about 32,000 (ceiling 64,000) | 42,608 at placement, 44,485 at global route | runs 001 to 003 |
| Scan | eight balanced chains | 8 chains of 676 and 677 flops; shift simulation passes | run 002, `make measure-scan` |
| Static IR drop | 3% per rail | 0.08% | run 005 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | bench, CI |
| Coverage | 90% lines and branches | 100% lines, 99.2% branches | bench, CI |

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
(each saves its database under `build/flow/`), `make test`, `make early`,
`make measure` (the project's own target measurements) and
`make measure-cases` (each of those scripts on its bad input, which must
fail).
`make -j8 THREADS=8` repeats a run exactly; the thread count is pinned.

## Status

Closed:
- specification, interface, integration notes and review findings (R1 to R8,
  C1 to C4, F1 to F4), each with the run that covers it
- reference model; RTL of every unit at full size; the testbench with eleven
  runs, all passing; coverage and mutants above their bars, in CI
- REACH chosen from the first synthesis (run 001)
- flow through placement on the designed floorplan, with placed timing
  within the target (run 002); clock tree with SRAM clock taps, global
  routing without overflow, and detailed routing without violations
  (run 003)
- project scripts for latency, four-state simulation, fanout, hold-buffer
  area, utilization, idle power and scan shift, each seen to fail on a bad
  input (`make measure-cases`)
- registered copies for 190 of the 191 flops over 16 loads (run 004)

Open:
- fanout: one flop left over 16 loads, `u_input.beat_valid` (listed in
  `signoff/pending`)
- clock tree and routing of the registered-copy RTL (commit `e1c356b`)
- timing after detailed routing (setup −0.490 ns, hold −0.108 ns in the
  flow's own extraction), one antenna net, slew on two clock-gate enables and
  one SRAM pin, and one fanout of 22 against the kit's 8 (run 003)
- a routed repair stage for setup and hold in both modes (run 005), then
  the full `signoff run` to its verdict; `make signoff`
- hand-off views (abstract LEF, Liberty, netlist, SPEF, SDC)
- RTL freeze, which waits for the fanout change
