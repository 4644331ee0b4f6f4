.. ===========================================================================
.. 10_detailed_route.rst : detailed routing of the run 08 settings
.. ===========================================================================

=====================================
Run 10: Detailed Routing After Run 08
=====================================

The global routing of run 08 (20% of met1 and 10% of met2 left to the
detailed router, none of met3 and met4) was routed in detail on 8 threads.
It did not converge. The violations after each pass were as follows.

.. code-block:: text

   91696 64354 61794 20956 9731 7108 5879 5131 4627 4122

The first routing of run 07, with 30% and 20% left on met1 and met2, had
fallen to 427 by its ninth pass. Here the passes from the fifth on took
about nine minutes each while the router used under three of its eight
threads, so the violations sat in a few dense places. They were shorts and
spacing on met1 and met2, where the cells' pins are reached.

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Metal Spacing        0    689      0    323      0     60      0
   Short                0   2079      2    830      0    115     18

The lane area is where placement is densest (up to 93% of cell area in a
100 um square), so the reserve on met1 and met2 was raised. The router
writes no marker file before it ends, so where the violations sat was not
read. The run was stopped after ten passes.

Global routing between the two
==============================

Two more settings were routed globally from the same clock tree database,
each keeping every met3 and met4 track. The following table gives them
beside run 08's.

.. list-table::
   :header-rows: 1

   * - Left on met1, met2
     - Overflow
     - Usage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - 20%, 10% (run 08)
     - 0
     - 24.5%
     - -1.591
     - -0.007
   * - 25%, 15%
     - 0
     - 25.6%
     - -1.575
     - -0.060
   * - 30%, 20%
     - 0
     - 26.6%
     - -2.260
     - -0.133

Both were then routed in detail side by side, on 8 threads each. After
one pass each (76,549 and 84,494 violations, at about twice the time of a
pass alone) the second was stopped, so that the first, whose met1 and met2
reserve equals run 07's, ran alone. Its violations after each pass were as
follows.

.. code-block:: text

   76549 49345 46051 13628 5648 3394 2783 2184 1631 1129 651 570 411 406 396

From the thirteenth pass the router used one thread for about ten minutes a
pass, so the rest sat in one place, again shorts and spacing on met1 and
met2.

.. code-block:: text

   Viol/Layer        met1   met2
   Metal Spacing      110     36
   Short              212     48

Routing of run 06's global routes
=================================

Since neither new setting converged in time, run 06's global routing (30%,
20%, 5% and 5% left to the detailed router, 470 overflow at the notch
corner, -2.756 ns setup on global-route parasitics), which run 07 had routed clean
in 43 passes, was routed in detail again, on 8 threads, beside the stalled
run.
