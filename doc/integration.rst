.. ===========================================================================
.. integration.rst : notes for the chip's integration of the block
.. ===========================================================================

=================================
GC Decoder Integration Notes
=================================

1. Design
=========

``gc_decoder`` is the soft-decision read decoder of the flash controller,
hardened flat on sky130hd as one L-shaped block with six SRAM macros. It
takes soft values from the read-retry combiner beside the flash interface
PHY and sends decided rows to the buffer manager across the die.

The block is not signed off. The notes' figures come from the following
runs, and each figure from a run other than run 13 names its run:

- Run 13's final database, the routing taken straight to the final with no
  ECO repair: the supply straps (section 4.1), the power at the workload
  (section 4.3), the clock latencies and port budgets (section 5), the scan
  chains (section 7.2), the SRAM margins (section 8) and the open items
  (section 9). That database misses setup at ss by 0.750 ns, hold at every
  corner, the port-register skew limit and the clock slew limit, and its
  supplies are seven pieces each.
- Run 14, whose power grid joins the SRAM rings to the grid inside the
  block and whose tree balances the port registers: the feed points
  (section 4.2) and the tree's figures on placement estimates (section 5).
- Run 15's final, routed and taken through sign-off with the supplies of
  run 14: sign-off's power figure and static IR drop (sections 4.3 and 4.4).
- Run 26's floorplan database: the pin positions (section 3).

Every figure through an SRAM rests on its typical-only view and is an
estimate.

Positions and one set of clock latencies were read in read-only OpenROAD
sessions. The other latencies and the power table come from sign-off's
outputs on run 13's final. Coordinates are in um, in the block's own frame,
with the origin at the lower-left corner of the die.

2. Outline
==========

2.1 Outline and notch
---------------------

The die is a rectangle of 3,194.24 by 1,996.48 um with its top-right quarter
removed for the PHY. Its six vertices are given in the following table,
counter-clockwise from the origin.

======  ========  ========  ==========================================
Vertex  x (um)    y (um)    Edge that follows
======  ========  ========  ==========================================
1           0.00      0.00  bottom edge, output stream
2       3,194.24      0.00  right edge of the long leg
3       3,194.24    998.24  notch's horizontal inner edge, channel
4       1,597.12    998.24  notch's vertical inner edge
5       1,597.12  1,996.48  top edge of the short leg
6           0.00  1,996.48  left edge, clock, resets and scan
======  ========  ========  ==========================================

The core is inset by 10.12 um in x and 10.88 um in y. The database blocks
every layer from li1 to met5 over the notch, (1,597.12, 998.24) to
(3,194.24, 1,996.48), and no cell, wire or pin of the block lies there.

2.2 Reserved bands
------------------

Two vertical bands over the long leg are kept free of every met4 shape of
the block, vias included, for the chip's buses from the PHY to the chip
below. They are given in the following table.

====  ==========  ==========  ==========  ========
Band  x from      x to        y from      y to
====  ==========  ==========  ==========  ========
1     2,395.68    2,714.92    0.00        998.24
2     2,875.00    3,194.24    0.00        998.24
====  ==========  ==========  ==========  ========

Each band is 319.24 um wide (0.75 to 0.85 and 0.90 to 1.00 of the die
width), and together they hold 694 of the long leg's 3,472 met4 tracks. The
block's own signals, including clock trunks on met2, cross under the bands
on met1 to met3, so the chip's met4 in a band runs over live block wiring.
``make check-rules`` found no block shape on met4 inside either band on run
13's routing.

3. Pins
=======

Every signal pin is a 1 um deep shape at the die edge. Pins on the
horizontal edges are on met2, 0.14 um wide, and pins on the left edge on
met3, 0.30 um tall. The position given is the centre of the pin's edge,
read from run 26's floorplan database (commit ``85e528c``), where the lower
decision macro's move to the spectrum row widened the span of the channel
and stream pins.

3.1 Channel input
-----------------

The channel pins lie on the notch's horizontal inner edge, facing the PHY,
between the lower decision macro's right edge and the first band. They are given in the
following table.

