.. ============================================================================
.. interface.rst    Cuillin-ICAL ports, beats and registers
.. ============================================================================

===========================
Cuillin-ICAL interface
===========================

1. Ports
========

All ports are listed below. Every input is sampled and every output is
driven on the rising edge of its clock. The register port, scan and the
resets sit on the west edge with the input stream; the output stream leaves on
the east edge.

.. table:: Ports

   ==================  =====  ======  =========  ==============================================
   Port                Dir    Width   Clock      Function
   ==================  =====  ======  =========  ==============================================
   ``clk``             in     1                  core clock, 137.5 MHz
   ``rst_n``           in     1       async      core reset, active low
   ``cfg_clk``         in     1                  configuration clock, 50 MHz
   ``cfg_rst_n``       in     1       async      configuration reset, active low
   ``in_valid``        in     1       clk        input beat valid
   ``in_data``         in     64      clk        input beat
   ``out_valid``       out    1       clk        output beat valid
   ``out_data``        out    64      clk        output beat
   ``reg_req``         in     1       cfg_clk    access request (four-phase)
   ``reg_write``       in     1       cfg_clk    1 write, 0 read
   ``reg_addr``        in     12      cfg_clk    word address
   ``reg_wdata``       in     32      cfg_clk    write data
   ``reg_ack``         out    1       cfg_clk    access acknowledge
   ``reg_rdata``       out    32      cfg_clk    read data, valid while ``reg_ack`` is high
   ``scan_en``         in     1       both       scan shift enable
   ``test_mode``       in     1       static     test mode: resets from the ports
   ``scan_in``         in     8       both       scan chain inputs
   ``scan_out``        out    8       both       scan chain outputs
   ==================  =====  ======  =========  ==============================================

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

2. Input stream
===============

The input stream is valid-only: a beat is taken at every rising edge of
``clk`` at which ``in_valid`` is high, and there is no back-pressure. The beat
format is shown below.

.. table:: Input beat

   ======  ===============  ====================================================
   Bits    Field            Meaning
   ======  ===============  ====================================================
   15:0    range            range in 4 mm units
   27:16   intensity        raw intensity
   35:28   width            pulse width
   36      saturated        the receiver saturated on this echo
   43:37   channel          0 to 127
   45:44   echo             0 to 2; 3 is illegal
   46      column start     first beat of an azimuth column
   47      frame start      first column of a frame; read only with column start
   48      no return        the column has no returns; only with column start
   63:49   reserved         ignored
   ======  ===============  ====================================================

The order rules, the checks and the counters of dropped beats are given in the
specification, section 3. Column starts must be at least 420 cycles apart.

3. Output stream
================

The output stream is valid-only. The receiver must take a beat at every edge
at which ``out_valid`` is high.

.. table:: Output beat

   ======  ===============  ====================================================
   Bits    Field            Meaning
   ======  ===============  ====================================================
   15:0    range            corrected range in 4 mm units
   31:16   reflectivity     binary16, positive
   33:32   class            3 saturated, 2 blooming, 1 corrected, 0 normal
   40:34   channel          target channel
   42:41   echo             target echo
   43      column start     first beat of the column
   44      frame start      with column start, the column began a frame
   63:45   zero
   ======  ===============  ====================================================

4. Register port
================

4.1 Handshake
-------------

An access is a four-phase handshake on ``cfg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
keeps all four stable until ``reg_ack`` rises. The block raises ``reg_ack``
once the access has completed; for a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, and the block lowers
``reg_ack``. The host may raise ``reg_req`` again only once ``reg_ack`` is
low.

Outside a core reset and the scrub, ``reg_ack`` rises at the latest at the
fourth ``cfg_clk`` edge after the twelfth ``clk`` edge after the ``cfg_clk``
edge that takes the request, so within eight ``cfg_clk`` cycles at the rated
frequencies. The ``clk`` edges are two synchronizer stages, the start of the
access, the access itself (one edge for a register, six for a table, one more
where a table SRAM access waits for a pipeline read) and the core's
acknowledge; the ``cfg_clk`` edges are two synchronizer stages and
``reg_ack``; each synchronizer may add one edge. The edge that takes the
request is the first that samples ``reg_req`` high once the previous
acknowledge has cleared, which it has by the fourth ``cfg_clk`` edge after the
fourth ``clk`` edge after the previous ``reg_ack`` rose; at the rated
frequencies this delays a host that drives ``reg_req`` from ``cfg_clk`` by at
most one ``cfg_clk`` cycle. After a configuration reset, the edge that takes
the request is the third ``cfg_clk`` edge after the release at the earliest,
and the ``clk`` edges are counted from the second ``clk`` edge after the
release where that is later; each of these reset synchronizers may add one
edge as well. An access takes longer while the core is in reset or
scrubbing.

