.. ============================================================================
.. 016_release_1_2.rst    Release 1.2: clock-network power, cfg_clk port buffer
.. ============================================================================

=================================================
Run 016: release 1.2, clock-network power
=================================================

Run 016 builds release 1.2 in one ``make signoff`` from a fresh clone of
commit ``ed7f164``. It is run 015's design and flow (``015_clock_power.rst``)
with one change in the clock tree step, for the ``cfg_clk`` pin. Timing is in
the functional mode, setup at the slow corner and hold at the fast corner
unless named. Power is at the typical corner.

Change against run 015
======================

In run 015 the pads that align the mean ``cfg_clk`` arrival with that of
``clk`` (shift mode times the two clocks in phase) stood at the tree's root,
1.15 mm from the pin. The slow model gave the pin 0.1657 pF and an edge of
0.274 ns from the constraints' sg13g2_buf_4, against 0.0154 pF in release
1.1, and the 84 registers spread over 0.563 ns at slow. Commits ``6ea4deb``
and ``ed7f164`` change ``flow/cts.tcl``:

* an sg13g2_buf_16 (``cfgclkport_buf``) beside the ``cfg_clk`` pin, as
  ``clk`` has;
* the ``cfg_clk`` tree balanced from the port down with the same procedure
  as ``clk``, to its own latest register less 0.10 ns;
* the alignment pads placed evenly on the line from the port buffer to the
  tree's root, as repeaters, and legalized before each measurement.

A first trial stacked the pads beside the pin. Legalized among the input
registers they zigzagged over 100 µm, and after the tree step the
``cfg_clk`` registers were 0.58 ns later than ``clk`` (mean 3.920 ns against
3.336 ns at slow, placement estimates). With the pads as repeaters, one round
of 14 pads left ``cfg_clk`` 0.027 ns ahead of ``clk``:

.. code-block:: text

   cfg_clk level  3     1 nets  target 1.626 ns     3 pads
   cfg_clk level  4     2 nets  target 1.626 ns     4 pads
   cfg_clk arrival at slow after balancing: 1.533 1.673 1.718 ns
   cfg_clk lags clk by  1.681 ns
   cfg_clk lags clk by  0.027 ns

The ``clk`` tree, the placement and every stage before the tree are those of
run 015 (1,143 pads, the same balancing lines).

How the run went
================

``make signoff THREADS=10 SIGNOFF_CORES=8`` was started at 20:58 in a fresh
clone of ``ed7f164`` in ``/var/cache``, with ``build`` a link to an empty
folder there and ``HOME`` an empty folder. It shared the machine with the
repeat of run 015 and with the proofs of ``formal/``, so its stages took
longer than run 015's: placement done at 21:05, the tree at 21:19, global
routing at 21:41, detailed routing at 22:15, the ECO rounds at 22:27 and
22:40, and the GDS and views at 22:45. The project's scripts ran from 22:45 to about
23:20 and sign-off from 23:20 to 00:14, 3,001 s of it in DRC. Sign-off
ended in SIGNOFF FAIL on one check, ``rebuilt``, because the committed
models were run 015's and the ``cfg_clk`` pin's capacitance and arcs had
changed (0.1657 against 0.0195 pF at slow). Every other check passed (28).
``make`` stops on that verdict, so the clock-power check, its bad input and
``make read-views`` were run by hand on the same build folder after it.
Run 016's models were then committed with its ``runs/signoff.csv``, and the
release run below checked them.

.. table:: Stages of run 016 against run 015

   ====================  ==============  ==============  ==============  ==============
   Stage                 Setup, run 015  Setup, run 016  Hold, run 015   Hold, run 016
   ====================  ==============  ==============  ==============  ==============
   placement             +0.052          +0.052          (ideal)         (ideal)
   clock tree            +0.207          +0.207          +0.070          +0.070
   global route          +0.076          +0.073          +0.051          +0.050
   detailed route        +0.115          +0.088          +0.010          +0.002
   functional ECO        +0.114          +0.086          +0.053          +0.043
   shift ECO, final      +0.114          +0.086          +0.053          +0.051
   ====================  ==============  ==============  ==============  ==============

Global routing ended with no overflow, and detailed routing and both ECO
rounds with no violation. The functional ECO round padded the same two root
gates as in run 015:

.. code-block:: text

   u_pipe_gate.u_icg            mean 3.044 ns at slow, 1 pads
   u_tables.u_clock_gate.u_icg  mean 3.111 ns at slow, 1 pads
   u_pipe_gate.u_icg            mean 3.139 ns at slow after alignment
   u_tables.u_clock_gate.u_icg  mean 3.197 ns at slow after alignment

Figures
=======

