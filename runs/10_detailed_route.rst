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

It routed clean in 43 passes, as in run 07, and again found 633 antenna nets.
Its antenna repair round was stopped for time, and the final database,
GDS, netlists, SPEF and both Liberty views were made from the first clean
routing (``make gds views FINAL_SOURCE=5_2_1_route``). The layout picture
is ``doc/figures/final_layout.png``.

Sign-off
========

The whole ``signoff run signoff/gc_decoder.toml`` ran on that GDS, in both
modes at all corners, in 32 minutes on 12 jobs. The verdict was FAIL, with
22 checks passed. The failed items are listed in ``signoff/pending``. The
following lines are from the report.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1658 s
   PASS  routing      6 of 6 items passed, 612 s
   FAIL  lvs          opens: VDD is in 7 pieces, ... VSS is in 7 pieces
   FAIL  grid         connected/VDD, connected/VSS
   ERROR ir           VDD is not in one piece; see the check grid
   FAIL  antenna      633 nets break an antenna rule (ratio 960.55, at most 400)
   FAIL  slack        setup/func/ss_100C_1v60 -2.2718 ns, 1882 of 28226 endpoints
                      hold/func/ss_100C_1v60 -0.21612 ns, 19 endpoints
                      hold/func/ff_n40C_1v95 -0.11005 ns, 44 endpoints
   FAIL  clocks       port_skew 0.6814 ns (at most 0.5), clock slew 738 ps at tt
   FAIL  electrical   2930 slew pins over at ss, 13 capacitance pins,
                      rst_core_n with no port buffer
   PASS  power        112.78 mW

The project's own checks on the same final database gave the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-supply``
     - pass: grid in one piece with 74 strap pins for each supply, every ring side a pin
   * - ``make scan-final``
     - pass: 9 chains shifted in 1,653 cycles
   * - ``make xstate``
     - pass on three seeds
   * - ``make sram-margin-final``
     - fail: ``u_llr1.u_sram`` port 1 hold margin -0.003 ns on routed parasitics
   * - ``make check-rules``
     - did not run: ``scripts/check_rules.py`` stops at ``odb.dbShape_getViaBoxes``, whose Python binding wants a vector argument, on the first via of a routed net

Not run
=======

The ECO stage (``flow/lib/eco.tcl``) and the separate extraction
(``flow/lib/extract.tcl``) are written and have not run. The final report's
own slack (``reports/6_final.rpt``, setup +0.958 ns at ss) disagrees with
sign-off's -2.272 ns and has not been explained.
