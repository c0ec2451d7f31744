.. ============================================================================
.. 010_replicated_signoff.rst    Replicated registers to GDS and sign-off
.. ============================================================================

==========================================
Run 010: replicated registers to sign-off
==========================================

``make signoff THREADS=10 SIGNOFF_CORES=6`` started at 10:05 in a fresh
clone of commit ``afef306`` (RTL of commit ``fa0fc01``, register replication
of run 009, timing models without a clock driver), with ``build`` a link to
an empty folder under ``/var/cache``. Timing is in the functional mode, setup
at the slow corner and hold at the fast corner unless named. Stage figures
are the flow's own reports (``build/flow/reports``), read with sign-off's
capacitance scale.

How the run went
================

Synthesis, scan, floorplan and placement took 13 minutes, the clock tree
11, global routing 26 and detailed routing 43 (database at 11:36). The
functional ECO round then stopped after its hold repair::

   [INFO RSZ-0032] Inserted 15 hold buffers.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8181/X'
   and net 'net8181' at grid (190800, 673200): found route to 1 pins, expected 3
   Error: eco.tcl, 58 RSZ-0074

It was the slew repair after hold repair, which had failed in the same way
in run 008's shift round and had changed nothing in run 008's functional
round. Commit ``f18aa92`` removes it (sign-off's electrical check covers the
hold buffers' nets). The clone was brought to that commit and ``make
signoff`` called again at 11:45; make started again from the routed database
of 11:36, since no input of the earlier stages had changed. The two ECO
rounds, the final stage and the GDS were done at 12:20, the views at 12:21.
So the final layout came from two make calls; the stages before the ECO
ran once, with the scripts of ``f18aa92`` (the same as ``afef306`` for
them).

The views that the run built were copied into the clone's ``views/``
before its sign-off run, since the committed ones were run 008's, and were
committed as ``db4fe1b``; the abstract LEF was the same file as run 008's.

Stages
======

.. table:: Stages of run 010 against run 008

   ====================  ==============  ==============  ==============  ==============
   Stage                 Setup, run 008  Setup, run 010  Hold, run 008   Hold, run 010
   ====================  ==============  ==============  ==============  ==============
   placement             +0.186          +0.176          (ideal)         (ideal)
   clock tree            +0.044          +0.074          +0.009          +0.064
   global route          +0.088          +0.090          +0.030          +0.050
   detailed route        +0.057          +0.065          +0.010          +0.014
   functional ECO        +0.056          +0.067          +0.049          +0.048
   shift ECO, final      +0.056          +0.067          +0.049          +0.050
   ====================  ==============  ==============  ==============  ==============

Global routing ended with no overflow (35.8% of the resources used) and
detailed routing with no violation. The ECO rounds inserted 15 hold buffers
(functional) and 5 (shift). The final layout has 47,470 cells without fill,
846,929 µm² of standard cells, 863 hold buffers (1.66% of the cell area)
and 43 antenna diodes.

The project's scripts
=====================

``make measure`` on the final layout, from the run's log::

   PASS latency 16 cycles over 5376 returns (limit: one value, at most 20)
   PASS four-state: 0 unknown samples in 86240 checked after reset
   PASS fanout: worst flop output drives 14 loads through buffer trees,
        0 of 6376 outputs over 16 (build/flow/6_final.odb)
   PASS hold buffers: 1.66 % of cell area (863 buffers, 14092 of 846929 um2, limit 8 %)
   PASS utilization: 54.2 % of the core (start target 54 % within 1 point)
   PASS idle power: 11.4 % of full load (limit 15 %), macros excluded
   PASS scan shift: 8 of 8 chains give the pattern at scan_out after their length (6008 flops)
   PASS clock report: register skew at slow clk 0.549 ns, cfg_clk 0.469 ns, limit none

Sign-off
========

``signoff run signoff/cuillin_ical.toml -j 6 --record`` (from the make
call, with ``HOME`` unset) on the final
database and GDS (the clone's checkout, so the lock was not compared) ended::

   FAIL  clocks       14 of 16 items passed, 828 s
         fail slew/func/typ_1p20V_25C: 187.68 ps (at most 150),
         u_tables.read_gain[1]$_DFF_PN0_/CLK; 1 of 6009 pins over
         fail slew/shift/typ_1p20V_25C: 187.68 ps (at most 150), (the same pin)
   ERROR lvs          5 of 6 items passed, 1075 s
         error run: magic exited with -11: Switching to BOX tool.
   SIGNOFF FAIL cuillin_ical (not signed off): 27 passed; failed: lvs, clocks;
   not applicable: lock, frozen, levels, faults, record

Every other check passed: slack (42 items), electrical (19), equiv and rtl
with the five replicated registers, crossings, gatesim, coverage, mutants,
drc (862 rules, 0 markers), antenna, ir, power, routing, goals, rebuilt (the
views copied in above).

**LVS.** Magic stopped with a segmentation fault (exit −11); its log
(``lvs/extract.log``) ends at its start-up lines. The same check run alone
on the same layout, ``signoff run signoff/cuillin_ical.toml --only lvs
--out build/signoff/lvs_retry``, passed 11 of 11 items (0 opens, 0 shorts).
The difference was the environment: run 010's make was started with
``env -u HOME``, and Magic with the kit's start-up file, given only
``quit``, exits with a segmentation fault when ``HOME`` is not set at all,
and with 0 when it is set, to a folder or empty. The Makefile now exports an
empty ``HOME`` when none is set.

**Clock slew.** ``u_tables.read_gain[1]`` hangs straight on a branch net of
the ``clk`` tree (``clknet_3_7_0_clk_regs``, six loads), 881 µm from that
net's buffer; the other loads are leaf buffers. It was already the worst
clock pin of run 008 (143.6 ps, within the limit). The tree builder left it there at the clock tree stage
(``5_1_clock_tree.odb``), and no later stage touches clock nets. On that
database 42 registers sit more than 200 µm from the driver of their clock
net and 13 more than 300 µm. The flow now gives each register over 300 µm
from its clock net's driver a buffer beside it (``flow/cts.tcl``, after the
split of the clock nets). On this run's placement (build folder ``flow11``)
it added 7 buffers for 13 registers, ``read_gain[1]`` then hangs on its
own buffer 4 µm away, and the clock tree stage gave the same slack as here
(setup +0.074 ns, hold +0.065 ns at fast). Global routing of that build
(eight threads, so not the same run as run 010's ten) gave setup +0.076 ns,
hold +0.051 ns at fast and no overflow. With the global-route parasitics
estimated and both corners loaded, the worst register clock-pin slews were:

.. table:: Register clock-pin slew at global route, estimated (ns)

   ========================================  ==========  ==================
   Pin                                       Run 010     ``flow11``
   ========================================  ==========  ==================
   ``u_tables.read_gain[1]``                 0.234       under 0.100
   ``u_frame_store.capture_word[48]``        0.168       0.164
   ``u_frame_store.capture_word[49]``        0.163       0.161
   ``u_tables.gain_q[27]``, ``gain_q[28]``   0.153       under 0.100
   ========================================  ==========  ==================

``capture_word[48]`` sits on a branch net of ``clk_pipe_regs`` that spans
930 µm, 228 µm from its buffer, so the 300 µm reach does not take it; at
sign-off in run 010 it was within the limit (only ``read_gain[1]`` was over).
The fix was not carried through detailed routing and sign-off in this run.

.. table:: Sign-off figures, run 008 against run 010

   ==================================  ==================  ==================
   Figure                              Run 008             Run 010
   ==================================  ==================  ==================
   setup, func, slow / typical / fast  +0.056 / +2.638 /   +0.067 / +2.663 /
                                       +2.926 ns           +2.945 ns
   setup, shift, slow                  +17.144 ns          +17.028 ns
   hold, func, fast / slow             +0.049 / +0.157 ns  +0.050 / +0.155 ns
   port skew, slow, ``clk``            0.190 ns            0.170 ns
   port skew, slow, ``cfg_clk``        0.394 ns            0.425 ns
   clock-pin slew, typical             143.6 ps            **187.7 ps**
   IR drop, VDD / VSS                  0.077% / 0.067%     0.086% / 0.084%
   power, workload, typical            18.21 mW            18.31 mW
   cell area (sign-off)                851,630 µm²         847,163 µm²
   fanout (project script)             **20**              14
   ==================================  ==================  ==================

``runs/signoff.csv`` was written by this run (18 figures).

Views read back
===============

``make read-views`` in the clone after the sign-off run: the abstract passed
every check (and ``make read-views-case`` refused the moved pin). The timing
models, now written without a driver on the clock pins and read with the
sign-off driver at the top, still differ from sign-off's port figures::

   output_setup/func/slow_1p08V_125C  out_valid     2.1607  2.2698  +0.1091  FAIL
   output_hold/func/slow_1p08V_125C   out_data[16]  0.3177  0.2864  -0.0313  FAIL
   setup/func/fast_1p32V_m40C         in_data[42]   3.2671  3.3790  +0.1119  FAIL
   output_setup/func/fast_1p32V_m40C  out_valid     2.9447  2.9691  +0.0244  FAIL
   output_hold/func/fast_1p32V_m40C   out_data[28]  0.11152 0.1182  +0.0067  FAIL

The model's clock-tree arcs are scalar, so the slow edge that the sign-off
driver (sg13g2_buf_4 into the pin's 0.129 pF) gives inside the block is not
in them; run 008's models, written with that driver, had the output setup at
slow 0.038 ns over sign-off instead of 0.109. These stay findings.

Open after this run
===================

* the clock-pin slew of ``u_tables.read_gain[1]`` (fixed in the flow, not
  yet through routing and sign-off);
* LVS in one full sign-off run (it crashed there for want of ``HOME``, and
  passed when run alone);
* one ``make signoff`` from a clean checkout to SIGNOFF PASS: this run took
  two calls (RSZ-0074 in the functional ECO round);
* ``signoff run --release`` was not run.
