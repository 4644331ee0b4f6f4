.. ===========================================================================
.. interface.rst : ports, configuration and ordering at shared resources
.. ===========================================================================

=================================
GC Decoder Interface Datasheet
=================================

1. Overview
===========

``gc_decoder`` takes soft values of 4,096-bit codewords from the read-retry
combiner on a 16-bit channel stream clocked by ``ch_clk`` and returns the
decided codeword rows, followed by one status word, on a 32-bit valid/ready
stream clocked by ``clk``. Everything that can be observed at the ports is
given here, so that the block can be verified from this document and the
code definitions in the specification. Cycle counts refer to ``clk`` unless
a clock is named.

2. Ports
========

The ports are listed by interface in the following table. Inputs are sampled
and outputs launched on the rising edge of the named clock.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 80 MHz in ``func``, 25 MHz in ``shift``
   * - ``ch_clk``
     - in
     - 1
     -
     - Channel clock, 40 MHz in ``func``, 25 MHz in ``shift``, asynchronous to
       ``clk``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_ch_n``
     - in
     - 1
     - async
     - Channel reset, active low
   * - ``ch_data``
     - in
     - 16
     - ``ch_clk``
     - Channel word
   * - ``ch_valid``
     - in
     - 1
     - ``ch_clk``
     - ``ch_data`` holds a word
   * - ``ch_ready``
     - out
     - 1
     - ``ch_clk``
     - The block takes the word at this edge when ``ch_valid`` is also 1
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - Row word or status word
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - ``out_data`` holds a beat
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - Last beat of a codeword
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - The buffer manager takes the beat at this edge when ``out_valid`` is 1
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``ch_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs

Outside resets, either clock may run below its ``func`` rate, and
``ch_clk`` may stop at either level.

3. Channel input
================

3.1 Handshake
-------------

A word moves when ``ch_valid`` and ``ch_ready`` are both 1 at a rising edge
of ``ch_clk``. ``ch_data`` and ``ch_valid`` may change freely while
``ch_ready`` is 0. ``ch_ready`` comes from a flop in the ``ch_clk`` domain.
It falls only on a ``ch_clk`` edge, except that ``rst_ch_n`` clears it at
once. In steady streaming, with an LLR slot free for every codeword, the
block takes one word on every ``ch_clk`` edge and ``ch_ready`` stays 1.

3.2 Packets
-----------

The stream is a sequence of packets. Each packet is a header word followed by
the number of payload words that the header gives. The header format is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:12
     - type
     - 1 codeword, 2 configuration, any other value is skipped
   * - 11:0
     - length
     - Number of payload words that follow the header

A codeword packet has type 1 and length 1,024. Payload word ``i`` carries the
soft values of codeword bits ``4i`` to ``4i+3``, with bit ``4i+k`` in
``ch_data[4k+3:4k]``. A configuration packet has type 2 and length 5. Any
other packet, including type 1 or 2 with another length, is accepted and
discarded, length 0 included. The first word after ``rst_ch_n`` is taken as a
header.

3.3 Configuration
-----------------

The block has no register interface. Its two settings are loaded by
configuration packets and are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Setting
     - Payload
     - Reset value
     - Function
   * - LLR mapping table, 16 entries of 4 bits
     - words 0 to 3, entry ``4w+k`` in nibble ``k`` of word ``w``
     - entry ``s`` = ``s``
     - Maps each incoming soft value to a 4-bit two's complement LLR. A
       mapped value of -8 is stored as -7.
   * - Status enable
     - word 4, bit 0
     - 1
     - A codeword is followed by its status word when 1

Both settings take effect at the first codeword header accepted after the
configuration packet's last word, and hold for that whole codeword. A
configuration packet cut short by either reset has no effect. Only
``rst_core_n`` returns the settings to their reset values.

4. Output stream
================

A beat moves when ``out_valid`` and ``out_ready`` are both 1 at a rising edge
of ``clk``. ``out_data``, ``out_valid`` and ``out_last`` come straight from
flops, and a beat that is offered stays unchanged until it is taken.
Codewords leave in the order in which their packets arrived. A codeword is
sent as its 128 decided rows, row 0 first, with codeword bit ``32r+j`` in
``out_data[j]`` of row ``r``, followed by its status word when status was
enabled for it. ``out_last`` marks the status word, or row 127 when status is
disabled.

The status word is laid out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 6:0
     - Corrected code bits counted at level 0, saturating at 127
   * - 13:7
     - Corrected code bits counted at level 1, saturating at 127
   * - 20:14
     - Corrected code bits counted at level 2, saturating at 127
   * - 27:21
     - Corrected code bits counted at level 3, saturating at 127
   * - 30:28
     - 0
   * - 31
     - Failure flag, set when any bit-plane of any level was found
       uncorrectable

