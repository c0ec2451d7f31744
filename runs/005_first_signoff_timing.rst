.. ============================================================================
.. 005_first_signoff_timing.rst    Timing of the first full sign-off run
.. ============================================================================

======================================
Run 005: first sign-off timing reports
======================================

``signoff run signoff/cuillin_ical.toml`` was started on the routed database
and GDS of run 003 (``build/pd``, RTL of commit b0b170d). It extracts
parasitics afresh and times each mode at each corner. The run took 54 minutes (DRC 3,229 s) and ended::

   SIGNOFF FAIL cuillin_ical (not signed off): 23 passed; failed: rtl, structure, antenna, lvs, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

Passed include drc (0 markers, extra rules included), routing, placement,
grid, ir (0.08%), power (16.8 mW), clocks (latency 2.55 ns, skew 0.751 ns),
sdc, constrained, exceptions, equiv, crossings, macros, gatesim, bench,
coverage and mutants. The worst slacks below are from its timing reports.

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

The setup miss comes from 0.75 ns of clock skew: the free branches are
matched to the gated trees by chains of about 20 ``buf_16`` delay buffers.
The shift-mode hold misses are on ``cfg_rst_n`` into
``u_cfg_core_reset.stage1/D`` (−1.488 ns), with removal −0.29 ns on
``u_reg_port.ack_out``. The other failures:

- electrical: 14 slew and 6 capacitance misses at slow, worst a clock-gate
  enable at 3.99 ns against 2.51 ns, left by a 1.2 mm unbuffered wire;
- antenna: 1 net (ratio 286 against 200);
- lvs: 1 short between two nets at the pins of one ``sg13g2_nor3_1``, not
  yet explained (DRC and the router's check are clean there);
- structure: the lockup latch, 20 constant outputs and 15 unread inputs
  (reserved bits of the beats) are not yet listed under ``[[allow]]``;
- rtl: the layout is older than the RTL of commit e1c356b (below);
- record: ``runs/signoff.csv`` has no row yet.

Next: a routed repair stage (ECO) that reads the sign-off parasitics at both
corners and repairs setup and hold in both modes, then the sign-off run to
its verdict. Because commit e1c356b changed the RTL after this layout was
built, the run's rtl and equiv checks compare this layout with newer RTL and
say nothing about the design until the layout is rebuilt.
