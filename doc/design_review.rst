.. ============================================================================
.. design_review.rst    Review findings on the architecture and their cover
.. ============================================================================

========================
Cuillin-ICAL plan review
========================

1. Findings
===========

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second reading of the plan added the
cases C1 to C4, and the specification work added F1 to F4. Each finding below
gives its failing case, its severity, the fix and the testbench run or
sign-off check that covers it. The runs are those of the testbench
(``+test=NAME``).

.. table:: Findings

   ====  ==============================================  ========  ==============================================  ==================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==================================
   R1    Channel 40 has echo 1 in column 0 and only      serious   Each word is written back invalid after its     run ``echoes``
         echo 0 in columns 4 and 8. With a 3-bit                   last read, in the free cycle of its group. No
         column tag, column 8 accepts column 0's                   tag is stored.
         echo 1, and a phantom return is subtracted
         from its neighbors.
   R2    A target's own word was read 3·(REACH+1)        serious   The target column is read one echo a cycle,     run ``workload`` (output edges are
         cycles before issue, so latency varied from               and every return is issued exactly 3·(REACH+1)  checked exactly); latency script
         22 to 26 cycles with echo and bubbles.                    cycles after its own read; the gather never
                                                                   stalls.
   R3    A legal column with one echo on every third     serious   A shared 16-entry write buffer drains two       run ``sparse``
         channel aims 43 back-to-back writes at one                words a cycle into the free banks; the bound
         bank during a pass; small queues forced                   of 15 is derived in the specification,
         bubbles and broke the fixed latency.                      section 4.3.
   R4    The last two columns before the stream stops    serious   A quiet-time flush processes the held columns   run ``quiet``
         never leave, and a later stream pairs them                with empty neighbors and leaves every slot
         with unrelated neighbors.                                 invalid.
   R5    A core reset during a register read lowers      moderate  The core half of the handshake is reset only    run ``core_reset``
         the acknowledge before the request falls,                 by the configuration reset.
         so the next request completes with the
         wrong data.
   R6    One delay cell on each SRAM input misses hold   moderate  SRAM clocks are tapped ahead of their           sign-off hold at both corners;
         by 0.16 ns at slow and 0.06 ns at fast.                   registers, or two delay cells go on each        hold-buffer area script
                                                                   input.
   R7    The plan allowed 16 loads per net, but the      moderate  Nets carry at most 8 loads, and a flop at most  sign-off electrical check; fanout
         kit limits every net to a fanout of 8.                    16 through its buffer tree.                     script
   R8    The rule to turn the table SRAMs used one       moderate  Each strip switches at its own length: 2,266    floorplan check script
         length for both strips, but the north strip               µm south, 2,446 µm north.
         needs 2,446 µm unturned.
   C1    A column that starts during a quiet-time        serious   The flush runs as three virtual columns. A      run ``quiet``
         flush finds its banks busy, overflows the                 real column that starts during it replaces the
         write buffer, and the final invalidation can              newest virtual column and writes into the
         erase it.                                                 group that the running pass leaves free.
   C2    An azimuth column without returns sends no     serious   Bit 48 of the input beat marks a column with    runs ``pages`` and ``echoes``
         beat, so the next column takes its sequence               no returns. Its column-start beat takes a
         number and becomes a false neighbor, and a                sequence number and keeps its frame flag.
         frame-start flag on it is lost.
   C3    An asynchronous core reset that clears the      serious   Reset assertion is synchronized too, so every   run ``core_reset`` (tables read
         table SRAMs' control flops inside the SRAM's              SRAM input changes only right after a clock     back after resets during writes);
         hold window can change a stored kernel or                 edge; the reset path is timed to the SRAM pins  sign-off hold at the SRAM pins
         gain word.                                                like any data path.
   C4    A core reset after the core half has started    moderate  The core half keeps the access pending until    run ``core_reset``
         a table write loses the write or hangs the                completion and starts it again after the
         port.                                                     scrub.
   F1    If a channel could send echo 2 without echo     serious   Echoes are numbered from 0 without gaps, and    runs ``protocol`` and ``sparse``
         0, every channel could aim one bank and the               the beat checks drop a gap.
         write-buffer backlog would reach 43.
   F2    A column that starts before the running pass    serious   The minimum column period is 420 cycles, and    run ``protocol`` (early column);
         ends, or before the buffer has drained the                an earlier column start is dropped and          columns at the minimum period in
         previous column, overwrites a slot still in               counted.                                        ``sparse``
         use.
   F3    A flush time shorter than a pass starts a       moderate  The effective flush time is at least 420        run ``quiet``
         virtual column while the pass is running.                 cycles.
   F4    With the beat checks in place no legal or       minor     The overflow guard and its counter are kept;    every run checks that
         checked stream can fill the write buffer, so              the specification says so.                      DROP_OVERFLOW stays 0; no stimulus
         the overflow guard cannot be reached.                                                                     at the ports can make it count
   ====  ==============================================  ========  ==============================================  ==================================

