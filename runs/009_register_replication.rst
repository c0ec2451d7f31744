.. ============================================================================
.. 009_register_replication.rst    Fanout target by register replication
.. ============================================================================

====================================================
Run 009: register replication for the fanout target
====================================================

Run 008 ended in SIGNOFF PASS, but the project's fanout script failed on its
final layout (``make measure-fanout``, ``FANOUT_DB`` the final database)::

   20  sg13g2_sdfrbpq_1  u_gather.iss_word\[15\]$_DFFE_PP_/Q
   17  sg13g2_sdfrbpq_1  u_regs.xtalk_window\[15\]$_DFFE_PN0P_/Q
   FAIL fanout: worst flop output drives 20 loads through buffer trees,
   2 of 6371 outputs over 16

Both registers feed the window-bound adders of ``ical_reduce``: range bit 15
goes into the two crosstalk and the two bloom bounds, window bit 15 into the
two crosstalk bounds.

Where the count is set
======================

``scripts/fanout.tcl`` was run on every saved database of run 008
(``4_place`` to ``6_final``). Each gave the same ten worst outputs with the
same counts (20, 17, 16, 15, ...): the buffering of placement and the repairs
only pass loads on (the one gate that timing repair cloned in run 008 was
elsewhere), so synthesis decides every register's count. After the flow
removes the synthesis buffers (``flow/floorplan.tcl``), the count is the
register's direct loads and those behind inverters; scan stitching later adds
one load (the next flop's scan input).

Attempts
========

Run 004 brought the worst output from 615 to 25 loads with RTL copies of the
issue bundle. On the RTL of run 008 two more attempts followed.

1. RTL copies at the two registers (commit ``fa0fc01`` plus a patch, not
   kept): a second copy of the target range for the bloom bounds in
   ``ical_gather`` and of the crosstalk window for the low bound in
   ``ical_regs``. Both registers fell under 16 at placement (build folder
   ``flow9``), but synthesis mapped the changed logic differently and
   ``u_gather.busy_registered[5]`` rose from 15 to 17. RTL copies chase
   whichever register synthesis leaves highest.

A ``make signoff`` at commit ``577ac36`` from a clean checkout was started
and stopped in its early stages, since its netlist was run 008's and it
would have ended on the same failure.

2. Register replication in the flow (``flow/replicate.tcl``, sourced by
   ``flow/floorplan.tcl`` after the synthesis buffers are removed): each
   ``clk``-domain register with more than 13 loads gets copies with the same
   master and the same D, clock, reset and scan connections, and its loads are
   shared out, heaviest first, to the lightest copy; a group that takes loads
   behind an inverter gets its own copy of that inverter. Registers of the
   register port and of ``cfg_clk`` are left alone, so that no crossing's
   source is copied. The bar of 13 leaves one load for scan stitching and two
   for gate cloning in later repair. The block's requirements (Known risks)
   allow "replicating registers where placed timing demands", each replica
   equivalent to the RTL; sign-off's ``equiv`` and ``rtl`` checks take cloned
   registers as such.

On run 008's synthesized netlist (same RTL, build folder ``flow10``) the
floorplan stage logged::

   Replicated 5 registers with more than 13 loads:
     u_frame_store.scrub_active$_DFF_PN1_        15 loads -> 8 + 7
     u_gather.iss_word\[15\]$_DFFE_PP_           19 loads -> 10 + 9
     u_input.quiet_clear\[0\]$_DFF_PN0_          14 loads -> 7 + 7
     u_recal.gain_s2\[0\]$_DFF_P_                14 loads -> 7 + 7
     u_regs.xtalk_window\[15\]$_DFFE_PN0P_       16 loads -> 8 + 8

and the fanout script on its placed database::

   PASS fanout: worst flop output drives 14 loads through buffer trees,
   0 of 6376 outputs over 16 (build/flow10/4_place.odb)

.. table:: Placed design, run 008 against the replicated netlist (``make place``, eight threads)

   ==========================  ==============  ==============
   Figure                      Run 008         Run 009
   ==========================  ==============  ==============
   worst fanout                20              14
   flop outputs over 16        2 of 6,371      0 of 6,376
   setup WNS, slow             +0.186 ns       +0.176 ns
   hold WNS, fast (repaired    −0.162 ns       −0.145 ns
   after the tree)
   standard-cell area          707,912 µm²     705,617 µm²
   ==========================  ==============  ==============

Not checked in this run: the clock tree, routing, the final layout and
sign-off, which run 010 does with this flow from a clean checkout.