===============  ===  =====  ========  ======
Port             Dir  Layer  x (um)    y (um)
===============  ===  =====  ========  ======
``ch_clk``       in   met2   1,967.19  998.24
``ch_valid``     in   met2   1,989.27  998.24
``ch_ready``     out  met2   2,011.35  998.24
``ch_data[0]``   in   met2   2,033.43  998.24
``ch_data[1]``   in   met2   2,055.51  998.24
``ch_data[2]``   in   met2   2,077.59  998.24
``ch_data[3]``   in   met2   2,099.67  998.24
``ch_data[4]``   in   met2   2,121.75  998.24
``ch_data[5]``   in   met2   2,143.83  998.24
``ch_data[6]``   in   met2   2,165.91  998.24
``ch_data[7]``   in   met2   2,187.99  998.24
``ch_data[8]``   in   met2   2,210.07  998.24
``ch_data[9]``   in   met2   2,232.15  998.24
``ch_data[10]``  in   met2   2,254.23  998.24
``ch_data[11]``  in   met2   2,276.31  998.24
``ch_data[12]``  in   met2   2,298.39  998.24
``ch_data[13]``  in   met2   2,320.47  998.24
``ch_data[14]``  in   met2   2,342.55  998.24
``ch_data[15]``  in   met2   2,364.63  998.24
===============  ===  =====  ========  ======

3.2 Output stream
-----------------

The output stream pins lie on the bottom edge beside the output unit. They
are given in the following table.

================  ===  =====  ========  ======
Port              Dir  Layer  x (um)    y (um)
================  ===  =====  ========  ======
``out_ready``     in   met2   1,962.13    0.00
``out_valid``     out  met2   1,974.09    0.00
``out_last``      out  met2   1,986.05    0.00
``out_data[0]``   out  met2   1,998.01    0.00
``out_data[1]``   out  met2   2,009.97    0.00
``out_data[2]``   out  met2   2,021.93    0.00
``out_data[3]``   out  met2   2,033.89    0.00
``out_data[4]``   out  met2   2,045.85    0.00
``out_data[5]``   out  met2   2,057.81    0.00
``out_data[6]``   out  met2   2,069.77    0.00
``out_data[7]``   out  met2   2,082.19    0.00
``out_data[8]``   out  met2   2,094.15    0.00
``out_data[9]``   out  met2   2,106.11    0.00
``out_data[10]``  out  met2   2,118.07    0.00
``out_data[11]``  out  met2   2,130.03    0.00
``out_data[12]``  out  met2   2,141.99    0.00
``out_data[13]``  out  met2   2,153.95    0.00
``out_data[14]``  out  met2   2,165.91    0.00
``out_data[15]``  out  met2   2,177.87    0.00
``out_data[16]``  out  met2   2,189.83    0.00
``out_data[17]``  out  met2   2,201.79    0.00
``out_data[18]``  out  met2   2,213.75    0.00
``out_data[19]``  out  met2   2,225.71    0.00
``out_data[20]``  out  met2   2,237.67    0.00
``out_data[21]``  out  met2   2,249.63    0.00
``out_data[22]``  out  met2   2,261.59    0.00
``out_data[23]``  out  met2   2,274.01    0.00
``out_data[24]``  out  met2   2,285.97    0.00
``out_data[25]``  out  met2   2,297.93    0.00
``out_data[26]``  out  met2   2,309.89    0.00
``out_data[27]``  out  met2   2,321.85    0.00
``out_data[28]``  out  met2   2,333.81    0.00
``out_data[29]``  out  met2   2,345.77    0.00
``out_data[30]``  out  met2   2,357.73    0.00
``out_data[31]``  out  met2   2,369.69    0.00
================  ===  =====  ========  ======

3.3 Clock, resets and test
--------------------------

The core clock, both resets, the test controls and the scan ports lie on
the left edge, ``clk`` near the middle of the long leg. They are given in
the following table.

