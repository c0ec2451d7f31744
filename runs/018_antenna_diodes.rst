.. ============================================================================
.. 018_antenna_diodes.rst    Antenna diodes at the SRAMs; layout antenna check
.. ============================================================================

=========================================================
Run 018: antenna diodes at the SRAMs, release 1.3
=========================================================

Run 018 is release 1.2's design and flow (``017_release_1_2.rst``) with
antenna diodes at the SRAMs' pins and at the gates that the SRAMs drive,
and with a layout antenna check of the final GDS. Timing is in the
functional mode, setup at the slow corner and hold at the fast corner unless
named. Power is at the typical corner.

Why
===

A measurement made outside the project on the GDS of commit ``d383be7``
(release 1.2's layout), with the metal and gates inside the SRAMs and a
diode or driver counted only from the layer that joins it, found two nets
into SRAM address pins over the kit's antenna limit, although sign-off's
``antenna`` check, which runs ``check_antennas``, passed. It gave the
cumulative metal ratio on Metal3 over gate area as follows; this run did not
rebuild that GDS, so the figures were not repeated here:

.. code-block:: text

   u_frame_store.u_bank0.u_sram/A_ADDR[7] (net net11542): 254 on Metal3, against 200
   u_frame_store.u_bank0.u_sram/A_ADDR[1] (net net11504): 229 on Metal3, against 200

``check_antennas`` counts the routed metal only. The SRAM views give each
input's own wire as ``ANTENNAPARTIALMETALAREA``, up to 72 times its gate
area (``A_ADDR[3]``, 36% of the limit), which it leaves out, and it leaves out
the SRAM output drivers' own wire as well. The kit's antenna deck passes most
such nets, since it takes a gate as protected on every layer once any
diffusion joins its net, even through the top metal only. A driver or diode
protects a gate only from the layer that joins it.

Changes
=======

Commit ``a5d8eca``:

* ``flow/macro_diodes.tcl`` places an sg13g2_antennanp at each SRAM input
  that a cell drives, just outside the SRAM's halo across the pin's edge,
  and beside each cell input that an SRAM output drives. Inputs tied by a
  tie cell get none (a tie net joins up to eight SRAM gates); the layout
  check covers them. The new diodes are legalized with every other cell
  held. Each diode carries the name of its gate as a property, so a later
  call adds only the diodes that a repair has taken off a gate's net.
* ``flow/global_route.tcl`` calls it after its timing and slew repair,
  before ``repair_antennas``; ``flow/eco.tcl`` calls it after each round's
  repair.
* ``make measure-antennas`` runs the kit's antenna deck, changed at run
  time by ``scripts/strict_antenna_deck.sh`` to count a diode or driver only
  from the layer that joins it, on the final GDS, and
  ``scripts/antenna_layout.py`` fails on any gate that it reports with a
  cumulative metal ratio over 220, on any other rule's item, and on a run
  that did not finish. The strict count charges a layer's whole joined area
  to a gate until a diffusion joins it, which overstates the kit's count, so
  a gate between 200 and 220 would stand and be listed. Its bad input,
  ``tests/cases/antenna_long_metal3.gds`` (written by
  ``tests/gen_antenna_case.py``), one gate of 0.065 µm² on a 100 µm Metal3
  wire, reads 312.6 and fails (``make measure-antennas-case``, in ``make
  check``). ``make signoff`` runs the layout check beside the sign-off run.

Commit ``abf6e88`` changes ``scripts/fanout.tcl``. With the diodes, the
flops that write the kernel SRAM's bit masks read 25 to 33 loads through
their buffer trees, of which 13 are logic (12 SRAM pins and one scan input)
and the rest diodes. The script now counts a diode apart from the loads,
judges the limit of 16 on the loads, and prints the count with diodes as a
note. Sign-off's ``electrical`` check treats diodes the same way ("antenna
diodes count as capacitance, and not as fanout").

Commit ``07cd208`` commits the four timing models that run 018 wrote.

How the run went
================

``make cts THREADS=10`` was started at 19:21 in a fresh clone of
``d383be7`` in ``/var/cache``, with ``build`` a link to an empty folder
there and ``HOME`` an empty folder; the stages up to the tree are the same
at ``a5d8eca``. Their reports equal run 017's (tree: 751,408 µm², setup
+0.207 ns, hold +0.070 ns). ``make signoff THREADS=10 SIGNOFF_CORES=8`` was
then started at 19:53 on ``a5d8eca`` in the same clone: global routing was
done at 20:14, detailed routing at 20:50, the ECO rounds at 21:03 and 21:18,
the GDS at 21:21 and the views at 21:27. The call stopped in the project's
scripts at ``measure-fanout`` (33 loads, see above). After ``abf6e88`` was
pulled into the clone, ``make signoff THREADS=10 SIGNOFF_CORES=8`` was
started again at 21:44; it found the layout and views up to date and ran the
project's scripts, the sign-off run and the layout antenna check.
``07cd208``, which changes only the committed models, was pulled into the
clone while the project's scripts ran, before the sign-off run started, so
that the sign-off run's ``rebuilt`` check compared run 018's models.

