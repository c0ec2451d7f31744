# Cuillin-ICAL

Cuillin-ICAL is the multi-echo intensity calibration and crosstalk
suppression block of a lidar SoC. It takes each azimuth column of returns
from the peak detector, subtracts the optical crosstalk of neighboring
channels from every return's intensity, and scales the result by range
squared, a channel gain and a pulse-width correction into a binary16
reflectivity. It is one flat block, `cuillin_ical`, in IHP SG13G2 at
137.5 MHz (7.27 ns at the slow corner), with eight SRAM macros of the kit and
a 50 MHz configuration port.

<img src="runs/layout_floorplan.png" alt="Floorplan of the final layout" width="720">

The picture is the floorplan of release 1.1's final layout (run 013,
`build/flow/6_final.def`, drawn by `make record-pictures`): the north and
south SRAM strips of the frame store, the turned kernel SRAM at the
north-west corner and the turned gain SRAM at the south-east corner, each
crossed by its Metal5 supply straps; the standard-cell rows between them with
the placed cells; the 56 TopMetal1 stripes of the power grid, in VSS and VDD
pairs; and the signal pins, 166 on the west edge and 65 on the east edge,
with their port groups. The routing is left out; the routed layout is in the
run's record (`runs/013_release_1_1.rst`).

## Targets and results

