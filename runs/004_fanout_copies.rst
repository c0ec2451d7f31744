.. ============================================================================
.. 004_fanout_copies.rst    Registered copies for flops over 16 loads
.. ============================================================================

======================================
Run 004: registered copies for fanout
======================================

``scripts/fanout.tcl`` on the placed database of run 002 found 191 of 5,782
flop outputs driving more than 16 loads through buffer and inverter trees::

   FAIL fanout: worst flop output drives 615 loads (u_gather.iss_word[31])

The worst were the pulse-width bits of the issue bundle (``iss_word[35:31]``,
615, 385, 193 and 97 loads), which selected an entry of the 64 × 12 flop
pulse-width table through a multiplexer tree, and the register port's
address and write data (136 and about 71 loads), which decoded and wrote
that table. The RTL of commit e1c356b reads the table through a one-hot
select that the gather registers on the issue edge, decodes the host's table
address into flops on the request edge, and sends write data, the kernel
write mask, the busy-bank mask and the gather's bypass select in copies that
synthesis keeps. Port behavior is unchanged: the bench passes all eleven runs
edge-exactly.

.. table:: Placed design before and after (``make place``, eight threads)

   ==========================  ==============  ==============
   Figure                      Run 002         Run 004
   ==========================  ==============  ==============
   flop outputs over 16 loads  191 of 5,782    1 of 6,263
   worst fanout                615             25
   setup WNS, slow             −0.121 ns       −0.187 ns
   setup TNS, slow             −0.841 ns       −0.313 ns
   standard-cell area          687,146 µm²     706,418 µm²
   ==========================  ==============  ==============

The one output left is ``u_input.beat_valid`` (25 loads), mostly the clear
of the column tracker's quiet counter; it needs a kept copy into the tracker.
The worst setup path moved to the write buffer's drain selection
(``u_input.u_write_buffer.drain_bank[8]``, −0.19 ns), where one ``nand4_1``
drives 0.10 pF. Coverage (100% lines, 99.3% branches) and mutants (28 of 30,
18 of 20) pass on this RTL.

Not checked on this RTL: the clock tree, routing and sign-off, which run 003
did on the RTL of commit b0b170d.
