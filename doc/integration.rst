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
``make views`` from the final layout of run 018, which is release 1.3
(section 9).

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
the order of the table at a pitch of 0.84 µm. In the abstract of run 018 (the
same as run 016's)
(the same file as that of releases 1.0 and 1.1) each pin is a
0.72 × 0.20 µm rectangle at the die edge, and the pin centres lie at the
places given below. The abstract holds the exact place of every pin.

.. table:: Signal pins by interface

   =====================  ==================================================  =====  ====  ================================
   Interface              Ports                                               Pins   Edge  Run 016 place (µm from south)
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
the block. In the abstract of run 018 (the same as run 016's) each layer
from Metal1 to TopMetal1
carries one obstruction that covers the whole die, from (0, 0) to
(2,113.92, 1,062.18) µm, so no strip along an edge is left open. The
signal pins lie at the die edge inside the Metal3 obstruction and are
reached from outside the outline.

1.4 Antennas
------------

The kit's antenna rule holds the metal joined to a gate, summed up the
layers, to 200 times the gate's area while no diffusion protects it. Each
SRAM input that a cell drives has an antenna diode (sg13g2_antennanp) just
outside the SRAM's halo across the pin's edge, and each cell input that an
SRAM output drives has one beside it, since ``check_antennas`` counts the
routed metal only: the SRAM views give each input's own wire up to 72 times
its gate area (``A_ADDR[3]``, 36% of the limit), and the output drivers'
own wire is left out as well. Inputs tied by a tie cell have none; a tie net joins up to eight SRAM
gates. In run 018 the flow placed 452 diodes at SRAM inputs and 290 at
their loads at global routing, and the first ECO round added 8 at SRAM
inputs whose nets its repair had split. Most lie within 20 µm of their
pin; where the rows in front of a pin are full or absent (the kernel SRAM's
pins that face the channel under bank 3), the diode lies at the nearest free
site, up to 164 µm away.

``make measure-antennas`` runs the kit's antenna deck on the final GDS, with
the SRAMs' layout in it, changed to count a diode or driver only from the
layer that joins it. On run 018's GDS it reported no gate. A probe with the
metal limit set to 60 (a run-time edit of that deck, not one of the
project's checks) reported 2,025 gates at or over 60. The highest ratio
inside an SRAM was 106.6 (kernel SRAM) and the highest of all 196.7, at the
hold buffer behind the input port ``reg_wdata[8]``, whose net holds only the
pin and the wire to that buffer.

The block puts no diode at its input ports: the wire that the SoC joins to
an input pin adds to that gate's ratio until the SoC's driver joins it, so
the SoC protects each input pin's net, by a diode beside the pin or a driver
joined from the pin's layer.

2. Static IR drop
=================

Sign-off computed the static IR drop of run 018 at the typical corner
(1.20 V), with each instance's power from the workload run (section 8) and
every TopMetal1 stripe of the net held at the ideal supply along its whole
length. The drop of the block adds to the drop of the SoC grid, so the SoC
may use only what the block leaves of the 3% limit of each rail.

.. table:: Static IR drop, run 018

   =====  =========================  ======================  ======================
   Rail   Worst drop in the block    Share of the 3% limit   Left to the SoC
   =====  =========================  ======================  ======================
   VDD    0.051% (0.615 mV)          1.7%                    2.949% (35.385 mV)
   VSS    0.041% (0.493 mV)          1.4%                    2.959% (35.507 mV)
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

Each clock pin drives an sg13g2_buf_16 placed beside it (``clkport_buf`` and
``cfgclkport_buf``), so the SoC's driver sees one buffer input and a short
wire. The buffer of ``clk`` drives a trunk of sg13g2_buf_8 to three root clock
gates, each placed at the centre of the registers below it:
``u_input.u_clock_gate`` (the ``u_input`` gate) for the write buffer and the
input tracker, ``u_pipe_gate`` for the gather and the datapath, and
``u_tables.u_clock_gate`` (the table gate) for the tables. Below the gates
every leaf is the smallest buffer that meets the clock-pin slew limit, and
most of the 2,856 cells of the clock network are sg13g2_buf_2. The tree
builder's own insertion padding is turned off. The flow balances the arrivals
from the port down instead, at the slow corner. Every subtree that ends early
gets a chain of sg13g2_buf_2 pads ahead of it until it ends within 0.10 ns of
a target 0.10 ns before the latest register arrival (1,143 pads in run 018,
as in run 016).
After routing, the functional ECO round measures the mean arrival of each root
gate's branch on the extracted layout and pads ahead of every gate whose mean
is earlier than the latest by more than half a pad. In run 018 it added one
pad ahead of ``u_pipe_gate`` and one ahead of the table gate, which brought
the register skew of ``clk`` at slow to 0.277 ns, against the limit of
0.40 ns.

The SRAM clock pins are tapped early in the tree (the frame banks on the
trunk, the table SRAMs below the table gate) and padded to lead the
registers that launch their inputs by 0.30 ns at slow (specification,
section 8.3). The ``cfg_clk`` tree is balanced from its port down in the
same way, to a target 0.10 ns before its latest register (7 pads in run 018).
A chain of 14 sg13g2_buf_2 pads ahead of its root then brings the mean
arrival of its registers close to that of ``clk``, because the shift mode
times the two clocks in phase. These pads stand as repeaters, evenly spaced
on the line of about 1 mm from the port buffer to the root of the tree.

``make measure-clock`` measured the clock arrival at every register of the
final layout of run 018 with its extracted parasitics, in the functional
mode. The tables give the earliest, mean and latest arrival after the edge
at the block's clock pin, and the skew between the earliest and the latest,
for each branch below a root clock gate. The registers behind no root gate
are listed as free. The SRAM clock pins lead their registers on purpose, so
they are listed apart and left out of the register skew.

.. table:: Clock arrival at the slow corner, run 018 (ns)

   ==================================  ===============  ==============  ==============  ==============  ==============
   Branch                              Sinks            Earliest        Mean            Latest          Skew
   ==================================  ===============  ==============  ==============  ==============  ==============
   ``clk``, all registers              5,923            3.053           3.170           3.330           0.277
   ``clk``, below ``u_input`` gate     1,299            3.061           3.151           3.330           0.269
   ``clk``, below ``u_pipe_gate``      3,008            3.053           3.161           3.267           0.214
   ``clk``, below the table gate       1,060            3.122           3.219           3.327           0.205
   ``clk``, free registers             556              3.068           3.174           3.313           0.244
   ``clk``, SRAM clock pins            8                2.621           2.839           3.021           0.401
   ``cfg_clk``, all registers          84               3.155           3.454           3.505           0.350
   ==================================  ===============  ==============  ==============  ==============  ==============

.. table:: Clock arrival at the fast corner, run 018 (ns)

   ==================================  ===============  ==============  ==============  ==============  ==============
   Branch                              Sinks            Earliest        Mean            Latest          Skew
   ==================================  ===============  ==============  ==============  ==============  ==============
   ``clk``, all registers              5,923            1.253           1.316           1.378           0.126
   ``clk``, below ``u_input`` gate     1,299            1.253           1.297           1.361           0.108
   ``clk``, below ``u_pipe_gate``      3,008            1.271           1.315           1.358           0.087
   ``clk``, below the table gate       1,060            1.283           1.336           1.378           0.096
   ``clk``, free registers             556              1.281           1.331           1.372           0.091
   ``clk``, SRAM clock pins            8                1.106           1.187           1.238           0.132
   ``cfg_clk``, all registers          84               1.250           1.333           1.350           0.101
   ==================================  ===============  ==============  ==============  ==============  ==============

Sign-off holds every port register to within 0.5 ns (``clk``) and 0.6 ns
(``cfg_clk``) of its clock's mean arrival. At the slow corner run 018 gave
0.102 ns over 148 port registers of ``clk`` and 0.138 ns over 79 of
``cfg_clk``, and at the fast corner 0.035 ns and 0.056 ns. The worst
clock-pin slew at the typical corner was 107.8 ps at
``u_input.u_tracker.pass_frame``, within the limit of 150 ps, and none of
the 6,007 clock pins exceeded it.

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
  block's registers see it on average, which for ``clk`` is 3.170 ns after
  the pin at slow and 1.316 ns at fast. The mean moves by 1.854 ns between
  the corners, and whatever part of that move the SoC tree does not follow
  is taken from the port budgets.
* In the shift mode both pins must receive the tester's clock in phase. At
  slow the block's two means are 3.170 ns (``clk``) and 3.454 ns
  (``cfg_clk``), and at fast 1.316 ns and 1.333 ns. The phase difference
  between the two pins that the lockup latch tolerates has not been
  measured.

The clock pins are listed below as the models of run 018 give them.

.. table:: Clock pins, run 018

   ===========  ======  ===========  =====================  =================
   Pin          Corner  Capacitance  Edge at the pin        Clock-tree path
                                     (rise / fall)          (earliest / latest)
   ===========  ======  ===========  =====================  =================
   ``clk``      slow    0.0200 pF    0.0557 / 0.0456 ns     2.467 / 3.471 ns
   ``clk``      fast    0.0216 pF    0.0243 / 0.0196 ns     1.041 / 1.444 ns
   ``cfg_clk``  slow    0.0194 pF    0.0550 / 0.0449 ns     2.978 / 3.656 ns
   ``cfg_clk``  fast    0.0211 pF    0.0240 / 0.0194 ns     1.179 / 1.407 ns
   ===========  ======  ===========  =====================  =================

The edge is that of an sg13g2_buf_4 into the pin, as sign-off drives it. A
slower edge from the SoC's driver makes every insertion longer than the
models show. The clock-tree paths carry the 5% derates, early for the
earliest and late for the latest. The ``clk`` pin loaded the SoC tree with
0.1492 pF at slow in release 1.0, before its port buffer was added.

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

Sign-off timed the layout of run 018 with extracted parasitics in both modes.
The worst slack of each interface is given below, setup and hold at the slow
and the fast corner, taken from sign-off's endpoint table (the worst path of
every endpoint with its startpoint) over the paths that the ports start or
end. The bounded ports show their slack against the bound.

.. table:: Worst port slack, run 018 (ns)

   =====================  =====  ===========  ===========  ===========  ===========
   Ports                  Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
   =====================  =====  ===========  ===========  ===========  ===========
   input stream           func   1.982        0.444        3.278        0.113
   output stream          func   2.066        0.437        2.902        0.155
   register port inputs   func   8.329        0.471        9.584        0.184
   register port outputs  func   9.349        0.434        10.012       0.143
   ``scan_in``            func   1.611        not checked  4.988        not checked
   ``scan_out``           func   4.537        not checked  6.212        not checked
   resets                 func   2.120        not checked  5.269        not checked
   input stream           shift  27.612       0.444        28.908       0.113
   output stream          shift  28.396       0.437        29.232       0.155
   register port inputs   shift  27.329       0.471        28.584       0.184
   register port outputs  shift  28.349       0.434        29.012       0.143
   ``scan_in``            shift  26.836       0.292        28.738       0.194
   ``scan_out``           shift  26.994       0.369        28.362       0.175
   resets                 shift  23.530       0.639        27.392       0.213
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
  60 fF at slow in run 016, not measured again on run 018). Its points lie at 0, 10 and 20 fF of outside
  load, so the constraints' loads are read off a point, and at the kit's
  index points from 0.0936 pF up.
* The clock arcs assume the edge rate given in section 3 at the clock pins,
  and no driver ahead of them.
* The data inputs' arcs include the sg13g2_buf_4 that the constraints take
  as their driver.
* Every figure is moved 0.1 ps away from optimism and rounded the same way
  (checks and late delays up, early delays down).

Between table points an STA tool interpolates linearly, so a load far from
a table point needs the margin given in section 9.

4.3 Models against sign-off
---------------------------

``make read-views`` reads each model into a top that holds the block alone.
The top gives the clock pins the edge of section 3 and, as source latency,
the part of sign-off's clock arrival that lies ahead of the pin (the
sg13g2_buf_4's delay, 0.023 and 0.026 ns early and late for ``clk`` at slow
in run 016, not measured again on run 018).
It sets the constraints' loads and budgets and counts each budget from the
arrival that sign-off counts it from. Each port's worst slack in the top is
then compared with the worst slack of the paths that the port starts or
ends in sign-off's endpoint table, in both modes at slow and at fast.

