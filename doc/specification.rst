.. ============================================================================
.. specification.rst    Cuillin-ICAL functional specification
.. ============================================================================

==============================
Cuillin-ICAL specification
==============================

1. Function
===========

Cuillin-ICAL corrects the intensity of every lidar return for optical
crosstalk from neighboring channels and converts it into a calibrated
reflectivity. The peak detector delivers each azimuth column as a burst of
input beats, one return per beat. A column has 128 channels with up to three
echoes each. The block stores four columns in six single-port frame-store
banks. When a column has both neighbors complete, it is processed: every
return is compared with the echoes of its neighbor channels, the intensity of
the echoes that fall inside a range window is weighted by a per-channel kernel
and subtracted, and the result is scaled by range squared, a channel gain and a
pulse-width correction into a positive binary16 reflectivity.

The block is one flat level, ``cuillin_ical``, in IHP SG13G2, with eight
SRAM macros of the kit. The core clock ``clk`` runs at 137.5 MHz (7.27 ns) at
the slow corner (1.08 V, 125 C). The configuration clock ``cfg_clk`` runs at
50 MHz and is asynchronous to ``clk``. It serves a four-phase register port
that loads the tables and reads status and counters.

Throughput is one return slot per cycle. A column is processed in exactly
3 × 128 cycles of issue, so a full column of 384 returns leaves in 384
consecutive cycles (2.8 µs), against a nominal column period of 1,911 cycles
(13.9 µs).

The main parameter is ``REACH``, the crosstalk reach in channels. The
implemented value is 1, chosen at the first synthesis as the reach whose
placed size comes nearest the planned 32,000 cells (REACH 2 synthesized to
about 51,500 cells before buffering, REACH 1 to about 36,000). The frame-store read rate, the throughput and the
column timing do not depend on it, but the number of lanes (6·REACH − 2) and
the latency do.

The ports, beat formats and registers are specified in the interface
document. This document fixes the behavior behind them.

2. Data path
============

2.1 Stored word
---------------

Every accepted return is stored as one 48-bit frame-store word. A word with
the valid bit low is an empty echo slot.

.. table:: Frame-store word

   ======  ===========  ===========================================
   Bits    Field        Meaning
   ======  ===========  ===========================================
   15:0    range        range in 4 mm units, unsigned
   27:16   intensity    raw intensity, unsigned
   35:28   width        pulse width, unsigned
   36      saturated    the receiver saturated on this echo
   37      valid        the slot holds a return
   47:38   zero         written as zero
   ======  ===========  ===========================================

2.2 Neighbors
-------------

A return of column k, channel c, echo e is the target. Its neighbors are the
channels listed below. Each neighbor contributes all of its valid echoes. A
channel outside 0 to 127, or a column that does not exist, is empty.

.. table:: Neighbor lanes at REACH = 1

   ========  =====================  ===============  ======
   Lane      Column                 Channel          Kernel
   ========  =====================  ===============  ======
   0, 1      k                      c − 1, c + 1     K0
   2         k − 1                  c                K2
   3         k + 1                  c                K2
   ========  =====================  ===============  ======

In general a lane serves each channel offset ±1 to ±REACH in column k
(kernel K0 at ±1, K1 beyond) and each offset 0 to ±(REACH − 1) in columns
k − 1 and k + 1 (kernel K2 at 0, K3 beyond). Other echoes of the target's own
channel are never neighbors. At REACH 1 the kernels K1 and K3 are stored and
read back but take no part in the correction.

Columns k − 1 and k + 1 are the columns received just before and just after
column k. Two columns separated by a flush (section 4.4) or by a core reset
are never neighbors.

2.3 Crosstalk correction
------------------------

All quantities are unsigned integers unless stated. For each neighbor echo x
with range r\ :sub:`x` and the target's range r\ :sub:`t` (both raw, before the
range offset):

