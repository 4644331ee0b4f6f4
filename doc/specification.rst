.. ===========================================================================
.. specification.rst : gc_decoder block specification
.. ===========================================================================

==============================
GC Decoder Specification
==============================

1. Design
=========

``gc_decoder`` is the soft-decision read decoder of a radiation-tolerant
flash controller. It decodes generalized concatenated codewords of 4,096 bits,
built from Reed-Muller row codes nested in four levels and shortened binary
BCH outer codes over the label bit-planes. Soft values of 4 bits a code bit
arrive from the read-retry combiner on a 16-bit stream clocked by
``ch_clk``. Decided rows and one status word per codeword leave on a 32-bit
valid/ready stream clocked by ``clk``. The block is hardened flat on
sky130hd with six SRAM macros.

The main figures of the block are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Note
   * - Core clock ``clk``
     - 80 MHz
     - slow corner, ss 1.60 V 100 C
   * - Channel clock ``ch_clk``
     - 40 MHz
     - asynchronous to ``clk``
   * - Codeword
     - 4,096 code bits, 3,120 information bits
     - rate 0.76, designed distance 34
   * - Row decoder lanes (``LANES``)
     - 14
     - accepted range 14 to 24
   * - Decode time per codeword
     - 1,520 cycles planned, 1,600 limit
     - section 6
   * - Throughput at the limit
     - 204.8 Mb/s of code bits
     - channel delivers 160 Mb/s
   * - Standard cells
     - about 36,000
     - planning estimate
   * - SRAM macros
     - 4 x 512x32, 2 x 256x32
     - section 7

The ports, the handshakes and the ordering of requests at shared resources
are specified in the interface datasheet (``doc/interface.rst``). This
document gives the code, the decoding algorithm, the schedule and the
implementation. The reference model in ``model/`` implements sections 2 to 5
bit for bit.

2. Code Construction
====================

2.1 Rows and monomials
----------------------

A codeword is 128 rows of 32 bits. Codeword bit ``n = 32r + j`` is row ``r``,
column ``j``, and a 32-bit row word holds column ``j`` in bit ``j``. Column
``j`` is the point ``x`` of five Boolean variables with ``x1`` = ``j[0]`` up
to ``x5`` = ``j[4]``.

A monomial is named by a 5-bit mask ``M``, in which bit ``i`` set means that
``x(i+1)`` is in the product. Its evaluation vector has bit ``j`` set when
``(j & M) == M``, so mask 0 is the all-ones word. The algebraic normal form
(ANF) of a row word ``c`` has the coefficient ``a(M)``, the XOR of ``c[j]``
over every ``j`` with ``(j & ~M) == 0``. The row word is the XOR of the
evaluation vectors of the masks whose coefficient is 1. Every row of a
codeword is a word of RM(4,5), which is the even-weight code (``a(31)`` = 0).

2.2 Levels and labels
---------------------

The label of a row at level L is the list of its ANF coefficients at the
level's masks. The masks, in label bit order, and the outer codes are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 16 44 10 8 14

   * - Level
     - Row code decoded
     - Masks, label bit 0 first
     - Planes
     - BCH t
     - Parity bits per plane
   * - 0
     - RM(4,5)
     - 15, 23, 27, 29, 30
     - 5
     - 8
     - 64
   * - 1
     - RM(3,5)
     - 7, 11, 13, 14, 19, 21, 22, 25, 26, 28
     - 10
     - 4
     - 32
   * - 2
     - RM(2,5)
     - 3, 5, 6, 9, 10, 12, 17, 18, 20, 24
     - 10
     - 2
     - 16
   * - 3
     - RM(1,5)
     - 0, 1, 2, 4, 8, 16
     - 6
     - 1
     - 8

The label encoding ``Enc_L(label)`` is the XOR of the evaluation vectors of
the level's masks whose label bit is 1. A row word is the XOR over the four
levels of ``Enc_L`` of its level-L label.

2.3 Outer codes
---------------

Bit-plane ``p`` of level L is bit ``p`` of the level-L label of each of the
128 rows, with row ``r`` as the coefficient of ``x^r``. Each bit-plane is a
codeword of a narrow-sense binary BCH code over GF(2^8) with the primitive
polynomial x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02, of designed distance
2t+1, shortened from 255 to 128 bits. The generator ``g(x)`` is the least
common multiple of the minimal polynomials of alpha^1 to alpha^2t and has
degree 8t.