That table gives only the worst path of each endpoint, so a port whose
worst path is not the worst at any endpoint has no figure there. For such a
port the read-back takes its figure from a flat session of its own
(``scripts/flat_ports.tcl``), which times sign-off's own layout and
extracted parasitics at the one corner with the mode's constraints, in
sign-off's order. That session writes each port's worst path on each side
and the worst path at that path's endpoint. Its figures are used only if
every endpoint figure equals sign-off's table within 0.01 ps and no port
figure lies below its endpoint's or above sign-off's own row for the port;
otherwise the read-back fails (``make read-views-flat-case``, an endpoint
figure raised by 1 ps, is refused). This is the project's own timing of the
signed-off layout, not a sign-off check.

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
0.05 ps on the layout of run 012 (shift mode). It has not been measured on
the layouts of runs 016 and 018. The loads of the constraints lie on table points, so
no interpolation enters. The comparison of run 018 is summarized below, as
the model's slack less sign-off's over every port of every budgeted group.

.. table:: Models against sign-off, run 018 (ns)

   =====  ======  =====  ===================  ===================
   Mode   Corner  Ports  Most optimistic      Most pessimistic
   =====  ======  =====  ===================  ===================
   func   slow    348    −0.000096            0.000111
   func   fast    348    −0.000098            0.000111
   shift  slow    384    −0.000075            0.000112
   shift  fast    384    −0.000065            0.000111
   =====  ======  =====  ===================  ===================