4.2 Register map
----------------

Addresses are word addresses. An unmapped address reads as zero and ignores
writes. Bits outside a register's fields read as zero and ignore writes.
Counters are 16 bits, saturate at 65,535, are cleared by a core reset and are
cleared by a write of any value.

.. table:: Registers

   ===========  ================  ======  ======================  ==============================================
   Address      Name              Access  Reset                   Content
   ===========  ================  ======  ======================  ==============================================
   0x000        ID                RO      0x1CA1_0000 + REACH     [3:0] REACH (0x1CA1_0001 at REACH 1)
   0x001        PAGE              RW      0                       write [0] = 1 requests a swap; read [0] swap
                                                                  pending, [1] active page
   0x002        XTALK_WINDOW      RW      0x0010                  [15:0] crosstalk range window
   0x003        BLOOM_WINDOW      RW      0x0010                  [15:0] blooming range window
   0x004        FLUSH_TIME        RW      0x01000                 [19:0] quiet cycles before a flush (at least 420
                                                                  take effect)
   0x005        OUT_EXPONENT      RW      0x20                    [5:0] E of the reflectivity scale 2^−E
   0x006        STATUS            RO                              [0] scrub, [1] flush, [2] a pass runs,
                                                                  including one triggered by a virtual column,
                                                                  [3] column open
   0x010        COLUMNS           RC                              accepted column starts
   0x011        BEATS_STORED      RC                              beats written to the frame store
   0x012        BEATS_OUT         RC                              output beats
   0x013        DROP_PROTOCOL     RC                              beats dropped by the order checks
   0x014        DROP_OVERFLOW     RC                              beats dropped on a full write buffer
   0x015        DROP_RESET        RC                              beats dropped during the scrub
   0x016        EARLY_COLUMNS     RC                              early column starts
   0x017        FLUSHES           RC                              flushes started
   0x018        WBUF_PEAK         RO                              [4:0] peak write-buffer occupancy since reset
   0x100-0x13F  PULSE_WIDTH       RW      0x800                   [11:0] Q1.11 correction; address [5] page,
                                                                  [4:0] width div 8
   0x200-0x2FF  GAIN              RW      none                    [15:0] gain Q4.12, [31:16] signed range offset;
                                                                  address [7] page, [6:0] channel
   0x400-0x5FF  KERNEL            RW      none                    address [8] page, [7:1] channel, [0] half;
                                                                  half 0: [11:0] K0, [23:12] K1;
                                                                  half 1: [11:0] K2, [23:12] K3
   ===========  ================  ======  ======================  ==============================================

RO is read-only, RW read and write, RC a counter that a write clears. The
configuration registers and the pulse-width table are reset by the
configuration reset only. PAGE, STATUS, the counters and WBUF_PEAK are reset by
the core reset. The kernel and gain SRAMs are reset by neither, and their
content is undefined after power-up.

5. Concurrent requests
======================

The outcome wherever two requests meet on one address or resource is given
below.

.. table:: Outcomes of concurrent requests

   ==============================================  ==============================================
   Case                                            Outcome
   ==============================================  ==============================================
   table write to the inactive page during a pass  never seen by that pass
   table write to the active page during a pass    returns processed after the write completes see
                                                   the new value; the returns around it may see
                                                   either value (order free)
   table read during a pass                        waits for a cycle without a pipeline read of
                                                   that SRAM (at most two cycles), returns the
                                                   stored word
   window or exponent write during a pass          as for a write to the active page (order free)
   counter read in a cycle that counts an event    returns the value before that event
   counter write in a cycle that counts an event   the counter is cleared and the event is lost
   swap request while a swap is pending            no effect; one swap happens
   swap request during a pass of a frame-start     takes effect at the next frame-start column
   column
   access while the core is in reset or scrubbing  waits unacknowledged until the scrub ends
   access in the first cycle after the core reset  as above: completes after the scrub
   ends
   core reset during an access                     an access that the core had completed is
                                                   acknowledged without waiting; one still under
                                                   way is made again after the scrub, and
                                                   acknowledged once complete
   configuration reset during an access            the access is abandoned, ``reg_ack`` stays low;
                                                   a table write already started may complete
   access in the first cycle after the             completes normally
   configuration reset ends
   ``reg_req`` high through a configuration reset  taken as a new access after the release,
                                                   completes normally
   input beat while the core is in reset           ignored, not counted
   input beat in the first two cycles after the    ignored, not counted
   core reset ends
   input beat during the scrub                     dropped, counted in DROP_RESET
   ==============================================  ==============================================
