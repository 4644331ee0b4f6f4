.. ===========================================================================
.. 26_junction_split.rst : wire estimate, lane retiming, decision macros
.. ===========================================================================

============================================================
Run 26: Wire Estimate, Lane Retiming and Split Decision Pair
============================================================

Run 26 builds the RTL of commit ``1d82d64`` with the flow of commit
``85e528c`` from a clean build folder (``run26d``), at 4 threads to
placement, 3 for global placement and 8 from the tree stage on. Five
placement trials came first, four of them in the build folders ``run26a``,
``run26b``, ``run26c`` and ``run26e``, and one with the stacked decision
pair in ``run26``. Every trial was judged at placement, by a global routing
of the placed database with three congestion passes (the placement probe).

Causes
======

Run 25 lost 1.3 ns of setup at ss between the tree and the global routes.
Its worst work-value path read +0.088 ns with placement estimates and
-1.252 ns on the global routes, and the clock arrivals at both ends moved
by under 0.1 ns. The loss was in the wires: the 34 nets of the path carried
0.338 pF of wire on the global routes against 0.207 pF in the estimate
(1.63 times). Over a 4% sample of the block's signal nets (4,649 nets) the
median ratio was 1.43, and 2.3 for nets under 2 fF. Every repair before
the global routes had therefore sized the lanes for loads about two thirds
of the routed ones.

The worst endpoints on run 25's global routes were the lanes'
``spectrum_code`` (-1.815 ns) and ``label`` (-1.730 ns) registers, whose
paths run through the whole butterfly and then the quantizer or the
level-3 label select. The work-value loop itself ended at -1.252 ns.

The global routing overflow of runs 17 to 25 lay where the legs meet. The
decision macros stood stacked under the notch, from the bottom edge to
91 um below the notch edge, with a 90 um channel between them. Their
obstructions cover met1 to met4, so every net between the lanes and the
units right of the junction crossed in 181 um of the leg's height.

Changes
=======

- Lane (commit ``1d82d64``). The quantizers code the second adder's sums a
  step after the adders, from eight 9-bit registers a lane, and level 3
  takes its label from two registered bits of its last round in an added
  finish step. Level-3 lane latency rises from 22 to 23 cycles (the
  specification allows 26). ``codeword_cycles`` 1,167 (1,166), bench
  latency 1,615 (1,614), 88,011 synthesized cells (+1,380, +0.97% area).
- Placement wire estimate (commit ``81536fe``). Signal wires are estimated
  at 1.43 times the platform's met1 capacitance, so that repair at
  placement and after the tree sizes for the routed loads. On run 25's
  tree database the scaled estimate reads -1.18 ns at ss, against
  -1.192 ns on its global routes before any repair there.
- Decision macros (commit ``85e528c``). The lower macro sits on the bottom
  edge beside the spectrum row, port-0 data edge up, and the upper one in
  the short leg's bottom corner, data edge down, 60 um from the leg's right
  edge. They lie 579 um apart with the coset unit between them, and the
  long leg is open over its full height from x = 1,936 um and above y =
  408 um from x = 1,456 um.

The lane change was checked by the lane unit benches (pass at the new
latency, 100 errors with the old one), ``make rtl-lint`` (20 warnings, as
before), the four-state check (pass, three seeds), ``tests/unit/lane/equiv.sh``
(butterfly and quantizer unchanged) and ``signoff run --only
lock,design,bench,mutants`` (pass; 27 of 30 mutants, 19 of 20 control).
Gate-level simulation and coverage were not run on it.

Placement trials
================

The placement trials are given in the following table. Setup is the
worst slack at ss after the placement stage's repair, with the scaled
estimate in every row.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 12 14

   * - Trial
     - Change
     - Setup (ns)
     - Utilization
     - Probe overflow
   * - a
     - Scaled estimate, run 25's RTL, stacked pair
     - -0.364
     - 58.72%
     - 3,372
   * - b
     - As a, with a blockage of 30% density over the strip above the
       upper decision macro
     - -1.102
     - 58.51%
     - 4,284
   * - stacked
     - Scaled estimate, new lane RTL, stacked pair
     - -0.326
     - 59.14%
     - 13,062
   * - c
     - As stacked, with the platform's estimate for global placement
     - -0.561
     - 56.52%
     - 5,396
   * - 26
     - Scaled estimate, new lane RTL, split pair
     - -0.185
     - 58.99%
     - 318
   * - e
     - As 26, with the platform's estimate for global placement
     - (running)
     - (running)
     - (running)

Run 19's placement had 269 overflow in the same probe and run 17's 775.
With the stacked pair the overflow lay over both decision macros, in the
channel and at the notch corner. With the split pair none lies at the
junction: 305 of the 318 are at gcells of no capacity over the upper LLR
macro (x = 1,000 to 1,200 um, y = 1,400 to 1,800 um), on met4 and met2.

Trial b's partial blockage passed global placement but stopped the
detailed placer (``DPL-0036``), which reads every blockage as a full one,
so the blockage was removed before legalization. Trial a's tree stage
ended at -0.522 ns of setup at ss with hold +0.096, +0.075 and +0.007 ns at
ss, tt and ff; the stacked trial's ended at -2.744 ns inside lane 9, whose
registers the placement had spread over the junction. Both global routings
were stopped for their placements' overflow.

Figures
=======

(Tree stage and global routing of run 26 follow.)

Not run
=======

Detailed routing, the ECO stage, the final and sign-off were not run on
run 26. Gate-level simulation and coverage were not run on the lane change.
