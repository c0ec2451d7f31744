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

The picture is the final layout of run 011 (`build/flow/6_final.def`): the
north and south SRAM strips of the frame store, the turned kernel SRAM at
the north-west corner, the turned gain SRAM at the south-east corner, and
the standard cells between them, routed on Metal1 to Metal5.

## Targets and results

The block is **signed off**: `make signoff THREADS=10 SIGNOFF_CORES=6` in a
fresh clone of commit `ecced18`, over run 011's build folder, ended in
**SIGNOFF PASS** (29 checks passed, none failed; lock, frozen, levels,
faults and record not applicable in that run), and every script of `make
measure` passed on the final layout, each failing on its bad input in the
same call. `signoff run signoff/cuillin_ical.toml --release` on the same
layout, from the project's folder at commit `b7895e0`, ended in **SIGNOFF
PASS** as well (31 checks passed, lock, rebuilt and record among them), and
the block is released as **1.0**. The figures below come from run 011
(`runs/011_one_call_signoff.rst`: RTL of commit `fa0fc01`, flow of commit
`1bddcff`, views of commit `ecced18`); each names the check or script that
printed it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Column throughput (`FIGURE column_cycles`) | at most 385 cycles | 384 | bench, workload run |
| Latency, frame-store read to output | one value, at most 20 | 16 for all 5,376 returns | `make measure-latency` |
| Setup, functional, slow corner, 7.27 ns | WNS ≥ 0 at sign-off | +0.178 ns (typical +2.661, fast +2.946) | sign-off `slack` |
| Setup, shift mode | WNS ≥ 0 | +17.060 ns at slow | sign-off `slack` |
| Hold, both modes, every corner | WNS ≥ 0 at sign-off | +0.050 ns at fast (slow +0.167) | sign-off `slack` |
| Slew, capacitance, fanout (kit limits, 8 on clocks too) | no pin over | none over, 19 of 19 items | sign-off `electrical` |
| Hold-buffer area | under 8% of cell area | 1.67% (865 cells) | `make measure-hold` |
| Fanout per flop through buffer trees | at most 16 | 14, 0 of 6,376 flop outputs over 16 | `make measure-fanout` on the final layout |
| Idle power ratio | at most 15% | 11.4% (macros excluded) | `make measure-idle-power` on the final layout |
| Start utilization | 54% | 54.2% | `make measure-utilization` |
| Die area (fixed at RTL freeze) | at most 2,250,000 µm² | 2,245,364 µm² (2,113.92 × 1,062.18 µm) | sign-off `goals` |
| Cells, final | about 32,000 (ceiling 64,000) | 47,471 without fill, 847,025 µm² | flow report `6_final` |
| Scan | eight balanced chains | 8 chains of 751 through 6,008 flops; shift simulation passes on the final layout | `make measure-scan` |
| Four-state run | no unknown control output after reset | 0 unknown samples in 86,240 | `make measure-unknown` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches | sign-off `coverage` |
| DRC, antennas | clean | 0 DRC markers (862 rules), 0 antenna nets | sign-off `drc`, `antenna` |
| LVS | clean | 0 opens, 0 shorts (127,283 instances, 47,966 nets, 233 ports) | sign-off `lvs` |
| Static IR drop | 3% per rail | 0.086% VDD, 0.084% VSS | sign-off `ir` |
| Power, workload | — | 18.34 mW at typical (clock 7.78 mW, SRAMs 3.46 mW) | sign-off `power` |
| Clock-pin slew | 150 ps | 137.6 ps at `u_frame_store.capture_word[49]`, 0 of 6,009 pins over | sign-off `clocks` |
| Port skew | 0.5 ns (`clk`), 0.6 ns (`cfg_clk`) | 0.153 and 0.421 ns at slow | sign-off `clocks` |
| Clock insertion, slow (earliest, mean, latest) | — | `clk` 2.360, 2.604, 2.918 ns; `cfg_clk` 2.562, 2.604, 3.025 ns | `make measure-clock` |
| Clock insertion, fast | — | `clk` 1.022, 1.134, 1.287 ns; `cfg_clk` 1.130, 1.148, 1.309 ns | `make measure-clock` |
| Hand-off views | rebuilt equal | LEF equal, both Liberty models 0 entries differ | sign-off `rebuilt` |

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
missing and calls it (17 minutes on this machine at commit `67a4a8e`).

The sign-off build is:

    make signoff THREADS=10

It builds everything from a clean checkout to GDS (synthesis, scan, floor
plan, placement, clock tree, global and detailed routing, a functional and a
shift-mode ECO round on the routed layout, the final database and the GDS),
writes the hand-off views, runs the project's own scripts on the final
layout and each on its bad input, and then `signoff run
signoff/cuillin_ical.toml --record` (both modes, the slow, typical and fast
corners), which writes `runs/signoff.csv`. Run 011's stages took 1 hour
45 minutes on ten threads to the views, most of it in global and detailed
routing and the ECO rounds, the project's scripts and their cases
41 minutes, and the sign-off run 64 minutes, most of it in its DRC. The
`[[rebuilt]]` check compares the committed views with the ones the run
builds, so it passes only when the committed views came from the same
flow, RTL and thread count. Run 011 was built with `make gds views` first,
its views committed, and `make signoff` then called in a fresh clone of
that commit over the same build folder, which redid no stage.

