.. ============================================================================
.. integration.rst    Integration datasheet for the SoC team
.. ============================================================================

==================================
Cuillin-ICAL integration datasheet
==================================

1. Block and pin map
====================

``cuillin_ical`` is the intensity calibration and crosstalk suppression block
of the lidar SoC, a flat hard block in IHP SG13G2 with eight SRAM macros of
the kit inside it. It takes the peak detector's azimuth columns on a 64-bit
valid-only stream at the west edge and sends calibrated returns to the
point-cloud packer on a 64-bit valid-only stream at the east edge. A
four-phase register port on its own 50 MHz clock loads the tables and reads
the counters. The core clock ``clk`` runs at 137.5 MHz (7.27 ns at the slow
corner, 1.08 V, 125 C). The block is handed over as GDS, an abstract LEF,
Liberty timing models of both modes at the slow and fast corners, the
scan-inserted netlist, its parasitics and its constraints, all built by
``make views`` from the final layout of run 013, which passed block sign-off
and is release 1.1 (section 9).

1.1 Outline
-----------

The outline was fixed at RTL freeze and is given below, with the origin at
the die's south-west corner.

.. table:: Outline

   ====================  ================================================
   Item                  Value
   ====================  ================================================
   die                   2,113.92 × 1,062.18 µm (2,245,364 µm²)
   core                  2,104.32 × 1,054.62 µm, from (4.80, 3.78) µm
   margins               4.80 µm west and east, 3.78 µm south and north
   SRAM strips           along the south and north edges, inside the core
   ====================  ================================================

1.2 Signal pins
---------------