* x is in the crosstalk window when \|r\ :sub:`x` − r\ :sub:`t`\| ≤ XTALK_WINDOW,
* x blooms when it is saturated and \|r\ :sub:`x` − r\ :sub:`t`\| ≤ BLOOM_WINDOW.

Lane j forms the sum S\ :sub:`j` of the intensities of its echoes in the
crosstalk window (at most 3 × 4095, 14 bits). The correction and the
corrected intensity are

.. code-block:: text

   C  = floor( sum_j ( S_j × K_j ) / 4096 )       K_j is Q0.12, 12 bits
   Ic = max( 0, I_t − C )                          12 bits

The products and their sum are exact (at most 30 bits). The only truncation
is the final division by 4096.

The class of the output beat is taken in this order of priority.

.. table:: Class

   =====  ==================================================
   Code   Condition
   =====  ==================================================
   3      the target itself is saturated
   2      some neighbor echo blooms
   1      C > 0
   0      otherwise
   =====  ==================================================

2.4 Recalibration
-----------------

The channel's signed range offset is added to the target's range, and the
result is clamped to 0 to 65,535. This corrected range r\ :sub:`c` is the
range of the output beat. G is the channel gain (Q4.12, 16 bits) and P the
pulse-width correction (Q1.11, 12 bits) from the entry width div 8 of the
pulse-width table. The steps below are exact integer operations with the
truncations shown.

.. code-block:: text

   R2 = rc × rc                                    32 bits
   GP = floor( G × P / 2^11 )                      17 bits, Q5.12
   F  = floor( R2 × GP / 2^12 )                    37 bits
   Q  = Ic × F                                     49 bits

The reflectivity is Q × 2^−E, where E is OUT_EXPONENT (0 to 63), rounded once
into binary16 as follows.

1. If Q = 0 the result is +0 (0x0000).
2. Let p be the position of the leading one of Q. The significand m is the
   eleven bits of Q from bit p down. When p < 10 the missing bits are zeros
   and the value is exact.
3. The discarded bits are rounded to nearest, ties to even. If the rounded
   significand reaches 2048, it becomes 1024 and p grows by one.
4. The biased exponent is b = p − E + 15, taken after rounding.
5. If b ≥ 31 the result saturates to 0x7BFF (65,504). If b ≤ 0 the result
   flushes to +0. Otherwise the result is b × 1024 + (m − 1024).

The sign is always zero. No infinity, NaN or subnormal is produced.

2.5 Tables and pages
--------------------

The kernel table holds four Q0.12 kernels for each target channel, and the
gain table holds the gain and the range offset. Both are SRAMs with two pages
of 128 entries. The pulse-width table holds two pages of 32 entries in
flip-flops. One page is active. A swap is requested through the PAGE
register and takes effect at the start of processing of the next column that
carries the frame-start flag, including a column that has no returns. All
returns of one column use the page that was active when its processing
started, for all three tables.

The host may write either page at any time. A write to the inactive page is
never seen by the column being processed. A write to the active page during
processing is seen by the returns processed after the write completes; for a
return processed while the write is in progress, the old or the new value may
be used, and which one is not specified.

3. Input
========

3.1 Beat rules
--------------

Within a column, beats arrive in ascending channel order. The echoes of one
channel arrive together and are numbered from 0 without gaps, so a channel
with two returns sends echo 0 and then echo 1. A channel may be absent. The
first beat of every azimuth column carries the column-start flag, and the
first column of a frame also carries the frame-start flag. An azimuth column
without any return must still send one beat with column start and the
no-return flag, so that every azimuth column is seen. The beat checks below
are made in the order given, and a beat that fails one is dropped and counted.