For each row, the word ``X`` is the row's received hard decisions XOR its
decided row. A received hard decision is 1 when the stored LLR is negative.
When ``X`` is not zero, all of its set bits are counted at the lowest level
whose label of ``X`` is not zero. A row whose ``X`` has only the degree-5
term counts at level 0. Unless a field saturates, the four fields add up to
the number of codeword bits that differ from the received hard decisions.

5. Resets
=========

Both resets are asserted asynchronously and must be held low for at least
200 ns, which is 8 periods of ``ch_clk`` and 16 of ``clk`` in ``func``. The
length covers the two-flop synchronizer that carries each reset into the
other domain, the release synchronizer in its own domain, and the FIFO
pointers of both sides returning to zero before either side leaves reset.
In ``shift`` both resets are held inactive and the reset synchronizers are
bypassed. The effect of each reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Event
     - Channel side
     - Core side and output
   * - ``rst_core_n`` alone
     - ``ch_ready`` falls on the next ``ch_clk`` edges once the synchronized
       reset arrives. Packet framing continues. When ready returns, the rest
       of the packet in progress, and any packet that started while the core
       reset was seen, is accepted and discarded. Forwarding resumes at the
       next header.
     - Every codeword in the block is dropped. ``out_valid`` falls at once
       and no beat is offered until a new codeword has been decoded. The
       settings return to their reset values.
   * - ``rst_ch_n`` alone
     - ``ch_ready`` falls at once. Framing restarts and the next word taken
       is a header.
     - The codeword being received is dropped and its LLR slot freed.
       Codewords already complete are decoded and sent unchanged. The
       settings are kept.
   * - both
     - As for ``rst_ch_n``.
     - As for ``rst_core_n``.

No port accepts a transfer while the logic behind it is in reset. ``ch_ready``
is 0 while ``rst_ch_n`` is low or the core reset is seen in the channel
domain, and ``out_valid`` is 0 while ``rst_core_n`` is low. After either
reset rises, ``ch_ready`` is 1 again within 6 ``ch_clk`` edges at the
``func`` rates.

6. Ordering at shared resources
================================

Where two requests can meet on one memory word, port or store entry, the
outcome is fixed as given in the following table. Every case is a property of
the schedule, so none depends on arbitration luck.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Resource
     - Requests that can meet
     - Outcome
   * - LLR slots (2)
     - A new codeword header while both slots hold codewords
     - The header waits in the input unit's word register, and
       ``ch_ready`` falls when the 8-entry FIFO behind it is full, so the
       header and 8 payload words are taken. A slot is freed when its
       codeword's level-3 row phase ends. Slot 0 is filled when both are
       free, and of two full slots the one filled first is decoded first.
   * - LLR slots (2)
     - The last word of a codeword and ``rst_ch_n`` seen in the core
     - A codeword whose last word was written into the LLR buffer before the
       channel reset was seen in the core is complete and is decoded.
       Otherwise it is dropped. Words still in the crossing FIFO when the
       reset arrives are lost with it. A packet whose last word was
       accepted 6 or more ``clk`` cycles before ``rst_ch_n`` falls is kept;
       a later one may be dropped.
   * - Channel framing
     - A header and ``rst_core_n`` falling
     - A packet whose header was taken between ``rst_core_n`` falling and
       ``ch_ready`` falling (at most four words) is dropped whole, together
       with the packet in progress.
   * - LLR macro port 0 and port 1
     - Input writes and feed reads in the same cycle
     - Always different slots, so never the same word.
   * - Decision macro port 0
     - Coset read, coset or pass write, hard-decision write, drain read
     - Fixed cycles relative to each row start (read at 0, write at 3,
       hard-decision write at 5). The drain takes only cycles that the
       schedule leaves free, so it never delays decoding.
   * - Label store entry of a row
     - Final-pass read of the old codeword's level-3 label and the lane's
       level-0 label write of the next codeword
     - The pass reads the entry one cycle after the row start, and the lane
       writes it at least 16 cycles later (the feed's 4 cycles and the
       lane's 12-cycle level-0 latency). The read always comes first.
   * - Row sequencer
     - Final pass of one codeword and level 0 of the next
     - They share each row start when the next codeword is ready when the
       pass begins. Otherwise the next codeword starts after the pass.
   * - Output stream
     - Drain of a codeword and its final pass
     - Row ``r`` is read only after the pass has written it. The next
       codeword's drain starts after the previous one's last beat.
   * - Settings
     - A configuration packet and codeword packets
     - Applied from the next codeword header, so a codeword never sees a mix
       of two tables.
