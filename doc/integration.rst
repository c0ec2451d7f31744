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
Liberty timing models at the slow and fast corners, the scan-inserted
netlist, its parasitics and its constraints, all built by ``make views`` from
the final layout of run 011, which passed block sign-off (section 9).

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
the order of the table at a pitch of 0.84 µm. In the abstract of run 011 each
pin is a 0.72 × 0.20 µm rectangle at the die edge, and the pin centres lie at
the places given below. The abstract holds the exact place of every pin.

.. table:: Signal pins by interface

   =====================  ==================================================  =====  ====  ================================
   Interface              Ports                                               Pins   Edge  Run 011 place (µm from south)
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
the block. In the abstract of run 011 each layer from Metal1 to TopMetal1
carries one obstruction that covers the whole die, from (0, 0) to
(2,113.92, 1,062.18) µm, so no strip along an edge is left open. The
signal pins lie at the die edge inside the Metal3 obstruction and are
reached from outside the outline.

2. Static IR drop
=================

Sign-off computed the static IR drop of run 011 at the typical corner
(1.20 V), with each instance's power from the workload run (section 8) and
every TopMetal1 stripe of the net held at the ideal supply along its whole
length. The drop of the block adds to the drop of the SoC grid, so the SoC
may use only what the block leaves of the 3% limit of each rail.

.. table:: Static IR drop, run 011

   =====  =========================  ======================  ======================
   Rail   Worst drop in the block    Share of the 3% limit   Left to the SoC
   =====  =========================  ======================  ======================
   VDD    0.086% (1.03 mV)           2.9%                    2.914% (35.0 mV)
   VSS    0.084% (1.01 mV)           2.8%                    2.916% (35.0 mV)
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
final layout of run 011 with its extracted parasitics, in the functional
mode. The tables give the earliest, mean and latest arrival after the edge
at the block's clock pin, and the skew between the earliest and the latest,
for each branch below a root clock gate. The registers behind no root gate
are listed as free. The SRAM clock pins are tapped ahead of the registers
that launch their inputs (specification, section 8.3), so they are listed
apart and left out of the register skew.

.. table:: Clock arrival at the slow corner, run 011 (ns)

   ==================================  ===============  ==============  ==============  ==============  ==============
   Branch                              Sinks            Earliest        Mean            Latest          Skew
   ==================================  ===============  ==============  ==============  ==============  ==============
   ``clk``, all registers              5,925            2.360           2.604           2.918           0.557         
   ``clk``, below ``u_pipe_gate``      3,009            2.360           2.517           2.722           0.361         
   ``clk``, below the table gate       1,060            2.421           2.586           2.712           0.291         
   ``clk``, free registers             1,856            2.537           2.756           2.918           0.381         
   ``clk``, SRAM clock pins            8                2.044           2.247           2.443           0.399         
   ``cfg_clk``, all registers          84               2.562           2.604           3.025           0.463         
   ==================================  ===============  ==============  ==============  ==============  ==============

.. table:: Clock arrival at the fast corner, run 011 (ns)

   ==================================  ===============  ==============  ==============  ==============  ==============
   Branch                              Sinks            Earliest        Mean            Latest          Skew
   ==================================  ===============  ==============  ==============  ==============  ==============
   ``clk``, all registers              5,925            1.022           1.134           1.287           0.265         
   ``clk``, below ``u_pipe_gate``      3,009            1.022           1.093           1.224           0.202         
   ``clk``, below the table gate       1,060            1.058           1.126           1.180           0.121         
   ``clk``, free registers             1,856            1.092           1.205           1.287           0.195         
   ``clk``, SRAM clock pins            8                0.893           0.989           1.068           0.175         
   ``cfg_clk``, all registers          84               1.130           1.148           1.309           0.179         
   ==================================  ===============  ==============  ==============  ==============  ==============

