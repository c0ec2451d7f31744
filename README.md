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

Release 1.3's layout (run 018): the frame-store SRAM strips on the north and
south edges, the turned table SRAMs at two corners, the standard-cell rows
between them, the TopMetal1 supply stripes, and the signal pins on the west
and east edges.

## Targets and results

The figures of release 1.3 come from run 018 (`runs/018_antenna_diodes.rst`),
one build with `THREADS=10 SIGNOFF_CORES=8` in a fresh clone, finished by
`make signoff` started at commit `abf6e88` and signed off with the models
of `07cd208`, and the release check on its build
folder at commit `f3133fe`. Those of release 1.2 come from run 017
(`runs/017_release_1_2.rst`, commit `2def918`).

| Target | Limit | Release 1.3 (run 018) | Release 1.2 (run 017) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | `signoff run --release` |
| Column throughput | at most 385 cycles | 384 | 384 | bench, `column_cycles` |
| Latency, read to output | one value, at most 20 | 16 | 16 | `make measure-latency` |
| Setup, functional, slow | ≥ 0 | +0.134 ns | +0.086 ns | sign-off `slack` |
| Hold, both modes, all corners | ≥ 0 | +0.051 ns at fast | +0.051 ns at fast | sign-off `slack` |
| Workload power, typical | at most 16.0 mW | 14.329 mW | 14.318 mW | sign-off `power`, goal |
| Clock network power, workload | at most 5.5 mW | 4.318 mW | 4.312 mW | `make measure-clock-power` |
| Idle standard-cell power | at most 6.0 mW and 15 % | 5.406 mW, 10.3 % | 5.406 mW, 10.3 % | `make measure-idle-power` |
| Idle, every root gate closed | none | 2.256 mW | 2.246 mW | `make measure-idle-power-closed` |
| `clk` register skew, slow | at most 0.40 ns | 0.277 ns | 0.273 ns | `make measure-clock` |
| Clock-pin slew, typical | 150 ps | 107.8 ps | 107.7 ps | sign-off `clocks` |
| Port skew, `clk` / `cfg_clk` | 0.5 / 0.6 ns | 0.102 / 0.138 ns | 0.094 / 0.140 ns | sign-off `clocks` |
| Slew, capacitance, fanout 8 | none over | none over | none over | sign-off `electrical` |
| Fanout per flop | at most 16 | 14 (33 with antenna diodes counted as loads) | 15 (no SRAM diodes) | `make measure-fanout` |
| Hold-buffer area | under 8 % | 0.97 % (479) | 0.98 % (484) | `make measure-hold` |
| Start utilization | 54 % | 54.2 % | 54.2 % | `make measure-utilization` |
| Die area | at most 2,250,000 µm² | 2,245,364 µm² | same | sign-off `goals` |
| Scan | 8 balanced chains | 8 chains pass shift | same | `make measure-scan` |
| Unknown outputs after reset | none | 0 of 86,240 | 0 | `make measure-unknown` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90 % | 100 % lines, 99.3 % branches | same | sign-off `coverage` |
| DRC, LVS, antennas (`check_antennas`) | clean | clean | clean | sign-off |
| Antennas in the GDS, SRAM metal counted | none over 200 (200 to 220 listed, stands) | none reported | not run (an outside measurement of its GDS gave 2 nets over, 254 and 229 at Metal3) | `make measure-antennas` |
| Static IR drop | 3 % | 0.051 % | 0.051 % | sign-off `ir` |
| Timing models against sign-off | never optimistic | passed: 348 figures in func, 384 in shift, per corner, none optimistic (`reg_req` hold from the project's flat session) | passed | `make read-views` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/cuillin_ical.toml` counts.
It also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD-flow-scripts ihp-sg13g2 platform in `$FLOW_HOME`.

Sign-off's `antenna` check runs `check_antennas`, which counts the routed
metal only: it sees neither the SRAMs' own wire nor which layer joins a
driver, and the kit's KLayout antenna deck passes most such nets. The
project's `make measure-antennas` stands in for that part: it runs the
kit's deck on the final GDS, changed at run time to count a diode or driver
only from the layer that joins it (`scripts/strict_antenna_deck.sh`), and
fails on any gate that the deck reports (`scripts/antenna_layout.py`). It
is the project's own check, not sign-off's.

## Use

The test command, which CI runs, is:

    make check

It runs the model's tests, compares the generated cases, runs the bench,
coverage and mutants through `signoff run --only`, runs the idle-gate probe,
builds through placement with its gate, runs the floorplan check and
`signoff run --early`, and sees the layout antenna check refuse its bad
input. The whole build and sign-off is:

    make signoff THREADS=10 SIGNOFF_CORES=8

It builds everything to GDS and the hand-off views in `build/`, runs the
project's scripts on the final layout and each on its bad input, runs
sign-off with `--record` (which writes `runs/signoff.csv`) and, beside it,
the layout antenna check `make measure-antennas` (over half an hour on one
core), and then the clock-power check, `make read-views` and `make
table-linearity`. A run
repeats exactly at a given `THREADS`. The release check runs on the same
build folder:

    signoff run signoff/cuillin_ical.toml --release -D build=BUILD/flow --out build/signoff/release

The proofs of two surviving mutants run outside CI, in about 25 minutes:

    make prove-survivors prove-survivors-case

## Status

**Release 1.3** is run 018's layout with the files of commit
`f3133fe`. It adds an antenna diode at each SRAM input that a cell
drives and at each cell input that an SRAM drives (`flow/macro_diodes.tcl`,
`doc/integration.rst` section 1.4), and the layout antenna check `make
measure-antennas`, which counts the SRAMs' own metal and gates in the GDS
where sign-off's `check_antennas` does not. Run 018 was built
in one clone: through the clock tree at `d383be7` and from global routing
at `a5d8eca` (the stages up to the tree are the same at both), then `make
signoff` at `abf6e88` (with `07cd208`'s models pulled in before its
sign-off run), which ended in SIGNOFF PASS (29 checks) with every
project script passing and refusing its bad input, the layout antenna check
and `make read-views` included. `signoff run --release` on that build
folder ended in SIGNOFF PASS (31 checks, from the project's folder at
`f3133fe`). The views and `runs/signoff.csv` are run 018's. Against
`07cd208`, `f3133fe` changes documents, `runs/signoff.csv` and one comment
in `flow/macro_diodes.tcl`, a stage input, so a `make signoff` from it
redoes the stages from global routing; that repeat has not been run. Later
commits change documents and run records only.

Release 1.2 is run 017's layout with the files of commit `2def918` (runs
016 and 017).
Release 1.1 is run 013's layout with the files of commit `b1457da`, and
release 1.0 run 011's with those of `b7895e0`.

Open items: two surviving mutants rest on reasoning only (98 changes
`out_data` only while `out_valid` is low, and 103 is argued unreachable),
while 18 and 108 are proved equivalent by `make prove-survivors` (108 given
the minimum configuration reset of specification section 5.3). The SoC must
keep the timing models' margins and note sign-off's port-budget reference
(`doc/integration.rst`, section 9). The block's input pins have no antenna
diode, so the SoC checks what its wire adds there (section 1.4). Eight SRAM
diodes sit on a buffer that drives nothing else, where the first ECO round
split their net after they were placed (`runs/018_antenna_diodes.rst`). The
fanout target is judged on logic loads; counted with the antenna diodes,
four flops that write the kernel SRAM's bit masks drive 25 to 33 pins. The
figures above come from commits `abf6e88` and `07cd208` (run 018) and `2def918` (run
017).