The block has 231 signal pins, all on Metal3: 166 on the west edge and 65 on
the east edge. The floorplan confines the west pins to the stretch between
the south SRAM strip and the kernel SRAM, 132.56 to 451.92 µm from the south
edge of the die, and the east pins to the stretch between the gain SRAM and
the north SRAM strip, 430.42 to 929.62 µm. Within these spans the pins sit in
the order of the table at a pitch of 0.84 µm. In the abstract of run 013
(the same file as release 1.0's) each pin is a 0.72 × 0.20 µm rectangle at
the die edge, and the pin centres lie at the places given below. The abstract holds the exact place of every pin.

.. table:: Signal pins by interface

   =====================  ==================================================  =====  ====  ================================
   Interface              Ports                                               Pins   Edge  Run 013 place (µm from south)
   =====================  ==================================================  =====  ====  ================================
   input stream           ``in_valid``, ``in_data[63:0]``                     65     west  313.32 to 367.08
   clocks and resets      ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``      4      west  367.92 to 370.44
   register port, in      ``reg_req``, ``reg_write``, ``reg_addr[11:0]``,     46     west  371.28 to 409.08
                          ``reg_wdata[31:0]``
   register port, out     ``reg_ack``, ``reg_rdata[31:0]``                    33     west  409.92 to 436.80
   scan and test          ``scan_en``, ``test_mode``, ``scan_in[7:0]``,       18     west  437.64 to 451.92
                          ``scan_out[7:0]``
   output stream          ``out_valid``, ``out_data[63:0]``                   65     east  540.12 to 593.88
   =====================  ==================================================  =====  ====  ================================

The reserved input bits ``in_data[63:49]`` are not read. The output bits
``out_data[31]`` and ``out_data[63:45]`` are driven constant 0.

1.3 Supply pins and layers
--------------------------

The supply pins are the TopMetal1 stripes of the block's power grid. They run
from south to north over the whole core, 2.20 µm wide, in VSS and VDD pairs
with 2.20 µm between the two stripes of a pair and 75.60 µm from one pair to
the next, so each net has 28 stripes. The first VSS stripe starts at
x = 17.30 µm and the last VDD stripe ends at x = 2,065.10 µm. The SRAMs'
array and periphery supplies are joined to the same two nets. The layers are
used as follows.

.. table:: Layers

   ====================  ==============================================  ============================
   Layer                 Use in the block                                Over the block, for the SoC
   ====================  ==============================================  ============================
   Metal1                cell rails, pin access                          obstructed
   Metal2 to Metal4      signal routing, pins on Metal3                  obstructed
   Metal5                signal routing, SRAM supply straps              obstructed
   TopMetal1             VDD and VSS stripes (the supply pins)           obstructed, pins on stripes
   TopMetal2             not used                                        free
   ====================  ==============================================  ============================

The SoC connects to the stripes from TopMetal2 and routes nothing else over
the block. In the abstract of run 013 each layer from Metal1 to TopMetal1
carries one obstruction that covers the whole die, from (0, 0) to
(2,113.92, 1,062.18) µm, so no strip along an edge is left open. The
signal pins lie at the die edge inside the Metal3 obstruction and are
reached from outside the outline.

2. Static IR drop
=================

Sign-off computed the static IR drop of run 013 at the typical corner
(1.20 V), with each instance's power from the workload run (section 8) and
every TopMetal1 stripe of the net held at the ideal supply along its whole
length. The drop of the block adds to the drop of the SoC grid, so the SoC
may use only what the block leaves of the 3% limit of each rail.

.. table:: Static IR drop, run 013

   =====  =========================  ======================  ======================
   Rail   Worst drop in the block    Share of the 3% limit   Left to the SoC
   =====  =========================  ======================  ======================
   VDD    0.087% (1.05 mV)           2.9%                    2.913% (34.95 mV)
   VSS    0.085% (1.02 mV)           2.8%                    2.915% (34.98 mV)
   =====  =========================  ======================  ======================

Because the stripes were taken as ideal over their whole length, the SoC
must connect every one of the 28 stripes of each net and count the drop
along a stripe to its own vias as part of its share.

3. Clocks
=========

The two clocks are listed below. In the functional mode they are
asynchronous. In the shift mode the tester drives both from one source, and
the constraints time them as one synchronous pair.

.. table:: Clocks

   =============  ===============  ============  ===============  ==================
   Clock          Functional       Shift         Setup / hold     Registers
                                                 uncertainty
   =============  ===============  ============  ===============  ==================
   ``clk``        7.27 ns          40 ns         0.22 / 0.05 ns   core, tables
   ``cfg_clk``    20.00 ns         40 ns         0.60 / 0.05 ns   register port
   =============  ===============  ============  ===============  ==================

``make measure-clock`` measured the clock arrival at every register of the
final layout of run 013 with its extracted parasitics, in the functional
mode. The tables give the earliest, mean and latest arrival after the edge
at the block's clock pin, and the skew between the earliest and the latest,
for each branch below a root clock gate. The registers behind no root gate
are listed as free. The SRAM clock pins are tapped ahead of the registers
that launch their inputs (specification, section 8.3), so they are listed
apart and left out of the register skew.

.. table:: Clock arrival at the slow corner, run 013 (ns)

   ==================================  ===============  ==============  ==============  ==============  ==============
   Branch                              Sinks            Earliest        Mean            Latest          Skew
   ==================================  ===============  ==============  ==============  ==============  ==============
   ``clk``, all registers              5,925            2.323           2.558           2.861           0.538
   ``clk``, below ``u_pipe_gate``      3,009            2.323           2.476           2.654           0.331
   ``clk``, below the table gate       1,060            2.381           2.546           2.664           0.283
   ``clk``, free registers             1,856            2.499           2.699           2.861           0.362
   ``clk``, SRAM clock pins            8                2.002           2.206           2.404           0.402
   ``cfg_clk``, all registers          84               2.513           2.555           2.993           0.481
   ==================================  ===============  ==============  ==============  ==============  ==============

.. table:: Clock arrival at the fast corner, run 013 (ns)

   ==================================  ===============  ==============  ==============  ==============  ==============
   Branch                              Sinks            Earliest        Mean            Latest          Skew
   ==================================  ===============  ==============  ==============  ==============  ==============
   ``clk``, all registers              5,925            1.038           1.141           1.300           0.262
   ``clk``, below ``u_pipe_gate``      3,009            1.038           1.106           1.222           0.184
   ``clk``, below the table gate       1,060            1.070           1.136           1.187           0.118
   ``clk``, free registers             1,856            1.098           1.201           1.300           0.202
   ``clk``, SRAM clock pins            8                0.905           0.999           1.080           0.175
   ``cfg_clk``, all registers          84               1.102           1.121           1.293           0.191
   ==================================  ===============  ==============  ==============  ==============  ==============

The table gate is ``u_tables.u_clock_gate``. Sign-off holds every port
register to within 0.5 ns (``clk``) and 0.6 ns (``cfg_clk``) of its clock's
mean arrival. At the slow corner run 013 gave 0.143 ns over 148 port
registers of ``clk`` and 0.438 ns over 79 of ``cfg_clk``, and at the fast
corner 0.064 ns and 0.172 ns. The worst clock-pin slew at the typical
corner was 119.53 ps at ``u_frame_store.capture_word[49]``, within the
limit of 150 ps, and none of the 6,009 clock pins exceeded it.

The SoC tree must allow for the following:

* Each clock pin is a sink with the insertion delay above. The figures
  above, and sign-off, take the pin as driven by an sg13g2_buf_4. The
  timing models (section 4.2) carry the insertion as the clock-tree paths of
  the pin, written with no driving cell on the clock pins, so that the SoC's
  own tree adds its delay to the pin once. The models' clock arcs assume at
  the pin the edge that the sg13g2_buf_4 gives there, listed below with each
  pin's capacitance.
* Port budgets count from the mean arrival (section 4). The SoC registers
  that exchange data with the block should see the clock edge when the
  block's registers see it on average, which for ``clk`` is 2.558 ns after
  the pin at slow and 1.141 ns at fast. The mean moves by 1.417 ns between
  the corners, and whatever part of that move the SoC tree does not follow
  is taken from the port budgets.
* In the shift mode both pins must receive the tester's clock in phase. At
  slow the block's two means are 2.558 ns and 2.555 ns, and at fast they
  differ by 0.020 ns. The phase difference between the two pins that the
  lockup latch tolerates has not been measured.

A buffer (sg13g2_buf_16, ``clkport_buf``) stands beside the ``clk`` pin and
drives the tree's root, so the SoC's driver sees one buffer input and a
short wire. The ``cfg_clk`` pin drives the first of the delay buffers ahead
of its tree's root (an sg13g2_buf_8 placed 45 µm from the pin), a load of the
same order as that of ``clk``, so it needs no buffer of its own. The clock pins are listed below as the models of run 013
give them.

.. table:: Clock pins, run 013

   ===========  ======  ===========  =====================  =================
   Pin          Corner  Capacitance  Edge at the pin        Clock-tree path
                                     (rise / fall)          (earliest / latest)
   ===========  ======  ===========  =====================  =================
   ``clk``      slow    0.0223 pF    0.0589 / 0.0483 ns     1.874 / 3.129 ns
   ``clk``      fast    0.0234 pF    0.0254 / 0.0206 ns     0.848 / 1.424 ns
   ``cfg_clk``  slow    0.0154 pF    0.0496 / 0.0409 ns     2.368 / 3.367 ns
   ``cfg_clk``  fast    0.0150 pF    0.0206 / 0.0166 ns     1.040 / 1.443 ns
   ===========  ======  ===========  =====================  =================

The edge is that of an sg13g2_buf_4 into the pin, as sign-off drives it. A
slower edge from the SoC's driver makes every insertion longer than the
models show. The clock-tree paths carry the 5% derates, early for the
earliest and late for the latest. In release 1.0 (run 011) the ``clk`` pin
loaded the SoC tree with 0.1492 pF at slow, the wire from the pin to the
root buffer at the middle of the die.

4. Port timing
==============

4.1 Budgets
-----------

The block's constraints assume the budgets below. Every input is taken as
driven by an sg13g2_buf_4, every output as loaded with 10 fF, and the output
stream with 20 fF. Timing is derated by 5% early and late on cells and nets.

.. table:: Port budgets

   ===============================  =====  ===========  ==================  ==================
   Ports                            Mode   Clock        Input delay         Output delay
                                                        (max / min)         (max / min)
   ===============================  =====  ===========  ==================  ==================
   input stream                     func   ``clk``      2.90 / 0 ns
   output stream                    func   ``clk``                          3.60 / 0 ns
   register port inputs             func   ``cfg_clk``  9.00 / 0 ns
   register port outputs            func   ``cfg_clk``                      9.00 / 0 ns
   ``scan_in``, ``scan_out``        func   ``clk``      bound of 7.27 ns    bound of 7.27 ns
   ``rst_n``, ``cfg_rst_n``         func   own clock    bound of 7.27 ns
   ``scan_in``, ``scan_out``        shift  both         10.00 / 0 ns        10.00 / 0 ns
   every other port                 shift  own clock    10.00 / 0 ns        10.00 / 0 ns
   ``scan_en``, ``test_mode``       both                held constant
   ===============================  =====  ===========  ==================  ==================

A port delay counts from the mean clock arrival over all registers of the
port's clock at the same corner, with the SRAM clock pins left out. The
constraints take the register whose arrival lies nearest that mean as the
reference. An input budget D therefore means that the SoC brings a new value
to the pin no later than D after the clock edge as it reaches that mean, and
never before the mean itself. For an output, the block brings the new value
to the pin no later than one period less D, less the setup uncertainty, after
the mean arrival, and holds the old value until at least that arrival. The scan ports and the resets
have no budget in the functional mode. Their wires are bounded to one core
period, and their hold is not checked. ``scan_en`` and ``test_mode`` are held
at 0 in the functional mode and at 1 in the shift mode, so no path from them
is timed.

Sign-off timed the layout of run 013 with extracted parasitics in both modes.
The worst slack of each interface is given below, setup and hold at the slow
and the fast corner, taken from sign-off's endpoint table (the worst path of
every endpoint with its startpoint) over the paths that the ports start or
end. The bounded ports show their slack against the bound.

