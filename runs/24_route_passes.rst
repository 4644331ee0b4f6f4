.. ===========================================================================
.. 24_route_passes.rst : junction fence trials, thirty congestion passes
.. ===========================================================================

==================================================================
Run 24: Junction Fence Trials and Thirty Congestion Passes
==================================================================

Run 24 has two parts. Two placement trials of a fence for the units right
of the junction were run on run 19's netlist and placement, and neither was
taken. Run 21's tree-stage database (``4_cts.odb``, flow of commit
``4663b53``) was then routed globally with 30 congestion passes (commit
``97c9ef5``) and detailed routing was started at 12 threads, in build
folder ``run24``.

Fence trials
============

Cause
-----

Run 19's placement put 243 of the 727 registers named after lane 9 between
or right of the decision macros (x above 1,597 um), with 3,847 unnamed
cells between x = 1,597 and 2,077 um, where the strip above the macros and
the channel between them carry every net between the legs. 130 of lane 9's
registers are the feed's broadcast registers (``llr``, ``level``, ``row``),
which synthesis names after lane 9's input ports; every other lane has 590
named cells.

Change tried
------------

Every cell was given a side of the junction: by its name where it has one
(the channel interface and FIFO, the coset, decision, output, BCH and
control units and the channel-side reset logic on the right, every other
unit on the left), and otherwise by the side of the nearest named cell,
found breadth first over signal nets of up to 32 pins. This gave 19,415
cells and 197,642 um2 on the right.

- Trials a, b and c gave the right side an exclusive placement region from
  40 um left of the decision macros to the core's right edge, over the long
  leg. Trial b also moved the channel pins to the notch corner, and trial c
  used a density of 0.50. The placer counted 2,952,274 um2 of fixed cells
  against the region's 1,588,733 um2 (the same figure for a region of any
  position, so every macro and the notch), warned ``GPL-0302`` and set the
  region's target density to -0.15. Trials a and b diverged
  (``GPL-0307``); trial c showed the same warning and was stopped.
- Trial d worked on run 19's legalized placement instead. Cells on the
  wrong side were moved across the fence's left edge at their own height,
  and each side was legalized with the other held (the legalizer stopped on
  signal 11 in ``PlacementDRC::checkPadding`` with the region in place, so
  the held side was made firm and the fence a hard blockage for the first
  pass).

Result of trial d
-----------------

The figures of trial d against run 19's placement are given in the
following table. Both were routed globally with 3 congestion passes and no
tree, as for runs 18 and 20.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 19 placement
     - Trial d
   * - Cells moved in, moved out
     - 
     - 1,051, 5,443
   * - Legalized wire length (half perimeter)
     - 4,368,272 um
     - 6,100,770 um (+37% and +2% in the two passes)
   * - Cells still on the wrong side
     - 
     - 435
   * - Overflow, 3 passes
     - 269
     - 203,331
   * - Setup at ss on the global routes (ideal clocks)
     - -0.67 ns
     - -78.11 ns

The worst path of trial d ran through lane 9's cells on both sides of the
fence's edge, 40 of them alternating between x = 1,395 and 1,750 um. The
timing repair of the placement stage was not run on it. Neither change was
kept. A fence needs a placer whose regions count only
their own fixed cells, or lanes whose cells the placer keeps to the left
without it.

Trial e: one wide decision channel
----------------------------------

Trial e kept every cell free and moved ``u_decision1`` up until its top
edge met the long leg's top, so that the strip above it closed and the
channel between the decision macros became 181.5 um wide (flow of commit
``620e930`` with ``decision_channel`` raised, run 19's netlist, 3
threads). The channel filled, and global routing crossed both macros.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 19 placement
     - Trial e
   * - Setup at ss after placement
     - +0.251 ns
     - +0.037 ns
   * - Overflow, 3 passes (gcells of no capacity)
     - 269 (95)
     - 5,796 (4,691; met1 4,516)
   * - Setup at ss on the global routes (ideal clocks)
     - -0.67 ns
     - -1.03 ns

Trial f: strip and channel blocked
----------------------------------

Trial f kept the plan's macro positions and put soft placement blockages
over both the strip above ``u_decision1`` and the channel between the
decision macros (same flow and netlist as trial e). Every lane stayed
left of the macros (lane 9: 719 of 727 named cells, against 484 in run
19), but the coset unit went right of them and the feed split (89 of its
205 registers right of x = 2,077 um), and their nets crossed the macros.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 19 placement
     - Trial f
   * - Setup at ss after placement
     - +0.251 ns
     - +0.053 ns
   * - Overflow, 3 passes (gcells of no capacity)
     - 269 (95)
     - 572 (393, over the decision macros)
   * - Setup at ss on the global routes (ideal clocks)
     - -0.67 ns
     - -1.18 ns