The table gate is ``u_tables.u_clock_gate``. Sign-off holds every port
register to within 0.5 ns (``clk``) and 0.6 ns (``cfg_clk``) of its clock's
mean arrival. At the slow corner run 011 gave 0.153 ns over 148 port
registers of ``clk`` and 0.421 ns over 79 of ``cfg_clk``, and at the fast
corner 0.071 ns and 0.161 ns. The worst clock-pin slew at the typical
corner was 137.58 ps at ``u_frame_store.capture_word[49]``, within the
limit of 150 ps, and none of the 6,009 clock pins exceeded it.

The SoC tree must allow for the following:

* Each clock pin is a sink with the insertion delay above. The figures
  above, and sign-off, take the pin as driven by an sg13g2_buf_4. The
  Liberty models carry the insertion as the clock-tree path of the pin,
  written with no driving cell on the clock pins, so that the SoC's own
  tree adds its delay to the pin once: the slow model of run 011 gives
  1.782 to 2.655 ns for ``clk`` and the fast model 0.813 to 1.206 ns. The
  SoC's driver into the pin's capacitance shifts every arrival above, and
  a driver weaker than sg13g2_buf_4 slows them by more than the model
  shows, since its clock-tree path does not depend on the pin's slew.
* Port budgets count from the mean arrival (section 4). The SoC registers
  that exchange data with the block should see the clock edge when the
  block's registers see it on average, which for ``clk`` is 2.604 ns after
  the pin at slow and 1.134 ns at fast. The mean moves by 1.470 ns between
  the corners, and whatever part of that move the SoC tree does not follow
  is taken from the port budgets.
* The clock pins load the SoC tree with 0.1492 pF (``clk``) and 0.0113 pF
  (``cfg_clk``) at slow, and 0.1290 pF and 0.0118 pF at fast, as the
  Liberty models of run 011 give them.
* In the shift mode both pins must receive the tester's clock in phase. At
  slow the block's two means are both 2.604 ns, and at fast they differ by
  0.014 ns. The phase difference between the two pins that the lockup latch
  tolerates has not been measured.

4. Port timing
==============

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

Sign-off timed the layout of run 011 with extracted parasitics in both modes.
The worst slack of each interface is given below, setup and hold at the slow
and the fast corner. The bounded ports show their slack against the bound.

.. table:: Worst port slack, run 011 (ns)

   =====================  =====  ===========  ===========  ===========  ===========
   Ports                  Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
   =====================  =====  ===========  ===========  ===========  ===========
   input stream           func   1.994        0.198        3.269        0.056
   output stream          func   2.154        0.326        2.946        0.115
   register port inputs   func   8.629        0.586        9.690        0.191
   register port outputs  func   9.056        0.412        9.888        0.135
   ``scan_in``            func   2.426        not checked  5.266        not checked
   ``scan_out``           func   4.875        not checked  6.336        not checked
   resets                 func   3.204        not checked  5.548        not checked
   input stream           shift  27.624       0.198        28.899       0.056
   output stream          shift  28.484       0.326        29.276       0.115
   register port inputs   shift  27.629       0.586        28.690       0.191
   register port outputs  shift  28.056       0.412        28.888       0.135
   ``scan_in``            shift  27.334       0.474        28.741       0.134
   ``scan_out``           shift  27.070       0.955        28.505       0.348
   resets                 shift  24.622       0.297        27.670       0.092
   =====================  =====  ===========  ===========  ===========  ===========

For the resets in the shift mode, setup includes recovery and hold includes
removal at the reset pins of the flops.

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
function. The chains of run 011 are listed below.

.. table:: Scan chains, run 011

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
final layout of run 011 the shift simulation gave the pattern at every
``scan_out`` after its chain's length. The worst shift-mode slack was
17.060 ns of setup at slow (into the lockup latch) and 0.050 ns of hold at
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
final netlist of run 011 on the workload case and computed the power over
two windows: full load, where one full column of 384 returns leaves on
consecutive edges while the next column streams in, and idle, a stretch
with the clocks running and no column in flight. The SRAM figures of the
windows are those of the kit's typical SRAM models. Sign-off computed the
average over the whole workload run (362.1 µs), SRAMs included.