.. table:: Worst port slack, run 013 (ns)

   =====================  =====  ===========  ===========  ===========  ===========
   Ports                  Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
   =====================  =====  ===========  ===========  ===========  ===========
   input stream           func   2.007        0.186        3.249        0.055
   output stream          func   2.138        0.331        2.933        0.120
   register port inputs   func   8.561        0.550        9.672        0.172
   register port outputs  func   8.386        0.418        9.601        0.140
   ``scan_in``            func   2.407        not checked  5.235        not checked
   ``scan_out``           func   4.879        not checked  6.335        not checked
   resets                 func   3.325        not checked  5.564        not checked
   input stream           shift  27.637       0.186        28.879       0.055
   output stream          shift  28.468       0.331        29.262       0.120
   register port inputs   shift  27.561       0.550        28.672       0.172
   register port outputs  shift  27.386       0.418        28.601       0.140
   ``scan_in``            shift  27.272       0.508        28.788       0.133
   ``scan_out``           shift  27.083       0.905        28.477       0.348
   resets                 shift  24.595       0.299        27.677       0.085
   =====================  =====  ===========  ===========  ===========  ===========

For the resets in the shift mode, setup includes recovery and hold includes
removal at the reset pins of the flops.

4.2 Timing models
-----------------

The block is described at its pins by one Liberty model for each mode and
corner, written by ``make views`` from the final layout, its extracted
parasitics and the mode's constraints. The models are listed below.