.. table:: Release 1.1, run 015 and release 1.2

   ========================================  ====================  ====================  ====================
   Figure                                    Release 1.1, run 013  Run 015               Release 1.2, run 016
   ========================================  ====================  ====================  ====================
   workload power, sign-off ``power_mw``     18.373 mW             14.305 mW             14.318 mW
   clock network at the workload             7.819 mW              4.290 mW              4.312 mW
   idle standard-cell power                  7.386 mW (11.5 %)     5.386 mW (10.2 %)     5.406 mW (10.3 %)
   idle, every root gate closed              not measured          2.226 mW              2.246 mW
   ``clk`` arrival at slow                   2.323, 2.558, 2.861   3.011, 3.143, 3.304   3.054, 3.169, 3.327
   ``clk`` register skew, slow / fast        0.538 / 0.262 ns      0.294 / 0.113 ns      0.273 / 0.121 ns
   ``cfg_clk`` arrival at slow               2.513, 2.555, 2.993   2.755, 3.247, 3.318   3.171, 3.470, 3.524
   ``cfg_clk`` register skew, slow / fast    0.481 / 0.191 ns      0.563 / 0.213 ns      0.354 / 0.102 ns
   ``cfg_clk`` pin, slow model               0.0154 pF             0.1657 pF             0.0195 pF
   port skew, ``clk`` / ``cfg_clk``, slow    0.143 / 0.438 ns      0.132 / 0.491 ns      0.094 / 0.140 ns
   clock-pin slew, typical                   119.5 ps              106.4 ps              107.7 ps
   hold buffers                              848 (1.64 %)          443 (0.90 %)          484 (0.98 %)
   cell area (flow / sign-off)               846,762 / 847,007     806,252 / 806,459     806,807 / 806,993 µm²
   setup, slow                               +0.160 ns             +0.114 ns             +0.086 ns
   hold, fast                                +0.051 ns             +0.053 ns             +0.051 ns
   static IR drop                            0.087 %               0.048 %               0.051 %
   ========================================  ====================  ====================  ====================

Arrivals are the earliest, mean and latest register arrival in ns (``make
measure-clock``). The ``cfg_clk`` registers now spread over 0.354 ns at slow,
and the earliest of them is the lockup latch of chain 0. Their mean lies
0.301 ns after that of ``clk`` at slow and 0.021 ns at fast, against
0.104 ns and 0.021 ns in run 015: the extracted repeater wires came out
longer than their estimate. The shift mode has 30 ns of setup to spare, and
its hold is repaired in the shift ECO round, which met it. The idle figure
with every root gate closed comes from ``make measure-idle-power-closed``,
which was written after run 015 and run on both final netlists by hand.

.. table:: Clock network by branch at the typical corner, workload / idle (mW)

   ============================  ===============  ===============
   Branch                        Run 015          Run 016
   ============================  ===============  ===============
   trunk                         0.275 / 0.275    0.274 / 0.274
   ``u_input.u_clock_gate``      1.231 / 1.684    1.224 / 1.674
   ``u_pipe_gate``               0.926 / 0.002    0.927 / 0.002
   table gate                    0.146 / 0.002    0.145 / 0.002
   free                          1.439 / 1.373    1.442 / 1.376
   SRAM taps                     0.160 / 0.160    0.159 / 0.159
   ``cfg_clk``                   0.115 / 0.120    0.142 / 0.147
   all                           4.290 / 3.616    4.312 / 3.635
   ============================  ===============  ===============

The ``cfg_clk`` branch has 48 cells against 19 (port buffer, repeater pads
and balancing pads), for 0.027 mW more.

The tool's lines:

