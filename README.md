# Cuillin-ICAL

Cuillin-ICAL is the multi-echo intensity calibration and crosstalk
suppression block of a lidar SoC. It takes each azimuth column of returns
from the peak detector, subtracts the optical crosstalk of neighboring
channels from every return's intensity, and scales the result by range
squared, a channel gain and a pulse-width correction into a binary16
reflectivity. It is one flat block, `cuillin_ical`, in IHP SG13G2 at
137.5 MHz (7.27 ns at the slow corner), with eight SRAM macros of the kit and
a 50 MHz configuration port.

![Routed layout](runs/layout_routed.png)

The picture is the final layout of run 006 (`build/flow/6_final.def`): the
north and south SRAM strips of the frame store, the turned kernel SRAM at
the north-west corner, the turned gain SRAM at the south-east corner, and
the standard cells between them, routed on Metal1 to Metal5.

## Targets and results

The design is **not signed off**. The full `signoff run` of run 006 on the
routed database and GDS of the frozen RTL (commit `24d6529`, flow of commit
`e018f4f`) ended in SIGNOFF FAIL with 27 checks passed and two failed,
`slack` and `electrical`; DRC, LVS, antenna, structure, RTL and netlist
equivalence, crossings, gate-level simulation, clocks, power and IR drop
passed. Every check that failed is now a row of `signoff/pending` with its
figure; the sign-off run had started with the earlier list, and a run of
`--only slack,electrical` on the same layout with the new rows reports both
checks as open. The stages of run 006 were run one by one (detailed routing
outside `make`, after a restart of the make run), not as one `make signoff`
from a clean checkout. The figures below come from run 006
unless another run is named; each names the check or script that printed it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Column throughput (`FIGURE column_cycles`) | at most 385 cycles | 384 | bench, workload run |
| Latency, frame-store read to output | one value, at most 20 | 16 for all 5,376 returns | `make measure-latency` |
| Setup, functional, slow corner, 7.27 ns | WNS ≥ 0 at sign-off | **−2.540 ns**, 49 of 12,370 endpoints, TNS −16.08 ns (host readback of the pulse-width table, and its issue select) | sign-off `slack` |
| Setup, shift mode | WNS ≥ 0 | met at every corner | sign-off `slack` |
| Hold, both modes, every corner | WNS ≥ 0 at sign-off | met | sign-off `slack` |
| Slew, capacitance, fanout (kit limits, 8 on clocks too) | no pin over | **7 slew pins** (worst 3.169 ns against 2.507), **3 capacitance pins** (340.3 fF against 300), **3 fanout pins** (a clock buffer at 16) | sign-off `electrical` |
| Hold-buffer area | under 8% of cell area | 1.91% (943 cells) | `make measure-hold` |
| Fanout per flop through buffer trees | at most 16 | 16 at most, 0 of 6,264 over | `make measure-fanout` on the final layout |
| Idle power ratio | at most 15% | 11.2% (macros excluded) | `make measure-idle-power` on the final layout |
| Start utilization | 54% | 53.9% | `make measure-utilization` |
| Cells, final | about 32,000 (ceiling 64,000) | 45,224 without fill, 807,526 µm² | flow report `6_final` |
| Scan | eight balanced chains | 8 chains through 5,896 flops; shift simulation passes on the final layout | `make measure-scan` |
| Four-state run | no unknown control output after reset | 0 unknown samples in 86,240 | `make measure-unknown` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches | sign-off `coverage` |
| DRC, LVS, antennas | clean | 0 DRC markers (862 rules), LVS clean (126,220 instances), 0 antenna nets | sign-off `drc`, `lvs`, `antenna` |
| Static IR drop | 3% per rail | 0.085% VDD, 0.071% VSS | sign-off `ir` |
| Power, workload | — | 18.06 mW, typical corner | sign-off `power` |
| Clock-pin slew, port skew | 150 ps; 0.5 and 0.6 ns | 134.9 ps; 0.106 ns (`clk`) and 0.459 ns (`cfg_clk`) at slow | sign-off `clocks` |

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

The sign-off build is:

    make signoff

It builds everything from a clean checkout to GDS (synthesis, scan, floor
plan, placement, clock tree, global and detailed routing, a functional and a
shift-mode ECO round on the routed layout, the final database and the GDS),
runs the project's own scripts on the final layout and each on its bad input,
and then `signoff run signoff/cuillin_ical.toml --record` (both modes, the
slow, typical and fast corners), which writes `runs/signoff.csv`. It takes
about four and a half hours on eight cores (run 006, stage by stage), most
of it in detailed routing, the ECO rounds and the
sign-off DRC.

Stage targets: `make synth`, `make scan`, `make floorplan`, `make place`,
`make cts`, `make global-route`, `make route`, `make eco`, `make final`,
`make gds` (each saves its database under `build/flow/`), `make views`
(hand-off views), `make test`, `make early`, `make measure` (the project's
own target measurements) and `make measure-cases` (each of those scripts on
its bad input, which must fail). A run repeats exactly for a given thread
count; `THREADS` (default 8) pins it.

## Status

RTL freeze: declared at commit `24d6529`. From then on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message.

Closed:
- specification, interface, integration notes and review findings (R1 to R8,
  C1 to C4, F1 to F4), each with the run that covers it
- reference model; RTL of every unit at full size; the testbench with eleven
  runs, all passing; coverage and mutants above their bars, in CI
- REACH chosen from the first synthesis (run 001)
- fanout: no flop output over 16 loads through buffer trees (run 006)
- the whole flow from a clean checkout to GDS, with the clock tree's
  insertion delay at the root gates and on `cfg_clk`, shift-mode hold
  repair, and routed ECO rounds in both modes (run 006); `make signoff`
  runs it, the project's scripts and their bad inputs, and the sign-off run
- project scripts for latency, four-state simulation, fanout, hold-buffer
  area, utilization, idle power and scan shift, each seen to fail on a bad
  input (`make measure-cases`)
- hand-off views: `make views` (abstract LEF, Liberty per corner, netlist,
  parasitics, constraints); not committed

Open (each failing sign-off check is a row of `signoff/pending`):
- setup at the slow corner: −2.540 ns on 49 endpoints (TNS −16.08 ns), the
  host readback of the pulse-width table and the table's issue select; the
  ECO round resized cells but did not rebuffer the long routed wires. Next:
  buffers placed along these nets in a scripted ECO round, and a closer
  placement of the readback multiplexer
- electrical: 7 slew, 3 capacitance and 3 fanout pins over the kit's limits,
  among them one clock buffer driving 16 sinks
- a second routed ECO round, and the sign-off run of its result