.. table:: Timing models

   ======================================  =====  ======  ===========================
   File                                    Mode   Corner  Cells
   ======================================  =====  ======  ===========================
   ``views/cuillin_ical_func_slow.lib``    func   slow    1.08 V, 125 C
   ``views/cuillin_ical_func_fast.lib``    func   fast    1.32 V, −40 C
   ``views/cuillin_ical_shift_slow.lib``   shift  slow    1.08 V, 125 C
   ``views/cuillin_ical_shift_fast.lib``   shift  fast    1.32 V, −40 C
   ======================================  =====  ======  ===========================

The models carry the constraints' derates of 5% early and late, so the SoC
must not derate the block's instance again. Their arcs are built as follows.

* Each setup and hold arc of an input is the margin that the input needs at
  the pin, taken from the block's worst path with the late data path
  against the early clock path for setup and the reverse for hold.
  OpenROAD's ``write_timing_model`` writes the same arcs with nominal
  delays only. ``flow/views.tcl`` checks each of its figures against the
  block's own nominal paths (to 0.1 ps) and replaces it with the derated
  one.
* Each output has two clock-to-output arcs, a late one (``sdf_cond :
  "ocv_late"``) from the longest path at 1.05 and an early one
  (``"ocv_early"``) from the shortest path at 0.95. An STA tool takes the
  larger delay of two parallel arcs on a late path and the smaller on an
  early one. The transition tables are not derated, as in sign-off.
