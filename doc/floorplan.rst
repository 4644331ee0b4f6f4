.. ===========================================================================
.. floorplan.rst : outline, regions, pins and power grid
.. ===========================================================================

===========================
GC Decoder Floorplan
===========================

1. Outline
==========

The block is an L-shaped outline: a rectangle of width ``W`` and height
``H`` in the ratio 1.6 to 1, with its top-right quarter notched out for the
flash interface PHY. The long leg is the bottom half (``W`` by ``H/2``) and
the short leg the top-left quarter. The outline is computed by
``flow/lib/outline.tcl`` from the synthesized netlist so that standard cells
and macros fill 46% of the L-shaped core, as OpenROAD's floorplan
initialization counts it. The die is drawn as a six-vertex polygon, and the
rows are cut to the L shape, so no row or cell lies in the notch.

The outline is frozen at RTL freeze in ``flow/gc_decoder/setup.tcl``. An
RTL change after freeze raises the utilization at the floorplan instead of
the outline, and ``make check-floorplan`` allows up to 2 points above 46%
for it (47.03% after the lane path change of commit ``faa6afa``). On a
copy of run 17's outline settings with the synthesized cell area raised to
828,000 um2 the check reported 50.23% and failed, as it must. The outline
was derived from the netlist of commit ``f2385c3`` (``make floorplan``, 14
lanes, clock gates from 32 flops), as given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area
     - 629,864 um2
   * - Macro area (six SRAMs)
     - 1,519,579 um2
   * - L-shaped core area
     - 4,673,452 um2
   * - Width ``W`` by height ``H``
     - 3,194.24 um by 1,996.48 um
   * - Bounding box of the die
     - 6,377,236 um2
   * - Core margin
     - 10.12 um (x), 10.88 um (y)
   * - Utilization at floorplan
     - 46.0%

2. Regions
==========

The macros are found by their master names and placed by
``flow/gc_decoder/floorplan.tcl``. No macro is rotated by 90 degrees, because
the SRAM supply rings are reached only through their met4 sides, which must
cross the chip's horizontal met5 straps. The placement is given in the
following table.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
     - Reason
   * - ``u_llr0``
     - R180
     - (95.46, 1,529.06)
     - Top of the short leg, port-1 read edge down onto the feed
   * - ``u_llr1``
     - MX
     - (818.56, 1,529.06)
     - Shares a 40 um middle channel with ``u_llr0`` for both port-0 control
       edges
   * - ``u_spectrum0``
     - R180
     - (10.12, 10.88)
     - Bottom edge of the long leg's left half, port 0 facing the lanes
   * - ``u_spectrum1``
     - MX
     - (733.22, 10.88)
     - As ``u_spectrum0``
   * - ``u_decision0``
     - MX
     - (1,456.32, 10.88)
     - Bottom edge beside the spectrum row, port 0 facing up onto the coset
       unit
   * - ``u_decision1``
     - R0
     - (1,047.22, 987.36)
     - Bottom corner of the short leg, port 0 facing down onto the coset
       unit, 60 um from the leg's right edge

The LLR row needs 20 + 683.1 + 40 + 683.1 + 20 = 1,446 um, and the short leg
is 1,587 um wide, so the planned row fits. If a later netlist made the short
leg narrower than the row, the script stacks the two LLR macros unrotated
along the left edge instead. The decision macros lie 579 um apart across
the junction of the legs, with the coset unit between them. Stacked under
the notch, as first planned, they left 181 um of the long leg's height
open where the legs meet, since the macros obstruct met1 to met4, and every
net between the two halves of the logic crossed there (run 26). The 60 um
between the upper decision macro and the short leg's right edge carries the
input unit's write nets up to the LLR row. Every macro channel gets a soft
placement blockage. The lanes fill the left half of the long leg and the
lower part of the short leg, between the spectrum and LLR macros.

3. Reserved Bands
=================

Two vertical bands over the long leg, under the notch, are kept free of the
block's met4 for the chip's buses. They are given in the following table.

.. list-table::
   :header-rows: 1

   * - Band
     - x from (um)
     - x to (um)
     - y from (um)
     - y to (um)
   * - 1 (0.75 ``W`` to 0.85 ``W``)
     - 2,395.68
     - 2,714.92
     - 0
     - 998.24
   * - 2 (0.90 ``W`` to ``W``)
     - 2,875.00
     - 3,194.24
     - 0
     - 998.24

The bands hold 694 of the long leg's 3,472 met4 tracks (20.0%). They are met4
routing blockages and keep-outs for straps, pins and macros, written by
``rules/generate_rules.tcl``.

