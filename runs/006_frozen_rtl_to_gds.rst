.. ============================================================================
.. 006_frozen_rtl_to_gds.rst    Frozen RTL through the whole flow to GDS
.. ============================================================================

=================================================
Run 006: the frozen RTL from synthesis to GDS
=================================================

The RTL of commit 24d6529 (the RTL freeze) went through every stage of the
flow of commit e018f4f with eight threads, build folder
``build/flow``. Timing below is in the functional mode; setup at the slow
corner and hold at the fast corner unless named.

The stages ran by ``make`` up to global routing. A later ``make route``
began again from scan, because a flow file common to every stage had gained
a procedure (the one-corner loader for the views); it was stopped in the
clock-tree stage, after its placement had given the same figures as the
first. Detailed routing then ran by hand (``openroad`` on
``flow/detail_route.tcl``) from the first run's global-route database, and
the ECO rounds, the final stage and the GDS by ``make`` with that database
taken as up to date (``make -o build/flow/6_2_route.odb``).

What changed in the flow
========================

- **Wire scaling.** Sign-off extracts once and reads the result with the
  capacitance scaled by 1.12 at slow and 0.88 at fast. The flow's wire
  estimates and its own extraction now take the same scale per corner. On
  the routed layout of run 003 the flow then read exactly the sign-off
  figures of run 005 (setup −0.914 ns, hold −0.122 ns slow and −0.108 ns
  fast), where it read −0.490 ns before.
- **Root-gate insertion delay.** The tree builder left the registers of the
  two root clock gates 0.18 to 0.31 ns ahead of the free registers (found by
  grouping every register by the gates above it). Buffers ahead of each root
  gate's clock pin now close that lag to within one buffer.
- **cfg_clk balance.** The register-port clock's tree was 1.07 ns shorter
  than ``clk``'s; in shift mode the two are timed in phase, which gave the
  −1.488 ns shift-mode hold of run 005. Its root now gets buffers until the
  means meet (lag 0.051 ns left).
- **Shift-mode hold** is repaired in a session of its own after the tree.
- **Routed ECO rounds** on sign-off's scaled extraction, one per mode; only
  new and resized cells are legalized and only the nets they touch are
  routed again.

Tried first on the routed layout of run 003, one functional ECO round took
setup from −0.914 to −0.402 ns (TNS −124.0 to −6.3 ns) and hold at fast from
−0.108 to +0.046 ns, routing 1,280 nets again (build folder ``build/ecotest``).

Stage figures
=============

.. table:: Stage figures, functional mode

   ==============================  ==========  ===========  ===========  ==============
   Figure                          Placement   Clock tree   Global route  Detailed route
   ==============================  ==========  ===========  ===========  ==============
   setup WNS, slow                 −0.286 ns   −0.502 ns    −0.138 ns    −2.471 ns
   setup TNS, slow                 −0.286 ns   −19.625 ns   −1.142 ns    −61.789 ns
   hold WNS, fast                  (ideal)     +0.036 ns    +0.050 ns    −0.008 ns
   instances without fill          42,508      45,033       45,186       45,186
   standard-cell area              711,319     802,377      805,125      805,125 µm²
   hold-buffer area                —           1.60%        1.86%        1.86%
   ==============================  ==========  ===========  ===========  ==============