* An output table's index is the whole capacitance on the output's net,
  which includes the model pin's own (the port wire inside the block, 1 to
  36 fF). Its points lie at 0, 10 and 20 fF of outside load, so the
  constraints' loads are read off a point, and at the kit's index points
  from 0.0936 pF up.
* The clock arcs assume the edge rate given in section 3 at the clock pins,
  and no driver ahead of them.
* The data inputs' arcs include the sg13g2_buf_4 that the constraints take
  as their driver.
* Every figure is moved 0.1 ps away from optimism and rounded the same way
  (checks and late delays up, early delays down).

Between table points an STA tool interpolates linearly. On the models of
run 013 (measured on the same files, written from run 012's build folder) the middle of every three points lies within 0.9 ps of the line
through its neighbours up to 0.0936 pF of outside load, and within 45 ps up
to 1.2 pF, so a load far from the points should be given that much margin.

4.3 Models against sign-off
---------------------------

``make read-views`` reads each model into a top that holds the block alone.
The top gives the clock pins the edge of section 3 and, as source latency,
the part of sign-off's clock arrival that lies ahead of the pin (the
sg13g2_buf_4's delay, 0.026 and 0.029 ns early and late for ``clk`` at slow).
It sets the constraints' loads and budgets and counts each budget from the
arrival that sign-off counts it from. Each port's worst slack in the top is
then compared with the worst slack of the paths that the port starts or
ends in sign-off's endpoint table, in both modes at slow and at fast.

A model figure must not be more optimistic than sign-off's by more than
0.01 ps, which covers sign-off's printing to 1 fs. The largest pessimism
that a model may show follows from how it is built:

.. table:: Pessimism allowed in the read-back

   ========================================================  ==========
   Term                                                      Bound
   ========================================================  ==========
   guard band on the one check or delay of a port path       0.10 ps
   rounding to 0.01 ps, away from optimism                   0.01 ps
   driver's share of the arrival, taken at the reference     0.05 ps
   register and applied at every register
   table interpolation at the constraints' loads             0
   budget reference: the read-back counts each budget from   0
   the arrival that sign-off counts it from
   sum of the terms                                          0.16 ps
   held by the read-back, the sum rounded up                 0.20 ps
   ========================================================  ==========

The driver's share is measured at the reference register only. The edge
that an ideal pin gives reaches the first buffer a little differently from
the driven pin's, which moved the arrival at other registers by up to
0.05 ps on this layout (shift mode, measured on run 012's build folder,
whose layout run 013 repeated). The loads of the constraints
lie on table points, so no interpolation enters. The comparison of run 013
is summarized below, as the model's slack less sign-off's over every port
of every budgeted group.

.. table:: Models against sign-off, run 013 (ns)

   =====  ======  =====  ===================  ===================
   Mode   Corner  Ports  Most optimistic      Most pessimistic
   =====  ======  =====  ===================  ===================
   func   slow    348    −0.000096            0.000121
   func   fast    348    −0.000097            0.000119
   shift  slow    384    −0.000055            0.000121
   shift  fast    384    −0.000070            0.000119
   =====  ======  =====  ===================  ===================

"Most optimistic" is the largest of the model's slack less sign-off's over
the ports, and "most pessimistic" the largest of sign-off's slack less the
model's, so a negative first figure means that no port of the model was
more optimistic than sign-off at all. The figures come from ``make
read-views`` in the make call of run 013, against that call's sign-off run.
The ports count once for setup and once for hold. In the functional mode
the resets and the scan ports are bounded wires, which no timing model can
hold, so they are not compared. Setup, hold and the ports of ``cfg_clk``
agree alike, because the terms that release 1.0's models missed (the
derates, the edge at the clock pin, the output load and the budget
reference) enter hold and the register port just as they enter setup at
the stream ports. The model of ``write_timing_model`` without the derates is
refused by the read-back, 0.18 to 0.22 ns more optimistic than sign-off at
slow (``make read-views-derate-case``).

