.. ============================================================================
.. 007_route_correlation.rst    Global route against detailed route
.. ============================================================================

==================================================
Run 007: global route against detailed route
==================================================

Run 006 read −0.138 ns of setup at global routing and −2.471 ns after
detailed routing, so no idea judged at global routing could be trusted. This
run found the cause on run 006's own databases, then took the registered
pulse-width reads (commit ``fa0fc01``) and the flow changes of commits
``0320fa1`` to ``a288865`` to global and detailed routing. Timing is in the
functional mode at the slow corner unless named.

Cause
=====

Each database was opened in a session of its own with the slow corner
alone. The worst paths are the same cells and nets in both, and the clock
arrivals move by 0.03 ns at most, so the whole loss is in the data paths.
The routed wires follow their guides without detours and are 10 to 40%
shorter. The corner scale of 1.12 is applied once on both sides.

The loss is on long nets that run on Metal5. A least-squares fit of wire
capacitance against length per layer, over the 20,571 routed nets of run
006 longer than 20 µm, gives these values at the slow scale.

.. table:: Layer values of the kit's setRC against the flow's extraction

   ========  ================  ======================  ===============  ====================
   Layer     C, kit fF/µm      C, extraction fF/µm     R, kit Ω/µm      R, extraction Ω/µm
   ========  ================  ======================  ===============  ====================
   Metal2    0.189             0.157                   2.54             0.44
   Metal3    0.205             0.191                   1.54             0.44
   Metal4    0.186             0.191                   0.63             0.43
   Metal5    0.096             0.215                   0.68             0.44
   Vias      —                 —                       2 per via        20 per via
   ========  ================  ======================  ===============  ====================

The kit gives Metal5 less than half of its extracted capacitance. Single-size
gates (``a221oi_1``, ``nand3_1``, ``nand4_1``) drove 250 to 800 µm of these
wires, so that the extra load became slews of 2 to 3.3 ns. The worst net of
the worst path shows it.

.. code-block:: text

   driver        net       guide µm  routed µm (Metal5)  wire fF est/routed  stage ns est/routed
   _54147_/Y     _30037_   497       429 (251)           59.2 / 98.1         1.102 / 1.677
   _54155_/Y     _30045_   677       550 (411)           67.0 / 150.3        0.865 / 1.741
   _54409_/Y     _30298_   857       775 (370)           110.2 / 181.6       1.703 / 2.653

The repair ahead of routing ran with the corner scale and with the kit's
slew and capacitance limits, and saw none of this. The fanout limit of 8
came from the Liberty default alone, which repair does not apply.

.. table:: Run 006's global-route database estimated again

   ========================================================  ==========  ===========
   Setting                                                   WNS ns      TNS ns
   ========================================================  ==========  ===========
   kit values, as the flow ran                               −0.138      −1.14
   fitted values, no repair (routed: −2.471)                 −1.769      −96.08
   fitted values, the flow's repair                          −1.435      −2.16
   fitted values, repair with a 300 µm wire limit            −0.010      −0.01
   ========================================================  ==========  ===========

The last row inserted 3,684 buffers (+4.2% of cell area). These rows are
estimates on the global routes, neither legalized nor routed.

Fix
===

- The flow's layer values are the fit above (``flow/open.tcl``), still
  scaled per corner.
- Repair at global routing buffers wires over 300 µm, keeps a 0.10 ns setup
  margin, and repairs slew again after hold repair.
- Every net is held to 8 loads in repair, and each clock net over eight
  loads gets a buffer for each group of eight.
- The pulse-width table's reads are registered (section "RTL").

RTL
===

The two worst groups of run 006 read the 768 flops of the pulse-width table
in one cycle. The host read now registers the selected word of each row of
eight entries with ``host_stage2`` and merges the rows in the last cycle, so
its access time is unchanged. The pipeline's word is registered ahead of its
Booth recoding, and the gain product moves one stage later into a stage that
had a cycle to spare, so the latency stays 16. The bench (15 runs), coverage
and mutants (28 of 30, 18 of 20) pass on it.

Trial runs
==========

Build folders ``build/flow7`` (placement to global routing with the kit's
values), ``build/flow7b`` (global routing of ``flow7``'s clock tree with the
fitted values) and ``build/flow7c`` (the same with every fix above). The
release run (run 008) started from a clean checkout of the same flow while
``flow7c`` was in global routing, and reached detailed routing first, so
``flow7c`` was stopped there; the detailed-route comparison is run 008's.

.. table:: Trial figures

   ==========================  ==========  ==========  ==========  ==========  ==========
   Figure                      Placement   Clock tree  GR, kit     GR, fitted  GR, all
   ==========================  ==========  ==========  ==========  ==========  ==========
   build folder                flow7       flow7       flow7       flow7b      flow7c
   setup WNS, slow ns          +0.168      +0.044      −0.038      +0.068      +0.046
   setup TNS, slow ns          0.000       0.000       −0.044      0.000       0.000
   hold WNS, fast ns           (ideal)     +0.066      +0.046      +0.040      +0.050
   slew, cap, fanout pins      —           —           5, 0, 6     5, 0, 5     0, 0, 0
   antenna diodes              —           —           178         184         41
   standard-cell area µm²      708,044     796,676     798,911     800,221     850,329
   ==========================  ==========  ==========  ==========  ==========  ==========

The electrical counts are the flow's own report, which counts antenna
diodes as loads; sign-off leaves them aside. With the kit's values the
fanout pins at global routing were inverters with nine diodes on their nets.
The 300 µm wire limit buffered 1,939 nets with 3,104 buffers in 20 minutes
on four threads, and the global router then needed three extra iterations
to clear overflow.

Before repair, ``flow7b``'s first estimate with the fitted values read
−0.478 ns, where the kit's values read −0.038 ns after repair; the repair
brought it to +0.068 ns. That run stopped in its report step, because the
stage script was edited while it ran; its database was lost, and ``flow7c``
started again from the same clock tree in a checkout of its own.

Not checked
===========

The fit was checked against the path nets and the nets mostly on Metal5,
not per corner. The fast corner and the shift mode were not compared
between the stages.
