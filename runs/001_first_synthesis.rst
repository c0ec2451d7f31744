.. ============================================================================
.. 001_first_synthesis.rst    Cell count at the first synthesis, choice of REACH
.. ============================================================================

=====================================
Run 001: first synthesis and REACH
=====================================

The first complete RTL (commit 49c3eac) was synthesized flat with the flow's
script (``flow/synth.tcl``: Yosys with read_slang, register-level clock
gates, the kit's slow Liberty, ABC with the area script at 7.27 ns) at
REACH 1 and REACH 2, with only the top parameter changed. The counts below
leave out the buffers that ABC adds, which placement removes and repair
replaces where needed.

.. table:: Synthesized size by reach

   =====  ======  ===========  =========  ==============  ================
   REACH  Lanes   Logic cells  Flip-flops Logic area µm²  Cells with ABC's
                                                          buffers
   =====  ======  ===========  =========  ==============  ================
   1      4       35,943       5,346      542,956         45,158
   2      10      51,520       6,926      762,351         105,121
   =====  ======  ===========  =========  ==============  ================

Logic cells and area exclude the eight SRAM macros (545,438 µm²).
Repair and the clock tree add 10 to 20% of cells after placement, so REACH 2
would place at roughly 57,000 to 62,000 cells and REACH 1 at roughly 40,000
to 43,000. REACH 1 comes nearest the planned 32,000 cells, and its logic area
(0.54 mm²) matches the plan's estimate of about 0.50 mm², from which the
floorplan's 1,968 µm strip length was derived. REACH 3 was not synthesized:
it would be larger still, and its latency of 22 cycles breaks the 20-cycle
bound without removing stages.

Decision: REACH = 1 (4 lanes, latency 16 cycles). The RTL keeps REACH as a
parameter, and the testbench's cases are generated for the chosen value.

Not checked here: timing of either netlist (see the placement runs).