.. table:: Beat checks

   ==================================================  ================
   Condition                                           Counter
   ==================================================  ================
   core in reset or in the two release cycles          none
   scrub in progress (section 5.2)                     DROP_RESET
   echo field is 3                                     DROP_PROTOCOL
   no-return flag without column start                 DROP_PROTOCOL
   column start with echo not 0 (and no no-return)     DROP_PROTOCOL
   column start earlier than the minimum period        EARLY_COLUMNS
   no column open, and no column start                 DROP_PROTOCOL
   order broken (below)                                DROP_PROTOCOL
   write buffer full                                   DROP_OVERFLOW
   ==================================================  ================

A beat without column start keeps the order when either it has the channel of
the previous stored beat of its column and the next echo number, or it has a
higher channel and echo 0. A no-return column-start beat opens the column and
stores nothing, so the next beat of that column (if any) must have echo 0.

An early column-start beat is dropped and closes the open column, so every
beat up to the next accepted column start is dropped as well. A column start
dropped for its echo leaves the open column as it was. The open column stays
closed after a flush starts, and beats without column start are then dropped
until a new column starts.

3.2 Column sequence and processing trigger
------------------------------------------

Every accepted column start, and every virtual column of a flush
(section 4.4), takes the next column sequence number. The column with
sequence number k + 2 triggers the processing of column k. A column start
accepted at clock edge n (the edge at which ``in_valid`` is sampled high)
starts the processing pass at edge n + 3, which is the edge of the pass's
first frame-store read.

3.3 Minimum column period
-------------------------

A pass lasts 3 × (128 + REACH + 1) cycles (390 at REACH 1). The next column
writes into the bank group that the pass reads as its target group, so the
pass must end, and the write buffer must drain the previous column's
remainder, before the column after that starts. The minimum column period is
therefore

.. code-block:: text

   Pmin = 3 (trigger) + 393 (pass at REACH 2) + 16 (write-buffer drain) + 8 (margin) = 420 cycles

The value is fixed at 420 for every REACH up to 2, so that the input's timing
rules do not change with the reach.

A real column start sampled less than Pmin cycles after the previous accepted
real column start is early (section 3.1). A column start while no column is
held (after reset and scrub, or after a completed flush) is never early.

4. Frame store
==============

4.1 Interleave
--------------

The six banks hold four column slots of 128 channels by three echoes. A
column's slot is its sequence number mod 4. The three echoes of a channel sit
in the three banks of one group at one address.

.. table:: Interleave

   =================  ==============================================
   Item               Rule
   =================  ==============================================
   column slot        sequence number mod 4
   bank group         slot mod 2 (group 0 south, banks 0 to 2;
                      group 1 north, banks 3 to 5)
   bank in group      (echo + channel) mod 3
   address            128 × (slot div 2) + channel
   =================  ==============================================

4.2 Read schedule
-----------------

A pass over target column k runs steps s = −(REACH + 1) to 127 of three
cycles each (e = 0, 1, 2). Columns k − 1 and k + 1 share one group, and
column k has the other, which the incoming column k + 2 also uses.

.. table:: Accesses in step s, cycle e

   ======  ==================================  =================================
   Cycle   Group of column k                   Group of columns k − 1 and k + 1
   ======  ==================================  =================================
   e = 0   read echo 0 of channel s+REACH+1    read channel s+REACH of k − 1
   e = 1   read echo 1 of channel s+REACH+1    read channel s+REACH of k + 1
   e = 2   read echo 2 of channel s+REACH+1    write channel s+REACH of k − 1
                                               as invalid (all three banks)
   ======  ==================================  =================================

A read or write of a channel outside 0 to 127 is not made. In column k's
group one bank is read in each cycle, and each bank is read once in three
cycles, so the other two banks are free for the write buffer. In the other
group every bank is busy in every cycle of the pass.

The return (c, e) is issued into the lanes exactly 3 × (REACH + 1) cycles
after the read of its own word, and the gather never stalls. The read of
(c, e) is made at edge S + 3c + e, where S is the pass's first edge.

4.3 Write buffer
----------------

