.. ============================================================================
.. integration.rst    Notes for the SoC integrator
.. ============================================================================

===============================
Cuillin-ICAL integration notes
===============================

1. Block
========

``cuillin_ical`` is a flat hard block for IHP SG13G2 with eight SRAM
macros of the kit inside it. Its outline is a 2:1 rectangle. The input stream,
the register port, the resets, the clocks and scan enter on the west edge,
and the output stream leaves on the east edge. Signals are routed on Metal1
to Metal5, the block's supply pins (VDD, VSS) are TopMetal1 stripes, and
TopMetal2 is left free for the SoC.

2. Clocks and resets
====================

.. table:: Clocks

   =========  ============  =======================================================
   Clock      Period        Use
   =========  ============  =======================================================
   ``clk``    7.27 ns       core, every register, counter and table
   ``cfg_clk``  20 ns       register port only; asynchronous to ``clk``
   =========  ============  =======================================================

Both resets are asynchronous and active low. Each is synchronized inside the
block, assertion and release alike, so ``clk`` must run while ``rst_n`` is
low, for at least four cycles, and ``cfg_clk`` likewise for ``cfg_rst_n``.
The reset of one domain alone is described in the specification, section 5.

3. Timing budgets
=================

The block's constraints (``constraints/func.sdc``) assume the budgets below.
Port delays count from the mean clock arrival at the block's port registers.

.. table:: Port budgets

   ======================  =========  ==========  ==========================================
   Ports                   Clock      Outside     Note
   ======================  =========  ==========  ==========================================
   ``in_*``                ``clk``    2.9 ns      the peak detector sits beside the west edge
   ``out_*``               ``clk``    3.6 ns      the packer is across the die; 20 fF load
   ``reg_*``               cfg_clk    9.0 ns      inputs and outputs
   ``scan_*``, test        both       10.0 ns     shift mode, 40 ns clocks
   ======================  =========  ==========  ==========================================

Every input is assumed driven by an sg13g2_buf_4.

4. Test
=======

In shift mode both clocks run at 25 MHz, and ``scan_en`` and ``test_mode``
are held at 1. The constraints of that mode (``constraints/shift.sdc``) time
``clk`` and ``cfg_clk`` as one synchronous pair, so the tester must drive
the two clocks in phase while shifting. The chain that crosses from the
``cfg_clk`` registers to the ``clk`` registers has a lockup latch at the
crossing.

5. Hand-off views
=================

The hand-off views are the GDS, an abstract LEF, Liberty timing models at the
slow and fast corners, the scan-inserted netlist, the parasitics and the
block constraints. ``make views`` builds them from the final layout under
``build/flow/views/``; they are not committed. Each timing model is written
in an OpenROAD session that loads its corner alone, from the functional
constraints and the extraction scaled as sign-off scales it (capacitance
times 1.12 at slow, 0.88 at fast). The models count the constraints' input
driver (``sg13g2_buf_4``) into the input arcs.

The clock insertion delay is about 2.6 ns at the slow corner and 1.2 ns at
the fast corner for both clocks (the final figures are in the run records).
An SoC tree that feeds the block's clock ports should allow for it.