Encoding is systematic and takes place outside the block. A plane with the
message polynomial ``m(x)`` is ``x^8t m(x) + (x^8t m(x) mod g(x))``, so the
parity occupies rows 0 to 8t-1 and the message rows 8t to 127. The reference
model fills the planes with the information bits in order of level, then
plane, then row. The 3,120 information bits are 5 x 64 + 10 x 96 + 10 x 112
+ 6 x 120.

A code bit of 0 is sent as +1 and a code bit of 1 as -1.

3. Channel Input
================

3.1 Packets
-----------

The channel stream is a sequence of packets of 16-bit words. The first word
after a channel reset is a header. The header fields are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:12
     - type
     - 1 codeword, 2 configuration
   * - 11:0
     - length
     - Number of payload words that follow the header

The packet types that the block acts on are given in the following table.
Any other packet, including type 1 or 2 with another length, is skipped by
its length. A length of 0 means that the next word is again a header.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Packet
     - Header
     - Payload
   * - Codeword
     - 0x1400
     - 1,024 words. Word ``i`` carries the soft values of codeword bits
       ``4i`` to ``4i+3``, with bit ``4i+k`` in bits ``4k+3:4k``.
   * - Configuration
     - 0x2005
     - Words 0 to 3 hold the LLR mapping table, entry ``4w+k`` in bits
       ``4k+3:4k`` of word ``w``. Bit 0 of word 4 is the status enable, and
       the other bits of word 4 are ignored.

3.2 Configuration
-----------------

A configuration packet is held as pending settings and committed on its last
word. The committed settings are applied at the next codeword header and
hold for that whole codeword, so a codeword never sees two tables. A
configuration packet cut short by either reset has no effect. The settings
live in the core domain. Their reset values, which only ``rst_core_n``
restores, are the identity mapping (entry ``s`` holds ``s``) and status
enabled.

3.3 LLR mapping
---------------

Each incoming 4-bit soft value indexes the mapping table, and the entry is
read as a 4-bit two's complement LLR, positive when a code bit of 0 is more
likely. A mapped value of -8 is stored as -7, so the LLR buffer holds -7 to
+7 and every sign flip in the decoder is exact. With the default table an
incoming value is its own two's complement LLR. The received hard decision
of a bit is 1 when its stored LLR is negative.

4. Decoding Algorithm
=====================

4.1 Levels and cosets
---------------------

The levels are decoded in order 0 to 3. Each row has a decided coset word
``D_L(r)``, with ``D_0(r)`` = 0 and ``D_(L+1)(r) = D_L(r) XOR
Enc_L(corrected label_L(r))``. In the row phase of level L the 32 LLRs of
row ``r`` are flipped where ``D_L(r)`` is 1, ``l[j] = D_L(r)[j] ? -llr[j] :
llr[j]``, and decoded in RM(4-L,5). The lane's label is the ANF of the
decoded row at the level's masks. In the level loop the outer code corrects
the level's planes, and the corrected labels enter the next level's cosets.
The decided row, and the block's output for row ``r``, is ``F(r) =
D_4(r)``.

4.2 Row decoder
---------------

The lane decodes the flipped row with ``dec(l, 4-L, 5)``. All arithmetic is
on integers without saturation. The rule below fixes every tie.

.. code-block:: text

   dec(l, r, m):                         len(l) = 2^m
     if r >= m: return [1 if x < 0 else 0 for x in l]
     if r == 0: b = 1 if sum(l) < 0 else 0; return [b] * 2^m
     if r == 1:
         S[k] = sum over j of l[j] * (-1)^popcount(j & k),  k = 0 .. 2^m-1
         k* = smallest k with |S[k]| maximal
         a0 = 1 if S[k*] < 0 else 0
         return [a0 ^ parity(j & k*) for j]
     h = 2^(m-1);  A = l[0:h];  B = l[h:2h]
     lv[j] = minsum(A[j], B[j])
     v = dec(lv, r-1, m-1)
     lu[j] = A[j] + (B[j] if v[j] == 0 else -B[j])
     u = dec(lu, r, m-1)
     return u ++ [u[j] ^ v[j] for j]

   minsum(a, b) = n if (a < 0) == (b < 0) else -n,   n = min(|a|, |b|)