Accepted words enter a write buffer of 16 entries shared by the six banks.
A beat taken at edge X enters the buffer at edge X + 1. At each edge from
X + 2 on, the buffer picks up to two words for distinct banks that the pass
leaves free at the next edge, the oldest first among the words whose bank is
then free, and the banks write them at that next edge. A word is therefore
written at edge X + 3 at the earliest, and leaves the buffer's count when it
is picked. Outside a pass every bank is free.

The bound follows from the beat rules. The echoes of one channel go to three
different banks, so each channel adds at most one word to any one bank, and a
run of beats aimed at one bank can hold one beat of every third channel at
most: 43 beats. During a pass that bank accepts a word in two cycles of every
three, so 43 beats in 43 cycles leave at most 43 − 28 = 15 words waiting for
it. Words aimed at the other banks drain as they arrive. The sixteenth entry
covers the beat that enters in the same cycle. With full columns the buffer
holds at most two words. A full buffer can therefore
only come from a stream that breaks the beat rules, and the beat is then
dropped and counted in DROP_OVERFLOW. The buffer's peak occupancy since reset
is readable in WBUF_PEAK.

4.4 Invalidation and flush
--------------------------

Column k − 1 is read for the last time during the pass of column k, so its
words are written back as invalid in the third cycle of each step. A slot
holds only words of its own column when it is reused four columns later.

A column is processed only when the column two later starts, so the last two
columns of a stream would wait forever. When the input stays quiet (no
``in_valid``) for FLUSH_TIME cycles while columns are held, the open column
is closed and a flush runs as three virtual columns. A virtual column has no
returns and takes a sequence number like a real one.

.. table:: Flush with held columns n − 1 and n

   ==========  =====================  ==========================================
   Virtual     Made at                Pass that it triggers
   ==========  =====================  ==========================================
   V1 = n + 1  the timeout edge t     column n − 1 (invalidates n − 2)
   V2 = n + 2  t + 390                column n, with k + 1 empty
   V3 = n + 3  t + 780                column n + 1, empty (invalidates n)
   ==========  =====================  ==========================================

With only column n held, V1 triggers no pass.

The timeout edge is the edge at which the quiet count reaches or exceeds the
effective flush time, max(FLUSH_TIME, 420), counted from the edge of the last
beat. The flush ends at t + 1170, and every slot is then invalid. The virtual
columns are spaced by the pass length, so these edges follow REACH.

A real column that starts during a flush takes the place of the newest virtual
column, which has stored nothing, and the flush stops. A real column start on
the edge at which V2 or V3 is due is that virtual column, and triggers its
pass. Its writes go to the group that the running pass leaves free, exactly as
for a column k + 2 in normal operation. A real column that replaces V1 is
never a neighbor of column n: the pass of n treats its k + 1 as empty, and the
pass of the new column treats its k − 1 as empty. A real column that replaces
V2 or V3 has a virtual column as its k − 1, which is empty. A column that
starts after the flush has ended starts afresh, with an empty k − 1.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The two clocks are asynchronous, and may run at any ratio, each at most its
rated frequency. All registers, counters and tables are in the ``clk`` domain.
The register port's handshake crosses once each way through two-stage
synchronizers. Clock gates (sg13g2_slgcp_1) sit near the root: one for the
gather, lanes, reduction and recalibration, one for the write buffer and input
tracker, one for the table logic, and register-level gates below them. Every
gate, root and register-level, has its test enable on ``scan_en`` (the scan
step connects the register-level gates), so every register shifts in scan
mode. The configuration registers, the counters and the register port's core
half are on the free clock.

The pipeline gate passes every edge from n + 1 to n + 403 at REACH 1, where
the processing trigger is taken at edge n, whatever the returns of the pass.
The pass reads its first word at edge n + 2 and its last 383 edges later, its
last output beat follows 3 × (REACH + 1) + 10 edges after that, and the gate
runs two edges beyond it. The gate is also open during a core reset.

