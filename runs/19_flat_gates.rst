.. ===========================================================================
.. 19_flat_gates.rst : one level of clock gates
.. ===========================================================================

=========================================
Run 19: One Level of Clock Gates (open)
=========================================

Run 19 builds the RTL of run 17 from a clean build folder with the flow of
commit ``2e45bfe``: synthesis now moves every clock gate that sat behind a
unit's gate onto the ungated clock, with the AND of both enables
(``flow/flatten_gates.py``). Placement, tree and global routing ran with
``make place`` and ``make global-route`` at 3 threads, in build folder
``run19``, beside run 17's detailed routing. It has no detailed routing.

Cause
=====

Synthesis gave 134 clock gates: 16 of the RTL (a gate for each lane, the
BCH unit and the label store) and 118 for register enables of 32 flops or
more. 106 of the inferred gates sat behind a unit gate, 7 in each lane and
8 in the BCH unit, so their registers had two gates and two subtrees
between them and the port. On run 17 the tree put such registers up to
1.5 ns after registers of one gate level, on the launch side of the worst
setup paths, and the gate balance could move an inner gate only within its
outer gate's domain (run 17's record, Clock domains after the balance).

Change
======

After the clockgate pass, synthesis writes the design as JSON and
``flow/flatten_gates.py`` moves each inner gate's clock input to its outer
gate's clock input and gives it the AND of both enables. Both gates' latches
close at the same rising edge of the clock, so the gated clock passes the
same edges; the script stops if the two test enables differ or gates clock
each other. It moved 106 of 134 gates. The synthesized netlist has 86,625
cells (run 17: 86,046) and 2,199,972 um2 (2,198,033 um2).

Checks of the change:

- ``signoff run --only rtl,equiv,structure`` on a scratch database read
  from the flattened netlist (no scan, no layout): ``rtl`` passed, 6 of 6
  items, in 853 s, so the netlist is proved to match the RTL with
  ``scan_en`` = 0. ``structure`` failed only on the unstitched scan ports,
  as it must on a netlist without scan.
- ``tests/flatten_gates/test.py`` on three small designs (three gate
  levels, different test enables, a loop), and ``negative.sh``, where three
  broken copies of the script each fail the tests. Both run in CI.
- ``make check-floorplan`` and ``signoff run --early`` on run 19's placed
  database: pass (early: lock, placement, constrained, sdc, exceptions).

Figures
=======

From the stage reports, at ss unless named:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 17 (``run17b``)
     - Run 19
   * - Setup after placement
     - +0.549 ns
     - +0.251 ns
   * - Overflow, 3-pass routing of the placed database, no tree
     - 775
     - 269
   * - Gate balance, worst domain offset in the last pass
     - 1.040 ns, 47 gates off
     - 0.563 ns, 46 gates off
   * - Setup after the tree's repair
     - +0.038 ns
     - -0.126 ns (-0.190 ns in repair, 2 endpoints)
   * - Hold after the tree's repair, ss / tt / ff
     - +0.129 / +0.062 / +0.022 ns
     - +0.071 / -0.047 / -0.084 ns
   * - Setup on the global routes
     - -1.182 ns
     - -1.283 ns
   * - Hold on the global routes, ss / tt / ff
     - -0.120 / -0.124 / -0.108 ns
     - +0.036 / -0.026 / -0.065 ns
   * - Hold delay cells at global routing
     - 105
     - 106
   * - Antenna diodes and jumpers at global routing
     - 2,361 and 379
     - 2,614 and 415
   * - Global routing overflow
     - 1,383
     - 1,085 (met1 268, met2 110, met3 562, met4 145)
   * - Register clock latency, mean and range
     - 7.58 ns, 5.67 to 8.81 ns
     - 5.86 ns, 4.23 to 6.74 ns
   * - Clock pins over 150 ps at tt
     - 307 of 16,267
     - 446 of 16,035
   * - Instances after global routing
     - 161,561
     - 161,602

The latency and clock slew rows come from ``make clock-report
CLOCK_STAGE=5_1_global_route`` on each run's global-route database; the
others from ``3_place.rpt``, ``4_cts.rpt``, ``5_1_global_route.rpt`` and
the stage logs. Run 19's placement probe and run 17's were routed by the
same scratch script (run 18's record).

The layout after the tree stage:

.. image:: ../doc/figures/run19_tree_stage.png
   :width: 100%

What it shows
=============

The registers' mean clock latency fell by 1.7 ns at ss, and the spread by
0.5 ns, with the inner gates now on the ungated clock; hold on the global
routes came within 0.07 ns of zero at every corner (after 106 delay
cells), and overflow fell from 1,383 to 1,085. Setup did not improve. The
worst path after the tree runs inside lane 12, from ``best_value[8]`` to
``unit_choice[4]``, with its launch clock at 6.72 ns against 5.26 ns at
capture; on the global routes the worst runs inside lane 7, from
``llr_store[3][7]`` to ``work_value[4][5]``, 11.57 ns of logic and wire
with the launch clock at 6.97 ns against 5.35 ns:

.. code-block:: text

   Startpoint: u_lane[7].llr_store[3][7]_reg
   Endpoint: u_lane[7].work_value[4][5]_reg
     6.97   clock network delay (propagated)
    18.54   data arrival time
     5.35   clock network delay (propagated), capture
    -0.40   clock uncertainty
     0.24   clock reconvergence pessimism
    -0.44   library setup time
    -1.28   slack (VIOLATED)

So 1.5 ns of skew still lies between registers of one lane, now between
gates of one level, and the lane's logic leaves no room for it. Clock
slew at tt got worse (446 pins over 150 ps, against 307), most at gate
outputs with a few distant loads.