===============  ===  =====  ======  ========
Port             Dir  Layer  x (um)  y (um)
===============  ===  =====  ======  ========
``scan_mode``    in   met3     0.00    489.26
``rst_core_n``   in   met3     0.00    494.02
``clk``          in   met3     0.00    498.78
``rst_ch_n``     in   met3     0.00    504.22
``scan_en``      in   met3     0.00    508.98
``scan_in[0]``   in   met3     0.00    621.18
``scan_out[0]``  out  met3     0.00    665.38
``scan_in[1]``   in   met3     0.00    709.58
``scan_out[1]``  out  met3     0.00    754.46
``scan_in[2]``   in   met3     0.00    798.66
``scan_out[2]``  out  met3     0.00    842.86
``scan_in[3]``   in   met3     0.00    887.06
``scan_out[3]``  out  met3     0.00    931.94
``scan_in[4]``   in   met3     0.00    976.14
``scan_out[4]``  out  met3     0.00  1,020.34
``scan_in[5]``   in   met3     0.00  1,064.54
``scan_out[5]``  out  met3     0.00  1,109.42
``scan_in[6]``   in   met3     0.00  1,153.62
``scan_out[6]``  out  met3     0.00  1,197.82
``scan_in[7]``   in   met3     0.00  1,242.02
``scan_out[7]``  out  met3     0.00  1,286.90
``scan_in[8]``   in   met3     0.00  1,331.10
``scan_out[8]``  out  met3     0.00  1,375.30
===============  ===  =====  ======  ========

4. Power
========

4.1 Supply pins
---------------

The block's supply pins are its vertical met4 straps, 1.6 um wide,
alternating between VDD and VSS every 30 um. The straps run the height of
the rows wherever no macro lies and stop short of each macro. Their
positions in run 13's database are given in the following table, as strap
centres.

====  ================================================  =====
Net   Strap centres, x (um)                             Pins
====  ================================================  =====
VDD   55.12 to 2,335.12 every 60, 798.10, 2,755.12,        74
      2,815.12
VSS   25.12 to 2,365.12 every 60, 704.26, 2,725.12,        74
      2,785.12, 2,845.12
====  ================================================  =====

Under the notch the straps end at y = 987.6 um (VDD) and 984.9 um (VSS).
The straps at 798.10 and 704.26 um lie in the channels between the LLR
macros and between the spectrum macros. No strap lies in a band.

In run 13 each SRAM ring's two vertical met4 sides per supply are also
block pins (12 for VDD and 12 for VSS, 1.74 um wide, over the macros), and
each ring is joined to the straps only through the chip's met5. From run 14
the power grid joins every ring side to the rails inside the block, so VDD
and VSS are each one piece, the ring sides are no longer block pins, and
the chip connects only to the straps.

4.2 Chip grid assumed
---------------------

The block assumes that the chip's met5 grid runs horizontally over it, with
straps of 1.6 um, 180 um apart for each supply. The assumed positions are
given in the following table.

====  ===========================  ===========  ====================
Net   met5 strap centres, y (um)   Pitch (um)   Feed points, run 14
====  ===========================  ===========  ====================
VDD   45 to 1,845                  180          224
VSS   135 to 1,935                 180          233
====  ===========================  ===========  ====================

Each feed point is a crossing of one of these met5 straps with a block
strap of its own net, and each met5 strap crosses every block strap of its
net that it passes over. From run 14 the feed points are these crossings
alone. Run 13's list held 252 VDD
and 261 VSS points, the extra ones on the ring pins. A chip grid with
another direction, pitch or offset changes the feed points and the IR
figure, and the feed points must then be generated again from the new
positions (``make power-sources``). Met5 over the block belongs to the
chip, since the block routes nothing above met4.

4.3 Power at the workload
-------------------------

Power was computed by sign-off at tt_025C_1v80 with its own typical
extraction, and with the switching activity that it recorded from the
testbench's workload case on the final netlist (12 codewords and one
output stall). The figures are given in the following table.

=======================================================  =========
Figure (run 13 final, tt_025C_1v80)                      mW
=======================================================  =========
Total, the sum of sign-off's power table                     80.18
Internal                                                     56.35
Switching                                                    23.74
Leakage                                                       0.09
Six SRAMs, from their typical Liberty views                  23.94
Clock power (``make gating-report``)                         33.71
=======================================================  =========