Sign-off counts each budget from the reference register's late arrival for
a max delay and its early arrival for a min delay, while section 4.1 counts
it from the mean. At the reference register these lie 0.128 ns (``clk``) and
0.126 ns (``cfg_clk``) from the mean at slow, and 0.057 ns and 0.056 ns at
fast. Sign-off's input figures are therefore that much pessimistic against
the budgets of section 4.1, and its output figures that much optimistic.
``make read-views`` also gives each group's worst model slack with the
budgets counted from the mean. On run 013 the least of these are listed
below, all positive.

.. table:: Model slack with the budgets counted from the mean, run 013 (ns)

   =====================  =====  ===========  ===========  ===========  ===========
   Ports                  Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
   =====================  =====  ===========  ===========  ===========  ===========
   input stream           func   2.135        0.314        3.306        0.112
   output stream          func   2.010        0.203        2.875        0.063
   register port inputs   func   8.687        0.676        9.727        0.227
   register port outputs  func   8.259        0.291        9.546        0.085
   input stream           shift  27.765       0.314        28.936       0.112
   output stream          shift  28.340       0.203        29.205       0.063
   register port inputs   shift  27.687       0.676        28.727       0.227
   register port outputs  shift  27.260       0.292        28.546       0.085
   ``scan_in``            shift  27.398       0.634        28.843       0.189
   ``scan_out``           shift  26.955       0.777        28.420       0.291
   resets                 shift  24.721       0.426        27.733       0.140
   =====================  =====  ===========  ===========  ===========  ===========

5. Resets and the first access
==============================

Both resets are asynchronous and active low. Each passes through a
two-stage synchronizer in every domain that it reaches, for assertion and
release alike, so the clocks of those domains must run while the reset is
low. ``rst_n`` is synchronized into ``clk`` and must stay low for at least
four cycles of ``clk``. ``cfg_rst_n`` is synchronized into ``cfg_clk`` for the
port side of the handshake and into ``clk`` for the core side and the
configuration registers, so both clocks must run, for at least four cycles
of ``cfg_clk``. Each reset can be applied alone, as the table shows.

.. table:: Reset of one domain alone

   ============================  ==============================================  ==============================================
   Item                          Core reset (``rst_n``)                          Configuration reset (``cfg_rst_n``)
   ============================  ==============================================  ==============================================
   clears                        pipeline, write buffer, column tracker, page    both halves of the handshake, configuration
                                 state, counters, every held column              registers, pulse-width table
   keeps                         kernel and gain SRAMs, configuration            core processing, kernel and gain SRAMs, page
                                 registers, pulse-width table, handshake         state, counters
   in reset                      from just after edge a + 1, where ``rst_n``     from just after the second edge of each
                                 is first sampled low at edge a                  domain that samples it low
   leaves reset                  after edge r + 1, where ``rst_n`` is first      after the second edge of each domain that
                                 sampled high at edge r                          samples it high
   after release                 scrub writes every frame-store address at       nothing
                                 edges r + 2 to r + 257
   first input beat accepted     at edge r + 258 (258 cycles, 1.88 µs at         not affected, beats are accepted throughout
                                 7.27 ns)
   register access               waits unacknowledged until the scrub ends,      an access raised in the first ``cfg_clk``
                                 then completes                                  cycle after release completes normally
   access in progress            carried out again after the scrub and           abandoned with ``reg_ack`` low, a table write
                                 acknowledged once                               already started may complete
   ============================  ==============================================  ==============================================

Input beats while the core is in reset and in the two release cycles are
ignored and not counted. Beats during the scrub are dropped and counted in
DROP_RESET. An output beat due after edge a is not sent. After a
configuration reset the configuration registers and the pulse-width table
hold their reset values and must be written again. The kernel and gain SRAMs
are reset by neither reset, and their content is undefined after power-up,
so both must be written before the first column. The specification,
section 5, gives the full behavior, and the testbench runs ``core_reset``
and ``cfg_reset`` apply each reset alone in mid-traffic with an access in the
first cycle after it.

6. Scan
=======