The input registers (``in_valid`` and the beat fields) stay on the free
clock, so that a beat is taken in any cycle. The write-buffer and tracker gate
(``u_input.u_clock_gate``) is enabled while any of the following holds:

* the registered ``in_valid`` is high,
* a column is held, or the pipeline clock is enabled,
* a page swap request is written in the cycle, or an event pulse is high,
* the write buffer holds an entry, or its level is not zero.

A flush and the column period count run only while a column is held, and a
drain beat is sent only while the level is not zero, so these need no term
of their own. When none of the conditions holds, the next edge would change
no register behind the gate except the quiet-time count, which the gate then
holds. That count is read only while a column is held, and the beat that
opens a column clears it. A beat at edge n therefore reaches the tracker at
edge n + 1 through the open gate, whatever the length of the idle time
before it.

5.2 Core reset
--------------

``rst_n`` is asynchronous. Both its assertion and its release pass through a
two-stage synchronizer, so every core register and every SRAM input changes
only right after a clock edge. A table SRAM access in progress therefore
completes cleanly, and a core reset never corrupts the kernel or gain table.
``clk`` must run while ``rst_n`` is low, for at least four cycles.

If ``rst_n`` is first sampled low at edge a, the core is in reset from just
after edge a + 1. If it is first sampled high again at edge r, the core leaves
reset after edge r + 1, and the scrub writes every address of the six banks
as invalid at edges r + 2 to r + 257. Beats are accepted again from edge
r + 258.

A core reset alone clears the pipeline, the write buffer, the column
tracker, the page state (page 0 active, no swap pending) and the counters,
and starts the scrub. Every held column is lost, and an output beat after
edge a is not sent. The kernel and gain SRAMs keep their contents. The
configuration registers and the pulse-width table are reset only by the
configuration reset. The register port stays in its handshake. An access
that arrives while the core is in reset or scrubbing waits, unacknowledged,
until the scrub ends. An access that the core had completed is acknowledged
without waiting. One still under way is started again after the scrub and
acknowledged once complete.

5.3 Configuration reset
-----------------------

``cfg_rst_n`` is asynchronous. It is synchronized into the ``cfg_clk``
domain for the port side of the handshake, and into the ``clk`` domain for
the core side and the configuration registers, in both cases with assertion
and release synchronized. A configuration reset alone clears the handshake,
returns the configuration registers and the pulse-width table to their reset
values, and leaves the core processing. ``reg_ack`` is low during it. An
access in progress is abandoned; a table write that the core had started may
still complete. ``cfg_rst_n`` must stay low for at least four cycles of
``cfg_clk`` and at least 12 cycles of ``clk``, with both clocks running. A
table access that the reset abandons can take that long to end on the core
side. After a shorter reset its end could complete the next access early,
with the abandoned access's data.

5.4 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 25 MHz
and ``scan_en`` and ``test_mode`` are held at 1. ``test_mode`` selects the
reset ports directly in place of the synchronized resets, so that scan
controls every reset pin. The scan chains are added after synthesis: eight
chains of balanced length, a lockup latch wherever a chain changes clock
domain, and no chain ending on a synchronizer's first stage.

6. Timing of the outputs
========================

The latency of a return is counted from the clock edge at which the
frame-store SRAM samples the read of its own word to the edge at which the
output register takes its beat. It is one value for every return:

.. code-block:: text

   latency = 3 × (REACH + 1) + 10 = 16 cycles at REACH 1

.. table:: Stages from the read of the return's own word, at REACH 1

   ==============================================  ======
   Stage                                           Cycles
   ==============================================  ======
   SRAM access and capture                         1
   wait in the window until issue                  5
   range compare against both windows              1
   in-window sum and kernel select                 1
   lane multiply                                   2
   lane reduction and subtraction                  2
   scale multiply (Ic × F)                         2
   leading-one detection and normalization         1
   rounding, flush, saturation and packing         1
   ==============================================  ======