No power figure was computed at ss or ff. The SRAM figure rests on the
macros' typical views. The specification's drop limit takes each SRAM at
6 mW, added to its own figure. Sign-off's power figure on run 15's final,
which its IR check uses, is 115.0 mW with the SRAMs.

4.4 Static IR drop
------------------

The limit is 3% of 1.80 V on each rail, with each SRAM taken at 6 mW.
Sign-off's IR check ran on run 15's final, whose SRAM rings are joined to
the grid inside the block, fed at the chip's met5 crossings of the block's
straps (224 VDD and 233 VSS points, ``signoff/gc_decoder.power.toml``).
The check adds the specification's 6 mW to each SRAM instance and uses
sign-off's power figure of section 4.3. It passes on both rails:

====  ====================  ========================================
Net   Worst drop            Where
====  ====================  ========================================
VDD   31.3 mV (1.74%)       inside ``u_spectrum0.u_sram``
VSS   about 25 mV (1.39%)   not recorded from run 15's check
====  ====================  ========================================

The figure leaves out the following:

- The chip's met5 grid and its vias above the feed points. Each feed point
  is an ideal source at 1.80 V or 0 V, so the chip's own drop up to the
  feed points adds to the block's figure, and the 3% must be shared
  between the two levels.
- Dynamic drop.
- The corners other than tt.

5. Clocks
=========

5.1 Insertion delay
-------------------

The insertion delay of each clock, from its pin to the clock pins of the
block's registers, is given in the following table. It is the latency
midway between early and late arrival with the 5% OCV derates, as the
port budgets count it, over every register of the clock. Clock gates and
the SRAM clock pins are not counted. The sign-off figures come from its
timing runs, with its own extraction at each corner (max RC at ss, min RC
at ff). The figures in the last column were measured in a read-only session
with the final's own SPEF, a single extraction read at every corner.

======  ======  =========  =======================  =======================
Clock   Corner  Registers  Sign-off, mean (range)   Final's SPEF, mean
                           (ns)                     (range) (ns)
======  ======  =========  =======================  =======================
clk     ss      12,210     7.518 (5.367 to 8.841)   7.466 (5.283 to 8.786)
clk     tt      12,210     4.124 (3.003 to 4.882)   4.195 (3.011 to 4.949)
clk     ff      12,210     2.701 (2.013 to 3.214)   2.859 (2.078 to 3.379)
ch_clk  ss      180        0.869 (0.858 to 0.880)   0.857 (0.847 to 0.866)
ch_clk  tt      180        0.497 (0.489 to 0.503)   0.498 (0.490 to 0.505)
ch_clk  ff      180        0.338 (0.332 to 0.343)   0.346 (0.340 to 0.351)
======  ======  =========  =======================  =======================

Sign-off's ``shift`` runs give the same figures. For clock balancing the
chip should take the block's ``clk`` and ``ch_clk`` pins as sinks with the
sign-off mean as their insertion delay at each corner, since the port
budgets count from that arrival. The core clock's registers spread over 3.47
ns at ss in run 13, and the earliest lies 2.15 ns before the mean. Run 14's
tree gives a mean of 6.04 ns (5.00 to 7.54 ns) at ss on placement estimates,
and its insertion delay will change again after routing.

5.2 Port budgets
----------------

Each port delay is measured from the clock's mean arrival at the block's
registers, not from the clock pin. The SDC's ``at_mean_arrival`` picks, at
each corner, the register whose clock arrival lies nearest the mean and
sets it as the reference pin of every input and output delay of that
clock. In run 13 these were ``u_lane[10].spectrum_code[64]_reg`` (ss),
``u_lane[3].spectrum_code[44]_reg`` (tt) and
``u_lane[8].llr_store[1][14]_reg`` (ff) for ``clk``, and FIFO storage
registers of ``u_input`` for ``ch_clk``. A budget is the time outside the
block, so the chip's own path must take no more than the budget counted
from the same mean arrival. The budgets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - ``func`` max
     - ``shift`` max
   * - ``ch_data``, ``ch_valid``, ``ch_ready``
     - ``ch_clk``
     - 9.0 ns
     - 10.0 ns
   * - ``out_data``, ``out_valid``, ``out_last``, ``out_ready``
     - ``clk``
     - 6.9 ns
     - 10.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
     - ``clk``
     - 6.25 ns (50%)
     - 10.0 ns (25%)
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ch_clk``
     - 12.5 ns (50%)
     - 10.0 ns (25%)