4. Pins
=======

The pins are placed by interface as listed in the following table.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - ``ch_*``
     - The notch's horizontal inner edge, over the span from the lower
       decision macro's right edge to the first band
   * - ``out_*``
     - Bottom edge, over the same span, beside the output unit
   * - ``clk``, ``rst_*``, ``scan_*``
     - Left edge, ``clk`` at a quarter of the height, near the middle of the
       long leg

5. Power Grid
=============

The grid uses met1 rails and vertical met4 straps of 1.6 um, alternating
between VDD and VSS every 30 um, which are the block's supply pins. No strap
lies in a band. The chip's met5 grid is assumed horizontal at a 180 um
pitch for each supply, so it crosses every strap of that supply once every
180 um along its length, and those crossings are the feed points of the sign-off
IR-drop run.

Each SRAM's supply ring has its vertical sides on met4, vssd1 1.36 to 3.1 um
and vccd1 4.76 to 6.5 um in from the left and right edges. A 1.74 um strap
is laid over each side and carried 20 um past the macro's edge into the
rows, wherever the rows lie and no other met4 is within 1 um. Via stacks
join it there to the followpin rails of its own net, three to fourteen for
each ring. Each supply is therefore one piece inside the block. The macros'
abstracts enclose the sides with thin obstructions at the edges, but the
macros' layouts hold no met4 there. The power grid stage checks both supplies
with ``check_power_grid``, with the macros connected, and stops if either is
cut.

6. Clock Trees
==============

Each clock gets a tree from its port, built by ``flow/lib/cts.tcl`` with
clkbuf_4, clkbuf_8 and clkbuf_16 in clusters of up to 24 sinks within 60 um.
The tree builder treats clock gates as macros and balances them against the
registers with delay buffers, so the core clock reaches its registers 6 to
8 ns after the port at ss_100C_1v60 (run 17). Port budgets count from the
registers' mean arrival, read from the built tree. From run 19 no gate sits
behind another gate: synthesis moves each gate inside a gated unit onto the
ungated clock (specification, section 10.2), so the tree has one level of
gates.

Ahead of the tree every clock gate, and every copy made where a gate's
registers lie in several regions, is placed at the centre of its loads. The
tree as built is saved as ``4_1_tree.odb``. ``flow/lib/cts_repair.tcl`` then
brings each gate whose registers' mean arrival lies over 0.2 ns from the
clock's mean at ss back toward it, by moving the gate's clock pin up the
tree or by a delay cell on it, before the port registers are balanced and
timing is repaired. Tree cells on clock nets that drive no register are
first moved just outside the nearest reserved band when two or more pins
of such a net lie in one band, because those nets keep to met3 and met4 and
the band leaves them no vertical layer. Such a net left in a band after
that gets no trunk rule in global routing.

The SRAM clock pins are taken off the net before the tree, because the tree
builder would give the macros a tree of their own. Each pin then gets a
clkbuf_8 beside the macro, fed from the net that drives the nearest leaf
buffer of the ungated tree, so that the macro is clocked one level down like
a register.

Clock trunks, from the root to the buffers driving leaf clusters, are routed
on met3 and met4. Leaf nets route on any signal layer. The trunks route
without the tree builder's double spacing, which global routing otherwise
takes off one net at a time.

7. Routing
==========

Signals route on met1 to met4. Global routing leaves 30%, 20%, 5% and 5% of
the met1 to met4 tracks to the detailed router, and passes the overflow that
remains at the notch corner to it. The polygon die blocks every layer over
the notch.
Setup is repaired at ss and hold at ff after the clock tree, with
``scan_en`` left free in the flow so that shift paths get hold repair too.
The SRAMs' input pins carry an antenna gate area in the flow's copies of
their LEFs.

The routed block is extracted in a session of its own (``make extract``),
since extraction drops the router's patches from the database. The ECO
stage (``make eco``) buffers the ``rst_core_n`` and ``scan_mode`` ports,
repairs clock roots, slew, setup and hold on those parasitics, legalizes
only new and resized cells, removes the wires of every net whose pins
changed and routes them again. It then adds antenna diodes where the check
finds a net and routes once more. Antennas are repaired there rather than
after the first routing, so that each repair costs one routing. The final
database is taken from routing unless ``FINAL_SOURCE=5_3_eco`` is given.
On run 12 the ECO stage rerouted clean and then stopped in its antenna
round, whose detailed routing found the repaired nets' guides congested
(DRT-0352), so its database has not been written yet.
