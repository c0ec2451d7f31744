.. ============================================================================
.. 017_release_1_2.rst    Release 1.2 from one clean make signoff
.. ============================================================================

====================================================
Run 017: release 1.2 from one clean ``make signoff``
====================================================

Run 017 builds release 1.2 again, in one ``make signoff`` from a fresh clone
of commit ``2def918``, so that the release's layout, views,
``runs/signoff.csv`` and every project check come from one call on one
commit. Its flow and design are run 016's (``016_release_1_2.rst``); the
commit changes only the read-back of the timing models, ``make read-views``,
which failed on run 016's models for want of a sign-off figure for one arc.

Change against run 016
======================

Sign-off's endpoint table gives the worst path of each endpoint. In run 016
neither endpoint that ``reg_req`` reaches (the D pins of
``u_reg_port.reg_ack`` and ``u_reg_port.request_out``) has its worst hold
path from ``reg_req``, so the table held no hold figure for that port and
``make read-views`` failed in all four models. Commit ``2def918`` adds
``scripts/flat_ports.tcl``, the project's own flat timing of sign-off's
layout (its final database and extracted parasitics, one corner a session,
the mode's constraints read in sign-off's order). It writes each port's
worst path on each side and the worst path at that path's endpoint.
``scripts/read_views.tcl`` takes a port's figure from it only where
sign-off's table has none, and only if every endpoint figure of the session
equals sign-off's table within 0.01 ps, no port figure lies below its
endpoint's, and none lies above sign-off's own row for the port. The new
bad input, ``make read-views-flat-case``, raises one endpoint figure by
1 ps and is refused.

A first version took each port's first path from OpenSTA's path search. At
fast it gave ``in_data[17]`` a setup slack 0.004 ps above sign-off's row
for that port: the search from the port put the path to
``store_beat[17]`` (3.551398 ns) ahead of the one to ``store_beat[61]``
(3.551394 ns). The script now takes the least slack of up to 20 endpoints'
paths for each query. A tolerance of 2 fs then failed in shift mode, where
path sums reach 28 ns and the two sessions' last printed digit differed by
2 fs; the tolerance is the model comparison's 0.01 ps.

How the run went
================

``make signoff THREADS=10 SIGNOFF_CORES=8`` was started at 02:03 in a fresh
clone of ``2def918`` in ``/var/cache``, with ``build`` a link to an empty
folder there and ``HOME`` an empty folder, with nothing else running on the
machine. Placement was done at 02:09, the tree at 02:20, global routing at
02:41, detailed routing at 03:13, the GDS at 03:37 and the views at 03:43.
The project's scripts ran to 04:15 and sign-off to 05:06, 3,039 s of
it in DRC. Sign-off ended in SIGNOFF PASS, and the clock-power check, the
read-back and the table check after it passed; the call ended at 05:14
with exit status 0.

Every stage report under ``build/flow/reports`` equals run 016's byte for
byte, and the four timing models and the abstract equal the committed ones
(run 016's), so sign-off's ``rebuilt`` check passed and ``runs/signoff.csv``
was written unchanged. Only the GDS header's date differs.

The tool's lines:

.. code-block:: text

   SIGNOFF PASS cuillin_ical: 29 passed; not applicable: lock, frozen, levels, faults, record
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  drc          3 of 3 items passed, 3039 s
   setup_slack_ns 0.085926, hold_slack_ns 0.050896 (report.json)
   power_mw 14.318, clock_power_mw 4.312, ir_drop_pct 0.051, cell_area_um2 806992.5 (report.json)

The project's scripts on the final layout:

.. code-block:: text

   PASS latency 16 cycles over 5376 returns (limit: one value, at most 20)
   PASS fanout: worst flop output drives 15 loads through buffer trees, 0 of 6374 outputs over 16
   PASS hold buffers: 0.98 % of cell area (484 buffers, 7894 of 806807 um2, limit 8 %)
   PASS utilization: 54.2 % of the core (start target 54 % within 1 point)
   PASS idle power: 5.406 mW (limit 6.0 mW), macros excluded
   PASS idle power: 2.246 mW (limit 6.0 mW), macros excluded      every root gate closed
   PASS scan shift: 8 of 8 chains give the pattern at scan_out after their length (6006 flops)
   PASS clock report: register skew at slow clk 0.273 ns, cfg_clk 0.354 ns, limit 0.4 ns
   PASS clock network: 4.312 mW (limit 5.5 mW)

Models against sign-off
=======================

``make read-views`` passed on the abstract and on all four models, and
refused its three bad inputs (``in_valid`` on Metal4, the model without
derates, the raised flat figure):

.. code-block:: text

   PASS flat session   366 endpoint figures of build/read_views/flat/func_slow.tsv against sign-off's table, largest difference 0.000001 ns, 0 faults
   PASS compared       348 port figures, 1 of them from the flat session where sign-off's table has none
   PASS flat session   384 endpoint figures of build/read_views/flat/shift_fast.tsv against sign-off's table, largest difference 0.000002 ns, 0 faults
   PASS compared       384 port figures, 1 of them from the flat session where sign-off's table has none
        register_inputs   min   reg_req   0.890986   0.890881  -0.000105 flat      (func and shift, slow)
        register_inputs   min   reg_req   0.311183   0.311083  -0.000100 flat      (func and shift, fast)

The one flat figure in each model is the hold of ``reg_req``, and the
model's figure is 0.10 ps pessimistic against it, as the guard band makes
every arc. The other figures and their margins are those of run 016
(integration notes, section 4.3).

Release run
===========

``signoff run signoff/cuillin_ical.toml --release -j 8 -D build=<run 017's
build folder>/flow --out build/signoff/release`` was run in the clone of
``2def918`` from 05:10, beside the read-back.

It ended at 05:32 in SIGNOFF PASS with 30 checks passed, ``rebuilt`` and
``record`` among them; ``lock`` was not applicable, since the clone stands
outside the project's folder. Its DRC took 1,250 s and left out the kit's
extra rules, as a release of over 10,000 cells does; the ``make signoff``
call had run them and passed.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cuillin_ical: 30 passed; not applicable: lock, frozen, levels, faults

The same check was run again from the project's folder at commit
``348b669`` (this record's first version), where the lock applies, from
05:34 to 06:04:

.. code-block:: text

   SIGNOFF PASS cuillin_ical: 31 passed; not applicable: frozen, levels, faults

Open and unchecked
==================

* Mutants 98 and 103 survive. 98 shows only in ``out_data`` while
  ``out_valid`` is low, which the interface leaves undefined, and 103 rests
  on reasoning (``015_clock_power.rst``). The proof of 108 also assumes that
  a pipeline read stalls a table access for at most two cycles, which was
  not checked formally.
* The ``cfg_clk`` registers' mean lies 0.301 ns after that of ``clk`` at
  slow, which the shift mode's hold repair absorbs.
* Sign-off counts the port budgets from the reference register's early or
  late arrival, not from the mean (integration notes, section 9).
* The static IR drop uses the workload's average power, not the full-load
  window's.
* The flat session is the project's own timing; it stands in for one arc a
  model only where sign-off's table is silent.