.. code-block:: text

   SIGNOFF FAIL cuillin_ical (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record
   goals: power_mw 14.318 (at most 16)
   clocks: port_skew/func/slow_1p08V_125C/cfg_clk 0.14002 ns (at most 0.6), mean 3.47; 0 of 79 port registers over
   clocks: port_skew/func/slow_1p08V_125C/clk 0.09425 ns (at most 0.5), mean 3.169; 0 of 148 port registers over
   clocks: slew/func/typ_1p20V_25C 107.72 ps (at most 150), u_input.u_tracker.pass_frame$_DFFE_PN0P_/CLK
   ir: drop/VDD 0.051083 % (at most 3)
   PASS clock network: 4.312 mW (limit 5.5 mW)
   PASS idle power: 5.406 mW (limit 6.0 mW), macros excluded
   PASS idle power: 2.246 mW (limit 6.0 mW), macros excluded      long_idle, every root gate closed
   PASS clock report: register skew at slow clk 0.273 ns, cfg_clk 0.354 ns, limit 0.4 ns
   PASS hold buffers: 0.98 % of cell area (484 buffers, 7894 of 806807 um2, limit 8 %)

Worst paths
===========

``make record-paths`` wrote the three worst setup paths at slow and hold
paths at fast of each mode (``016_worst_paths.rst``). The worst setup path
(+0.086 ns) is again the write buffer's drain selection, from
``valid_lower[5]`` to ``drain_word[48]``: 4.72 ns of its 6.23 ns are logic
in 18 gates, the largest an sg13g2_nand4_1 of 0.87 ns, and the launch
register is clocked 0.36 ns after the capture register. The drain
selection, not the clock, limits the period here. The next path ends at a
register-level clock gate of the write buffer (``_77654_/GATE``,
+0.23 ns), whose enable loses 1.12 ns to the gate's early clock. Hold is
limited by clock skew into two scan inputs (+0.051 ns at
``u_regs.table_req``, the capture clock 0.18 ns later) and by the SRAM data
inputs' hold time of 0.40 ns (+0.054 ns at ``u_bank1.u_sram/A_DIN[6]``).

Function
========

The RTL is that of run 015, so the bench, coverage and mutant figures are
the same: the bench's 12 runs passed on the RTL, on the synthesized netlist
and on the final netlist (gatesim 24 of 24), coverage reached 100 % of
lines and 99.3 % of branches, and the mutants check caught 29 of 30 and 17
of 20, against bars of 26 of 30 and 14 of 20, with one mutant of each draw
proved equivalent by sign-off and replaced. The same four mutants survive
(18, 98, 103 and 108, described in ``015_clock_power.rst``).

Two of them are now proved equivalent by the project's own checks in
``formal/`` (``make prove-survivors``, about 25 minutes, outside CI):

.. code-block:: text

   PASS  mutant_18.sby proof  216 s
   PASS  mutant_108.sby proof  1296 s
   PASS  mutant_108.sby address_hold_long_reset  13 s

* 18, the table gate's test enable inverted: on ``ical_tables`` with each
  SRAM replaced by a record of its last enabled access, the mutant and the
  original agree in every output and register from reset, with ``scan_en``
  low. The induction closed at depth 6.
* 108, the pulse-width column's request stuck at 1: on ``ical_tables``, the
  two agree in every output and in every register except the column itself,
  given that the host address holds for two edges after a table request
  and that a pipeline read stalls a table access for at most two cycles.
  The induction closed at depth 14. The address hold was then checked on
  the register port, registers and tables together. It holds when
  ``cfg_rst_n`` stays low for at least 12 cycles of ``clk``, and fails at
  step 49 without that minimum: a short configuration reset can end before
  the table access that it abandoned, whose end then completes the port's
  next access early with the abandoned access's data. The specification
  gave no minimum length, although the bench applied 12 cycles. Section
  5.3 now requires it. The fault was seen in the formal trace only, not in
  a simulation of the whole block.

``make prove-survivors-case`` failed on each bad input as it must (mutant
18 applied to the gate's GATE pin, mutant 108 stuck at 0, and the address
hold without the reset minimum). A simulation that printed every output in
every cycle showed that mutant 98 changes ``out_data`` only while
``out_valid`` is low (15,745 cycles of the ``core_reset`` case, 1,199 of
``sparse``), which the bench does not compare. No proof of mutant 103 was
attempted: it needs invariants over the flush timing and the gather's bank
pattern.

Release run
===========

With run 016's models, ``runs/signoff.csv``, the pictures and the path
excerpts committed (``ed47bf6``), ``signoff run signoff/cuillin_ical.toml
--release -j 8 -D build=<run 016's build folder>/flow --out
build/signoff/release`` was run from the project's folder from 00:17 to
00:33. It ended in SIGNOFF PASS with 31 checks passed (lock, rebuilt and
record among them). Its DRC left out the kit's extra rules, as a release of
over 10,000 cells does; the ``make signoff`` call had run them and passed.

``make read-views`` on run 016's views then failed in all four models on
one comparison: sign-off's endpoint table holds no hold row for
``reg_req``. Its only two endpoints, the D pins of ``u_reg_port.reg_ack``
and ``u_reg_port.request_out`` (traced in the final database), have their
worst hold paths from ``u_reg_port.u_ack_sync.stage2`` (0.885 and 0.631 ns
at slow), where run 015's table had ``reg_req`` at ``reg_ack`` (0.675 ns).
The model gives ``reg_req`` 0.891 ns at slow and 0.311 ns at fast, and the
table bounds the true figure only from below, so the arc cannot be judged.
Every other figure agreed within the guard band and none was optimistic:

.. code-block:: text

   register_inputs   hold       45   0.459171 reg_wdata[17]      0.459071 reg_wdata[17]    -0.000099  0.000109  FAIL
        1 ports on one side only: {reg_req (model 0.890881, not in sign-off's table)}
   read_views func_slow: 1 checks failed

The miss stands in ``signoff/pending`` under ``read-views`` (``c69cdc7``).
The release check was run again on that commit from 00:39 to 00:54 and
ended in SIGNOFF PASS with 31 checks passed, since the row is the project's
own. Release 1.2 is run 016's layout with the files of ``c69cdc7``, with
that project check open.

Open and unchecked
==================

* ``make read-views`` cannot compare the ``reg_req`` hold arc of the four
  models (above), so the hand-off models are released with one arc
  unchecked.
* Mutants 98 and 103 survive. 98 shows only in ``out_data`` while
  ``out_valid`` is low, and 103 rests on reasoning (``015_clock_power.rst``).
  The proof of 108 also assumes that a pipeline read stalls a table access
  for at most two cycles, which was not checked formally.
* The ``cfg_clk`` registers' mean lies 0.301 ns after that of ``clk`` at
  slow, which the shift mode's hold repair absorbs.
* Sign-off counts the port budgets from the reference register's early or
  late arrival, not from the mean (integration notes, section 9).
* The static IR drop uses the workload's average power, not the full-load
  window's.
