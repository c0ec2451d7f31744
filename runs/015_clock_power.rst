.. ============================================================================
.. 015_clock_power.rst    Clock-network power recovery, first build
.. ============================================================================

=====================================
Run 015: clock-network power recovery
=====================================

Run 015 builds commit ``475be87`` in one ``make signoff`` from a fresh
clone. Against release 1.1 (run 013) it changes the clock
network for power, as run 014's measurement of release 1.1 called for
(``014_clock_network.rst``): the write-buffer and tracker root gate that the
specification names in section 5.1, a tree of the smallest buffers that meet
the slew limit, the tree builder's insertion padding replaced by top-down
balancing with small pads, the root gates placed at their registers, and an
alignment of the branch means in the functional ECO round. Timing is in the
functional mode, setup at the slow corner and hold at the fast corner unless
named. Power is at the typical corner.

Changes since release 1.1
=========================

.. table:: Commits since release 1.1

   ===========  ===================================================================
   Commit       Change
   ===========  ===================================================================
   ``dcd297e``  RTL: ``u_input.u_clock_gate`` in front of the tracker and the write
                buffer; the ``long_idle`` case and ``make test-idle-gate``;
                ``flow/cts.tcl`` rebuilt; ``scripts/clock_network.tcl``; the skew
                limit of the clock report, the idle-power limit of 6.0 mW and the
                goal ``power_mw`` of 16.0 mW
   ``fd02978``  balancing counted at 0.12 ns a pad and legalized per level, SRAM
                pins tapped before balancing; review findings K1 to K8
   ``475be87``  branch alignment in the functional ECO round
                (``flow/eco.tcl``); ``make measure-clock-skew-case``; the views
                and ``runs/signoff.csv`` of the build
   ===========  ===================================================================

The design review of the change (``doc/design_review.rst``, section 2) found
eight faults in the changed plan. Its two serious ones were gaps in the plan
that the implementation did not have (the register-level gates' test enable
and the place of the counters); the plan now states both.

How the run went
================

``make signoff THREADS=10 SIGNOFF_CORES=8`` was started at 18:23 in a fresh
clone of commit ``475be87`` in ``/var/cache``, with ``build`` a link to an
empty folder there and ``HOME`` an empty folder, and ran in one call.
Synthesis began at 18:23, placement at 18:26, the clock tree at 18:31,
global routing at 18:38, detailed routing at 18:51, the functional ECO round
at 18:57, the shift round at 18:59, and the views were written by 19:02.
The project's scripts ran until 19:24, and sign-off from 19:24 to 19:39,
76 minutes in all. Sign-off ended in SIGNOFF PASS with 29 checks passed;
the lock, frozen, levels, faults and record checks did not apply. The
build folder of that call was lost with its machine, so the same command
was run again on a new machine at 20:26 from a fresh clone of the same
commit, beside run 016 (section "Repeat" below).

Every report of the run equals, byte for byte, the one that the same files
gave in the working folder before ``475be87`` was committed, and the four
Liberty models and the abstract that the run wrote are the committed ones,
so sign-off's ``rebuilt`` check passed.

.. table:: Stages of run 015 against run 013 (release 1.1)

   ====================  ==============  ==============  ==============  ==============
   Stage                 Setup, run 013  Setup, run 015  Hold, run 013   Hold, run 015
   ====================  ==============  ==============  ==============  ==============
   placement             +0.176          +0.052          (ideal)         (ideal)
   clock tree            +0.082          +0.207          +0.065          +0.070
   global route          +0.069          +0.076          +0.051          +0.051
   detailed route        +0.161          +0.115          +0.014          +0.010
   functional ECO        +0.161          +0.114          +0.045          +0.053
   shift ECO, final      +0.160          +0.114          +0.051          +0.053
   ====================  ==============  ==============  ==============  ==============

The detailed-route row is the extraction read by the functional ECO round
(``6_3_eco_before.rpt``). Global routing ended with no overflow and detailed
routing and both ECO rounds with no violation.

Clock tree
==========

The tree builder made 1,086 leaves, which the leaf sizing set to 684
sg13g2_buf_2, 394 sg13g2_buf_4 and 8 sg13g2_buf_8. The balancing put 1,143
pads on 18 levels against a target of 3.404 ns at slow (placement
estimates), and the ``cfg_clk`` root took the pads that bring its mean to
that of ``clk``:

.. code-block:: text

   level  4     2 nets  target 3.404 ns    28 pads
   level  5     4 nets  target 3.404 ns   115 pads
   level  6    16 nets  target 3.404 ns   152 pads
   level 11    72 nets  target 3.404 ns   203 pads
   level 13   162 nets  target 3.404 ns   218 pads
   clk arrival at slow after balancing: 3.239 3.355 3.488 ns, 1143 pads