Trial f clears the notch corner but moves the crossing onto the macros, so
it was not taken either. Keeping the coset unit and the feed's decision
port beside the macros' port-0 edges, with the lanes kept out, is what
it leaves to try.

Thirty congestion passes
========================

Cause
-----

Run 17's routing did not converge from global routes left with 1,383
overflow after 3 passes, and run 14's and run 15's, with none left, routed
clean in 14 passes. The 3 passes had been chosen because more passes
detoured clock nets and the resizer's hold repair then made no pass. Hold
on the global routes is now mended by delay cells
(``flow/lib/hold_mend.tcl``), so more passes were tried again, first on run
21's tree in a scratch session (``grpass``) with the flow's layer settings.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run 21's tree, first global routing
     - 3 passes
     - 30 passes
   * - Overflow
     - 1,075
     - 384 (met1 42, met2 29, met3 220, met4 93)
   * - Setup at ss
     - -0.978 ns
     - -1.379 ns
   * - Hold at ss / tt / ff
     - +0.087 / -0.015 / -0.051 ns
     - -0.844 / -0.591 / -0.445 ns

The hold misses of 30 passes lie on the scan inputs of lane 9's
``llr_store`` registers. Commit ``97c9ef5`` takes 30 passes into the flow.

Global route stage
------------------

The stage of commit ``97c9ef5`` on run 21's tree gave the figures in the
following table, from ``5_1_global_route.rpt`` and the stage log.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - After routing
     - After hold mending
     - After antenna repair
   * - Setup at ss
     - -1.379 ns
     - -1.816 ns
     - -2.150 ns
   * - Hold at ss / tt / ff
     - -0.844 / -0.591 / -0.445 ns
     - +0.096 / -0.024 / -0.059 ns
     - -0.024 / -0.124 / -0.127 ns
   * - Cells added
     - 
     - 363 delay cells
     - 2,497 diodes, 463 jumpers

The worst setup path at ss on the final global routes, from
``5_1_paths.rpt``:

.. code-block:: text

   6.60 ^ u_lane[9].llr_store[2][7]_reg/CLK (sky130_fd_sc_hd__sdfxtp_1)
   8.28 ^ place67476/X (sky130_fd_sc_hd__buf_12)     0.45 pF
  18.75 v u_lane[9].label[3]_reg/D (sky130_fd_sc_hd__sedfxtp_4)
  17.64 ^ u_lane[9].label[3]_reg/CLK             capture clock 5.34 ns
  -1.04   library setup time
  -2.15   slack (VIOLATED)

Launch and capture lie under different gates of lane 9, 1.26 ns apart.
With placement estimates on run 21's tree after its repair, the gate
domains' mean arrivals at ss already lie from -0.236 to +0.613 ns about
the clock's mean (12,336 registers, 5.768 ns): the gate balance stops at
its last pass with gates off by more than its 0.2 ns tolerance.

Detailed routing
================

Detailed routing (``make route``, 12 threads) started at 21:18 from the
stage's database. Its passes left the following violations, with the time
of each pass from the router's log.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pass
     - Violations
     - Time
   * - 1
     - 94,090
     - 15 min 14 s
   * - 2
     - 62,666
     - 15 min 47 s
   * - 3
     - 59,191
     - 12 min 57 s
   * - 4
     - 19,586
     - 18 min 59 s
   * - 5
     - 7,149
     - 8 min 55 s
   * - 6
     - 3,905
     - 6 min 53 s
   * - 7
     - 2,797
     - 5 min 29 s
   * - 8
     - 2,425
     - 6 min 11 s
   * - 9
     - 2,137
     - 6 min 12 s
   * - 10
     - 1,983
     - 11 min 44 s
   * - 11
     - 1,325
     - 19 min 0 s
   * - 12
     - 1,000
     - 26 min 47 s
   * - 13
     - 621
     - 22 min 13 s
   * - 14
     - 512
     - 25 min 45 s
   * - 15
     - 397
     - 24 min 32 s
   * - 16
     - 372
     - 22 min 0 s

Run 17's routing, from 1,383 overflow at 8 threads, stood at 3,175
violations after ten passes and 3 hours 44 minutes; this one stood at
1,983 after 1 hour 48 minutes, 621 after thirteen passes and 2 hours
57 minutes (run 17: 1,192 after fourteen), and 397 after fifteen passes
and 3 hours 47 minutes. The sixteenth pass removed only 25 (372 after
4 hours 9 minutes), at 22 minutes a pass with 16 passes of the limit of
32 left, so the routing was stopped as not converging within the session.
The router writes nothing before it ends, so run 24 has no routed
database. The overflow left after global routing lies
where the strip above the upper decision macro meets the notch: 329 of
the 432 nets through the congested gcells between x = 1,500 and 1,900 um
and y = 800 and 1,250 um have no pin in the short leg, so they are the
strip's own nets, pushed up into the notch's gcells of no capacity.