The block is **signed off** and released as **1.1**: `make signoff
THREADS=10 SIGNOFF_CORES=8` in a fresh clone of commit `a893cc9`, with
`build` a link to an empty folder under `/var/cache` and an empty `HOME`,
built everything in one call (1 hour 8 minutes on 15 cores) and ended in
**SIGNOFF PASS** (29 checks passed, none failed; lock, frozen, levels,
faults and record not applicable in that run), with every script of `make
measure` passing on the final layout and each failing on its bad input, the
`rebuilt` check holding the committed views equal to the run's (5 of 5),
and `make read-views` passing in both modes at slow and fast. `signoff run
signoff/cuillin_ical.toml --release` on that layout, from the project's
folder at commit `b1457da` (the run's `runs/signoff.csv` committed), ended
in **SIGNOFF PASS** as well (31 checks passed, lock, rebuilt and record
among them; frozen, levels and faults not applicable). The figures below
come from run 013 (`runs/013_release_1_1.rst`); each names the check or
script that printed it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Column throughput (`FIGURE column_cycles`) | at most 385 cycles | 384 | bench, workload run |
| Latency, frame-store read to output | one value, at most 20 | 16 for all 5,376 returns | `make measure-latency` |
| Setup, functional, slow corner, 7.27 ns | WNS ≥ 0 at sign-off | +0.160 ns (typical +2.646, fast +2.933) | sign-off `slack` |
| Setup, shift mode | WNS ≥ 0 | +16.972 ns at slow | sign-off `slack` |
| Hold, both modes, every corner | WNS ≥ 0 at sign-off | +0.051 ns at fast (slow: +0.177 functional, +0.142 shift) | sign-off `slack` |
| Slew, capacitance, fanout (kit limits, 8 on clocks too) | no pin over | none over, 19 of 19 items | sign-off `electrical` |
| Hold-buffer area | under 8% of cell area | 1.64% (848 cells) | `make measure-hold` |
| Fanout per flop through buffer trees | at most 16 | 14, 0 of 6,376 flop outputs over 16 | `make measure-fanout` on the final layout |
| Idle power ratio | at most 15% | 11.5% (macros excluded) | `make measure-idle-power` on the final layout |
| Start utilization | 54% | 54.2% | `make measure-utilization` |
| Die area (fixed at RTL freeze) | at most 2,250,000 µm² | 2,245,364 µm² (2,113.92 × 1,062.18 µm) | sign-off `goals` |
| Cells, final | about 32,000 (ceiling 64,000) | 47,459 without fill, 846,762 µm² | flow report `6_final` |
| Scan | eight balanced chains | 8 chains of 751 through 6,008 flops; shift simulation passes on the final layout | `make measure-scan` |
| Four-state run | no unknown control output after reset | 0 unknown samples in 86,240 | `make measure-unknown` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (29 of 30 from commit `d2400c9`) | sign-off `mutants` |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches | sign-off `coverage` |
| DRC, antennas | clean | 0 DRC markers (862 rules), 0 antenna nets | sign-off `drc`, `antenna` |
| LVS | clean | 0 opens, 0 shorts (127,202 instances, 47,954 nets, 233 ports) | sign-off `lvs` |
| Static IR drop | 3% per rail | 0.087% VDD, 0.085% VSS | sign-off `ir` |
| Power, workload | — | 18.37 mW at typical (clock 7.82 mW, SRAMs 3.46 mW) | sign-off `power` |
| Clock-pin slew | 150 ps | 119.5 ps at `u_frame_store.capture_word[49]`, 0 of 6,009 pins over | sign-off `clocks` |
| Port skew | 0.5 ns (`clk`), 0.6 ns (`cfg_clk`) | 0.143 and 0.438 ns at slow | sign-off `clocks` |
| Clock insertion, slow (earliest, mean, latest) | — | `clk` 2.323, 2.558, 2.861 ns; `cfg_clk` 2.513, 2.555, 2.993 ns | `make measure-clock` |
| Clock insertion, fast | — | `clk` 1.038, 1.141, 1.300 ns; `cfg_clk` 1.102, 1.121, 1.293 ns | `make measure-clock` |
| Clock pin capacitance, slow | — | `clk` 0.0223 pF (buffered port), `cfg_clk` 0.0154 pF | the timing models |
| Hand-off views | rebuilt equal | LEF equal, the four Liberty models 0 entries differ | sign-off `rebuilt` |
| Timing models against sign-off | never optimistic, pessimism at most 0.20 ps | never optimistic; at most 0.121 ps pessimistic over 348 (func) and 384 (shift) port figures a corner | `make read-views` |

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
| `views/` | the committed hand-off views (abstract LEF; Liberty models of the func and shift modes at slow and fast) |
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
missing and calls it (7 minutes on this machine at commit `d1f205b`, in a
fresh clone with an empty `HOME`, beside run 013).

The sign-off build is:

    make signoff THREADS=10

It builds everything from a clean checkout to GDS (synthesis, scan, floor
plan, placement, clock tree, global and detailed routing, a functional and a
shift-mode ECO round on the routed layout, the final database and the GDS),
writes the hand-off views, runs the project's own scripts on the final
layout and each on its bad input, runs `signoff run
signoff/cuillin_ical.toml --record` (both modes, the slow, typical and fast
corners), which writes `runs/signoff.csv`, and ends with `make read-views`
and its two cases. Run 013 took 38 minutes on ten threads to the views,
most of it in detailed routing and the ECO rounds, the project's scripts and
their cases 9 minutes, the sign-off run 21 minutes, most of it in its DRC,
and the read-back under a minute. The `[[rebuilt]]` check compares the committed
views with the ones the run builds, so it passes only when the committed
views came from the same flow, RTL and thread count: run 013 rebuilt the
committed views byte for byte.

The release check is `signoff run signoff/cuillin_ical.toml --release`
on the same build folder (9 minutes on eight jobs for run 013); it
compares the limits with the locked ones and `runs/signoff.csv` with the
run's figures, so it is run from the project's folder after the record is
committed.

`make read-views` reads the views back as an integrator would: the abstract
in a floorplan session, and each of the four timing models (func and shift,
slow and fast) in a timing session of its own, in a top that drives the
clock pins as sign-off does, with the constraints' loads and budgets. Each
port's model slack is compared with sign-off's figure for that port from the
same layout, for setup and hold of every port group that has a budget in
that mode; a model figure more optimistic than sign-off's by over 0.01 ps,
or more pessimistic by over 0.20 ps, fails (the bound is derived in the
integration notes, section 4.3). It also gives each group's model slack
with the budgets counted from the mean arrival, which must not be negative.
`make read-views-case` shows that a moved pin is refused, and `make
read-views-derate-case` that a model written by `write_timing_model`
without the derates is refused as optimistic. On run 013 the models were
never optimistic and at most 0.121 ps pessimistic, over 348 port figures in
the functional mode and 384 in the shift mode at each corner.

`make record` writes the release record's extras from the build and
sign-off folders: the three worst setup paths at slow and hold paths at fast
of each mode as excerpts (`scripts/path_excerpts.py`, checked against
sign-off's endpoint table, with a case that a report cut short is refused)
and the floorplan and routing pictures (`scripts/layout_picture.py`).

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

The figures in this README come from run 013
(`runs/013_release_1_1.rst`): one `make signoff` in a fresh clone of commit
`a893cc9` (RTL of commit `fa0fc01`, flow of commit `d97b0fa`, views of
commit `1a218e8`, which the run rebuilt byte for byte); `runs/signoff.csv`,
the pictures and the worst-path excerpts were written from that run (commit
`b1457da`). The RTL freeze was declared at commit `24d6529`; the one RTL
change after it (commit `fa0fc01`, registered pulse-width reads) names run
006's sign-off report as its reason, and no RTL has changed since.

**Release 1.1** is run 013's layout with the files of commit `b1457da`:
`signoff run signoff/cuillin_ical.toml --release`, from the project's
folder at that commit with `build` set to run 013's build folder, ended in
SIGNOFF PASS with 31 checks passed (frozen, levels and faults not
applicable) in 9 minutes on eight jobs (`runs/013_release_1_1.rst`).
The commits after `b1457da` change documents, except `d2400c9`, which
extends the `sparse` test case to catch mutant 26 and changes neither the
layout nor the figures of `runs/signoff.csv`; `signoff run --only
design,bench,coverage,mutants,gatesim` with it on run 013's layout passed,
with 29 of 30 and 18 of 20 mutants caught.

**Release 1.0** was run 011's layout with the files of commit `b7895e0`
(`runs/011_one_call_signoff.rst`). Since then: an sg13g2_buf_16 at the
`clk` port drives the clock tree (`flow/cts.tcl`), which lowers the pin's
load on the SoC's clock tree from 0.149 pF to 0.022 pF at slow; the Liberty
models, one for each mode at slow and fast, carry sign-off's 5% derates in
their arcs, the clock pins' edge and no doubled output load
(`flow/views.tcl`); and `make read-views` compares every budgeted port group
in both modes with sign-off and passes, where release 1.0's models were up
to 0.119 ns optimistic and the read-back failed. The layout's setup slack at
slow went from +0.178 to +0.160 ns and hold at fast from +0.050 to
+0.051 ns.

Closed:
- specification, interface, integration datasheet and review findings (R1
  to R8, C1 to C4, F1 to F4), each with the run that covers it
- reference model; RTL of every unit at full size; the testbench with its
  runs, all passing; coverage and mutants above their bars, in CI
- sign-off: SIGNOFF PASS on run 013's layout from one `make signoff` in a
  fresh clone with an empty build folder, with every project script passing
  and `make read-views` passing (run 013)
- setup and hold in both modes at every corner, and every slew,
  capacitance and fanout pin within the kit's limits (run 013)
- clock-pin slew: the flow buffers each register more than 300 µm from its
  clock net's driver (`flow/cts.tcl`); the worst pin is 119.5 ps against
  150 (run 013; run 010 had 187.7 ps at `u_tables.read_gain[1]`)
- clock ports: the `clk` pin drives one sg13g2_buf_16 beside the port,
  0.0223 pF at slow (run 013; release 1.0: 0.1492 pF); `cfg_clk` drives one
  delay buffer of its tree over a short wire, 0.0154 pF, and gets no buffer
  of its own (integration notes, section 3)
- timing models: `make read-views` passes on run 013's views and sign-off,
  never optimistic and at most 0.121 ps pessimistic against the bound of
  0.20 ps derived in the integration notes (section 4.3), and refuses a
  model written without the derates (0.18 to 0.22 ns optimistic at slow)
- fanout: the flow copies each register with more than 13 loads after
  synthesis and shares its loads out (`flow/replicate.tcl`, run 009); the
  worst flop output of run 013 drives 14 loads, against 16
- global routing and detailed routing agree within the aim of 0.2 ns:
  +0.069 against +0.161 ns at slow in run 013 (run 006: −0.138 against
  −2.471 ns)
- the outline, fixed at RTL freeze (die 2,245,364 µm², goal at most
  2,250,000)
- releases 1.0 (run 011, commit `b7895e0`) and 1.1 (run 013, commit
  `b1457da`), each from `signoff run --release` on its layout
- hand-off views: the abstract LEF and the four Liberty models are committed
  under `views/`, and sign-off's `rebuilt` check held them to the ones run
  013 built

Open:
- tool: sign-off counts the port budgets from the late arrival (for a max
  delay) or the early arrival (for a min delay) of the register nearest the
  mean, not from the mean it reports. In run 013 that register lies
  0.128 ns (`clk`) and 0.126 ns (`cfg_clk`) from the mean at slow and
  0.057 and 0.056 ns at fast, so sign-off's output figures are that much
  optimistic and its input figures that much pessimistic against the
  integration notes' budgets. No check fails under it. The smallest own
  check is the mean-based table of `make read-views`: with the mean as
  reference the output setup slack at slow is 2.010 ns and the output hold
  slack at fast 0.063 ns, both positive (run 013).
- three mutants of sign-off's `mutants` check survive the bench, within its
  bars (29 of 30, 18 of 20 from commit `d2400c9`, whose `sparse` case
  catches a fourth, number 26, a bank-eligibility term of the write buffer
  stuck at 0). For each, the reasoning below follows the RTL; no proof
  tool has confirmed it, and no test catches them:
  - 18, the table clock gate's test enable inverted at its SCE pin
    (`rtl/ical_clock_gate.sv`, line 12): the table clock then runs every
    cycle, but every register and SRAM behind the gate loads only under a
    condition that is already a term of the gate's enable, so only power
    changes;
  - 106, the table port's request stuck at 1 in the pulse-width column
    logic (`rtl/ical_tables.sv`, line 43): the column is read one and three
    edges after the request, and the access address that it loads from
    cannot change before the access completes, so the value read is the
    same;
  - 97, the column tracker's pipeline clock enable left without reset
    (`rtl/ical_column_tracker.sv`, line 367): the mutant loses one datapath
    edge after a core reset; a simulation of the original and the mutant
    on the `core_reset` case differed in `out_data` on 15,745 edges, all
    with `out_valid` low, where the interface does not define it.
- the models' guard band of 0.1 ps and the interpolation between their
  table points (within 0.9 ps up to 0.0936 pF of outside load, 45 ps up to
  1.2 pF) are margins the SoC must keep (integration notes, section 4.2)
- the padding of the clock tree (buffers ahead of the root gates and on
  `cfg_clk`'s root, which aligns the two domains for shift-mode hold) stays
  as it is; it cost 0.08% of the cell area in run 008
- detailed routing gave 0.09 ns more setup slack than global routing in run
  013 (0.1 ns in run 011), for a cause not traced