Stages
======

.. table:: Run 018 by stage (setup WNS at slow, hold WNS at fast, functional mode)

   ============  ========  ========  =========  ========  ===========  =======
   Stage         WNS ns    TNS ns    Hold ns    Overflow  Cell µm²     Diodes
   ============  ========  ========  =========  ========  ===========  =======
   clock tree    +0.207    0.000     +0.070     —         751,408      0
   global route  +0.073    0.000     +0.050     0         805,907      771
   detail route  +0.134    0.000     +0.001     —         805,907      775
   ECO, final    +0.134    0.000     +0.051     —         806,784      783
   sign-off      +0.134    0.000     +0.051     —         811,046      —
   ============  ========  ========  =========  ========  ===========  =======

The stage figures are the flow's reports (``5_cts.rpt``,
``6_1_global_route.rpt``, ``6_3_eco_before.rpt`` for the routed and
extracted database before the ECO rounds, ``6_final.rpt``); the flow's cell
area leaves out fill and diodes, sign-off's includes the diodes. Against run
017, global routing reads the same setup and hold, and the final setup is
0.048 ns better (+0.134 against +0.086 ns), with 479 hold buffers against
484. Global routing had no overflow, detailed routing ended with no
violation and ``check_antennas`` found none after it.

Diodes
======

.. code-block:: text

   6_1_macro_diodes.rpt   diodes added at SRAM inputs      452, farthest  163.44 um from its pin
                          diodes added at SRAM loads       290, farthest   17.12 um from its pin
   6_3_eco_macro_diodes   diodes added at SRAM inputs        8, farthest  158.96 um from its pin
   6_4_eco_macro_diodes   diodes added at SRAM inputs        0

Of the 452 input diodes, 412 lie within 30 µm of their pin. The far ones
serve the kernel SRAM pins that face the 20 µm channel under bank 3, which
has no rows, and pins where the rows in front are full. The eight added in
the first ECO round serve ``A_BM[40]`` to ``A_BM[47]`` of the kernel SRAM:
that round's slew repair split their net and left the eight diodes placed
for them at global routing on a new buffer (``fanout14355``) that drives
only those diodes. ``repair_antennas`` added 29 diodes of its own at global
routing and 4 in detailed routing; the final layout holds 783 diodes.

Results
=======

Sign-off in the ``make signoff`` call:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 207 s
           note: antenna diodes count as capacitance, and not as fanout
   SIGNOFF PASS cuillin_ical: 29 passed; not applicable: lock, frozen, levels, faults, record
   setup_slack_ns 0.134365, hold_slack_ns 0.050862, power_mw 14.329, ir VDD 0.05125 %, VSS 0.041083 % (report.json)

The project's scripts on the final layout (each also refused its bad input):

.. code-block:: text

   PASS latency 16 cycles over 5376 returns (limit: one value, at most 20)
   PASS fanout: worst flop output drives 14 loads through buffer trees, 0 of 6374 outputs over 16
   note: counting antenna diodes as loads, the worst output has 33 (u_tables.kernel_upper\[3\]$_DFFE_PP_/Q) and 4 outputs are over 16
   PASS hold buffers: 0.97 % of cell area (479 buffers, 7813 of 806784 um2, limit 8 %)
   PASS utilization: 54.2 % of the core (start target 54 % within 1 point)
   PASS idle power: 5.406 mW (limit 6.0 mW), macros excluded               10.3 % of full load
   PASS idle power: 2.256 mW (limit 6.0 mW), macros excluded               every root gate closed
   PASS scan shift: 8 of 8 chains give the pattern at scan_out after their length (6006 flops)
   PASS clock report: register skew at slow clk 0.277 ns, cfg_clk 0.350 ns, limit 0.4 ns
   PASS clock network: 4.318 mW (limit 5.5 mW)
   PASS antennas: 0 gates at or over the metal ratio of 200: 0 over 220, 0 standing; 0 items of other rules