2. Clock and gating change of release 1.2
==========================================

Release 1.2 adds the write-buffer and tracker root gate and rebuilds the
clock tree for power (specification, sections 5.1 and 8.3). The changed plan
was reviewed in the same way before the RTL and flow change, by working
through a root gate's enable against its early clock, both resets in
mid-traffic, scan shift through every gate, a column after a long idle, hold
after the new tree and the ``cfg_clk`` alignment in shift mode. The cases
that held were the enable timing of the root gates at slow and fast, a
column after a long idle edge by edge, the quiet-count exception, both
resets, the root gates in shift mode and the ``cfg_clk`` alignment.

.. table:: Findings on the clock and gating change

   ====  ==============================================  ========  ==============================================  ==================================
   ID    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==================================
   K1    The plan named ``scan_en`` as the test enable   serious   Every gate is an sg13g2_slgcp_1 whose test      scan shift script on the final
         of the root gates only. A register-level gate             enable the scan step connects to ``scan_en``;   layout (8 chains)
         with its enable flop shifted to 0 would stop              section 5.1 says so.
         its registers for an edge in shift mode.
   K2    The plan did not say where the counters are.    serious   The counters, configuration registers and the   run ``protocol`` (each counter
         Behind the input gate, a counter clear                    port's core half are on the free clock;         cleared and read back 100 edges
         written while idle would get no edge.                     section 5.1 says so.                            after the last flush ends)
   K3    "Until the last return of the pass leaves"      moderate  Section 5.1 gives the pipeline gate's window    runs ``sparse``, ``quiet`` and
         left the pipeline gate's window undefined; a              in edges, n + 1 to n + 403 at REACH 1, as the   ``long_idle``
         sparse column would stop the invalidation                 RTL has it since release 1.0.
         writes early.
   K4    Padding every early subtree to the target       moderate  SRAM clock pins are tapped early and padded     sign-off hold at both corners;
         would remove the SRAM clock lead of finding               to lead their launch registers by 0.30 ns at    hold-buffer area script;
         R6, and hold at the SRAM inputs fails by up to            slow; hold repair covers the rest. Section 8.3  ``reports/sram_clock_taps.rpt``
         0.71 ns at slow.                                          states the lead, and that the frame banks are
                                                                   on the free clock and the table SRAMs below
                                                                   the table gate.
   K5    Balanced at slow only, the sg13g2_buf_2 pads    moderate  Hold is repaired at both corners; the fast      sign-off hold at fast;
         scale to 0.42 at fast against about 0.5 for               skew and the hold cells it costs are recorded.  ``make measure-clock`` at fast;
         the rest of the tree, so a padded branch leads                                                            hold-buffer area script
         by 0.12 to 0.15 ns at fast.
   K6    A clock gate drives 21 fF at 150 ps, and a      moderate  Each gate drives the tree builder's buffers;    sign-off ``clocks`` (clock-pin
         shared pad chain ending in sg13g2_buf_2 is at             a shared chain ends in sg13g2_buf_4.            slew at typical)
         the slew limit before any wire.
   K7    One sg13g2_buf_16 cannot drive a 1.4 mm         minor     The port buffer drives the first trunk          section 8.3
         trunk within 150 ps.                                      segment, and sg13g2_buf_8 stages follow at
                                                                   300 µm.
   K8    A pad takes 0.096 to 0.101 ns at slow, not      minor     The flow sizes chains at 0.10 ns a pad.         ``reports/clock_insertion.rpt``
         0.09, so chains overshoot by 7 to 12%.
   ====  ==============================================  ========  ==============================================  ==================================