"Most optimistic" is the largest of the model's slack less sign-off's over
the ports, and "most pessimistic" the largest of sign-off's slack less the
model's, so a negative first figure means that no port of the model was
more optimistic than sign-off at all. The figures come from ``make
read-views`` on the views of run 018, against the sign-off run of run 018.
The ports count once for setup and once for hold. In run 018 sign-off's
endpoint table holds no hold figure for ``reg_req`` in either mode at either
corner, because the worst hold path into each register that ``reg_req``
reaches starts at another register of the port. Its figure comes from the
flat session: 0.889926 ns at slow and 0.309908 ns at fast, against the
model's 0.889817 and 0.309808 ns, which are 0.11 and 0.10 ps pessimistic.
The flat session's endpoint figures (366 in the functional mode and 384 in
shift mode at each corner) differed from sign-off's table by at most
0.002 ps.
In the functional mode
the resets and the scan ports are bounded wires, which no timing model can
hold, so they are not compared. Setup, hold and the ports of ``cfg_clk``
agree alike, because the terms that release 1.0's models missed (the
derates, the edge at the clock pin, the output load and the budget
reference) enter hold and the register port just as they enter setup at
the stream ports. The model of ``write_timing_model`` without the derates is
refused by the read-back, 0.22 to 0.23 ns more optimistic than sign-off at
slow (``make read-views-derate-case``).