Placement uses ideal clocks; from the tree on, clocks are propagated. The
detailed-route column is the flow's extraction read as sign-off reads it
(the ECO round's starting point). Global routing had no overflow.

Clock tree
==========

.. table:: Register clock arrival, slow corner (earliest, mean, latest)

   ===============================  =====================
   Stage                            clk ns
   ===============================  =====================
   tree, before the root delay      2.472, 2.762, 3.045
   clock tree, after repair         2.437, 2.735, 3.038
   after detailed routing           2.275, 2.519, 2.893
   ===============================  =====================

Shift-mode hold after the tree: −0.107 ns at fast before its repair, +0.080
ns after (slow −0.004 to +0.195 ns); shift setup +17.700 ns.

Detailed routing
================

Routing ended with 0 violations; 4 nets still broke an antenna rule after
three repair rounds (``reports/6_2_antennas.rpt``). The setup miss grew from
−0.138 ns at global route to −2.471 ns: the worst paths are the host's
readback of the pulse-width table (``u_tables.width_row`` and
``width_column`` into ``u_regs.acc_rdata``), whose gates stand up to 500 µm
apart, so that single-drive cells (``a221oi_1``, ``nand3_1``) drive 0.10 to
0.16 pF of routed wire, and the issue select of the same table into the gain
multiplier (``u_gather.iss_width_select`` to ``u_recal.u_gain_multiply``).

ECO rounds
==========

.. table:: Routed ECO rounds (sign-off's scaled extraction)

   ==============================  ===========  ===========  ===========
   Figure                          Routed       func round   shift round
   ==============================  ===========  ===========  ===========
   setup WNS, slow                 −2.471 ns    −2.539 ns    see below
   setup TNS, slow                 −61.789 ns   −16.094 ns
   hold WNS, fast                  −0.008 ns    +0.045 ns
   hold WNS, slow                  +0.007 ns    +0.033 ns
   hold-buffer area                1.86%        1.90%
   nets routed again               —            628          2
   ==============================  ===========  ===========  ===========

The functional round resized 333 cells and added 25 hold buffers; its
rebuffering found no solution on nets that carry extracted parasitics
(RSZ-0075), so the long readback wires kept their single-drive gates. Its
worst paths after routing:

.. table:: Worst setup paths after the functional round, slow corner

   ==========================================  ==========================================================  =========
   Start                                       End                                                         Slack ns
   ==========================================  ==========================================================  =========
   ``u_tables.width_row[6]``                   ``u_regs.acc_rdata[8]``                                     −2.54
   ``u_tables.width_column[5]``                ``u_regs.acc_rdata[7]``                                     −1.49
   ``u_tables.width_column[7]``                ``u_regs.acc_rdata[3]``                                     −0.77
   ``u_gather.iss_width_select[57]``           ``u_recal.u_gain_multiply.g_digit[2].select_two[0]``        −0.65
   ==========================================  ==========================================================  =========

In shift mode, hold was already met after the functional round (+0.045 ns
at fast); the shift round added one buffer for the 0.05 ns margin.

Final layout
============

The final database (``6_final``) has 45,224 cells without fill and 807,526
µm² of standard cells; 943 hold buffers take 1.91% of the cell area; 175
antenna diodes. The flow's extraction, read as sign-off reads it: setup
−2.540 ns (TNS −16.084 ns) at slow, hold +0.072 ns at slow and +0.050 ns at
fast. Register clock arrival at slow: 2.274, 2.518 and 2.893 ns (earliest,
mean, latest); ``cfg_clk`` 2.314, 2.361 and 2.822 ns.

Sign-off
========

``signoff run signoff/cuillin_ical.toml -j 6 --record`` on ``build/flow``
(the final database and GDS above) took 47 minutes, the DRC 2,497 s of it,
and ended::

   SIGNOFF FAIL cuillin_ical (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The run started with the earlier ``signoff/pending``; both misses are rows
of it now. Passed, among others: drc (862 rules, no marker), lvs (126,220
instances, 45,719 nets and 233 ports compared; no short and no open),
antenna (no net over), structure (with the ``[[allow]]`` entries), rtl and
equiv, crossings, gatesim (the eleven runs on the synthesized and the final
netlists, four start states each), clocks, power, ir, bench, coverage and
mutants.

.. table:: Sign-off excerpts

   ==========================================  ==========================================================
   Item                                        Result
   ==========================================  ==========================================================
   setup/func/slow_1p08V_125C                  **−2.540 ns**, 49 of 12,370 endpoints, TNS −16.08 ns
   setup, other modes and corners              met
   hold, every mode and corner                 met (``hold_slack_ns`` 0.050)
   slew/func and shift, slow                   **7 pins over**, worst 3.169 ns against 2.507 ns
   capacitance/func and shift, slow            **3 pins over**, worst 340.3 fF against 300 fF
   capacitance, typical                        **1 pin over**, 304.8 fF
   fanout, every corner                        **3 pins over 8**, a clock buffer at 16
   port skew, slow, clk and cfg_clk            0.106 ns and 0.459 ns (at most 0.5 and 0.6)
   clock-pin slew, typical                     134.9 ps (at most 150)
   power, workload, typical                    18.06 mW
   IR drop, VDD and VSS                        0.085% and 0.071% (at most 3%)
   ==========================================  ==========================================================

The run's figures are in ``runs/signoff.csv``. The project's scripts ran on
the same layout (``make measure`` with the final database for fanout and
scan, then ``make measure-cases``, which all failed on their bad inputs as
they must)::

   PASS latency 16 cycles over 5376 returns (limit: one value, at most 20)
   PASS four-state: 0 unknown samples in 86240 checked after reset
   PASS fanout: worst flop output drives 16 loads through buffer trees, 0 of 6264 outputs over 16
   PASS hold buffers: 1.91 % of cell area (943 buffers, 15399 of 807526 um2, limit 8 %)
   PASS utilization: 53.9 % of the core (start target 54 % within 1 point)
   PASS idle power: 11.2 % of full load (limit 15 %), macros excluded
   PASS scan shift: 8 of 8 chains give the pattern at scan_out after their length (5896 flops)

``make views`` wrote the hand-off views from this layout: the abstract is
2,113.92 × 1,062.18 µm, and the timing models give a clock-tree path of
2.822 ns at slow and 1.214 ns at fast (latest arrival).

Open
====

- Setup at slow on the table readback and issue-select paths. Next: a
  scripted ECO round that places buffers along those nets (the resizer's own
  rebuffering found no solution on extracted nets), and a placement that
  keeps the readback multiplexer's gates together.
- Electrical: the slew pins on the same multiplexer, the host's gain-write
  data (``u_tables.host_gain_q``) across the die, and one clock buffer of
  the tree that drives 16 sinks, which the tree's own repair left.
