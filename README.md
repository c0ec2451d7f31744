# Cuillin-ICAL

Cuillin-ICAL is the multi-echo intensity calibration and crosstalk
suppression block of a lidar SoC. It takes each azimuth column of returns
from the peak detector, subtracts the optical crosstalk of neighboring
channels from every return's intensity, and scales the result by range
squared, a channel gain and a pulse-width correction into a binary16
reflectivity. It is one flat block, `cuillin_ical`, in IHP SG13G2 at
137.5 MHz (7.27 ns at the slow corner), with eight SRAM macros of the kit and
a 50 MHz configuration port.

<img src="runs/layout_routed.png" alt="Routed layout" width="480">

The picture is the final layout of run 008 (`build/flow/6_final.def`): the
north and south SRAM strips of the frame store, the turned kernel SRAM at
the north-west corner, the turned gain SRAM at the south-east corner, and
the standard cells between them, routed on Metal1 to Metal5.

## Targets and results

The block passed sign-off: `signoff run signoff/cuillin_ical.toml --record`
on run 008's final database and GDS ended in **SIGNOFF PASS** (28 checks
passed; lock, frozen, rebuilt, levels, faults and record not applicable in
that run). It is **not done** against the requirements, because the
project's fanout script fails on the same layout (a flop at 20 loads
through its buffer tree, against 16), and `make signoff` has not yet run
as one call from a clean checkout to the end. The figures below come from
run 008 (RTL of commit `fa0fc01`, flow of commit `577ac36`); each names the
check or script that printed it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Column throughput (`FIGURE column_cycles`) | at most 385 cycles | 384 | bench, workload run |
| Latency, frame-store read to output | one value, at most 20 | 16 for all 5,376 returns | `make measure-latency` |
| Setup, functional, slow corner, 7.27 ns | WNS ≥ 0 at sign-off | +0.056 ns (fast +2.926, typical +2.638) | sign-off `slack` |
| Setup, shift mode | WNS ≥ 0 | +17.144 ns at slow | sign-off `slack` |
| Hold, both modes, every corner | WNS ≥ 0 at sign-off | +0.049 ns at fast (slow +0.157) | sign-off `slack` |
| Slew, capacitance, fanout (kit limits, 8 on clocks too) | no pin over | none over, 19 of 19 items | sign-off `electrical` |
| Hold-buffer area | under 8% of cell area | 1.49% (777 cells) | `make measure-hold` |
| Fanout per flop through buffer trees | at most 16 | **20**, 2 of 6,371 flop outputs over 16 | `make measure-fanout` on the final layout |
| Idle power ratio | at most 15% | 11.2% (macros excluded) | `make measure-idle-power` on the final layout |
| Start utilization | 54% | 54.2% | `make measure-utilization` |
| Die area (fixed at RTL freeze) | at most 2,250,000 µm² | 2,245,364 µm² (2,113.92 × 1,062.18 µm) | sign-off `goals` |
| Cells, final | about 32,000 (ceiling 64,000) | 47,790 without fill, 851,255 µm² | flow report `6_final` |
| Scan | eight balanced chains | 8 chains of 750 or 751 through 6,003 flops; shift simulation passes on the final layout | `make measure-scan` |
| Four-state run | no unknown control output after reset | 0 unknown samples in 86,240 | `make measure-unknown` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches | sign-off `coverage` |
| DRC, LVS, antennas | clean | 0 DRC markers (862 rules), LVS clean (126,940 instances, 48,285 nets), 0 antenna nets | sign-off `drc`, `lvs`, `antenna` |
| Static IR drop | 3% per rail | 0.077% VDD, 0.067% VSS | sign-off `ir` |
| Power, workload | — | 18.21 mW at typical (clock 7.67 mW, SRAMs 3.46 mW) | sign-off `power` |
| Clock-pin slew, port skew | 150 ps; 0.5 and 0.6 ns | 143.6 ps; 0.190 ns (`clk`) and 0.394 ns (`cfg_clk`) at slow | sign-off `clocks` |
| Clock insertion, slow (earliest, mean, latest) | — | `clk` 2.356, 2.588, 2.981 ns; `cfg_clk` 2.481, 2.523, 2.917 ns | `make measure-clock` |
| Clock insertion, fast | — | `clk` 1.032, 1.134, 1.285 ns; `cfg_clk` 1.095, 1.114, 1.262 ns | `make measure-clock` |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cuillin_ical.sv` |
| `tb/` | self-checking testbench |
| `model/` | bit-exact, cycle-exact reference model in Python and its unit tests |
| `tests/` | case generators and the generated cases in `tests/cases/` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow, one file per stage, driven by the `Makefile` |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | the committed hand-off views (abstract LEF, Liberty at slow and fast) |
| `doc/` | specification, interface, integration datasheet, review findings |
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
missing and calls it (19 minutes on this machine).

The sign-off build is:

    make signoff THREADS=10

It builds everything from a clean checkout to GDS (synthesis, scan, floor
plan, placement, clock tree, global and detailed routing, a functional and a
shift-mode ECO round on the routed layout, the final database and the GDS),
writes the hand-off views, runs the project's own scripts on the final
layout and each on its bad input, and then `signoff run
signoff/cuillin_ical.toml --record` (both modes, the slow, typical and fast
corners), which writes `runs/signoff.csv`. Run 008's stages took about
2 hours 20 minutes on ten threads to the final layout, most of it in global
and detailed routing, and the sign-off run 62 minutes, most of it in its
DRC.

After it, `make read-views` reads the views back as an integrator would
(the abstract in a floorplan session, each timing model in a timing session
of its own, compared with the sign-off run's port figures), and `make
read-views-case` shows that a moved pin is refused. On run 008 the abstract
passed every check, and the timing models read 14 to 121 ps more port slack
than sign-off (`runs/008_closure_run.rst`).

Stage targets: `make synth`, `make scan`, `make floorplan`, `make place`,
`make cts`, `make global-route`, `make route`, `make eco`, `make final`,
`make gds` (each saves its database under `build/flow/`), `make views`,
`make test`, `make early`, `make measure` (the project's own target
measurements) and `make measure-cases` (each of those scripts on its bad
input, which must fail). A run repeats exactly for a given thread count;
`THREADS` (default 8) pins it, and the runs of record used 10. Note that
`make -o` is not passed to the make call inside the `signoff` recipe.

## Status

The figures in this README come from run 008 (`runs/008_closure_run.rst`):
the RTL of commit `fa0fc01` and the flow of commit `577ac36`. The
committed views and their `[[rebuilt]]` entries came with commit
`0779e9a`. The RTL freeze was
declared at commit `24d6529`; the one RTL change after it (commit
`fa0fc01`, registered pulse-width reads) names run 006's sign-off report as
its reason.

Closed:
- specification, interface, integration datasheet and review findings (R1
  to R8, C1 to C4, F1 to F4), each with the run that covers it
- reference model; RTL of every unit at full size; the testbench with its
  runs, all passing; coverage and mutants above their bars, in CI
- setup and hold in both modes at every corner, and every slew,
  capacitance and fanout pin within the kit's limits, at sign-off (run 008)
- global routing and detailed routing agree: +0.088 against +0.057 ns at
  slow (run 006: −0.138 against −2.471 ns), after the layer values were
  fitted to the flow's extraction (run 007)
- the clock tree: no clock net over eight loads; the insertion delay and
  register skew per root-gate branch are reported by `make measure-clock`
  (table above)
- the outline, fixed at RTL freeze (die 2,245,364 µm², goal at most
  2,250,000)
- hand-off views: `make views`; the abstract LEF and both Liberty models
  are committed under `views/`, and sign-off's `rebuilt` check holds them to
  the ones `make views` builds (passed on run 008's layout)

Open:
- **fanout through buffer trees**: the project's fanout script fails on run
  008's final layout. `u_gather.iss_word[15]` reaches 20 loads and
  `u_regs.xtalk_window[15]` 17, against 16; both feed the adders of the
  crosstalk and bloom window bounds (`ical_reduce`), which synthesis mapped
  with more terms on bit 15 than in run 006. A second copy of the target
  range and of the crosstalk window, tried on placement (build folder
  `flow9`), cleared both but raised `u_gather.busy_registered[5]` to 17, so
  it was not kept. The block is therefore not done against the
  requirements' fanout target, although sign-off passed.
- `make signoff` as one call from a clean checkout: run 008 started so,
  but stopped in the shift-mode ECO round (RSZ-0074) and was completed by
  two more make calls after the fix (run record). Run 009, the same commit
  in one call, was stopped when run 008 showed the fanout miss, since it
  would end on the same script.
- `signoff run --release` has not been run, and release 1.0 is not
  declared.
- the Liberty models read back optimistic against sign-off's port figures,
  by 14 to 121 ps (`make read-views` fails on them; run 008's record)
- the padding of the clock tree (six buffers ahead of the root gates,
  fourteen on `cfg_clk`'s root) stays as it is: it costs 0.06% of the cell
  area, and the root gates' placement away from the clock port was not
  traced (run 008's record)
