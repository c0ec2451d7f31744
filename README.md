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

Release 1.2's layout (runs 016 and 017): the frame-store SRAM strips on the north and
south edges, the turned table SRAMs at two corners, the standard-cell rows
between them, the TopMetal1 supply stripes, and the signal pins on the west
and east edges.

## Targets and results

The figures come from run 017 (`runs/017_release_1_2.rst`), one `make
signoff THREADS=10 SIGNOFF_CORES=8` in a fresh clone of commit `2def918`,
and the release check on its build folder. Run 017 repeated run 016's
layout (`ed7f164`) byte for byte at every stage and in every view.

| Target | Limit | Release 1.2 (run 017) | Release 1.1 (run 013) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | `signoff run --release` |
| Column throughput | at most 385 cycles | 384 | 384 | bench, `column_cycles` |
| Latency, read to output | one value, at most 20 | 16 | 16 | `make measure-latency` |
| Setup, functional, slow | ≥ 0 | +0.086 ns | +0.160 ns | sign-off `slack` |
| Hold, both modes, all corners | ≥ 0 | +0.051 ns at fast | +0.051 ns | sign-off `slack` |
| Workload power, typical | at most 16.0 mW | 14.318 mW | 18.373 mW | sign-off `power`, goal |
| Clock network power, workload | at most 5.5 mW | 4.312 mW | 7.819 mW | `make measure-clock-power` |
| Idle standard-cell power | at most 6.0 mW and 15 % | 5.406 mW, 10.3 % | 7.386 mW, 11.5 % | `make measure-idle-power` |
| Idle, every root gate closed | none | 2.246 mW | not measured | `make measure-idle-power-closed` |
| `clk` register skew, slow | at most 0.40 ns | 0.273 ns | 0.538 ns | `make measure-clock` |
| Clock-pin slew, typical | 150 ps | 107.7 ps | 119.5 ps | sign-off `clocks` |
| Port skew, `clk` / `cfg_clk` | 0.5 / 0.6 ns | 0.094 / 0.140 ns | 0.143 / 0.438 ns | sign-off `clocks` |
| Slew, capacitance, fanout 8 | none over | none over | none over | sign-off `electrical` |
| Fanout per flop | at most 16 | 15 | 14 | `make measure-fanout` |
| Hold-buffer area | under 8 % | 0.98 % (484) | 1.64 % (848) | `make measure-hold` |
| Start utilization | 54 % | 54.2 % | 54.2 % | `make measure-utilization` |
| Die area | at most 2,250,000 µm² | 2,245,364 µm² | same | sign-off `goals` |
| Scan | 8 balanced chains | 8 chains pass shift | same | `make measure-scan` |
| Unknown outputs after reset | none | 0 of 86,240 | 0 | `make measure-unknown` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90 % | 100 % lines, 99.3 % branches | same | sign-off `coverage` |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| Static IR drop | 3 % | 0.051 % | 0.087 % | sign-off `ir` |
| Timing models against sign-off | never optimistic | passed: 348 figures in func, 384 in shift, per corner, none optimistic (`reg_req` hold from the project's flat session) | passed | `make read-views` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/cuillin_ical.toml` counts.
It also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD-flow-scripts ihp-sg13g2 platform in `$FLOW_HOME`.

## Use

The test command, which CI runs, is:

    make check

It runs the model's tests, compares the generated cases, runs the bench,
coverage and mutants through `signoff run --only`, runs the idle-gate probe,
builds through placement with its gate, and runs the floorplan check and
`signoff run --early`. The whole build and sign-off is:

    make signoff THREADS=10 SIGNOFF_CORES=8

It builds everything to GDS and the hand-off views in `build/`, runs the
project's scripts on the final layout and each on its bad input, runs
sign-off with `--record` (which writes `runs/signoff.csv`), and then the
clock-power check, `make read-views` and `make table-linearity`. A run
repeats exactly at a given `THREADS`. The release check runs on the same
build folder:

    signoff run signoff/cuillin_ical.toml --release -D build=BUILD/flow --out build/signoff/release

The proofs of two surviving mutants run outside CI, in about 25 minutes:

    make prove-survivors prove-survivors-case

## Status

**Release 1.2** is commit `2def918`: one `make signoff` from a clean
checkout of it (run 017) ended in SIGNOFF PASS with every project script
passing and refusing its bad input, `make read-views` included, and
`signoff run --release` on that layout ended in SIGNOFF PASS (31 checks,
from the project's folder at `348b669`). The views
and `runs/signoff.csv` are that run's. Against release 1.1 it adds the
write-buffer and tracker root gate, a clock tree rebuilt for power and a
buffered, balanced `cfg_clk` tree, which lower the workload power from
18.37 to 14.32 mW and the clock skew from 0.538 to 0.273 ns. The one
timing-model arc that sign-off's endpoint table does not hold (`reg_req`
hold) is compared against a flat timing session of the project's own,
checked against that table (`doc/integration.rst`, section 4.3).

Release 1.1 is run 013's layout with the files of commit `b1457da`, and
release 1.0 run 011's with those of `b7895e0`.

Open items: two surviving mutants rest on reasoning only (98 changes
`out_data` only while `out_valid` is low, and 103 is argued unreachable),
while 18 and 108 are proved equivalent by `make prove-survivors` (108 given
the minimum configuration reset of specification section 5.3). The SoC must
keep the timing models' margins and note sign-off's port-budget reference
(`doc/integration.rst`, section 9). The figures above come from commit
`2def918`.