Sign-off counts each budget from an arrival of the reference register and
not from the mean (section 9). ``make read-views`` therefore also gives each
group's worst model slack with the budgets counted from the mean. On run 018
the least of these are listed below, all positive.

.. table:: Model slack with the budgets counted from the mean, run 018 (ns)

   =====================  =====  ===========  ===========  ===========  ===========
   Ports                  Mode   Setup, slow  Hold, slow   Setup, fast  Hold, fast
   =====================  =====  ===========  ===========  ===========  ===========
   input stream           func   2.140        0.602        3.343        0.178
   output stream          func   1.908        0.278        2.836        0.089
   register port inputs   func   8.502        0.643        9.651        0.250
   register port outputs  func   9.176        0.261        9.946        0.076
   input stream           shift  27.770       0.602        28.973       0.178
   output stream          shift  28.238       0.278        29.166       0.089
   register port inputs   shift  27.502       0.643        28.651       0.250
   register port outputs  shift  28.176       0.261        28.946       0.076
   ``scan_in``            shift  26.994       0.450        28.803       0.259
   ``scan_out``           shift  26.821       0.196        28.295       0.109
   resets                 shift  23.688       0.797        27.458       0.279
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
of ``cfg_clk`` and at least 12 cycles of ``clk`` (87.3 ns). A shorter
configuration reset can end before the table access that it abandons, whose
end then completes the next access early (section 9). Each reset can be
applied alone, as the table shows.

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
function. The chains of run 018, the same as those of run 016, are listed
below.

