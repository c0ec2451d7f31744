.. ============================================================================
.. index.rst    Table of runs
.. ============================================================================

=====================
Cuillin-ICAL runs
=====================

Each run that decided something has a record of its own. Timing is at the
slow corner for setup and the fast corner for hold, in the functional mode.

.. table:: Runs

   ====  =======  ============  ========  ============  ==========  ========  =====  ===========  =================================
   Run   Commit   Stage         WNS ns    TNS ns        Hold ns     Overflow  DRC    Area µm²     Record
   ====  =======  ============  ========  ============  ==========  ========  =====  ===========  =================================
   001   49c3eac  synthesis     —         —             —           —         —      542,956      ``001_first_synthesis.rst``
   002   b0b170d  placement     −7.655    −2,323.3      −0.201      —         —      681,953      ``002_first_placement.rst``
   002   b0b170d  placement     −0.121    −0.841        −0.201      —         —      687,146      ``002_first_placement.rst``
   003   b0b170d  clock tree    +0.033    0.000         +0.027      —         —      757,487      ``003_clock_tree_and_route.rst``
   003   b0b170d  global route  −0.010    −0.015        +0.040      0         —      758,528      ``003_clock_tree_and_route.rst``
   003   b0b170d  detail route  −0.490    −19.769       −0.108      —         0      758,528      ``003_clock_tree_and_route.rst``
   005   b0b170d  sign-off      −0.914    —             −0.122      —         —      758,528      ``005_first_signoff_timing.rst``
   004   e1c356b  placement     −0.187    −0.313        −0.215      —         —      706,418      ``004_fanout_copies.rst``
   006   24d6529  placement     −0.286    −0.286        —           —         —      711,319      ``006_frozen_rtl_to_gds.rst``
   006   24d6529  clock tree    −0.502    −19.625       +0.036      —         —      802,377      ``006_frozen_rtl_to_gds.rst``
   006   24d6529  global route  −0.138    −1.142        +0.050      0         —      805,125      ``006_frozen_rtl_to_gds.rst``
   006   24d6529  detail route  −2.471    −61.789       −0.008      —         0      805,125      ``006_frozen_rtl_to_gds.rst``
   006   24d6529  ECO, final    −2.540    −16.084       +0.050      —         0      807,526      ``006_frozen_rtl_to_gds.rst``
   006   24d6529  sign-off      −2.540    −16.08        met         —         0      807,526      ``006_frozen_rtl_to_gds.rst``
   007   0bdf7c9  placement     +0.168    0.000         —           —         —      708,044      ``007_route_correlation.rst``
   007   0bdf7c9  clock tree    +0.044    0.000         +0.066      —         —      796,676      ``007_route_correlation.rst``
   007   0bdf7c9  global route  +0.046    0.000         +0.050      0         —      850,329      ``007_route_correlation.rst``
   008   577ac36  placement     +0.186    0.000         —           —         —      707,912      ``008_closure_run.rst``
   008   577ac36  clock tree    +0.044    0.000         +0.009      —         —      795,486      ``008_closure_run.rst``
   008   577ac36  global route  +0.088    0.000         +0.030      0         —      850,309      ``008_closure_run.rst``
   008   577ac36  detail route  +0.057    0.000         +0.010      —         0      850,309      ``008_closure_run.rst``
   008   577ac36  ECO, final    +0.056    0.000         +0.049      —         0      851,255      ``008_closure_run.rst``
   008   577ac36  sign-off      +0.056    0.000         +0.049      —         0      851,255      ``008_closure_run.rst``
   009   9730df0  placement     +0.176    0.000         −0.145      —         —      705,617      ``009_register_replication.rst``
   010   f18aa92  placement     +0.176    0.000         −0.145      —         —      705,617      ``010_replicated_signoff.rst``
   010   f18aa92  clock tree    +0.074    0.000         +0.064      —         —      794,919      ``010_replicated_signoff.rst``
   010   f18aa92  global route  +0.090    0.000         +0.050      0         —      846,374      ``010_replicated_signoff.rst``
   010   f18aa92  detail route  +0.065    0.000         +0.014      —         0      846,374      ``010_replicated_signoff.rst``
   010   f18aa92  ECO, final    +0.067    0.000         +0.050      —         0      846,929      ``010_replicated_signoff.rst``
   010   f18aa92  sign-off      +0.067    0.000         +0.050      —         0      847,163      ``010_replicated_signoff.rst``
   011   1bddcff  placement     +0.176    0.000         −0.145      —         —      705,617      ``011_one_call_signoff.rst``
   011   1bddcff  clock tree    +0.074    0.000         +0.065      —         —      795,036      ``011_one_call_signoff.rst``
   011   1bddcff  global route  +0.076    0.000         +0.051      0         —      846,454      ``011_one_call_signoff.rst``
   011   1bddcff  detail route  +0.175    0.000         +0.002      —         0      846,454      ``011_one_call_signoff.rst``
   011   1bddcff  ECO, final    +0.178    0.000         +0.050      —         0      847,025      ``011_one_call_signoff.rst``
   011   1bddcff  sign-off      +0.178    0.000         +0.050      —         0      847,259      ``011_one_call_signoff.rst``
   012   1bddcff  clock tree    +0.082    0.000         +0.065      —         —      795,036      ``012_clock_port_buffer.rst``
   012   1bddcff  global route  +0.069    0.000         +0.051      0         —      846,305      ``012_clock_port_buffer.rst``
   012   1bddcff  detail route  +0.161    0.000         +0.014      —         0      846,305      ``012_clock_port_buffer.rst``
   012   1bddcff  ECO, final    +0.160    0.000         +0.051      —         0      846,762      ``012_clock_port_buffer.rst``
   012   1bddcff  sign-off      +0.160    0.000         +0.051      —         0      847,007      ``012_clock_port_buffer.rst``
   013   a893cc9  placement     +0.176    0.000         −0.145      —         —      705,617      ``013_release_1_1.rst``
   013   a893cc9  clock tree    +0.082    0.000         +0.065      —         —      795,036      ``013_release_1_1.rst``
   013   a893cc9  global route  +0.069    0.000         +0.051      0         —      846,305      ``013_release_1_1.rst``
   013   a893cc9  detail route  +0.161    0.000         +0.014      —         0      846,305      ``013_release_1_1.rst``
   013   a893cc9  ECO, final    +0.160    0.000         +0.051      —         0      846,762      ``013_release_1_1.rst``
   013   a893cc9  sign-off      +0.160    0.000         +0.051      —         0      847,007      ``013_release_1_1.rst``
   014   fd02978  measurement   —         —             —           —         —      —            ``014_clock_network.rst``
   015   475be87  placement     +0.052    0.000         −0.123      —         —      711,461      ``015_clock_power.rst``
   015   475be87  clock tree    +0.207    0.000         +0.070      —         —      751,419      ``015_clock_power.rst``
   015   475be87  global route  +0.076    0.000         +0.051      0         —      806,005      ``015_clock_power.rst``
   015   475be87  detail route  +0.115    0.000         +0.010      —         0      806,005      ``015_clock_power.rst``
   015   475be87  ECO, final    +0.114    0.000         +0.053      —         0      806,252      ``015_clock_power.rst``
   015   475be87  sign-off      +0.114    0.000         +0.053      —         0      806,459      ``015_clock_power.rst``
   016   ed7f164  placement     +0.052    0.000         −0.123      —         —      711,461      ``016_release_1_2.rst``
   016   ed7f164  clock tree    +0.207    0.000         +0.070      —         —      751,408      ``016_release_1_2.rst``
   016   ed7f164  global route  +0.073    0.000         +0.050      0         —      805,907      ``016_release_1_2.rst``
   016   ed7f164  detail route  +0.088    0.000         +0.002      —         0      805,907      ``016_release_1_2.rst``
   016   ed7f164  ECO, final    +0.086    0.000         +0.051      —         0      806,807      ``016_release_1_2.rst``
   016   ed7f164  sign-off      +0.086    0.000         +0.051      —         0      806,993      ``016_release_1_2.rst``
   017   2def918  placement     +0.052    0.000         −0.123      —         —      711,461      ``017_release_1_2.rst``
   017   2def918  clock tree    +0.207    0.000         +0.070      —         —      751,408      ``017_release_1_2.rst``
   017   2def918  global route  +0.073    0.000         +0.050      0         —      805,907      ``017_release_1_2.rst``
   017   2def918  detail route  +0.088    0.000         +0.002      —         0      805,907      ``017_release_1_2.rst``
   017   2def918  ECO, final    +0.086    0.000         +0.051      —         0      806,807      ``017_release_1_2.rst``
   017   2def918  sign-off      +0.086    0.000         +0.051      —         0      806,993      ``017_release_1_2.rst``
   018   a5d8eca  clock tree    +0.207    0.000         +0.070      —         —      751,408      ``018_antenna_diodes.rst``
   018   a5d8eca  global route  +0.073    0.000         +0.050      0         —      805,907      ``018_antenna_diodes.rst``
   018   a5d8eca  detail route  +0.134    0.000         +0.001      —         0      805,907      ``018_antenna_diodes.rst``
   018   a5d8eca  ECO, final    +0.134    0.000         +0.051      —         0      806,784      ``018_antenna_diodes.rst``
   018   07cd208  sign-off      +0.134    0.000         +0.051      —         0      811,046      ``018_antenna_diodes.rst``
   ====  =======  ============  ========  ============  ==========  ========  =====  ===========  =================================