Every flop is a scan flop, stitched after placement into eight chains
ordered along the die, with the ``cfg_clk`` flops at the head of chain 0. In
the shift mode both clocks run at 25 MHz (40 ns) in phase from one tester
source, and ``scan_en`` and ``test_mode`` are held at 1. ``scan_en`` selects
the scan input of every flop and opens every clock gate, root and
register-level alike. ``test_mode`` connects ``rst_n`` and ``cfg_rst_n``
straight to the reset pins in place of the synchronized resets, and the
tester holds both high while shifting. In functional use ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0. Each ``scan_out`` pin follows the
last flop of its chain in functional use too, so it toggles and carries no
function. The chains of run 013 are listed below.

.. table:: Scan chains, run 013

   =====  ===============  ================  ================  ==============  ====================
   Chain  Input            Output            Flops             Lockup latches  Clock domains
   =====  ===============  ================  ================  ==============  ====================
   0      ``scan_in[0]``   ``scan_out[0]``   751               1               ``cfg_clk``, ``clk``
   1      ``scan_in[1]``   ``scan_out[1]``   751               0               ``clk``
   2      ``scan_in[2]``   ``scan_out[2]``   751               0               ``clk``
   3      ``scan_in[3]``   ``scan_out[3]``   751               0               ``clk``
   4      ``scan_in[4]``   ``scan_out[4]``   751               0               ``clk``
   5      ``scan_in[5]``   ``scan_out[5]``   751               0               ``clk``
   6      ``scan_in[6]``   ``scan_out[6]``   751               0               ``clk``
   7      ``scan_in[7]``   ``scan_out[7]``   751               0               ``clk``
   =====  ===============  ================  ================  ==============  ====================

The chains hold 6,008 flops in all, five of them the register copies that
the flow adds for the fanout target (``flow/replicate.tcl``). The lockup latch
(``scan_lockup_0_0``, an sg13g2_dllrq_1) sits in chain 0 where the last
``cfg_clk`` flop hands over to the first ``clk`` flop, and is placed at that
``clk`` flop. Its gate is the clock of the last ``cfg_clk`` flop, and it is
transparent while that clock is low, so it holds the last ``cfg_clk`` bit for
half a cycle. No chain ends on the first stage of a synchronizer. On the
final layout of run 013 the shift simulation gave the pattern at every
``scan_out`` after its chain's length. The worst shift-mode slack was
16.972 ns of setup at slow (into the lockup latch) and 0.051 ns of hold at
fast.

7. SRAM test and BIST pins
==========================

All eight SRAMs are single-port macros of the kit (six frame banks and the
kernel table of 256 × 48 bits, the gain table of 256 × 32 bits), so they have
only the A port and no B port or B_DLY pin. Their test pins are tied through
the kit's tie cells as listed below.

.. table:: SRAM pin states

   ======================================  ==============================  ==========================================
   Pin                                     State                           Effect
   ======================================  ==============================  ==========================================
   ``A_BIST_EN``                           tied 0                          the functional port is selected
   ``A_BIST_CLK``, ``A_BIST_MEN``,         tied 0                          the BIST port is idle
   ``A_BIST_WEN``, ``A_BIST_REN``
   ``A_BIST_ADDR``, ``A_BIST_DIN``,        tied 0                          unused
   ``A_BIST_BM``
   ``A_DLY``                               tied 1                          internal timing at the setting that the
                                                                           macro's datasheet recommends
   ``A_REN``                               inverse of ``A_WEN``            read when not writing, no write-through
   ``A_BM``                                tied 1 on the frame banks and   the kernel SRAM writes one half-word of
                                           the gain SRAM, per 12-bit       kernels at a time
                                           kernel on the kernel SRAM
   ``A_CLK``                               ``clk`` on the frame banks,     as section 3
                                           the table gate's clock on the
                                           table SRAMs
   ``VDD!``, ``VDDARRAY!``, ``VSS!``       VDD, VDD, VSS                   one supply for array and periphery
   ======================================  ==============================  ==========================================

No memory BIST is reachable from the block's ports, and the arrays are not
covered by scan. Nothing holds the SRAM enables low while ``scan_en`` is high,
so the table contents must be treated as lost after scan shifting and written
again.