Every minimum delay is 0 ns, so the chip's hold side gets no credit. Inputs
are timed with a sky130_fd_sc_hd__buf_4 driving them, and outputs with a
load of 50 fF on the output stream and 10 fF elsewhere. The resets have no
clock at the pin, and the block bounds its own wire from each reset pin to
the synchronizers to 12.5 ns. Sign-off also holds every register on a
``clk`` port path within 0.5 ns of the mean in ``func`` (1.2 ns in
``shift``). Run 13 misses this with 1.531 ns on 49 of 58 port registers. Run
14's tree places all 60 within 0.24 ns of the mean at ss on placement
estimates.

6. Resets
=========

Both resets are active low, asserted asynchronously and released through a
reset synchronizer in their own domain. Each is also carried into the other
domain by a two-flop synchronizer. The behaviour at the pins is given in the
following table (the GC Decoder Specification, section 9).

.. list-table::
   :header-rows: 1
   :widths: 14 36 38 12

   * - Reset
     - Assertion
     - Release
     - Minimum
   * - ``rst_core_n``
     - Clears the core at once and ``out_valid`` falls. ``ch_ready`` falls
       within 4 ``ch_clk`` edges.
     - ``core_rst_n`` rises on the second ``clk`` edge. ``ch_ready`` rises
       after the third or fourth ``ch_clk`` edge, and the channel side
       forwards again from the next header.
     - 200 ns
   * - ``rst_ch_n``
     - ``ch_ready`` falls at once. The core sees the reset within 3 ``clk``
       edges.
     - ``ch_rst_n`` rises on the second ``ch_clk`` edge. The first FIFO
       write comes no earlier than the sixth ``ch_clk`` edge: two edges for
       the release synchronizer, two for ``core_rst_seen_ch``, which is held
       at 1 while ``ch_rst_n`` is low, and one for the ready flop.
     - 200 ns

The minimum of 200 ns is 8 ``ch_clk`` periods and 16 ``clk`` periods in
``func``, twice the longest need of 100 ns, which is ``ch_ready`` falling
and the FIFO write side held in reset after a core reset. The length counts
edges of both clocks, so both must run at their ``func`` rates while a reset
is held. Outside resets, either clock may run below its ``func`` rate, and
``ch_clk`` may stop at either level. Each release is synchronized in the
block, so the resets may rise at any time relative to the clocks and in
either order. After either reset rises, ``ch_ready`` is 1 again within 6
``ch_clk`` edges at the ``func`` rates. In ``shift`` both resets must be
held high, because the synchronizers are bypassed and any pulse would clear
the chains.

7. Test
=======

7.1 Modes
---------

The block has two modes, set only by ``scan_en`` and ``scan_mode``, as
given in the following table.

=========  ===========  =============  ====================================
Mode       ``scan_en``  ``scan_mode``  Clocks and settings
=========  ===========  =============  ====================================
``func``   0            0              ``clk`` 80 MHz, ``ch_clk`` 40 MHz
``shift``  1            1              both clocks 25 MHz, resets held
                                       high, clock gates open through
                                       their test enable, reset
                                       synchronizers bypassed
=========  ===========  =============  ====================================

``func`` after ``shift`` starts with both resets. Capture (``scan_en`` = 0
with ``scan_mode`` = 1) is not constrained in either mode. In capture the
reset pins reach every reset flop through the synchronizer bypass, and that
path has not been timed.

7.2 Scan chains
---------------

The block has full scan with nine chains, shifted on the rising edge of the
chain's clock. The chains of run 13's final are given in the following
table.

