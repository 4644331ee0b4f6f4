.. ===========================================================================
.. 20_decision_right.rst : a placement trial with the decision macros moved
.. ===========================================================================

==========================================================
Run 20: Decision Macros at the First Band (not taken)
==========================================================

Run 20 is the second placement trial at the junction of the legs (run 18
was the first), judged the same way: a 3-pass global routing of the placed
database without a tree (``gr.tcl`` of the trial folder ``grp_place``). It
was not taken. Build folder ``run20``, run 19's netlist (one level of
clock gates) and the flow of commit ``fdc2e80`` with the floorplan change
below, ``make place`` at 3 threads.

Change tried
============

In a copy of ``flow/gc_decoder/floorplan.tcl``:

- the decision macros moved right, from x = 1,597.12 um to 1,875.90 um,
  so that their right edges keep the active channel of 40 um from the
  first band (0.75 W), still under the notch, unrotated and with their
  port-0 edges facing the 90 um channel;
- the channel and stream pins moved from between the macros and the band
  to between the notch corner and the macros (x 1,617 to 1,856 um), on
  the notch's horizontal inner edge and on the bottom edge;
- the spectrum channel's soft blockage ends 40 um right of the spectrum
  row instead of at the decision macros, so the freed column at the bottom
  edge takes the output unit.

This leaves the column x 1,597 to 1,876 um, the whole height of the long
leg, to cells and routing between the legs.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 19 placement
     - Run 20 placement
   * - Setup at ss after placement
     - +0.251 ns
     - -0.042 ns
   * - Overflow, 3 passes
     - 269
     - 4,058
   * - Congested gcells with no capacity
     - 72 of 210
     - 2,853 of 3,286
   * - Setup at ss on the global routes (ideal clocks)
     - -0.67 ns
     - -1.49 ns
   * - Signal nets across the macros' midline
     - not counted
     - 475 (x = 2,116 um)
   * - Strip above the macros: share of area
     - not counted
     - 33.7%
   * - Channel between the macros: share of area
     - not counted
     - 40.7%

The lanes and the output unit took the freed column, and the BCH unit and
control stayed right of the macros, under the bands, so the macros again
stood between the lanes and the BCH unit, with 475 nets across them. As in
run 18, global routing then took gcells of no capacity straight across
``u_decision0`` (the congestion lies in x 1,800 to 2,400 um, y 0 to 800
um).

What it shows
=============

Moving the macros moves the wall but not the traffic across it: the BCH
unit and control follow the pins and the free space under the bands. A
floorplan that keeps the BCH unit on the lanes' side of the decision
macros, or the decision macros off the path between them, is the next
candidate, and needs the plan's regions changed (GC Decoder Floorplan,
section 2, Regions).