A value of 0 counts as positive in every sign test. With inputs of -7 to +7
every intermediate value fits in 9 bits signed. The largest is the level-3
transform, -224 to +224.

At level 3 the row code is RM(1,5) and the decoder is the transform branch
at ``m`` = 5. The lane then returns the label bit 0 = ``a0`` and label bits
1 to 5 = bits 0 to 4 of ``k*``, and the full spectrum ``S[0..31]`` of the
flipped row as 32 spectrum codes.

4.3 Spectrum code
-----------------

Each spectrum value is stored in 4 bits for the re-decode of section 4.5.
The code fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 3
     - Sign, 1 when ``S[k]`` < 0
   * - 2:0
     - ``q``, the number of thresholds in {8, 16, 32, 48, 64, 96, 128} that
       are not above ``|S[k]|``

So ``q`` is 0 for ``|S|`` below 8 and 7 for ``|S|`` of 128 or more. The
thresholds are spaced more closely at small magnitudes, where the candidates
of a re-decode compete. The loss of this code against full-precision spectra
is given in section 12.

4.4 Outer decoding
------------------

The syndromes of a plane are ``S_i``, the sum over rows of ``b(r) *
alpha^(i*r)`` for ``i`` = 1 to 2t, with ``S_2i = S_i^2``. The
Berlekamp-Massey algorithm gives the shortest linear feedback shift register
that generates ``S_1`` to ``S_2t``, of length ``Lfsr`` and connection
polynomial ``Lambda``. The plane is decided as follows:

- When every syndrome is 0, the plane is unchanged.
- The plane fails when ``Lfsr`` > t, or when the number of distinct rows
  ``r`` in 0 to 127 with ``Lambda(alpha^-r)`` = 0 differs from ``Lfsr``. A
  failed plane is unchanged and sets the codeword's failure flag.
- Otherwise the plane's bit is inverted at each such row.

When ``Lfsr`` is at most t the connection polynomial is unique, so every
correct implementation of the algorithm gives the same decision. A plane
with more than t errors can lie within t of another codeword, and is then
changed without a failure. The failure flag is sticky for the codeword and
covers every plane of every level.

At levels 0 to 2 the planes are independent, and each is decoded from the
syndromes accumulated over the labels that the lanes produced.

4.5 Level-3 re-decode
---------------------

At level 3 the planes are decoded in order ``p`` = 0 to 5. When plane ``p``
changes row ``r`` (at most one row, since t = 1), row ``r`` is decoded again
from its stored spectrum codes as follows:

1. The fixed bits are label bits 0 to ``p`` of row ``r`` after the change.
2. The candidates are the pairs ``(a0, k)`` that agree with the fixed bits,
   where label bit 0 is ``a0`` and label bit ``1+i`` is bit ``i`` of ``k``.
3. A candidate's value is ``q(k)`` when ``a0`` equals the code's sign bit
   ``s(k)``, and ``-q(k)`` otherwise.
4. The candidate of largest value is chosen, and of equal values the one of
   smallest ``k``.

Label bit 0 is plane 0, so ``a0`` is always fixed. After a change of plane 5
the only candidate is the row's own label. The new label bits ``p+1`` to 5
replace the stored ones. For each later plane whose bit changed in row
``r``, ``S_1`` (and so ``S_2``) of that plane is updated by alpha^r before
the plane is decoded.

4.6 Result and status
---------------------