.. table:: Power, typical corner, run 011

   ==================  ==============  ==========  ==========
   Condition           Standard cells  SRAMs       Total
   ==================  ==============  ==========  ==========
   full load           64.400 mW       25.3 mW     89.7 mW
   idle                7.336 mW        0.254 mW    7.59 mW
   workload average    14.89 mW        3.46 mW     18.34 mW
   ==================  ==============  ==========  ==========

The idle standard-cell power is 11.4% of the full-load power, against the
limit of 15%. The limit applies to the standard cells, so the SRAMs are left
out of the ratio. Of the workload average, the clock network takes 7.78 mW
and leakage 0.014 mW.

9. Open and estimated
=====================

Every figure that depends on the layout is that of run 011, unless the text
names another run. The run record "Run 011: clock-sink buffers, one build,
sign-off" describes that run. Its sign-off run ended in SIGNOFF PASS with
29 checks passed and none failed. The lock check did not apply, because
the run was made from a clone outside the project's folder, and neither did
the record check, because the run wrote the record. The configuration gives
the frozen, levels and faults checks nothing to check. Setup in the
functional mode was met by 0.178 ns at slow and hold by 0.050 ns at fast,
no pin exceeded the kit's slew, capacitance or fanout limit, no clock pin
exceeded the slew limit of 150 ps, DRC found no marker, LVS found no open
or short, and every project script passed, fanout included (worst flop
output 14 loads). DRC and LVS took the SRAM macros as black boxes, and DRC
did not check density. The release run on this layout (``signoff run
--release``) ended in SIGNOFF PASS with 31 checks passed, and the block is
released as 1.0 from it.

Read back in a timing session (``make read-views``), with an sg13g2_buf_4
driving the clock pins at the top as in sign-off, the Liberty models of
run 011 differ from sign-off's port figures as listed below, so ``make
read-views`` fails on them. The difference is the model's slack less
sign-off's.

.. table:: Timing models against sign-off, run 011 (ns)

   ==============  ======  ================  ==========  ==========  ==========
   Item            Corner  Port              Sign-off    Model       Difference
   ==============  ======  ================  ==========  ==========  ==========
   output setup    slow    ``out_valid``     2.154       2.2726      +0.1186
   output hold     slow    ``out_data[28]``  0.32636     0.2863      −0.0400
   input setup     fast    ``in_data[42]``   3.2688      3.3861      +0.1173
   output setup    fast    ``out_valid``     2.9456      2.9727      +0.0271
   output hold     fast    ``out_data[28]``  0.11485     0.1191      +0.0042
   ==============  ======  ================  ==========  ==========  ==========

The model's worst input setup at fast is at ``in_valid``. The causes were
traced on run 011 (its run record): the models' arcs carry no OCV derate,
the scalar clock arcs leave out the slow edge of the ``clk`` pin's
capacitance, and the read-back counts the output load twice. Sign-off, for
its part, counts the port budgets from the late arrival of the register
nearest the mean (0.130 ns after the mean at slow, 0.057 ns at fast), so
its output setup figures are optimistic by that much against the budgets
of section 4. The SoC should
keep that much margin on these ports. The abstract passed every check of
the read-back. The items below are open or rest on estimates.

* A buffer at the ``clk`` port, described in the run record "Run 012: a
  buffer at the ``clk`` port", lowers the pin's capacitance to 0.0223 pF at
  slow and brings the models' output setup at slow within +0.070 ns of
  sign-off. The input setup at fast stays +0.112 ns off. Every sign-off
  check of that layout passed, but it is not in the flow of release 1.0 and
  its views are not committed.
* The delay buffers that the clock tree places ahead of the two root clock
  gates and on the root of ``cfg_clk`` stay as in earlier runs.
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
* The Liberty timing models cover the functional mode only, and the kit's
  fast SRAM model is characterized at −55 C while the cells' is at −40 C, so
  fast-corner figures that involve the SRAMs rest on that model.