Area is the standard-cell area without the macros. Run 002's first row is
without timing repair, its second with it. Hold at placement is with ideal
clocks; from run 003 on, clocks are propagated. Run 003's detailed route is
the flow's own extraction, before sign-off. From run 006 on, every stage
estimates or extracts wires with sign-off's capacitance scale (1.12 at slow,
0.88 at fast); run 006's detailed route is its extraction before the ECO
rounds. Run 007's global-route row is its build folder ``flow7c`` (every fix
of the run, from ``flow7``'s clock tree). Run 008's commit is the flow of
its final layout; its stages up to the functional ECO round ran at
``a288865``, whose scripts for those stages are the same. Run 012 is run
011's flow with the clock-port buffer that its record gives, which is not in
the flow of release 1.0. Its sign-off run failed only on the views and
record of release 1.0, which differ from its own; every check of its layout
passed. Run 013 is release 1.1: run 012's flow scripts, taken into the flow
at ``d97b0fa``, in one ``make signoff`` from a fresh clone with an empty
build folder. It repeated run 012's figures at every stage. Run 014 measured
run 013's clock network by branch and level, with no new layout. Run 015 built the
clock-network change in one ``make signoff`` from a fresh clone with an
empty build folder, and its repeat on a new machine gave the same views and
sign-off figures. Run 016 is release 1.2: run 015's flow with a port buffer,
balancing and repeater pads for ``cfg_clk``. From run 015 on, the
detailed-route row is the extraction that the functional ECO round reads.
Run 017 is release 1.2 from one clean ``make signoff`` at ``2def918``,
whose flow is run 016's: its stage reports equal run 016's byte for byte.
Run 018 is release 1.3: run 017's flow with antenna diodes at the SRAMs'
pins and loads. Its stages up to the clock tree ran at ``d383be7`` (the same
stage scripts as ``a5d8eca``; their reports equal run 017's), the later
stages at ``a5d8eca``, and sign-off in ``make signoff`` at ``abf6e88``
with the models of ``07cd208``.
Its cell area at sign-off includes the antenna diodes.
