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
first iteration). The antenna check then found 7 nets, repaired with 14
diodes; the second routing pass again ended with no violation, and 3 nets
still broke the antenna rule, so a third round started. That round, fill, the
GDS and the full sign-off run had not finished when these figures were
taken.

Not checked here: the full sign-off run (timing with extracted parasitics,
DRC, LVS, IR drop, equivalence, gate-level simulation, crossings).