.. table:: Scan chains, run 018

   =====  ===============  ================  ================  ==============  ====================
   Chain  Input            Output            Flops             Lockup latches  Clock domains
   =====  ===============  ================  ================  ==============  ====================
   0      ``scan_in[0]``   ``scan_out[0]``   750               1               ``cfg_clk``, ``clk``
   1      ``scan_in[1]``   ``scan_out[1]``   751               0               ``clk``
   2      ``scan_in[2]``   ``scan_out[2]``   751               0               ``clk``
   3      ``scan_in[3]``   ``scan_out[3]``   751               0               ``clk``
   4      ``scan_in[4]``   ``scan_out[4]``   750               0               ``clk``
   5      ``scan_in[5]``   ``scan_out[5]``   751               0               ``clk``
   6      ``scan_in[6]``   ``scan_out[6]``   751               0               ``clk``
   7      ``scan_in[7]``   ``scan_out[7]``   751               0               ``clk``
   =====  ===============  ================  ================  ==============  ====================

The chains hold 6,006 flops in all, three of them the register copies that
the flow adds for the fanout target (``flow/replicate.tcl``). The lockup latch
(``scan_lockup_0_0``, an sg13g2_dllrq_1) sits in chain 0 where the last
``cfg_clk`` flop hands over to the first ``clk`` flop, and is placed at that
``clk`` flop. Its gate is the clock of the last ``cfg_clk`` flop, and it is
transparent while that clock is low, so it holds the last ``cfg_clk`` bit for
half a cycle. No chain ends on the first stage of a synchronizer. On the
final layout of run 018 the shift simulation gave the pattern at every
``scan_out`` after its chain's length. The worst shift-mode slack was
16.404 ns of setup at slow and 0.051 ns of hold at fast.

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
final netlist of run 018 on the workload case and computed the power over
two windows: full load, where one full column of 384 returns leaves on
consecutive edges while the next column streams in, and idle, a stretch of
2,000 cycles with the clocks running and no column in flight. The SRAM
figures of the windows are those of the kit's typical SRAM models. Sign-off
computed the average over the whole workload run (362.1 µs), SRAMs
included.

.. table:: Power, typical corner, run 018

   ==================  ==============  ==========  ==========
   Condition           Standard cells  SRAMs       Total
   ==================  ==============  ==========  ==========
   full load           52.600 mW       25.3 mW     77.9 mW
   idle                5.406 mW        0.254 mW    5.66 mW
   workload average    10.870 mW       3.460 mW    14.329 mW
   ==================  ==============  ==========  ==========

The idle standard-cell power is 10.3% of the full-load power, against the
limit of 15%. The limit applies to the standard cells, so the SRAMs are left
out of the ratio. Of the workload average, the clock network takes 4.318 mW
and leakage 0.012 mW.