On the extracted layout the branches moved apart, and the functional ECO
round padded two root gates:

.. code-block:: text

   u_pipe_gate.u_icg            mean 3.009 ns at slow, 1 pads
   u_tables.u_clock_gate.u_icg  mean 3.081 ns at slow, 1 pads
   u_pipe_gate.u_icg            mean 3.103 ns at slow after alignment
   u_tables.u_clock_gate.u_icg  mean 3.167 ns at slow after alignment

Without the alignment the same layout had a register skew of 0.408 ns at
slow, over the limit of 0.40 ns. Each SRAM clock pin leads its launch
registers by 0.18 to 0.42 ns at slow and 0.10 to 0.15 ns at fast
(``reports/sram_clock_taps.rpt``).

Before and after
================

.. table:: Release 1.1 against run 015

   ========================================  ====================  ====================
   Figure                                    Release 1.1, run 013  Run 015
   ========================================  ====================  ====================
   workload power, sign-off ``power_mw``     18.373 mW             14.305 mW
   clock network at the workload             7.819 mW              4.290 mW
   clock network at idle                     5.489 mW              3.616 mW
   registers' own power at the workload      5.115 mW              4.594 mW
   idle standard-cell power                  7.386 mW (11.5 %)     5.386 mW (10.2 %)
   full-load window, standard cells          64.500 mW             52.600 mW
   clock network cells                       1,850                 2,851
   ``clk`` arrival at slow                   2.323, 2.558, 2.861   3.011, 3.143, 3.304
   ``clk`` register skew, slow / fast        0.538 / 0.262 ns      0.294 / 0.113 ns
   ``cfg_clk`` arrival at slow               2.513, 2.555, 2.993   2.755, 3.247, 3.318
   port skew, ``clk`` / ``cfg_clk``, slow    0.143 / 0.438 ns      0.132 / 0.491 ns
   clock-pin slew, typical                   119.5 ps              106.4 ps
   hold buffers                              848 (1.64 %)          443 (0.90 %)
   cell area (flow / sign-off)               846,762 / 847,007     806,252 / 806,459 µm²
   setup, slow                               +0.160 ns             +0.114 ns
   hold, fast                                +0.051 ns             +0.053 ns
   static IR drop                            0.087 %               0.048 %
   ========================================  ====================  ====================

Arrivals are the earliest, mean and latest register arrival in ns
(``make measure-clock``). The clock network of run 015 has 1,770
sg13g2_buf_2, 482 sg13g2_buf_4, 469 sg13g2_buf_8, one sg13g2_buf_16 and 129
clock gates, against 1,696 sg13g2_buf_16 in release 1.1. It has more cells,
but each costs a fraction of the power.

.. table:: Clock network by branch at the typical corner, workload / idle (mW)

   ============================  ===============  ===============
   Branch                        Run 013          Run 015
   ============================  ===============  ===============
   trunk                         0.271 / 0.272    0.275 / 0.275
   ``u_input.u_clock_gate``      (free)           1.231 / 1.684
   ``u_pipe_gate``               1.857 / 0.003    0.926 / 0.002
   table gate                    0.217 / 0.003    0.146 / 0.002
   free                          4.616 / 4.338    1.439 / 1.373
   SRAM taps                     0.486 / 0.486    0.160 / 0.160
   ``cfg_clk``                   0.372 / 0.388    0.115 / 0.120
   all                           7.819 / 5.489    4.290 / 3.616
   ============================  ===============  ===============

