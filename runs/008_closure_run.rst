.. ============================================================================
.. 008_closure_run.rst    Registered table reads and fitted wires to GDS
.. ============================================================================

==============================================
Run 008: closure run from a clean checkout
==============================================

``make signoff THREADS=10 SIGNOFF_CORES=6`` started in a fresh clone of
commit ``a288865`` (RTL of commit ``fa0fc01``, flow of run 007), with
``build`` a link to an empty folder under ``/var/cache``. Timing is in the
functional mode; setup at the slow corner and hold at the fast corner
unless named. Figures are the flow's own reports (``build/flow/reports``),
read with sign-off's capacitance scale.

How the run went
================

The stages to the functional ECO round ran in one make call in 2 hours
(synthesis 04:39, global route 05:25, detailed route 06:20, functional ECO
06:38). The shift-mode ECO round then stopped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7649/X'
   and net 'net7649' at grid (500400, 702000): found route to 1 pins, expected 5
   Error: eco.tcl, 52 RSZ-0074

The slew repair added after hold repair (commit ``a288865``) could not
rebuild a routed net's tree in the shift round. In the functional round it
had run without error and changed nothing. Commit ``577ac36`` keeps it in
the functional round only. The run went on in the same clone at that
commit with ``make -o build/flow/6_3_eco.odb signoff``, but the make call
inside the ``signoff`` recipe does not inherit ``-o``, so it ran the
functional round again with the fixed script (same figures), then the
shift round, the final stage and the GDS. That call was stopped in the
measurements, and a plain ``make signoff`` at ``577ac36`` then streamed the
GDS again from the final database, built the views, ran the project's
scripts and the sign-off run. Every stage of the final layout therefore
ran with the scripts of commit ``577ac36``, by three make calls. Run 009 is
the same commit in one make call from a clean checkout.

Stage figures
=============

.. table:: Stage figures, functional mode

   ==========================  ==========  ==========  ============  ============  ==========  ==========
   Figure                      Placement   Clock tree  Global route  Detail route  ECO, func   Final
   ==========================  ==========  ==========  ============  ============  ==========  ==========
   setup WNS, slow ns          +0.186      +0.044      +0.088        +0.057        +0.056      +0.056
   setup TNS, slow ns          0.000       0.000       0.000         0.000         0.000       0.000
   hold WNS, fast ns           (ideal)     +0.009      +0.030        +0.010        +0.051      +0.049
   instances without fill      42,090      44,400      47,731        47,731        47,762      47,790
   standard-cell area µm²      707,912     795,486     850,309       850,309       850,798     851,255
   hold-buffer area            —           1.21%       1.38%         1.38%         1.44%       1.49%
   ==========================  ==========  ==========  ============  ============  ==========  ==========

Global routing had no overflow after three extra iterations. Detailed
routing ended with 0 violations and 0 antenna nets after its repair rounds.
The detailed-route column is the flow's extraction read as sign-off reads
it. Global and detailed routing now agree within 0.031 ns (run 006:
−0.138 against −2.471 ns).

The functional ECO round buffered two nets over eight loads and added 29
hold buffers. In shift mode, hold at fast was +0.003 ns on the routed
layout; the shift round added 28 hold buffers and left +0.049 ns. The worst setup paths of the final layout are in the
input write buffer, no longer in the pulse-width table.

.. code-block:: text

   slack  start                                        end
   0.06   u_input.u_write_buffer.entry_order[183]      u_input.u_write_buffer.drain_word[6]
   0.18   u_input.u_write_buffer.entry_order[183]      u_input.u_write_buffer.drain_word[10]
   0.20   u_input.u_write_buffer.entry_order[183]      u_input.u_write_buffer.drain_word[66]

Clock tree
==========

Register clock arrival on the final layout, from the flow's final report:

.. table:: Register clock arrival (earliest, mean, latest)

   ========  ======================  ======================
   Clock     slow ns                 fast ns
   ========  ======================  ======================
   clk       2.356, 2.588, 2.981     1.032, 1.134, 1.285
   cfg_clk   2.481, 2.523, 2.917     1.095, 1.114, 1.262
   ========  ======================  ======================

``make measure-clock`` on the final layout (``scripts/clock_report.tcl``,
each corner in a session of its own) gives the spread per root-gate branch.

.. table:: Register clock arrival by branch, slow corner

   ===============================  =====  ======================  ==========
   Branch of ``clk``                Sinks  ns (earliest, mean,     Skew ns
                                           latest)
   ===============================  =====  ======================  ==========
   all registers                    5,920  2.356, 2.588, 2.981     0.625
   ``u_pipe_gate.u_icg``            3,007  2.356, 2.528, 2.728     0.372
   ``u_tables.u_clock_gate.u_icg``  1,060  2.426, 2.560, 2.667     0.242
   free registers                   1,853  2.421, 2.701, 2.981     0.560
   SRAM clock pins                  8      2.012, 2.206, 2.310     —
   ===============================  =====  ======================  ==========

At fast the register skew is 0.252 ns on ``clk`` and 0.167 ns on
``cfg_clk``; at slow ``cfg_clk`` spreads over 0.436 ns. No limit applies to
the spread over all registers; sign-off's port skew is 0.190 ns on ``clk``
and 0.394 ns on ``cfg_clk`` at slow (limits 0.5 and 0.6 ns).