After level 3 the decided row is ``F(r) = D_3(r) XOR Enc_3(label_3(r))``.
The status word counts the corrected code bits from ``X(r)``, the received
hard decisions of row ``r`` XOR ``F(r)``. When ``X(r)`` is not zero, all of
its set bits are added to the count of the lowest level whose label of
``X(r)`` (the level's masks applied to its ANF) is not zero. A row whose
``X(r)`` has only the degree-5 term counts at level 0. Each count saturates
at 127. The status word is laid out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 6:0
     - Corrected bits counted at level 0
   * - 13:7
     - Corrected bits counted at level 1
   * - 20:14
     - Corrected bits counted at level 2
   * - 27:21
     - Corrected bits counted at level 3
   * - 30:28
     - 0
   * - 31
     - Failure flag

A single corrected bit anywhere in a row counts 1 at level 0, because every
point of weight four or less lies under a degree-4 monomial and bit 31 alone
is the parity term. Unless a field saturates, the four fields add up to the
number of code bits in which the result differs from the received hard
decisions.

A codeword leaves as ``F(0)`` to ``F(127)``, row 0 first, followed by the
status word when status was enabled at its header. ``out_last`` marks the
status word, or ``F(127)`` when status is disabled.

5. Units
========

The units, their instance names and their planned sizes are given in the
following table. The top level ``gc_decoder`` holds only instances and
wires, and the package ``gc_pkg`` holds ``LANES`` and the widths.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Instance (module)
     - Function
     - Cells, estimate
   * - ``u_input`` (``gc_input``)
     - Channel framing, 8-entry async FIFO, mapping table, LLR buffer writes
     - 1,500
   * - ``u_control`` (``gc_control``)
     - Codeword slots, level sequencing, row sequencer, clock-gate enables
     - 800
   * - ``u_feed`` (``gc_feed``)
     - LLR reads, capture at the macro pins, coset flip, lane broadcast
     - 700
   * - ``u_lane[0..13]`` (``gc_lane``)
     - Row decoder of section 4.2, label and spectrum codes
     - 14 x 1,300
   * - ``u_collect`` (``gc_collect``)
     - Lane outputs to the label stream, spectrum buffer port 0
     - not estimated
   * - ``u_bch`` (``gc_bch``)
     - Label store (128 x 10), syndromes, Berlekamp-Massey, Chien search,
       level-3 re-decode
     - 9,000
   * - ``u_coset`` (``gc_coset``)
     - Label encoding, decision buffer port 0, final pass, drain reads
     - 1,500
   * - ``u_output`` (``gc_output``)
     - Drain, status counts, output stream
     - 1,200
   * - Wrappers
     - SRAMs, clock gates, synchronizers, reset synchronizers
     - 300

Each lane takes a row every 2 x ``LANES`` cycles and returns its label after
a fixed latency of at most 2 x ``LANES`` - 2 cycles, the same for every lane,
so labels leave in row order, one every 2 cycles.

6. Schedule
===========

6.1 Levels
----------

A decode starts when an LLR slot holds a complete codeword and a decision
slot is free. When both LLR slots are full, the one filled first is decoded
first, so codewords leave in the order in which they arrived. In the row
phase of a level the row sequencer starts row ``r`` = 0 to 127 in cycle
``T0 + 2r`` and sends it to lane ``r mod LANES``. The feed reads the row's
two LLR words in cycles ``T`` and ``T+1``, flips the signs by the coset word
in ``T+3`` and starts the lane in ``T+4``. When the label of row 127 has been
taken, the level loop starts in the BCH unit and must end within 80 cycles.
The next level's row phase then begins.

Each row's coset word for level L is formed in the feed path of that row, so
the subtraction of a row comes before the row's decode, and not before the
level's first row. Subtracting every row inside the loop would take 64 reads
and 64 writes on each decision macro, 128 port cycles against the loop's 80.

6.2 Cycle budget
----------------

The cycle budget of one codeword is derived for the planned 16 lanes in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Cycles
     - Derivation
   * - Row starts of one level
     - 256
     - 128 rows, one every 2 cycles, row 127 starts at ``T0 + 254``
   * - Feed to lane start
     - 4
     - read, capture, flip, lane start in ``T+4``
   * - Lane latency
     - 30
     - at most 2 x ``LANES`` - 2
   * - Label register and loop start
     - 3
     - collect register, control
   * - Row phase, total
     - about 293 (budget 300)
     -
   * - Level loop
     - 80
     - limit, each level
   * - Level
     - 380
     - 300 + 80
   * - Codeword, four levels
     - 1,520
     - limit 1,600

After the level-3 loop the coset unit makes a final pass over the rows, one
every 2 cycles on the same row sequencer, and writes ``F(r)`` over
``D(r)``. When another codeword is ready at that moment, its level 0 starts
in the same cycle in step with the pass, so the pass costs no decode cycles.
Otherwise the next decode waits for the end of the pass. The output unit
drains each row after the pass has written it.

The channel delivers a codeword in 1,025 ``ch_clk`` cycles, which is 2,050
core cycles, so a decode period of 1,600 cycles keeps up with the channel
with about 20% in hand. Below 16 lanes the row phase becomes lane-bound and
the figure needs a shorter lane latency.

6.3 Throughput and latency figures
----------------------------------

Both figures are measured by the testbench at the ports. The throughput
figure ``codeword_cycles`` is the largest interval, in core cycles, between
the ``out_last`` beats of two consecutive codewords, over the pairs in which
the second codeword's last channel word was accepted before the first
codeword's ``out_last`` beat, with ``out_ready`` high during both drains. In
such a pair the decoder, and not the channel, sets the pace. The first pair
after a stall, whose second codeword's decode waited for a decision slot, is
not counted.
The limit is 1,600 cycles.

The workload sends its 12 codewords three times. Four pass at the channel's
pace, and then ``out_ready`` is stalled nine times. Each stall is held until
``ch_ready`` has been low for a random 100 to 800 core cycles, which means
that both LLR slots are full. The first four stalls start up to 1,000 cycles
after ``ch_ready`` rises again, so that the codewords stay back to back. The
later ones start at a last beat, some cycles after it, or inside a drain.
The run must hold at least eight codewords back to back.

The latency figure ``latency_cycles`` runs from the acceptance of a lone
codeword's last channel word to its ``out_last`` beat, with ``out_ready``
high and no other traffic. Its limit is 1,600 + 129 + 200 = 1,929 cycles, for
the decode, the drain and the clock crossing. The expected value is about
1,800, made up of about 10 cycles of crossing and LLR writes, 1,520 of decode,
and 256 of final pass with the drain a few cycles behind it.

7. Memories
===========

7.1 Macros
----------

All six macros are the kit's 1rw1r parts behind two wrappers. A wrapper
inverts ``p0_cs`` and ``p0_we`` to the macro's active-low controls, ties the
write mask to all ones and contains no capture flop. The macros are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Buffer (instances)
     - Wrapper
     - Macro
     - Use
   * - LLR (``u_llr0``, ``u_llr1``)
     - ``gc_sram_512x32``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - two codeword slots, port 0 writes, port 1 reads
   * - Spectrum (``u_spectrum0``, ``u_spectrum1``)
     - ``gc_sram_512x32``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - level-3 spectrum codes, port 0 only
   * - Decision (``u_decision0``, ``u_decision1``)
     - ``gc_sram_256x32``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - coset words, results and hard decisions, port 0 only

Address and controls driven in cycle ``T`` are sampled at the rising edge
that starts ``T+1``. Read data is valid after the falling edge of ``T+1``
and until 1 ns after the rising edge of ``T+2``, where a flop of the using
unit captures it with no logic in front. A read requested in cycle ``T`` is
therefore held by the capture flop in cycle ``T+2``. Port 1 of the spectrum
and decision macros is deselected with address 0. The kit's views of these
macros are typical-only, so every timing figure through a macro is an
estimate.

Capture stays on the rising edge, with no falling-edge alternative. A flop
on the falling edge of ``T+2`` would sample after the macro's output has
turned unknown, which the macro's Liberty view does not show. The capture
margin report checks the setup side with the macros' clock-to-output scaled
by 2.5, and the hold side against the 1 ns output hold after the rising
edge. No macro is rotated by 90 degrees in the floorplan, because its
supply ring is reached only through its met4 sides, which must cross the
chip's horizontal met5 straps.

7.2 Address maps
----------------

The address maps are given in the following table. ``slot`` is the codeword
slot (0 or 1), ``r`` the row and ``k`` the spectrum index.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Buffer
     - Word location
     - Content
   * - LLR
     - LLR word ``w`` = 0 to 511 in macro ``w & 1``, address ``slot*256 +
       (w >> 1)``
     - Codeword bits ``8w`` to ``8w+7``, bit ``8w+k`` in nibble ``k``. Row
       ``r`` is at address ``slot*256 + 2r`` (columns 0 to 7 in macro 0, 8
       to 15 in macro 1) and ``slot*256 + 2r + 1`` (columns 16 to 31).
   * - Spectrum
     - code of ``k`` in macro ``k >> 4``, address ``2r + ((k >> 3) & 1)``,
       nibble ``k & 7``
     - One codeword, 128 bits a row. Address bit 8 is 0, so half of each
       macro is unused.
   * - Decision
     - row ``r`` in macro ``r & 1``, address ``slot*128 + (r >> 1)*2 +
       word``
     - Word 0 holds ``D(r)`` and, after the final pass, ``F(r)``. Word 1
       holds the received hard decisions, written at level 0.

Two channel words make one LLR word, the even word in the low half.

7.3 Port loads and schedules
----------------------------

The port loads are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Port
     - Load
     - Schedule
   * - LLR port 1
     - both macros every cycle of a row phase
     - row ``r`` read in ``T`` (columns 0 to 15) and ``T+1`` (16 to 31)
   * - LLR port 0
     - one write in 8 cycles per macro
     - one LLR word per two channel words, alternating macros, always to
       the slot being filled, which is never the slot in decode
   * - Spectrum port 0
     - 100% of the level-3 row phase, 12 reads at most per level-3 loop
     - a row's codes written in two consecutive cycles, word 0 then word 1
       in both macros, reads only in the level-3 loop
   * - Decision port 0
     - 25% at levels 0 and 1, 50% at levels 2 and 3 and in a pass alone,
       75% in a pass with the next level 0
     - relative to row start ``T`` on macro ``r & 1``: coset or pass read in
       ``T`` (levels 2 and 3, pass), write of ``D(r)`` or ``F(r)`` in ``T+3``
       (levels 1 to 3, pass), hard-decision write in ``T+5`` (level 0), drain
       reads in the remaining cycles

The spectrum writes never collide. The lanes return rows in order, one every
2 cycles, with a fixed latency, so the writes of row ``r`` take cycles ``d``
and ``d+1`` and those of row ``r+1`` take ``d+2`` and ``d+3``. The reads of
the re-decode fall in the level-3 loop, after the last write. The buffer
holds one codeword, because the next codeword's level-3 row phase starts
after the current level-3 loop has ended.

On a decision macro a row start comes every 4 cycles, since consecutive rows
alternate between the macros. In a pass that runs with the next level 0, a
macro therefore sees the pass read in ``T``, the pass write in ``T+3`` and
the hard-decision write of the other codeword's row in ``T+5``, which is
``T+1`` of the following row start on that macro. These offsets are 0, 3
and 1 modulo 4, so they never meet, and one cycle in four is left for the
drain.

At level 1 the coset word is written without a read, because the slot still
holds an older codeword or power-up data. The final pass reads each row's
level-3 label from the label store one cycle after the row start. The next
codeword's lane writes its level-0 label into the same entry more than 30
cycles later, so the pass always reads first.

8. Clocks
=========

The block has two clocks, given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - Clock
     - Kind
     - ``func``
     - ``shift``
     - Uncertainty
   * - ``clk``
     - core
     - 12.5 ns
     - 40 ns
     - setup 0.4 ns, hold 0.05 ns
   * - ``ch_clk``
     - channel, asynchronous
     - 25 ns
     - 40 ns
     - 0.75 ns

The only data crossing is the input unit's 8-entry FIFO from ``ch_clk`` to
``clk``. Its pointers are Gray coded and pass through two-flop
synchronizers, and its data words are read as a qualified crossing. Each
reset also reaches the other domain through a two-flop synchronizer
(``gc_sync``, section 9).

9. Resets
=========

9.1 Structure
-------------

Both resets, ``rst_core_n`` and ``rst_ch_n``, are active low and asserted
asynchronously. The synchronizers that carry them are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - Instance
     - Module
     - Clock
     - Output
   * - ``u_rst_core``
     - ``gc_reset_sync``
     - ``clk``
     - ``core_rst_n``, released on the second ``clk`` edge
   * - ``u_rst_ch``
     - ``gc_reset_sync``
     - ``ch_clk``
     - ``ch_rst_n``, released on the second ``ch_clk`` edge
   * - ``u_core_rst_in_ch``
     - ``gc_sync``
     - ``ch_clk``
     - ``core_rst_seen_ch``, the core reset seen in the channel domain
   * - ``u_ch_rst_in_core``
     - ``gc_sync``
     - ``clk``
     - ``ch_rst_seen_core``, the channel reset seen in the core domain

The FIFO's write side is held in reset by ``ch_rst_n`` and by
``core_rst_seen_ch``, and its read side by ``core_rst_n`` and by
``ch_rst_seen_core``. Packet framing lives in the channel domain and only
``rst_ch_n`` clears it, because the stream has no sync pattern from which a
parser restarted inside a packet could find a header.

9.2 Behaviour
-------------

The effect of each reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Channel side
     - Core side and output
   * - ``rst_core_n`` alone
     - ``ch_ready`` falls on a ``ch_clk`` edge once ``core_rst_seen_ch``
       rises. The framing keeps counting. The rest of the packet in
       progress, and any packet that starts while the core reset is seen,
       is accepted and discarded. Forwarding resumes at the first header
       accepted after ``core_rst_seen_ch`` has fallen.
     - Every codeword in the block is dropped, both LLR slots and both
       decision slots become free, and ``out_valid`` falls at once. The
       settings return to their reset values.
   * - ``rst_ch_n`` alone
     - ``ch_ready`` falls at once, the FIFO empties and the next word taken
       is a header.
     - The codeword being filled is dropped and its LLR slot freed.
       Codewords already complete are decoded and sent. The settings are
       kept.
   * - both
     - as for ``rst_ch_n``
     - as for ``rst_core_n``

No port accepts a transfer while the logic behind it is in reset. ``ch_ready``
is 0 while ``rst_ch_n`` is low or ``core_rst_seen_ch`` is 1, and
``out_valid`` is 0 while ``rst_core_n`` is low.

9.3 Minimum length
------------------

Each reset must be held low for at least 200 ns, which is 8 ``ch_clk``
periods and 16 ``clk`` periods in ``func``. A two-flop synchronizer shows a
level change at its output within three edges of its clock, one edge that
can miss the change and two stages. The events that each reset must complete
while it is held are derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 50 14 20

   * - Reset
     - Event
     - Edges
     - Time
   * - ``rst_core_n``
     - ``core_rst_seen_ch`` rises in the channel domain
     - 3 ``ch_clk``
     - 75 ns
   * - ``rst_core_n``
     - ``ch_ready`` falls and the discard flag is set, with the FIFO write
       side in reset before the read side can leave reset
     - 4 ``ch_clk``
     - 100 ns
   * - ``rst_ch_n``
     - ``ch_rst_seen_core`` rises, the fill is aborted and the FIFO read side
       is in reset
     - 3 ``clk``
     - 37.5 ns

The longest need is 100 ns, and the specified 200 ns doubles it to leave
margin for a synchronizer flop that resolves late. The release order needs
no length. After ``rst_ch_n`` rises, the channel side can write the FIFO no
earlier than the sixth ``ch_clk`` edge (125 to 150 ns at 40 MHz): two edges
for the release synchronizer, two for ``core_rst_seen_ch``, which is held at
1 while ``ch_rst_n`` is low, and one for the ready flop. The FIFO read side
leaves reset within three ``clk`` edges (37.5 ns) of ``ch_rst_n`` rising.
After ``rst_core_n`` rises, the write side stays in reset until
``core_rst_seen_ch`` falls, which is later than the release of the read
side. After either reset rises, ``ch_ready`` is 1 again within 6 ``ch_clk``
edges at the ``func`` rates. An output beat is offered only after a codeword
has been received and decoded.

10. Modes and Test
==================

10.1 Modes
----------

The modes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - Normal operation at 80 MHz and 40 MHz
   * - ``shift``
     - 1
     - 1
     - Both clocks at 25 MHz, clock gates open, reset synchronizers
       bypassed, ``core_rst_seen_ch`` and ``ch_rst_seen_core`` forced to 0,
       resets held inactive

``func`` after ``shift`` starts with both resets.

10.2 Clock gating
-----------------

Clock gates are ``gc_clock_gate`` wrappers around sky130_fd_sc_hd__sdlclkp,
with ``scan_en`` on the test enable (SCE). The control unit enables each
lane's gate (``u_lane_gate[i]``) only while the lane holds a row, and the
gates of the BCH unit and the label store only while they have work.
Synthesis adds a gate for each load enable of 32 flops or more. A smaller
enable acts through the scan flop's own enable input (``sedfxtp``), since
hundreds of small gates left the clock tree unbalanced by several
nanoseconds. A gate that synthesis adds inside a gated unit (a lane, the
BCH unit or the label store) takes the ungated clock, and its enable is the
AND of its own enable and the unit gate's (``flow/flatten_gates.py``), so
that every register sits behind at most one gate. Both latches would close
at the same rising edge, so the gated clock passes the same edges as two
gates in series.

10.3 Scan
---------

The block has full scan with nine chains. Chains 0 to 7 are in the ``clk``
domain and of about equal length, and chain 8 holds the ``ch_clk`` domain.
The RTL has ``scan_in[8:0]`` unused and ``scan_out[8:0]`` tied to 0, and the
chains are stitched in the flow.

11. Reference Model and Test Vectors
====================================

The reference model in ``model/`` is written in Python with numpy. It
encodes, sends, decodes and reports codewords as specified in sections 2 to
4, and its stream model applies the packet rules of section 3. Its checks
run with ``python3 -m model.selftest``, which exits with a non-zero status on
any miss. The option ``--corrupt`` flips one bit of each encoded codeword and
makes the checks that use them fail.

``python3 -m model.generate_cases`` writes the testbench vectors into
``tests/cases/NAME/`` from fixed seeds. Each case holds ``channel.hex`` (the
channel words), ``expect.hex`` (the output beats, bit 32 = ``out_last``)
and ``codewords.hex`` (the position of each codeword header in the channel
words). Each file starts with one comment line and then the entry count, so
that ``$readmemh`` loads the count as entry 0. The generator's docstring says
what each case holds. The case ``tests/cases/negative_spectrum/`` is written
by its own ``generate.py`` in that folder. It holds, for every lane, rows
whose level-3 re-decode must rank small negative spectrum values, and the
errors run of the testbench sends it after the errors case.

12. Spectrum Code Loss
======================

The loss of the 4-bit spectrum code was measured with ``python3 -m
model.spectrum_loss`` (1,500 codewords per point, seed 31). For each
codeword, levels 0 to 2 are decoded once and level 3 is run twice on the same
state, once from the spectrum codes and once from the full-precision
spectra. The channel is quantized BPSK over AWGN with sigma 0.36 on every
row and a few weak rows at random positions. The results are given in the
following table, where a wrong codeword is one whose output differs from the
codeword sent.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 13 13 14 14

   * - Weak rows (sigma)
     - Re-decodes
     - Outputs differ
     - Wrong, code
     - Wrong, full
     - Bit errors, code
     - Bit errors, full
   * - 0.9, 1.2, 3.0
     - 2,478
     - 33
     - 155
     - 155
     - 6,742
     - 6,710
   * - 2.0, 2.0
     - 1,700
     - 32
     - 108
     - 102
     - 4,384
     - 4,080
   * - 2.0, 2.0, 2.0
     - 4,147
     - 306
     - 1,039
     - 1,039
     - 48,604
     - 48,616

The code raises the codeword error rate by 0.4 percentage points at two
weak rows of sigma 2.0 (7.2% against 6.8%) and leaves it unchanged at the
other two points. A re-decode only matters when a later plane would otherwise hold
more than one error, so the coarse magnitude steps seldom decide a codeword.
Storing 128 bits a row keeps both spectrum write ports busy at the feed's
pace without collision (section 7.3), so the code is not narrowed further.

13. Floorplan
=============

The floorplan is given in ``doc/floorplan.rst``.

13.1 RTL freeze
---------------

The RTL is frozen. The outline was computed from the synthesized cell and
macro area at the 46% starting utilization over the L-shaped core, and is
fixed at the figures in the following table. A later RTL change needs a
reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Width ``W`` by height ``H``
     - 3,194.24 um by 1,996.48 um
   * - Notch (top-right quarter)
     - x from 1,597.12 um to 3,194.24 um, y from 998.24 um to 1,996.48 um
   * - Reserved met4 bands over the long leg
     - x from 2,395.68 um to 2,714.92 um and from 2,875.00 um to 3,194.24 um,
       y from 0 to 998.24 um
   * - Die area of the bounding box
     - 6,377,236 um2
   * - L-shaped core area
     - 4,673,452 um2