The range offset, R2, GP and F are formed beside the crosstalk stages. At
REACH 2 the same stages give 19 cycles. At REACH 3 they would give 22, so that
reach needs two fewer stages after issue to stay within 20. With
the trigger of section 3.2 at edge n, the output beat of return (c, e) is
taken by the output register at edge n + 3 + 3c + e + 16 and is seen on
``out_valid`` and ``out_data`` until the next edge. Each valid return gives
exactly one output beat, and an empty echo slot gives none. The column-start
flag goes on the column's first output beat, with the frame-start flag when
the column carried it. A column without valid returns sends no beat.

7. Sizes and margins
====================

.. table:: Derived sizes

   ===============================  ==========  ====================================
   Item                             Value       Derivation
   ===============================  ==========  ====================================
   lanes                            4           6 × REACH − 2
   pass length                      390         3 × (128 + REACH + 1) cycles
   minimum column period            420         section 3.3
   column period headroom           4.5         1,911 / 420
   write buffer                     16          section 4.3
   latency                          16          section 6, at most 20
   read-to-issue distance           6           3 × (REACH + 1)
   macro area                       545,438     7 × 596.48 × 118.78 + 416.64 × 118.78 µm²
   ===============================  ==========  ====================================

8. Floorplan and power
======================

8.1 Outline
-----------

The outline is a 2:1 rectangle, fixed at RTL freeze so that a later RTL
change cannot move it. It was sized at freeze as the cell area after
synthesis, with scan flops in place and synthesis buffers removed, plus the
macro area, divided by the starting utilization of 0.54, so the core is
2,104.32 µm by 1,054.62 µm. The die adds a margin of 4.80 µm at the sides and
3.78 µm at the top and bottom, so it is 2,113.92 µm by 1,062.18 µm
(2,245,360 µm², within the limit of 2,250,000 µm²).

Each long edge holds one strip of SRAMs: three frame banks along the edge and
one table SRAM turned against the short edge. A strip is
118.78 + 20 + 3 × 596.48 + 2 × 20 = 1,968 µm long, so the core is never
narrower than that. A table SRAM would join its strip unturned only in a
core of 2,266 µm (south, gain SRAM) or 2,446 µm (north, kernel SRAM), so at
2,104.32 µm both are turned.

.. table:: Macro placement

   ==========================  ===========================  ===========  ========
   Macro                       Place                        Orientation  Pins face
   ==========================  ===========================  ===========  ========
   banks 0 to 2 (group 0)      south edge, from the west    MX           north
   gain SRAM (256x32)          south-east corner            R270         west
   kernel SRAM (256x48)        north-west corner            R90          east
   banks 3 to 5 (group 1)      north edge, east of kernel   R0           south
   ==========================  ===========================  ===========  ========

Every macro has a 10 µm keep-out for cells. The 166 west pins lie between
the south strip and the kernel SRAM, and the 65 output pins on the east edge
between the gain SRAM and the north strip. Logic follows the data from west
to east between the strips.

8.2 Power grid
--------------

The grid has Metal1 rails along the rows and TopMetal1 stripes across them,
2.2 µm wide in VDD and VSS pairs at a 75.6 µm pitch, joined to the rails by
via stacks. The block's supply pins are the TopMetal1 stripes, and TopMetal2
is left to the SoC. Metal5 is used over the SRAMs only. Over the cells it
would run along the rails and block the via stacks from the rails to
TopMetal1 beneath every stripe of the other net. On the six unturned SRAMs,
Metal5 straps at a 20 µm pitch cross the upright Metal4 supply bars. On the
two turned SRAMs the bars run along the strip, so each bar gets a Metal5
stripe of its own width laid over it, joined by Via4, and TopMetal1 joins
the Metal5 where it crosses.

8.3 Clocks
----------

