.. ============================================================================
.. 002_first_placement.rst    First placement on the designed floorplan
.. ============================================================================

=================================
Run 002: first placement
=================================

The RTL of commit b0b170d (REACH 1) was taken through ``make place`` with
eight threads: synthesis, scan flop replacement, the floorplan with its
power grid and the turned SRAMs' pin-access proof, global placement, scan
stitching, repair and detailed placement, and the placement gate in both
modes.

The first placement had no timing repair and read a setup WNS of −7.655 ns
at the slow corner. The failing paths were the register read multiplexer
(``u_reg_port.acc_addr`` to ``u_regs.acc_rdata``, −7.66 ns), the write
buffer's drain selection from ``u_input.u_tracker.pass_slot`` (−5.99 ns) and
the lanes' range compare from ``u_gather.iss_word`` (−4.44 ns). Each path was
mostly chains of ``sg13g2_buf_1`` fanout buffers left by ``repair_design``,
at 0.5 to 0.9 ns a stage; the logic itself was 10 to 14 gates. A trial
``repair_timing`` on that database reached −0.001 ns with 114 buffers and
1,244 resized cells, so the fix went into the flow and not into the RTL:
``flow/place.tcl`` now runs ``repair_timing -setup`` after ``repair_design``.

.. table:: Placement before and after timing repair

   =====================  ==============  ==============
   Figure                 Without repair  With repair
   =====================  ==============  ==============
   setup WNS, slow        −7.655 ns       −0.121 ns
   setup TNS, slow        −2,323.3 ns     −0.841 ns
   hold WNS, fast         −0.201 ns       −0.201 ns
   instances              42,575          42,608
   standard-cell area     681,953 µm²     687,146 µm²
   utilization            56.4%           56.6%
   =====================  ==============  ==============

Timing is the functional mode with ideal clocks, 0.22 ns of setup
uncertainty and 5% derates, from ``build/flow/reports/place.rpt``. The worst
remaining path is the lanes' range compare::

   Startpoint: u_gather.iss_word[1]$_DFFE_PP_
   Endpoint: u_lane[2].u_lane.intensity_s1[32]$_SDFF_PN0_
                                    -0.12   slack (VIOLATED)

Hold is repaired after the clock tree and is not judged here.

The floorplan: core 2,085.60 × 1,043.28 µm from 628,574 µm² of cells (after
synthesis buffers are removed and scan flops put in) and 545,438 µm² of
macros at 54.0%. The placed design holds 42,608 instances: 8 SRAMs, 5,414
scan flops, 124 clock gates, one lockup latch, 954 tie cells and 5,012
buffers. Eight scan chains of 676 and 677 flops.

The gate passed in both modes, the floorplan check passed (and failed as it
should on ``tests/cases/kernel_sram_facing_west.def``), and ``signoff run
--early`` on ``build/flow/4_place.odb`` passed lock, constrained (19 of 19),
exceptions (3 of 3) and sdc (23 of 23).

Not checked here: the clock tree, routing, hold, the power grid's drop.