``make read-views`` passed on the abstract and the four models and refused
its three bad inputs; every model figure lies between 0.065 and 0.112 ps
on the pessimistic side of sign-off's (``doc/integration.rst``, section
4.3). ``make table-linearity`` gave the delay within 1.6 ps of the
line up to 0.0936 pF and 30.8 ps up to 1.2 pF.

The fanout check of the first call, before ``abf6e88``, read:

.. code-block:: text

   FAIL fanout: worst flop output drives 33 loads through buffer trees, 4 of 6374 outputs over 16

The four flops are ``u_tables.kernel_upper[0]`` to ``[3]``; their trees hold
12 kernel SRAM bit-mask pins and one scan input each, the rest diodes.

Layout antenna check
====================

``make measure-antennas`` on run 018's GDS (the strict deck took 16 minutes,
21:21 to 21:37, in a first run started by hand on the same GDS, and again
inside ``make signoff``) reported no gate under any rule. To see how close
the layout lies, the same deck was run once more with the metal limit set to
60 in a run-time copy (not one of the project's checks). It reported 2,025
gates at or over 60:

.. code-block:: text

   standard cells                    1935 gates, highest  196.7
   u_frame_store.u_bank0.u_sram         6 gates, highest   78.0
   u_frame_store.u_bank1.u_sram         6 gates, highest   73.0
   u_frame_store.u_bank2.u_sram        14 gates, highest   77.9
   u_frame_store.u_bank3.u_sram        14 gates, highest   81.8
   u_frame_store.u_bank4.u_sram        10 gates, highest   79.7
   u_frame_store.u_bank5.u_sram        10 gates, highest   72.0
   u_tables.u_gain.u_sram              14 gates, highest   85.9
   u_tables.u_kernel.u_sram            16 gates, highest  106.6

The gates were assigned to an SRAM by their position inside its outline.
The highest, 196.7, is the hold buffer ``hold10756`` behind the input port
``reg_wdata[8]``, whose net holds the pin and its wire only; the next are
register and buffer inputs on nets that ``check_antennas`` judges. Inside
the SRAMs the highest is 106.6, against 254 reported on release 1.2's
layout.

Release run
===========

``signoff run signoff/cuillin_ical.toml --release -j 8 -D build=<run
018's build folder>/flow --out build/signoff/release`` was run from the
project's folder at commit ``f3133fe`` (run 018's models and record
committed) from 23:20 to 23:38, where the lock applies. Its DRC left out
the kit's extra rules, as a release of over 10,000 cells does; the ``make
signoff`` call had run them and passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1049 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cuillin_ical: 31 passed; not applicable: frozen, levels, faults

Release 1.3 is run 018's layout with the files of ``f3133fe``.

Open and unchecked
==================

* The eight diodes placed at global routing for the kernel SRAM's
  ``A_BM[40]`` to ``A_BM[47]`` ended on the net of ``fanout14355``, a
  buffer that the first ECO round's slew repair inserted and that drives
  those diodes only; the round then added a diode for each of the eight
  pins on their new net. The eight and the buffer serve nothing. Taking the
  SRAM diodes off before each round's repair and putting them back after it
  would avoid this; it has not been done.
* Diodes sit up to 164 µm from kernel SRAM pins that face the channel under
  bank 3; the check of the GDS found those nets within the limit, but the
  diode is not beside the pin.
* The block's input pins have no diode; the highest ratio in the block,
  196.7, is behind one of them, and the SoC's wire adds to it.
* Tie nets into SRAM pins have no diode; the check of the GDS covers them.
* A ``make signoff`` from the release commit in one piece has not been run.
* The open items of run 017 stand (mutants 98 and 103, the proof of 108,
  the ``cfg_clk`` offset, which is now 0.284 ns after ``clk`` at slow, the
  port-budget reference, the IR drop at average power, the flat session as
  the project's own timing).