``clk`` and ``cfg_clk`` enter on the west edge. An sg13g2_buf_16 beside each
port drives its tree, so that the port sees one small input and a short
wire. The
three root gates (``u_input.u_clock_gate`` for the tracker and write buffer,
``u_pipe_gate`` for the gather and datapath, ``u_tables.u_clock_gate`` for
the tables) are placed at the centre of the registers below each of them,
so that each branch starts where its sinks are. Synthesis adds
register-level gates below them.

The clock network is most of the block's clock power, and the internal
power of its buffers is most of that: at the workload of release 1.1, 5.38
of its 7.82 mW, against 2.43 mW for charging its 48 pF of pins and 40 pF of
wire. The buffers are therefore the smallest that meet the clock-pin slew
limit (150 ps) and the kit's fanout limit of 8, per level of the tree:

.. table:: Clock tree cells

   ======================  ====================  ====================================
   Level                   Cell                  Reason
   ======================  ====================  ====================================
   port                    sg13g2_buf_16         drives the first trunk segment
   trunk and branches      sg13g2_buf_8          300 µm spacing, fanout of 8
   leaf                    sg13g2_buf_2 to _8    smallest with 150 ps at the slow corner
   pad                     sg13g2_buf_2          arrival balancing, one load each
   shared pad end          sg13g2_buf_4          up to eight registers
   ======================  ====================  ====================================

A leaf drives at most eight sinks within 60 µm: 8 × 2.75 fF of clock pins
and about 20 fF of wire. A leaf starts as sg13g2_buf_2 (2.45 fF of input)
and is moved up one size while a pin it drives sees more than 150 ps at the
slow corner. The limit applies at the typical corner, where slews are about
a third shorter, which keeps room for the routed wires.

The tree builder's own balancing of gated against free branches padded the
free registers with chains of up to twenty buffers (2.6 mW in release 1.1),
so it is turned off. Instead, the arrivals are balanced from the port down.
The target is the latest register arrival at the slow corner less a
tolerance of 0.10 ns. Every cell whose subtree ends earlier than the target
by more than the tolerance gets a chain of sg13g2_buf_2 pad buffers ahead of
it, and registers hung early on a branch net share one chain per eight,
ending in an sg13g2_buf_4. A pad takes 0.10 to 0.12 ns at the slow corner
with its wire once legalized. An overshoot cannot be undone further down,
so a chain is counted at 0.12 ns a pad, and a subtree left early is padded
again one level below. Each level is legalized and timed again before the
next. A subtree thus ends within the tolerance on either side of the
target, which bounds the skew at 0.20 ns plus the spread within a leaf
net. The flow writes the pads per level to ``reports/clock_insertion.rpt``.
Extraction then moves whole branches against the wire estimates, so the
functional ECO round on the routed layout measures each root gate's branch
mean at the slow corner and pads ahead of each gate whose mean is earlier
than the latest branch mean by more than half a pad
(``reports/6_3_eco_alignment.rpt``).

The frame banks' clock pins are on the free clock, and the table SRAMs' below
the table gate (``u_tables.u_clock_gate``). Each is tapped early in the tree
and padded with the registers, to lead the registers that launch its inputs by
0.30 ns at the slow corner, and hold repair adds what the SRAM inputs need
beyond that at both corners (review findings R6 and K4). The ``cfg_clk`` tree
is short. It is balanced from its port down in the same way, to its own latest
register less the tolerance. Then pad buffers are placed beside its port,
ahead of the port buffer, until the mean arrival of its registers meets that
of ``clk``, because the shift mode times the two clocks in phase (section
5.4). In the functional mode the two clocks are asynchronous and each port
budget counts from its own clock's mean arrival, so this latency costs no
path.

A root gate's enable comes from registers at the end of the tree, and its
clock pin lies a branch above them. After balancing, the root gates' clock
pins arrive 1.2 to 1.4 ns after the ``clk`` pin at the slow corner, about
2.0 ns ahead of the registers, so the enable path has the period less about
2.0 ns. It is timed as a clock-gating check in both modes.
