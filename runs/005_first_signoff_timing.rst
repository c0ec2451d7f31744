.. ============================================================================
.. 005_first_signoff_timing.rst    Timing of the first full sign-off run
.. ============================================================================

======================================
Run 005: first sign-off timing reports
======================================

``signoff run signoff/cuillin_ical.toml`` was started on the routed database
and GDS of run 003 (``build/pd``, RTL of commit b0b170d). It extracts
parasitics afresh and times each mode at each corner. The run was still in
its DRC step when this record was written, so there is no verdict yet. The
worst slacks below were read from its timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

.. table:: Worst slack by mode and corner, extracted parasitics

   =====  =================  ==========  =========
   Mode   Corner             Setup ns    Hold ns
   =====  =================  ==========  =========
   func   slow_1p08V_125C    −0.914      −0.122
   func   fast_1p32V_m40C    +2.949      −0.108
   shift  slow_1p08V_125C    +17.858     −1.488
   shift  fast_1p32V_m40C    +18.775     −0.708
   =====  =================  ==========  =========

The functional setup miss is larger than the flow's own reading after
detailed routing (−0.490 ns), and shift mode misses hold by up to 1.49 ns.
The flow repairs hold with the scan enable left free but with the functional
constraints only, so shift-mode hold between scan flops was never repaired.

Next: a routed repair stage (ECO) that reads the sign-off parasitics at both
corners and repairs setup and hold in both modes, then the sign-off run to
its verdict. Because commit e1c356b changed the RTL after this layout was
built, the run's rtl and equiv checks compare this layout with newer RTL and
say nothing about the design until the layout is rebuilt.
