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
     - -0.296
     - 56.58%
     - 97

Run 19's placement had 269 overflow in the same probe and run 17's 775.
With the stacked pair the overflow lay over both decision macros, in the
channel and at the notch corner. With the split pair none lies at the
junction: 305 of the 318 are at gcells of no capacity over the upper LLR
macro (x = 1,000 to 1,200 um, y = 1,400 to 1,800 um), on met4 and met2.
Trial e, the same floorplan placed with the platform's estimate, left 97,
also over the LLR macro, so the split holds for both placements.

Trial b's partial blockage passed global placement but stopped the
detailed placer (``DPL-0036``), which reads every blockage as a full one,
so the blockage was removed before legalization. Trial a's tree stage
ended at -0.522 ns of setup at ss with hold +0.096, +0.075 and +0.007 ns at
ss, tt and ff; the stacked trial's ended at -2.744 ns inside lane 9, whose
registers the placement had spread over the junction. Both global routings
were stopped for their placements' overflow.

Tree stage
==========

The tree stage of commit ``85e528c`` (8 threads) ended at -1.596 ns of
setup at ss, with hold at -0.078, -0.135 and -0.102 ns at ss, tt and ff
after 262 hold buffers. The worst paths ran inside lane 12, from its own
gate's registers (``read_odd``) to the work-value registers under an
inferred gate, with the launch clock 1.87 ns after the capture clock: the
gate balance had given lane 12's gate a delay cell of 0.89 ns in its last
pass, which no later pass checked. Its passes swung back and forth
(worst domain offset 1.05, 0.53, 0.37, 0.57, 0.47 and 0.45 ns), and after
the stage the gates' domains lay from -0.48 to +1.21 ns about the clock's
mean. Its global routing was stopped.

Commit ``090903e`` makes each pass of the balance take half of every
gate's offset, and reports the offsets after the balance and after the
repair. The stage was run again from the same tree database (6 threads),
and it is run 26's tree stage. The figures of both are given in the
following table, at ss with the scaled estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Full steps (``85e528c``)
     - Half steps (``090903e``)
   * - Worst domain offset after the balance
     - not reported
     - 0.818 ns, 26 gates off
   * - After the port-register balance and the repair
     - 1.21 ns (read in a scratch session)
     - 0.990 ns, 119 gates off
   * - Setup at ss
     - -1.596 ns
     - -0.866 ns
   * - Hold at ss, tt, ff
     - -0.078, -0.135, -0.102 ns
     - +0.245, +0.069, +0.031 ns
   * - Cells
     - 169,633
     - 169,279

The tree stage's database, as the stage drew it, is shown below: the
lanes fill the long leg's left half and run on across the junction
between the lower decision macro and the upper one, in the short leg's
corner.

.. image:: ../doc/figures/run26_tree_stage.png
   :width: 100%

Global routes
=============

The global route stage of commit ``090903e`` (8 threads, 30 congestion
passes) left no overflow on any layer (run 25: 424), with 7,477 mm of
wire. Its figures at ss after each step are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Setup (ns)
     - Hold at ss, tt, ff (ns)
   * - Global routing
     - -0.985
     - -0.437, -0.397, -0.352
   * - 195 hold delay cells, incremental routing
     - -1.000
     - -1.340, -1.122, -0.910
   * - Antenna repair (2,589 diodes, 53 jumpers)
     - -2.983
     - -1.236, -0.733, -0.507

Two faults show. The hold mending made hold worse: the worst hold path
after it runs along the scan chain from lane 11's ``spectrum_code`` to
lane 10's, between two lane gates, and was not a violation before. The
antenna repair cost 2 ns of setup, and 163 of its diodes sat on 102 clock
nets. Trial g took those diodes off again and gave the clock nets jumpers
instead: setup ended at -2.816 ns. Trial h (commit ``906ac2f``) keeps the
clock nets out of the repair altogether, marked special while it runs,
and legalizes only the diodes afterwards: 2,437 diodes, none on a clock
net, and setup at the end of the stage -2.155 ns, hold -1.325, -1.109 and
-0.905 ns.

The cause of both losses was then read on trial h's database. The capture
clock of the worst hold path passes ``clkbuf_split_254``, which took
1.87 ns: its input net, driven by ``clkbuf_gate_37`` at (793, 613) um to
loads at (664, 646) and (944, 599) um, had been rerouted by an
incremental round into a detour of 242 guides that ran up to y = 1,262 um
in the short leg, on met1 and met2. A full global routing of the same
database read -1.294 ns of setup and -0.239, -0.278 and -0.242 ns of hold
at ss, tt and ff, so commit ``914c344`` routes every net again at the end
of the stage. The antenna nets that the new routes leave (391) go to the
routing stage's antenna round. Trial i split the clock nets that the gate
balance had loaded past the slew target (``delaybuf_81_clk``, 58 taps)
and balanced the gates again. It stopped in the split with a Tcl error
(``invalid command name "NULL"``): the new buffers' names restarted at
the tree stage's first split and met existing ones. Trial k numbered them
on (84 nets split in three rounds) and left the gates' domains within
0.318 ns of the clock's mean after the tree stage (0.990 ns without), at
-0.921 ns of setup and +0.225, +0.076 and +0.031 ns of hold. Its first
global routing read -2.531 ns of setup and -2.253 ns of hold at ss,
against -0.985 and -0.437 ns without the splits, so it was not taken; why
the split tree times so much worse on the global routes was not read.

The figures at the end of run 26's global route stage (commit
``914c344``, build folder ``run26j``, from the tree stage of commit
``090903e``) are given in the following table against run 25's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 26
     - Run 25
   * - Overflow, first routing (summary table)
     - 0
     - 424
   * - Overflow, final routing (congestion report)
     - 105, in the lanes' centre
     - not run
   * - Setup at ss, first routing
     - -0.985 ns
     - -1.192 ns
   * - Setup at ss, end of stage
     - -1.294 ns
     - -1.815 ns
   * - Hold at ss, tt, ff, end of stage
     - -0.239, -0.278, -0.242 ns
     - +0.101, +0.008, -0.031 ns
   * - Hold delay cells
     - 195
     - 400 (the limit)
   * - Antenna diodes; nets over the ratio at the end
     - 2,437; 391
     - 2,497; not read
   * - Max slew violations (``5_1_electrical.rpt``)
     - 1,013 pins, worst 2.30 ns against 0.5 ns
     - not read
   * - Cells
     - 171,911
     - 161,797

Setup at the end of the stage is 0.52 ns better than run 25's. The worst
paths still run inside lane 12, from its own gate's registers to the
work-value registers under an inferred gate, with the launch clock about
1.6 ns after the capture clock, behind the gate balance's loaded tap net.
The worst hold endpoints at ff are the input unit's write-data registers
(``writer_wdata``, -0.24 ns), which the mending had treated on the
detoured routes. No repair of slew follows the global routes, so the slew
misses wait for the ECO stage.

Not run
=======

Detailed routing, the ECO stage, the final and sign-off were not run on
run 26: setup and hold on the global routes (-1.294 ns and -0.278 ns) are
too far off for a routing of about three hours to be worth its time. Gate-level simulation was not
run on the lane change; CI's coverage step passed on it (commit
``090903e``).
