.. ============================================================================
.. 012_clock_port_buffer.rst    A buffer at the clk port
.. ============================================================================

=====================================
Run 012: a buffer at the ``clk`` port
=====================================

The timing models of run 010 gave the ``clk`` pin 0.129 pF at slow, and
those of run 011 0.149 pF: the port drove, besides the buffer that starts
the root gates' branch beside it, the tree's root buffer ``clkbuf_0_clk``
about 650 µm away at the die's middle. The SoC's clock driver must swing
that wire, and the slow edge that sign-off's port driver (``sg13g2_buf_4``)
gives into it is not in the model's clock arcs, which are scalar: it was the
cause named in run 010's record for the model's output setup at slow being
0.109 ns over sign-off's figure.

Change
======

The change is kept out of the flow of release 1.0, so that the release's
scripts stay those of its layout. It goes into ``flow/cts.tcl`` after the
line that reports the far clock sinks, ahead of ``set_propagated_clock``.
It puts an ``sg13g2_buf_16`` beside the ``clk`` port after the tree is
built, before the root gates' delay is balanced, and moves every load of the
port's net to its output. The whole tree is behind it, so the balance
between branches does not change::

   set port_buffer_cell sg13g2_buf_16
   set port_net [[$block findBTerm clk] getNet]
   set port_box [[$block findBTerm clk] getBBox]
   set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] clkport_buf]
   set buffer_net [odb::dbNet_create $block clknet_clkport]
   $buffer_net setSigType CLOCK
   foreach iterm [$port_net getITerms] {
     $iterm disconnect
     $iterm connect $buffer_net
   }
   [$buffer findITerm A] connect $port_net
   [$buffer findITerm X] connect $buffer_net
   $buffer setLocation [expr {[$core xMin] + 2 * $dbu}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
   $buffer setPlacementStatus PLACED

Judged at global route
======================

Build folder ``exp12``: run 010's placement (the same file as run 011's),
the clock tree and global route at eight threads, against run 011's stages
at ten (which gave the same figures as the unchanged scripts at eight).
Estimated on the placement with the port driver of ``constraints/func.sdc``:

.. table:: The ``clk`` port's net and the register arrival, estimated

   ==================================  ==============  ==============
   Figure                              Run 011         ``exp12``
   ==================================  ==============  ==============
   port net capacitance, slow          0.16 pF         0.02 pF
   port net loads                      2               1
   clk arrival, slow (mean)            2.922 ns        2.894 ns
   clk arrival, fast (mean)            1.407 ns        1.420 ns
   setup, global route                 +0.076 ns       +0.069 ns
   hold, global route, fast            +0.051 ns       +0.051 ns
   overflow                            0               0
   ==================================  ==============  ==============

Through GDS
===========

``make gds views THREADS=10`` in a fresh clone of commit ``1bddcff`` with
the change above, started at 16:12 while run 011 ran, ended at 18:19 in one
call; synthesis and placement gave the same files as run 011.

.. table:: Stages of run 012 against run 011

   ====================  ==============  ==============  ==============  ==============
   Stage                 Setup, run 011  Setup, run 012  Hold, run 011   Hold, run 012
   ====================  ==============  ==============  ==============  ==============
   placement             +0.176          +0.176          (ideal)         (ideal)
   clock tree            +0.074          +0.082          +0.065          +0.065
   global route          +0.076          +0.069          +0.051          +0.051
   detailed route        +0.175          +0.161          +0.002          +0.014
   final                 +0.178          +0.160          +0.050          +0.051
   ====================  ==============  ==============  ==============  ==============

The ECO rounds inserted 23 and 5 hold buffers; the final layout has
848 hold buffers and 45 antenna diodes, 846,762 µm² of standard cells.
Register arrival on the final layout (flow report, slow): ``clk`` 2.323,
2.558, 2.861 ns (run 011: 2.360, 2.604, 2.918); fast 1.038, 1.141,
1.300 ns.

Timing models
=============

The models give the ``clk`` pin 0.0223 pF at slow and 0.0234 pF at fast
(run 011: 0.1492 and 0.1290). ``signoff run signoff/cuillin_ical.toml --only
slack,clocks`` on this layout passed both (setup +0.160 ns, hold +0.051 ns,
16 of 16 clock items), and ``make read-views-slow read-views-fast`` then
compared the models with those port figures::

   output_setup/func/slow_1p08V_125C   out_valid     2.1378  2.2081  +0.0703  FAIL
   output_hold/func/slow_1p08V_125C    out_data[16]  0.33108 0.3402  +0.0091  FAIL
   setup/func/fast_1p32V_m40C          in_valid      3.249   3.3605  +0.1115  FAIL
   output_setup/func/fast_1p32V_m40C   out_valid     2.9325  2.9554  +0.0229  FAIL
   output_hold/func/fast_1p32V_m40C    out_data[16]  0.1203  0.1295  +0.0092  FAIL

Against run 011's models on run 011's sign-off (``011_one_call_signoff.rst``)
the output setup at slow is closer (+0.070 against the figure there), and the
input setup at fast is not: its cause is elsewhere and not traced.

Sign-off of the layout
======================

``signoff run signoff/cuillin_ical.toml -j 8`` in the run's clone (so the
lock was not compared), started at 19:28, ended at 20:10::

   FAIL  rebuilt      1 of 3 items passed, 0 s
         fail views/cuillin_ical_slow.lib: 821 entries differ from build/flow/views/cuillin_ical_slow.lib
   PASS  slack        42 of 42 items passed, 176 s
   PASS  clocks       16 of 16 items passed, 450 s
   PASS  lvs          11 of 11 items passed, 877 s
   PASS  drc          3 of 3 items passed, 2671 s
   FAIL  record       19 of 20 items passed, 0 s
         fail excepted_endpoints: 238, recorded as 242 (within 0.02)
   SIGNOFF FAIL cuillin_ical (not signed off): 28 passed; failed: rebuilt, record

Both failures come from the files of release 1.0 that the clone holds: its
committed views and ``runs/signoff.csv`` are run 011's. Every check of the
layout passed: setup +0.160 ns at slow, hold +0.051 ns at fast, worst
clock-pin slew 119.5 ps (``capture_word[49]``), port skew 0.143 ns
(``clk``) and 0.438 ns (``cfg_clk``) at slow, IR drop 0.087%, power
18.37 mW, 0 DRC markers, LVS clean.

Standing
========

The change is not in the flow of release 1.0. Taking it in needs its views
and record committed and one ``make signoff`` over this build folder, which
would redo no stage of the flow.
