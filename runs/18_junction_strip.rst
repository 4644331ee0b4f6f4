.. ===========================================================================
.. 18_junction_strip.rst : a placement trial at the junction of the legs
.. ===========================================================================

=====================================================
Run 18: Placement Trial at the Junction (not taken)
=====================================================

Run 18 is a placement trial of one floorplan change, judged by a global
routing of the placed database. It was not taken, and no later stage was
run. Build folder ``run18``, the flow of commit ``28d8c36`` with the
floorplan change below, the netlist of run 17, ``make place`` at 3 threads.

Cause
=====

Run 17's global routing left 1,383 overflow, 628 of 860 congested gcells
(3-pass routing) within x 1,600 to 1,800 um and y 800 to 1,200 um, where
the legs meet. The decision macros fill the long leg from x = 1,597 to
2,077 um except for the strip between ``u_decision1`` and the notch's inner
edge and the channel between the two macros, so every net between the legs
crosses in one of those two. Read from run 17's placed database:

- 436 signal nets have pins on both sides of the macros' midline
  (x = 1,840 um).
- The strip held 3,532 cells at 52.4% of its area and the channel 1,867 at
  34.5%.
- ``u_lane[7]`` had 173 of its 589 registers between x = 1,597 and 2,077
  um, in the strip, and 108 of the 436 nets across the midline were that
  lane's own, found by tracing each net back and forward to registers (up
  to eight cells deep). The coset unit gave 31, the input unit 28, the BCH
  unit 15, scan and fan-out trees 26.
- ``u_decision1``'s top edge lay 5.78 um into a 6.9 um gcell row.

Change tried
============

In ``flow/gc_decoder/floorplan.tcl``: a soft placement blockage over the
strip, and ``u_decision1`` moved down by 4.98 um so that its top edge lies
0.8 um into a gcell row, which the sign-off tool's closing notes for
sky130hd give as a top edge that routed. The decision channel became
85.0 um and the strip 96.5 um.

Result
======

Both placed databases were routed globally with the flow's layer settings
and 3 congestion passes, ideal clocks and no tree, in scratch sessions
(``gr.tcl`` of the trial folder ``grp_place``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Run 17 placement
     - Run 18 placement
   * - Setup at ss after placement
     - +0.549 ns
     - -0.002 ns
   * - Overflow, 3 passes
     - 775
     - 4,746
   * - Congested gcells with no capacity
     - 400 of 615
     - 3,246 of 3,700
   * - Wire length
     - 6.09 m
     - 6.26 m
   * - Setup at ss on the global routes (ideal clocks)
     - -0.44 ns
     - -0.94 ns
   * - Signal nets across x = 1,840 um
     - 436
     - 580
   * - Strip: cells, share of area
     - 3,532, 52.4%
     - 736, 4.8%
   * - Channel: cells, share of area
     - 1,867, 34.5%
     - 3,236, 61.2%

The strip emptied, but the cells went into the channel, which the plan
leaves open for the coset unit: ``u_lane[9]`` now had 129 registers there,
and each lane put 7 registers right of the macros. With the channel full,
global routing took 3,246 gcells of no capacity straight across
``u_decision0`` (68 gcells a row, the macro's whole width). The move of
``u_decision1`` also put its bottom edge 3.5 um into a gcell row. The
change was reverted; the trial's floorplan script is kept in the build
folder only.

What it shows
=============

Placement alone decides how many of the nets cross the macros, and a
blockage on one of the two paths moves the cells to the other. A lasting
fix keeps each unit on one side of the macros, or moves the macros, and
needs a trial of its own at placement.