=====  ======  =====  ===============  ================
Chain  Clock   Flops  Input            Output
=====  ======  =====  ===============  ================
0      clk     1,524  ``scan_in[0]``   ``scan_out[0]``
1      clk     1,525  ``scan_in[1]``   ``scan_out[1]``
2      clk     1,525  ``scan_in[2]``   ``scan_out[2]``
3      clk     1,525  ``scan_in[3]``   ``scan_out[3]``
4      clk     1,524  ``scan_in[4]``   ``scan_out[4]``
5      clk     1,525  ``scan_in[5]``   ``scan_out[5]``
6      clk     1,525  ``scan_in[6]``   ``scan_out[6]``
7      clk     1,525  ``scan_in[7]``   ``scan_out[7]``
8      ch_clk  168    ``scan_in[8]``   ``scan_out[8]``
=====  ======  =====  ===============  ================

The chains hold 12,366 of the 12,390 flops. The 24 synchronizer flops are
plain flops and lie on no chain. ``make scan-final`` shifted a pattern through
all nine chains of the final netlist in 1,653 cycles and passed. The
chains are stitched in the flow, so their order and lengths can change
from run to run and must be read again from each hand-off.

8. SRAM Views
=============

The kit gives the six macros (sky130_sram_2kbyte_1rw1r_32x512_8 and
sky130_sram_1kbyte_1rw1r_32x256_8) a typical view only, at 25 C and
1.8 V. Sign-off and the block's own Liberty views use that view at every
corner, with a derate of 10% early and late on the macros' cells, twice the
5% of the standard cells. Every path through a macro, the macros' power and the
block's Liberty arcs that pass through one are therefore estimates.

SRAM read data leaves the macro after the falling edge and is captured on
the next rising edge, so the block's own check, ``make sram-margin``,
times the capture paths at ss with the macros' clock-to-output scaled by
2.5, since the kit's flops are 2.1 times slower at ss than at typical. Hold
is checked against 1.0 ns of output hold after the rising edge. On run 13's
final with its SPEF and propagated clocks (``make sram-margin-final``) the
margins are as given in the following table.

======================  ======  ============  ===========  =================
Macro                   Port    Setup (ns)    Hold (ns)    Buffers in path
======================  ======  ============  ===========  =================
``u_decision0.u_sram``  dout0   4.140         0.680        0
``u_decision1.u_sram``  dout0   4.091         0.487        0
``u_llr0.u_sram``       dout1   0.796         1.351        6
``u_llr1.u_sram``       dout1   1.977         0.772        6
``u_spectrum0.u_sram``  dout0   3.426         1.032        1
``u_spectrum1.u_sram``  dout0   3.958         0.800        0
======================  ======  ============  ===========  =================

All 192 capture flops pass. The scale is a judgement from the kit's flops
and not a characterised figure. The kit's 100 C view of a sister macro is
13 times slower than its 25 C view, unlike every cell of the kit, and is
not used. A characterised slow view of these macros would replace both the
derate and the scaled check.

9. Hand-off and Open Items
==========================

The final folder holds the GDS, the netlists with and without supplies, the
SPEF, the LEF abstract and Liberty views at ss_100C_1v60 and
ff_n40C_1v95. No typical Liberty view is written. The open items that
affect integration are listed in the following table.

===================================  ==========================================
Item                                 State on run 13's final
===================================  ==========================================
Setup at ss                          -0.750 ns on 816 of 28,282 endpoints
Hold at ss, tt, ff                   -0.154, -0.116, -0.051 ns
Port-register skew, ``clk``          1.531 ns against 0.5 ns
Clock slew at tt                     355 ps on 33 pins against 150 ps
Antennas                             600 nets, no repair round
KLayout DRC                          not finished in run 13's sign-off
Trunk share on met3 and met4         87.8% against 90%
===================================  ==========================================

Run 13's supplies, seven pieces each, are one piece each from run 14, and
sign-off's IR check passes on run 15's final (section 4.4).

The LEF abstract of run 13 was written by ``write_abstract_lef
-bloat_occupied_layers``, and its obstructions cover the whole bounding box
on every layer from li1 to met5, the notch and the bands included. As
written, it gives the chip no room for the PHY in the notch, for its buses
on met4 in the bands, or for its met5 grid over the block, so the abstract
must be cut back before it can be used at the top level. The abstract also
carries no antenna values for the block's pins.