The padding costs little. Six buffers ahead of the two root gates (141.5
µm²) close the 0.33 and 0.26 ns by which the gated registers led the free
ones, fourteen buffers on ``cfg_clk``'s root (330.2 µm²) bring its mean
arrival to ``clk``'s for the shift mode (lag 1.229 ns before, 0.046 ns
after), and four buffers split the two clock nets that had more than eight
loads (181.4 µm²). Together they are 0.08% of the cell area. On run 006's
layout the root and ``cfg_clk`` buffers drew about 90 µW of the 19.2 mW
clock group (``report_power`` with its default activity). The ``cfg_clk``
buffers buy nothing in the functional mode, where the clocks are
asynchronous; removing them would need hold repair on every shift path
between the domains, about 1.2 ns each. In run 006's layout the two root
gates stood at (1,057, 450) and (1,128, 507) µm after the tree, not beside
the clock port where the clock-tree script puts them, and took the clock
from the tree's third level; the padding makes up for that depth. The
cause was not traced, and neither was changed in this run. The mean
insertion at slow grew from 2.518 ns (run 006) to 2.588 ns with the split
buffers.

Sign-off
========

``signoff run signoff/cuillin_ical.toml -j 6 --record`` on ``build/flow``
took 62 minutes, the DRC 3,614 s of it, and ended::

   SIGNOFF PASS cuillin_ical: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone under ``/var/cache`` (the same
limits file passed ``lock`` in the project's checkout), ``rebuilt`` had no
committed view yet at that commit, and ``record`` is not judged in a
recording run. ``runs/signoff.csv`` holds the run's figures.

.. table:: Sign-off excerpts

   ==========================================  ==========================================================
   Item                                        Result
   ==========================================  ==========================================================
   setup, func, slow / typical / fast          +0.056 / +2.638 / +2.926 ns
   setup, shift, slow                          +17.144 ns
   hold, func, fast / slow                     +0.049 / +0.157 ns
   hold, shift, fast                           +0.049 ns
   electrical                                  19 of 19 items, no pin over
   port skew, slow, clk and cfg_clk            0.190 ns and 0.394 ns (at most 0.5 and 0.6)
   clock-pin slew, typical                     143.6 ps (at most 150)
   DRC                                         862 rules, no marker
   LVS                                         126,940 instances, 48,285 nets, 233 ports; no short, no open
   antenna                                     no net over
   IR drop, VDD and VSS                        0.077% and 0.067% (at most 3%)
   power, workload, typical                    18.21 mW (clock 7.67, SRAMs 3.46, leakage 0.014)
   die area goal                               2,245,364 µm² (at most 2,250,000)
   ==========================================  ==========================================================

Project scripts
===============

``make -k measure measure-cases`` on the final layout (fanout and scan on
``6_final.odb``)::

   PASS latency 16 cycles over 5376 returns (limit: one value, at most 20)
   PASS four-state: 0 unknown samples in 86240 checked after reset
   FAIL fanout: worst flop output drives 20 loads through buffer trees, 2 of 6371 outputs over 16
   PASS hold buffers: 1.49 % of cell area (777 buffers, 12688 of 851255 um2, limit 8 %)
   PASS utilization: 54.2 % of the core (start target 54 % within 1 point)
   PASS idle power: 11.2 % of full load (limit 15 %), macros excluded
   PASS scan shift: 8 of 8 chains give the pattern at scan_out after their length (6003 flops)
   PASS clock report: register skew at slow clk 0.625 ns, cfg_clk 0.436 ns, limit none
   PASS clock report: register skew at fast clk 0.252 ns, cfg_clk 0.167 ns, limit none

Each script failed on its bad input, as it must. The fanout miss stopped the
``make signoff`` call before its sign-off run, which was then started by
hand with the same command line.

The fanout miss is on two flops of the window bounds: ``u_gather.iss_word[15]``
(20 loads) and ``u_regs.xtalk_window[15]`` (17). Both feed the four 16-bit
adders of ``ical_reduce``, which synthesis mapped with a dozen ``nor4_1``
terms on bit 15; in run 006 no flop was over 16. A copy of the target
range for the bloom bounds and a copy of the crosstalk window for its low
bound (bench, coverage and mutants passed on it) cleared both on the placed
database of build folder ``flow9``, but synthesis then gave
``u_gather.busy_registered[5]`` 17 loads. It was not kept, and the miss
stays open.

Views read back
===============

``make views`` wrote the views from the final layout (commit ``8d90547``,
which adds the generator's name), and they are committed under ``views/``;
``signoff run --only rebuilt`` passed with the three entries. ``make
read-views`` then read them back. The abstract passed every check
(outline, 231 pins on Metal3 on their edges and spans, supplies on
TopMetal1, nothing on TopMetal2, obstructions over the whole die on Metal1
to Metal5). The timing models disagree with sign-off at every port figure
compared, always on the optimistic side.

.. table:: Model against sign-off, functional mode

   ==============================  ============  ==========  ========  ==========
   Item                            Port          Sign-off    Model     Difference
   ==============================  ============  ==========  ========  ==========
   output setup, slow              out_valid     2.1227      2.1606    +0.0379
   output hold, slow               out_data[22]  0.3165      0.3582    +0.0418
   setup, fast                     in_valid      3.2029      3.3236    +0.1207
   output setup, fast              out_valid     2.9255      2.9397    +0.0142
   output hold, fast               out_data[22]  0.1069      0.1246    +0.0177
   ==============================  ============  ==========  ========  ==========

The cause was not traced. A likely one is that sign-off times each port
path with its own register's clock arrival, while the model folds the tree
into one arc. These are findings of the read-back and stay open.