The release check is `signoff run signoff/cuillin_ical.toml --release`
on the same build folder (25 minutes on eight jobs for run 011); it
compares the limits with the locked ones and `runs/signoff.csv` with the
run's figures, so it is run from the project's folder after the record is
committed.

After it, `make read-views` reads the views back as an integrator would
(the abstract in a floorplan session, each timing model in a timing session
of its own, compared with the sign-off run's port figures), and `make
read-views-case` shows that a moved pin is refused. On run 011 the abstract
passed every check, and the timing models differed from sign-off's port
figures by −40 to +119 ps (`runs/011_one_call_signoff.rst`), so `make
read-views` fails on them.

Stage targets: `make synth`, `make scan`, `make floorplan`, `make place`,
`make cts`, `make global-route`, `make route`, `make eco`, `make final`,
`make gds` (each saves its database under `build/flow/`), `make views`,
`make test`, `make early`, `make measure` (the project's own target
measurements) and `make measure-cases` (each of those scripts on its bad
input, which must fail). A stage is redone when the content of one of its
inputs changes, not its date (each input file has a checksum stamp under
`build/flow/.inputs/`), so a fresh checkout over a kept build folder redoes
only what changed. A run repeats exactly for a given thread count;
`THREADS` (default 8) pins it, and the runs of record used 10. Note that
`make -o` is not passed to the make call inside the `signoff` recipe.

## Status

The figures in this README come from run 011
(`runs/011_one_call_signoff.rst`): the RTL of commit `fa0fc01`, the flow of
commit `1bddcff`, the views of commit `ecced18`; `runs/signoff.csv` and the
layout picture were written from that run (commit `b7895e0`). The RTL freeze
was declared at commit `24d6529`; the one RTL change after it (commit
`fa0fc01`, registered pulse-width reads) names run 006's sign-off report as
its reason.

**Release 1.0** is run 011's layout with the files of commit `b7895e0`:
`signoff run signoff/cuillin_ical.toml --release`, from the project's
folder at that commit with `build` set to run 011's build folder, ended in
SIGNOFF PASS with 31 checks passed (frozen, levels and faults not
applicable) in 25 minutes on eight jobs (`runs/011_one_call_signoff.rst`).
The commits after `b7895e0` that declare it change documents only.

Closed:
- specification, interface, integration datasheet and review findings (R1
  to R8, C1 to C4, F1 to F4), each with the run that covers it
- reference model; RTL of every unit at full size; the testbench with its
  runs, all passing; coverage and mutants above their bars, in CI
- sign-off: SIGNOFF PASS on run 011's layout from one `make signoff` in a
  fresh clone, with every project script passing (run 011)
- setup and hold in both modes at every corner, and every slew,
  capacitance and fanout pin within the kit's limits (run 011)
- clock-pin slew: the flow buffers each register more than 300 µm from its
  clock net's driver (`flow/cts.tcl`); the worst pin is 137.6 ps against
  150 (run 011; run 010 had 187.7 ps at `u_tables.read_gain[1]`)
- LVS inside the full sign-off run (run 011; it had crashed in run 010 for
  want of `HOME`)
- fanout: the flow copies each register with more than 13 loads after
  synthesis and shares its loads out (`flow/replicate.tcl`, run 009); the
  worst flop output of run 011 drives 14 loads, against 16
- global routing and detailed routing agree within the aim of 0.2 ns:
  +0.076 against +0.175 ns at slow in run 011 (run 006: −0.138 against
  −2.471 ns)
- the outline, fixed at RTL freeze (die 2,245,364 µm², goal at most
  2,250,000)
- release 1.0: `signoff run --release` passed on run 011's layout at
  commit `b7895e0`
- hand-off views: the abstract LEF and both Liberty models are committed
  under `views/`, and sign-off's `rebuilt` check held them to the ones run
  011 built; the abstract passes every check of `make read-views`

Open:
- the Liberty models differ from sign-off's port figures by −40 to
  +119 ps (`make read-views` fails on them). The causes were traced on run
  011 (its record): the models' arcs carry no OCV derate, the clock arcs
  leave out the slow edge of the `clk` pin's 0.149 pF, and the read-back
  counts the output load twice. The fix in `flow/views.tcl` and the
  read-back is not yet made. A buffer at the `clk` port (run 012,
  `runs/012_clock_port_buffer.rst`, not in the release flow) lowers the
  pin's capacitance to 0.022 pF at slow; every sign-off check of its
  layout passed, and only the views and record held from release 1.0
  differ from it.
- tool: sign-off counts the port budgets from the late arrival of the
  register nearest the mean, not from the mean it reports (0.130 ns later
  at slow, 0.057 ns at fast), so its output setup figures are that much
  optimistic and its input setup figures that much pessimistic. The
  smallest own check is the mean-based comparison of `make read-views`;
  the output setup slack at slow with the mean as reference is 2.024 ns.
- the padding of the clock tree (buffers ahead of the root gates and on
  `cfg_clk`'s root, which aligns the two domains for shift-mode hold) stays
  as it is; it cost 0.08% of the cell area in run 008
- detailed routing gave 0.1 ns more setup slack than global routing in run
  011, for a cause not traced
