.. ============================================================================
.. 014_clock_network.rst    Clock network of release 1.1 by branch and level
.. ============================================================================

====================================================
Run 014: clock network of release 1.1, before change
====================================================

Release 1.1 (run 013) spends 7.82 of its 18.37 mW of workload power in the
clock network, by sign-off's own grouping. Before the tree and gating were
changed, ``scripts/clock_network.tcl`` measured run 013's final layout with
its typical-corner extraction (``6_final.spef``), once with the activity
file of run 013's sign-off power check (the workload) and once with the idle
window that ``make measure-idle-power`` simulated (``idle.vcd``). The
commands were those of ``make measure-clock-power`` with ``POWER_DB`` set to
run 013's ``6_final.odb``. Every one of the 3,956 clock-network pins took its
activity from the source in both runs.

The workload total, 7.8193 mW, equals sign-off's clock group of run 013
(7.8193 mW over the same 1,850 cells: 1,696 sg13g2_buf_16, 26 sg13g2_buf_8
and 128 sg13g2_slgcp_1). With the limit of 5.5 mW the script printed:

.. code-block:: text

   FAIL clock network: 7.819 mW (limit 5.5 mW)

1. By branch
============

The branches are those of the root gates, the free registers, the SRAM
clock taps, the trunk above the root gates and ``cfg_clk``. Capacitance is
that of the nets each group drives.

.. table:: Clock network of run 013 at the typical corner (mW)

   ==========================  =====  ========  ========  =========  =========  =========
   Branch                      Cells  Pins pF   Wire pF   Workload   Idle       Registers
                                                                                 below
   ==========================  =====  ========  ========  =========  =========  =========
   trunk                       9      0.20      0.46      0.271      0.272      0
   ``u_pipe_gate``             592    19.12     11.76     1.857      0.003      3,009
   table gate                  390    9.02      8.26      0.217      0.003      1,060
   free                        783    18.47     18.86     4.616      4.338      1,856
   SRAM taps                   18     0.28      0.35      0.486      0.486      8 SRAMs
   ``cfg_clk``                 58     1.08      0.71      0.372      0.388      84
   all                         1,850  48.18     40.40     7.819      5.489      6,009
   ==========================  =====  ========  ========  =========  =========  =========

Of the workload total, 5.384 mW is the buffers' internal power and
2.432 mW the charging of pins and wire. The registers' own power, which a
gate stops as well, was 5.115 mW at the workload (2.535 below
``u_pipe_gate``, 2.444 free) and 1.879 mW at idle (1.764 free).

2. By level
===========

The free branch is the deepest part of the tree, levels 2 to 24 below the
port. Its levels 2 to 16 are four parallel chains of sg13g2_buf_16 with no
sink, which the tree builder inserted to bring the free registers to the
insertion of the gated branches: about 0.096 mW a level, 1.5 mW in all,
every cycle. The SRAM taps are a chain 16 buffers deep for six SRAM pins.
The tree builder's 144 delay buffers took 2.64 mW at the workload, 91 of
them ungated (about 2.4 mW).

.. code-block:: text

   clock  branch              level  cells  regs   pin pF  wire pF  total mW  masters
   clk    free                    5      4     0    0.069    0.012    0.0958  sg13g2_buf_16 x 4
   clk    free                   10      4     0    0.069    0.014    0.0962  sg13g2_buf_16 x 4
   clk    free                   14      4     0    0.104    0.122    0.1254  sg13g2_buf_16 x 4
   clk    u_pipe_gate.u_icg      14    137   453    7.659    3.932    0.4480  sg13g2_buf_16 x 134, ...
   clk    u_pipe_gate.u_icg      15    364  2527    7.630    5.549    1.1332  sg13g2_buf_16 x 364

The full tables are in ``build/clock_power/workload.rpt`` and ``idle.rpt``
of the run.

3. Where the power goes
=======================

* The buffers, not the wire: internal power is 69% of the total, and a
  sg13g2_buf_16 toggling every cycle costs about 0.020 mW against 0.004 mW
  for the net it drives. Every leaf is an sg13g2_buf_16 for at most eight
  registers, where an sg13g2_buf_2 or _4 meets the slew limit.
* The free branch: 59% of the workload figure and 79% at idle. It runs
  every cycle, and most of it is the tree builder's padding of the free
  registers, chains that exist only for balancing.
* The write buffer and tracker, 1,299 of the 1,856 free registers, have no
  root gate although the specification (section 5.1) names one.
* The gated branches cost 1.86 and 0.22 mW at the workload and nothing at
  idle, so their gates work.

The change therefore takes, in this order: the smallest leaf that meets the
slew limit, no delay chains from the tree builder but balancing with small
pads at the root of each early subtree, the root gates placed at their
sinks, and the write-buffer and tracker gate.