The input gate's branch costs more in the idle window than at the workload.
The window of ``make measure-idle-power`` begins 64 cycles after the last
beat of the workload's long gap, and the workload's flush time of 5,000
cycles keeps its last two columns held through the window, so the tracker's
quiet count runs and the gate stays open, as section 5.1 of the
specification requires. The gate closes once a flush has ended, which the
``long_idle`` case and ``make test-idle-gate`` show (the enable low for
3,005 cycles before a column's first beat).

The tool's lines:

.. code-block:: text

   PASS clock network: 4.290 mW (limit 5.5 mW)
   FAIL clock network: 16.807 mW (limit 5.5 mW)          every clock buffer at sg13g2_buf_16
   PASS idle power: 10.2 % of full load (limit 15 %), macros excluded
   PASS idle power: 5.386 mW (limit 6.0 mW), macros excluded
   PASS clock report: register skew at slow clk 0.294 ns, cfg_clk 0.563 ns, limit 0.4 ns
   FAIL clock report: register skew at slow clk 2.261 ns, ...   the tree before balancing
   goals: power_mw 14.305 (at most 16)
   clocks: slew/func/typ_1p20V_25C 106.37 ps (at most 150), u_lane[3].u_lane.partial_sum_s3[5]$_DFF_P_/CLK

Worst paths
===========

``make record-paths`` wrote the three worst setup paths at slow and hold
paths at fast of each mode (``015_worst_paths.rst``). The worst setup path
(+0.114 ns) is the write buffer's drain selection, from
``valid_upper[13]`` to ``drain_word[13]``: 4.94 ns of its 6.12 ns are
logic in 16 gates, the largest an sg13g2_nand4_1 of 1.04 ns, and the launch
register is clocked 0.41 ns after the capture register. The next two end at
register-level clock gates of the write buffer (``_77654_/GATE``,
``_77659_/GATE``, +0.15 and +0.17 ns): a gate's clock pin lies above its
registers in the tree, so its enable loses 1.1 to 1.3 ns of the period
to skew. Hold is limited by the SRAM data inputs (+0.053 ns at
``u_bank0.u_sram/A_DIN[34]``), whose hold time of 0.40 ns the clock lead
and the hold buffers cover.

The path excerpt script could not read the reports at first: the new tree
gives latch paths a ``CRPR difference`` line in their time-borrowing
section, and the script stopped on it, as it must on a line it does not
know. It now reads that line (``scripts/path_excerpts.py``).

Function
========

The bench's 12 runs passed on the RTL, on the synthesized netlist and on the
final netlist (gatesim 24 of 24). Coverage was 100 % of lines and 99.3 % of
branches. The mutants check caught 29 of 30 and 17 of 20, against bars of
26 of 30 and 14 of 20, with one mutant of each draw proved equivalent and
replaced. Four mutants survive. For each, the reasoning below follows the
RTL. No proof tool has confirmed it, and no test catches them.

* 18, the table gate's test enable inverted at its SCE pin
  (``rtl/ical_clock_gate.sv``, line 12). The table clock then runs every
  cycle, but every register and SRAM behind the gate loads only under a
  condition that is already a term of the gate's enable, so only power
  changes.
* 98, the tracker's pipeline clock enable without reset
  (``rtl/ical_column_tracker.sv``, line 368). The mutant loses one datapath
  edge after a core reset. In release 1.1 a simulation of the original and
  the mutant on the ``core_reset`` case differed only in ``out_data`` while
  ``out_valid`` was low, where the interface does not define it.
* 103, the write buffer's clock request stuck at 0
  (``rtl/ical_write_buffer.sv``, line 278). An entry is written only from
  a beat of an open column. The column is held from its start until a flush
  ends, at least 1,590 cycles after its last beat, and the buffer drains
  within the bound of specification section 4.3 long before that, so the
  tracker's request keeps the gate open whenever the buffer holds an entry.
  The buffer's own term therefore never decides the enable in a state that
  the ports can reach.
* 108, the table port's request stuck at 1 in the pulse-width column logic
  (``rtl/ical_tables.sv``, line 43). The column is read one and three edges
  after the request, and the access address that it loads from cannot
  change before the access completes, so the value read is the same.

Repeat
======

The repeat began at 20:26 and shared the machine with run 016 and other
work, so its stages took longer (sign-off from 22:35, with DRC alone
2,834 s). It wrote the four Liberty models and the abstract byte for byte
as the committed ones, its sign-off ended in SIGNOFF PASS with 29 checks
passed and the same not-applicable checks, its ``runs/signoff.csv`` equalled
the committed one, and ``make measure-clock-power`` gave the same
4.290 mW.

What followed
=============

* The ``cfg_clk`` pads that align its registers with ``clk`` stood at its
  tree's root, 1.15 mm from the pin, so the slow model gave the pin
  0.1657 pF and an edge of 0.274 ns, against 0.0154 pF in release 1.1. Its
  84 registers spread over 0.563 ns at slow, and its port registers came
  within 0.11 ns of sign-off's port-skew limit. Run 016 adds a port buffer
  for ``cfg_clk``, balances its tree and places the pads as repeaters.
* The idle window of ``make measure-idle-power`` holds two columns awaiting
  their flush, so it measures the input gate open. ``make
  measure-idle-power-closed``, written after this run, takes a window of
  2,000 edges ahead of the column that follows the longest stretch without
  input in the ``long_idle`` case, where every root gate is closed. On this
  run's final netlist it gave 2.226 mW of standard-cell power, against
  42.200 mW in that case's full-load window.
* The four surviving mutants above rest on reasoning, not on a proof.
* Sign-off counts the port budgets from the register nearest the clock's
  mean, not from the mean (integration notes, section 9).