``make measure-clock-power`` computed the power of the clock network by
branch on the final layout of run 018 with its typical-corner extraction,
once with the activity of sign-off's workload run and once with the idle
window above. The table compares it with release 1.1, measured the same way
on the layout of run 013 (run record "Run 014: clock network of release 1.1,
before change"). The registers' own power is not included.

.. table:: Clock network by branch, typical corner (mW)

   ==================  ============  ===========  ===========  ===========  ===========
   Branch              Registers     Workload     Workload     Idle         Idle
                       below         release 1.1  release 1.3  release 1.1  release 1.3
   ==================  ============  ===========  ===========  ===========  ===========
   trunk               0             0.271        0.275        0.272        0.275
   ``u_input`` gate    1,299         in free      1.225        in free      1.675
   ``u_pipe_gate``     3,008         1.857        0.926        0.003        0.002
   table gate          1,060         0.217        0.145        0.003        0.002
   free                556           4.616        1.440        4.338        1.374
   SRAM taps           6 SRAMs       0.486        0.165        0.486        0.165
   ``cfg_clk``         84            0.372        0.142        0.388        0.148
   all                 6,007         7.819        4.318        5.489        3.642
   ==================  ============  ===========  ===========  ===========  ===========

The registers are those of release 1.3. In release 1.1 the write buffer and
the tracker had no root gate, and their 1,299 registers were on the free
branch with 557 others. The network of release 1.3 has 2,856 cells, mostly
sg13g2_buf_2, against 1,850 cells of release 1.1, mostly sg13g2_buf_16, and
the internal power of its buffers at the workload fell from 5.384 to 2.380
mW. At idle the gated branches stop, except the branch of
``u_input.u_clock_gate``. The idle window lies in a gap of the workload that
stays short of its flush time of 5,000 cycles, so the last columns stay held
and the gate stays open, as the specification (section 5.1) requires. Its
branch therefore ran at every edge of the window and took more power than at
the workload average (section 9). The registers' own power, which a gate
stops as well, was 4.595 mW at the workload and 1.853 mW at idle, 1.518 mW
of it below ``u_input.u_clock_gate``.

``make measure-idle-power-closed`` computes the idle power with every root
gate closed. It simulates the final netlist of run 018 at gate level on the
``long_idle`` case and takes the 2,000 edges before the column that follows
the longest stretch without input (edges 19,044 to 21,044). By then the held
column has flushed and every root gate is closed. The standard cells took
2.256 mW in that window, SRAMs excluded.

9. Open and estimated
=====================

Every figure that depends on the layout is that of run 018, unless the text
names another run. Run 018 is one build in a fresh clone, through the
clock tree at commit ``d383be7`` and from global routing at ``a5d8eca``
(the stages up to the tree are the same at both), finished by ``make
signoff`` at ``abf6e88``, which changes only the fanout script, with the
models of ``07cd208`` committed before its sign-off run. It is the build of release 1.3. Against release 1.2 (runs
016 and 017) it adds an antenna diode at each SRAM input that a cell drives
and at each cell input that an SRAM drives (section 1.4), and the ECO rounds
repaired the block again around them. Release 1.2 added, against release
1.1, the root gate of the write buffer and the input tracker, a clock tree
rebuilt for power, and a ``cfg_clk`` port buffer and a tree balanced from
its port down (section 3).

The ``make signoff`` call of run 018 ended in SIGNOFF PASS with 29 checks
passed, ``rebuilt`` among them, and every project script after it passed,
the layout antenna check included. Setup in the functional mode was met by
0.134 ns at slow and hold by 0.051 ns at fast. No pin exceeded the kit's
slew, capacitance or fanout limit, no clock pin exceeded the slew limit of
150 ps, no port register exceeded its port-skew limit, DRC found no marker
and LVS found no open or short. DRC and LVS took the SRAM macros as black
boxes, and DRC did not check density. The workload average power of
14.329 mW met the goal of 16 mW. The project's scripts measured a register
skew of ``clk`` of 0.277 ns at slow against the limit of 0.40 ns, a clock
network of 4.318 mW at the workload against the limit of 5.5 mW, an idle
ratio of 10.3%, a worst flop output of 14 loads (33 with the antenna diodes
counted as loads; sign-off counts a diode as capacitance and not as fanout)
and hold buffers of 0.97% of the cell area. ``make read-views`` refused its
three bad inputs and passed on all four timing models, every figure within
its bounds, with the hold figure of ``reg_req``, which sign-off's endpoint
table does not hold, taken from the flat session (section 4.3).

Once run 018's models and record were committed (``07cd208``,
``f3133fe``), the release check on the same build folder (``signoff run
--release``, from the project's folder at ``f3133fe``) ended in SIGNOFF PASS
with 31 checks passed.

Release 1.1 (run 013) had the same outline, pins and power grid, with a
clock tree of sg13g2_buf_16 in which the write buffer and the tracker had
no root gate. Release 1.0 (run 011) was released with timing models that
``make read-views`` refused, and release 1.1 replaced them.

Sign-off counts each port budget from an arrival of the reference register,
the register whose arrival lies nearest its clock's mean, and not from the
mean itself as section 4.1 does. It takes that register's late arrival for a
max delay and its early arrival for a min delay. In run 016 the reference
register of each clock lay within 0.1 ps of the clock's mean; this was not
measured again on run 018. In run 018 the late and early arrivals of the
reference register of ``clk`` lie 0.159 ns from their middle at slow and
0.066 ns at fast, and those of ``cfg_clk`` 0.173 ns at slow and 0.067 ns at
fast. Sign-off's
input figures are therefore that much pessimistic against the budgets of
section 4.1, and its output figures that much optimistic. The models count
from the same arrivals as sign-off. With the budgets counted from the mean,
the slack that ``make read-views`` gives stays positive for every group in
both modes at both corners (section 4.3). The read-back takes the middle of
the reference register's early and late arrival as the mean, which lies within
0.1 ps of the true mean for both clocks.

The SoC must keep two margins with the timing models. Every figure of the
models is moved 0.1 ps away from optimism (section 4.2), a guard band that
covers rounding and the driver's share of the clock arrival. Without it,
models written from the layout of run 012 were up to 0.046 ps optimistic at
``in_data`` in the shift mode. Between table points an STA tool
interpolates linearly. On the models of run 018 the delay at the middle of
every three table points lies within 1.6 ps of the line through its
neighbours up to 0.0936 pF of outside load, and within 30.8 ps up to 1.2 pF,
and the transition within 2.1 ps and 27.5 ps (``make table-linearity``;
0.9 ps and 45 ps for the delay on the models of release 1.1). A load that lies far from
a table point must be given that much margin.

The items below are open or rest on estimates.

* The ``cfg_clk`` tree is balanced from its port down, and after the tree
  step its mean arrival lay 0.027 ns ahead of that of ``clk`` at slow, with
  parasitics estimated from placement. On the extracted layout of run 018
  it lies 0.284 ns after that of ``clk`` at slow and 0.017 ns after it at
  fast. The shift mode, which times the two clocks in phase, met setup and
  hold with this offset (section 6). The ``cfg_clk`` registers spread over
  0.350 ns at slow, the lockup latch of chain 0 being the earliest, and its
  79 port registers stay within 0.138 ns of its mean, against the limit of
  0.6 ns.
* The enable of ``u_input.u_clock_gate`` stayed high through the whole idle
  window, because held columns wait for their flush there (section 8), so
  the idle figures include that branch and its registers running. With
  every root gate closed the standard cells take 2.256 mW (section 8).
* The flow's report after clock tree synthesis gives the SRAM clock pins a
  lead of 0.16 to 0.49 ns over their launch registers at slow after hold
  repair, against the 0.30 ns of the specification, with the parasitics
  estimated at that stage. The leads have not been measured on the
  extracted layout, on which sign-off met hold at the SRAM inputs.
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
* A configuration reset shorter than 12 cycles of ``clk`` can let a table
  access that it abandons complete the next access early. A formal check of
  the register port's address hold fails without that minimum (``make
  prove-survivors-case``). The case has not been reproduced in simulation.
  The specification, section 5.3, now requires the minimum (section 5).
* The layout antenna check counts the SRAMs' own metal and gates in the
  GDS and found no gate over the limit (section 1.4), but the block's input
  pins carry no diode, and the ratio that the SoC's wire adds there is the
  SoC's to check. Eight diodes that the first ECO round left on the net of
  a buffer that drives nothing else (``fanout14355``, kernel SRAM bit masks
  40 to 47) serve no gate; that round's slew repair split the net after the
  diodes were placed. They and the buffer cost area and a little power only.