8. Power
========

All power figures are at the typical corner (1.20 V, 25 C), with ``clk`` at
7.27 ns and ``cfg_clk`` at 20 ns. ``make measure-idle-power`` simulated the
final netlist of run 013 on the workload case and computed the power over
two windows: full load, where one full column of 384 returns leaves on
consecutive edges while the next column streams in, and idle, a stretch
with the clocks running and no column in flight. The SRAM figures of the
windows are those of the kit's typical SRAM models. Sign-off computed the
average over the whole workload run (362.1 µs), SRAMs included.

.. table:: Power, typical corner, run 013

   ==================  ==============  ==========  ==========
   Condition           Standard cells  SRAMs       Total
   ==================  ==============  ==========  ==========
   full load           64.500 mW       25.3 mW     89.8 mW
   idle                7.386 mW        0.254 mW    7.64 mW
   workload average    14.92 mW        3.46 mW     18.37 mW
   ==================  ==============  ==========  ==========

The idle standard-cell power is 11.5% of the full-load power, against the
limit of 15%. The limit applies to the standard cells, so the SRAMs are left
out of the ratio. Of the workload average, the clock network takes 7.82 mW
and leakage 0.014 mW.

9. Open and estimated
=====================

Every figure that depends on the layout is that of run 013, unless the text
names another run. The run record "Run 013: release 1.1, derated timing
models and a clock buffer" describes that run: one ``make signoff`` in a
fresh clone with an empty build folder. Its sign-off run ended in SIGNOFF
PASS with 29 checks passed and none failed. The lock check did not apply,
because the run was made from a clone outside the project's folder, and
neither did the record check, because the run wrote the record. The
configuration gives the frozen, levels and faults checks nothing to check.
Setup in the functional mode was met by 0.160 ns at slow and hold by
0.051 ns at fast, no pin exceeded the kit's slew, capacitance or fanout
limit, no clock pin exceeded the slew limit of 150 ps, DRC found no marker,
LVS found no open or short, and every project script passed, fanout
included (worst flop output 14 loads). DRC and LVS took the SRAM macros as
black boxes, and DRC did not check density. ``make read-views`` passed on
the run's views and sign-off figures (section 4.3), and refused both of its
bad inputs. The release run on this layout (``signoff run --release``)
ended in SIGNOFF PASS with 31 checks passed, and the block is released as
1.1 from it.

Release 1.0 (run 011) was released with Liberty models that ``make
read-views`` refused: against sign-off's port figures they were up to
0.119 ns optimistic (``out_valid`` setup at slow) and 0.040 ns pessimistic
(output hold at slow). Its arcs carried no derate, its scalar clock arcs
left out the edge at the ``clk`` pin, which then loaded the SoC tree with
0.149 pF, and its read-back counted the output load twice. Release 1.1
replaces those models. The items below are open or rest on estimates.

* The delay buffers that the clock tree places ahead of the two root clock
  gates and on the root of ``cfg_clk`` stay as in earlier runs.
* The models' guard band of 0.1 ps (section 4.2) covers rounding and the
  driver's share; without it, models written from the same layout (run
  012's build folder, before run 013) were up to 0.046 ps optimistic at
  ``in_data`` in the shift mode. Between table points the models
  interpolate, so a load far from a table point needs the margin of
  section 4.2.
* The static IR drop was computed with the workload's average power, not
  with that of the full-load window. The drop at full load has not been
  computed.
* Power is computed at the typical corner only. Sign-off took its activity
  from a simulation without cell delays, so glitch power is left out, and
  the workload average is an estimate on that account. The full-load and
  idle windows use parasitics estimated from placement, and their SRAM
  figures rest on the kit's typical SRAM models.
* No mode times a capture cycle, and ``scan_en`` is a constant in both
  modes. The time that ``scan_en`` needs to settle before a capture edge has
  not been measured.
* The phase difference between ``clk`` and ``cfg_clk`` that the lockup
  latch tolerates in the shift mode has not been measured (section 3).
* The kit's fast SRAM model is characterized at −55 C while the cells' is
  at −40 C, so fast-corner figures that involve the SRAMs rest on that
  model.
