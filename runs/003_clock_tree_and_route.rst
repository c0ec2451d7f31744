.. ============================================================================
.. 003_clock_tree_and_route.rst    First clock tree, global and detailed route
.. ============================================================================

=========================================
Run 003: first clock tree and routing
=========================================

The placed design of run 002 (RTL of commit b0b170d, flow of commit 3e99a54)
was taken through the clock tree, global routing and detailed routing with
eight threads (``make`` stage targets, build folder ``build/pd``).

Clock tree
==========

The tree builder put every register and SRAM on the ``clk`` tree. The SRAM
clock pins were then moved up the tree until each SRAM's clock leads the
registers that launch its inputs by about 0.35 ns at the slow corner, which
is the hold margin of review finding R6 without delay cells on the SRAM
inputs.

.. table:: SRAM clock lead over their launching registers, after repair

   ==========================  =======  =======
   SRAM                        slow ns  fast ns
   ==========================  =======  =======
   u_frame_store.u_bank0       0.347    0.131
   u_frame_store.u_bank1       0.395    0.193
   u_frame_store.u_bank2       0.441    0.225
   u_frame_store.u_bank3       0.325    0.169
   u_frame_store.u_bank4       0.401    0.177
   u_frame_store.u_bank5       0.406    0.173
   u_tables.u_gain             0.370    0.140
   u_tables.u_kernel           0.397    0.128
   ==========================  =======  =======

Before repair the propagated clocks read −1.338 ns of setup at slow and
−0.168 ns of hold at fast. Setup and hold repair at both corners, after the
SDC was read again with the tree built, gave the figures below.

Results
=======

.. table:: Stage figures (functional mode, propagated clocks)

   ===========================  ===========  ============  =============
   Figure                       Clock tree   Global route  Detailed route
   ===========================  ===========  ============  =============
   setup WNS, slow              +0.033 ns    −0.010 ns     see below
   setup TNS, slow              0.000 ns     −0.015 ns
   hold WNS, slow               +0.051 ns    +0.056 ns
   hold WNS, fast               +0.027 ns    +0.040 ns
   hold buffers                 426          476
   hold-buffer area             0.92%        1.02%
   instances without fill       44,423       44,485
   standard-cell area           757,487 µm²  758,528 µm²
   utilization                  59.9%        59.9%
   overflow                     —            0
   antenna diodes               0            99
   ===========================  ===========  ============  =============

Global routing used Metal2 to Metal5 at 57.6%, 66.2%, 22.4% and 30.7% of
their resources, with no overflow, in 35 s.

Detailed routing finished its first pass with no violation (2,656 after the
first iteration). Antenna repair then took four rounds, each followed by
another routing pass that ended with no violation: 7 nets, then 3, 3 and 1
still broke the rule. The final database (``6_final.odb``, 139 antenna
diodes) read, with the flow's own extraction:

.. table:: Final database (flow's extraction, propagated clocks)

   =====================  ===========
   Figure                 Value
   =====================  ===========
   setup WNS, slow        −0.490 ns
   setup TNS, slow        −19.769 ns
   hold WNS, slow         −0.139 ns
   hold WNS, fast         −0.108 ns
   hold TNS, fast         −1.692 ns
   routing violations     0
   antenna nets left      1
   =====================  ===========

Setup fell from −0.010 ns at global route to −0.490 ns, and hold went
negative, so the detailed route needs the timing repair that the help
describes before sign-off: an ECO round on the routed database, or more
margin at global route. The electrical report also lists slew over the
limit on two clock-gate enables (3.57 ns against 2.51 ns), ``A_REN`` of bank
3 (0.78 ns against 0.60 ns), and ``u_input.u_write_buffer.drain_word[4]``
driving 22 loads against the kit's 8. These are the next work.

Not checked here: the full sign-off run (timing with extracted parasitics,
DRC, LVS, IR drop, equivalence, gate-level simulation, crossings).
