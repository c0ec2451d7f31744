.. ============================================================================
.. 011_one_call_signoff.rst    The clock-sink buffers to GDS and sign-off
.. ============================================================================

===================================================
Run 011: clock-sink buffers, one build, sign-off
===================================================

Run 011 carries the clock-tree step of commit ``46cc1d7`` (a buffer beside
each register far from its clock net's driver) through routing and
sign-off. Timing is in the functional mode, setup at the slow corner and
hold at the fast corner unless named. Stage figures are the flow's own
reports (``build/flow/reports``), read with sign-off's capacitance scale.

How the run went
================

``make gds views THREADS=10`` was started at 15:25 in a fresh clone of
commit ``1bddcff`` (RTL of commit ``fa0fc01``), with ``build`` a link to an
empty folder under ``/var/cache``. It ran in one call without a stop:
synthesis at 15:26, the placement gate at 15:36, the clock tree at 15:44,
global routing at 16:07, detailed routing at 16:32, the functional ECO round
at 16:46, the shift round at 17:04, the final database at 17:06, the GDS at
17:08 and the views at 17:10 (1 hour 45 minutes).

Synthesis and placement gave the same files as run 010 (``1_synth.v`` and
``4_place.odb`` compare equal byte for byte); the clock tree and global
route gave the same figures as build folder ``flow11`` of run 010's record,
which ran the same scripts at eight threads.

The committed views were run 010's, so the two Liberty models that run 011
built differed from them (the abstract LEF was the same file). They were
committed as ``ecced18``. ``make signoff THREADS=10 SIGNOFF_CORES=6`` was
then started at 17:16 in a second fresh clone, of ``ecced18``, with
``build`` a link to the same build folder: since commit ``1bddcff`` the
Makefile redoes a stage only when the content of one of its inputs changes,
and ``ecced18`` changes no input of a stage, so make went straight to the
project's scripts and the sign-off run, with no stage redone.

Stages
======

.. table:: Stages of run 011 against run 010

   ====================  ==============  ==============  ==============  ==============
   Stage                 Setup, run 010  Setup, run 011  Hold, run 010   Hold, run 011
   ====================  ==============  ==============  ==============  ==============
   placement             +0.176          +0.176          (ideal)         (ideal)
   clock tree            +0.074          +0.074          +0.064          +0.065
   global route          +0.090          +0.076          +0.050          +0.051
   detailed route        +0.065          +0.175          +0.014          +0.002
   functional ECO        +0.067          +0.179          +0.048          +0.050
   shift ECO, final      +0.067          +0.178          +0.050          +0.050
   ====================  ==============  ==============  ==============  ==============

The clock tree stage split two clock nets over eight loads and gave 13
registers more than 300 µm from their clock net's driver 7 buffers. Global
routing ended with no overflow (35.8% of the resources used) and detailed
routing with no violation. Detailed routing gave more setup slack than
global routing here (+0.175 against +0.076 ns), where run 010 had lost
0.025 ns. The cause was not traced. The ECO rounds inserted 34 hold buffers
(functional) and 1 (shift). The final layout has 47,471 cells without fill,
847,025 µm² of standard cells, 865 hold buffers (1.67% of the cell area) and
43 antenna diodes.

The project's scripts
=====================

``make measure`` on the final layout, from the make call's log::

   PASS latency 16 cycles over 5376 returns (limit: one value, at most 20)
   PASS four-state: 0 unknown samples in 86240 checked after reset
   PASS fanout: worst flop output drives 14 loads through buffer trees,
        0 of 6376 outputs over 16 (build/flow/6_final.odb)
   PASS hold buffers: 1.67 % of cell area (865 buffers, 14125 of 847025 um2, limit 8 %)
   PASS utilization: 54.2 % of the core (start target 54 % within 1 point)
   PASS idle power: 11.4 % of full load (limit 15 %), macros excluded
   PASS scan shift: 8 of 8 chains give the pattern at scan_out after their length (6008 flops)
   PASS clock report: register skew at slow clk 0.557 ns, cfg_clk 0.463 ns, limit none
   PASS clock report: register skew at fast clk 0.265 ns, cfg_clk 0.179 ns, limit none

Each script then failed on its bad input with the reason it must give
(``make measure-cases`` in the same call).

Sign-off
========

``signoff run signoff/cuillin_ical.toml -j 6 --record`` from the make call,
in the clone (so the lock was not compared), on the final database and
GDS::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 363 s
   PASS  slack        42 of 42 items passed, 370 s
   PASS  clocks       16 of 16 items passed, 745 s
   PASS  lvs          11 of 11 items passed, 1436 s
   PASS  ir           2 of 2 items passed, 1745 s
   PASS  mutants      2 of 2 items passed, 2029 s
   PASS  drc          3 of 3 items passed, 3853 s
   SIGNOFF PASS cuillin_ical: 29 passed; not applicable: lock, frozen,
   levels, faults, record

The other checks (design, size, bench, structure, placement, antenna,
crossings, grid, coverage, macros, parasitics, corners, exceptions,
constrained, sdc, routing, power, equiv, gatesim, rtl, goals) passed too.
``runs/signoff.csv`` was written by this run (18 figures). The worst
clock-pin slew is now 137.6 ps at ``u_frame_store.capture_word[49]``
(typical corner, limit 150 ps), and ``u_tables.read_gain[1]``, which was
187.7 ps in run 010, is no longer the worst pin.

.. table:: Sign-off figures, run 010 against run 011

   ==================================  ==================  ==================
   Figure                              Run 010             Run 011
   ==================================  ==================  ==================
   verdict                             SIGNOFF FAIL        SIGNOFF PASS
   setup, func, slow / typical / fast  +0.067 / +2.663 /   +0.178 / +2.661 /
                                       +2.945 ns           +2.946 ns
   setup, shift, slow                  +17.028 ns          +17.060 ns
   hold, func, fast / slow             +0.050 / +0.155 ns  +0.050 / +0.167 ns
   port skew, slow, ``clk``            0.170 ns            0.153 ns
   port skew, slow, ``cfg_clk``        0.425 ns            0.421 ns
   clock-pin slew, typical             **187.7 ps**        137.6 ps
   LVS                                 **crashed**         0 opens, 0 shorts
   DRC                                 0 markers           0 markers (862 rules)
   IR drop, VDD / VSS                  0.086% / 0.084%     0.086% / 0.084%
   power, workload, typical            18.31 mW            18.34 mW
   cell area (sign-off)                847,163 µm²         847,259 µm²
   ==================================  ==================  ==================

Views read back
===============

``make -k read-views read-views-case`` in the clone after the sign-off run:
the abstract passed every check, and the copy with ``in_valid`` moved to
Metal4 was refused. The timing models still differ from sign-off's port
figures, as in run 010::

   output_setup/func/slow_1p08V_125C  out_valid     2.154   2.2726  +0.1186  FAIL
   output_hold/func/slow_1p08V_125C   out_data[28]  0.32636 0.2863  -0.0400  FAIL
   setup/func/fast_1p32V_m40C         in_data[42]   3.2688  3.3861  +0.1173  FAIL
   output_setup/func/fast_1p32V_m40C  out_valid     2.9456  2.9727  +0.0271  FAIL
   output_hold/func/fast_1p32V_m40C   out_data[28]  0.11485 0.1191  +0.0042  FAIL

The models give the ``clk`` pin 0.1492 pF at slow (run 010: 0.1287), the
wire from the port to the tree's root buffer at the die's middle. Run 012
(``012_clock_port_buffer.rst``) puts a buffer at the port.

Cause of the differences
------------------------

Two of the differences were traced term by term in OpenROAD sessions on
this run's final database and SPEF, set up as sign-off's timing run and as
the read-back's top; both reproduced the figures above to the last digit.
The sessions were not kept in the repository.

.. table:: Model slack less sign-off's, by term (ns)

   ==========================================  ===========================  =========================
   Term                                        ``in_data[42]`` setup, fast  ``out_valid`` setup, slow
   ==========================================  ===========================  =========================
   no OCV derate in the model's arcs           +0.085                       +0.179
   sign-off's budget reference                 +0.057                       −0.130
   clock-port slew left out of the clock arcs  +0.021                       +0.096
   read-back's port driver and wire            −0.011                       +0.001
   output load counted twice in the read-back  —                            −0.026
   total                                       +0.132                       +0.119
   ==========================================  ===========================  =========================

``write_timing_model`` wrote the same Liberty with the block's 0.95 and 1.05
derates, with OCV set explicitly and with every derate at 1.0, so the
model's arcs are nominal, while ``scripts/read_views.tcl`` takes them as
derated. The models were written with 0.020 pF on the outputs, which their
first table point already holds, and the read-back adds the same load
again. The ``clk`` pin's slow edge from sign-off's ``sg13g2_buf_4`` into
0.149 pF (0.259 ns at ``clkbuf_0_clk/A`` at slow, against 0.056 ns with no
driver) is not in the scalar clock arcs.

tool: sign-off counts the port budgets from the register nearest the mean
arrival, whose late arrival under OCV it then takes (2.7345 ns at slow
against the mean of 2.6043 that its report gives; 1.1906 against 1.1339 at
fast). This makes its input setup figures 0.057 to 0.130 ns more
pessimistic than the mean-based budgets of the integration notes, and its
output setup figures as much more optimistic. The output setup slack at
slow with the mean as reference is 2.154 − 0.130 = 2.024 ns, so no port
budget depends on it.

Not yet done: writing the models with the derates in their arcs, the clock
ports driven as sign-off drives them and no output load, and a read-back
that takes sign-off's reference offset out before it compares. Hold, the ``cfg_clk`` ports and the
typical corner were not traced.

Release run
===========

With ``runs/signoff.csv`` and the layout picture committed (``b7895e0``),
``signoff run signoff/cuillin_ical.toml --release -j 8 -D build=<run 011's
build folder> --out build/signoff/release`` was run from the project's
folder at 19:01 and ended at 19:26::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 191 s
   PASS  clocks       16 of 16 items passed, 327 s
   PASS  lvs          11 of 11 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1035 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cuillin_ical: 31 passed; not applicable: frozen, levels, faults

Every other check passed as in the make call's run. This is release 1.0.
The README, the integration notes and these run records were being
written in the same folder while it ran; the configuration names none of
them.

Open after this run
===================

* the timing models' differences from sign-off's port figures (above), with
  their causes traced and the fix not yet made;
* the clock tree's padding ahead of the root gates and on ``cfg_clk``,
  as in run 010.
