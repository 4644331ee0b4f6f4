.. ===========================================================================
.. 13_clock_gates_eco.rst : split clock gates, slew-aware tree and the ECO
.. ===========================================================================

=================================================
Run 13: Split Clock Gates, Tree Slew and the ECO
=================================================

Run 12's netlist (the 6.0 ns mapping target), floorplan and placement are
rebuilt unchanged from a clean build folder. This run changes the clock
tree stage and the ECO stage, and takes the final database from the ECO.

Changes
=======

Clock tree stage (``flow/lib/cts.tcl``, ``flow/lib/clone_gates.tcl``,
``flow/lib/clock_slew.tcl``, settings in ``flow/gc_decoder/layout.tcl``):

- Flat synthesis gives one clock gate to each enable, and on this
  placement 11 gates had loads spread over more than a millimetre (for
  example 137 registers over 1,404 by 596 um behind one
  ``sky130_fd_sc_hd__sdlclkp_1``). Each gate's loads are now binned on a
  400 um grid, and every bin with at least 16 loads gets a copy of the
  gate, on the same clock, enable and test-enable nets, at the centre of
  its loads: 56 copies of 134 gates. Every gate is sized to
  ``sdlclkp_4``.
- The tree builder characterises its wire segments to 200 ps at ss
  (``configure_cts_characterization -max_slew``) in place of the
  buffers' Liberty limit of 1.5 ns.
- ``repair_clock_nets -max_wire_length 300``: the 1.5 mm wire from the
  ``clk`` port on the left edge to the tree's root had no repeater, with a
  1.05 ns slew at tt on placement estimates. 66 clock wires got 153
  repeaters.
- Tree buffers whose loads exceed 220 ps at ss are upsized to
  ``clkbuf_16`` after the tree is built (43 here).

ECO stage, now two stages (``flow/lib/eco.tcl`` writes ``5_3_eco_repair``,
``flow/lib/eco_route.tcl`` writes ``5_3_eco``):

- Repair loads the tt corner as well, since sign-off judges hold there
  too (run 12 missed hold by 0.295 ns at tt against 0.156 ns at ff).
- ``scan_in[3]`` gets a port buffer, like ``rst_core_n`` and
  ``scan_mode``.
- The detailed placer runs once before ``insert_buffer``: a trial of the
  repair on this run's global routes stopped with signal 8 in
  ``insert_buffer`` (``pointOffMacro``) until it had. On the legal
  placement it moves no cell.
- The tree buffers over the ss slew target are upsized again on the
  routed extraction.
- ``repair_antennas`` takes ``-allow_congestion``. By the router's public
  source, read here and not tested on this block, the command otherwise
  clears the global router's allow-congestion setting, and where its
  incremental global routing has overflow it marks the repaired nets'
  guides congested, which the detailed router refuses (DRT-0352, as in
  run 12's ECO).
- The first routing's antenna nets are repaired on its wires ahead of the
  ECO's routing, so that one routing lays the diodes and the repaired
  nets. A routing of this block costs at least three full passes of about
  20 minutes, so no antenna round follows it (``antenna_rounds`` = 0);
  what the rerouted nets break is reported.
- The first routing stops after 32 passes (run 12 had 4 violations left
  after 30 and took 64 to clear them), and the ECO routing after 40.

Clock tree
==========

The tree stage was run six ways on this placement, each in a build
folder of its own, and read with ``make clock-report`` (placement
estimates; slew with the typical cells, latency at ss). Setup and hold are
the stage's own report after its repair.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Clock pins over 150 ps at tt
     - Worst clock-pin slew at tt
     - ``clk`` latency, mean (range), ss
     - Port registers beyond 0.5 ns
     - Delay buffers
     - Setup / hold after repair (ns)
   * - split and sized gates only (v1)
     - 963 of 15,696
     - 1,050 ps, the ``clk`` port wire
     - 7.30 ns (6.25 to 8.80)
     - 38 of 60
     - 335
     - -0.111 / +0.039
   * - v1 with the 200 ps characterisation, 300 um clock-wire repeaters
       and upsizing (this run, v2)
     - 568 of 15,849
     - 286 ps
     - 7.44 ns (5.57 to 9.11)
     - 51 of 60
     - 335
     - -0.408 / +0.031
   * - v2 with 600 um between tree buffers (v3)
     - 657 of 15,748
     - 319 ps
     - 7.15 ns (5.43 to 9.33)
     - 49 of 60
     - 237
     - -0.289 / +0.039
   * - v3 with repeaters on clock wires over 700 um only (v4)
     - 841 of 15,591
     - 432 ps
     - 6.02 ns (4.81 to 7.25)
     - 35 of 60
     - 237
     - +0.004 / +0.036
   * - v4 with gates split on a 200 um grid (v7, 108 copies)
     - 504 of 15,771
     - 366 ps
     - 6.63 ns (4.97 to 7.72)
     - 56 of 60
     - 313
     - -1.362 / +0.029

Splitting the gates did not remove the delay buffers: the registers'
latency still spreads over 2.5 ns or more, and the tree builder still puts
a chain of nine ``clkbuf_16`` delay buffers at the root of the ungated
register tree to match the gated subtrees (v1, path to
``u_feed.lane_valid_reg``). The 300 um clock-wire repeaters of v2 widen
that spread, because they are added after the tree is balanced. v4 has
the lowest latency, the narrowest spread and the best slack, but more slew
misses than v2; it was found while this run's routing was under way and
has not been routed. This run keeps v2. A fifth trial, v4 with the tree
builder's ``-balance_levels``, gave the same delay buffers and the same
slack as v4. Splitting the gates finer (v7) added delay buffers and lost
1.4 ns of slack.

``make clock-report`` on this run's tree (v2), excerpt:

.. code-block:: text

   clock pins 15849, over 150 ps at tt 568
      286 ps   16 pins  clknet_0_lane_clk\[8\]_regs (sky130_fd_sc_hd__clkbuf_16)
      280 ps   16 pins  clknet_0_lane_clk\[9\]_regs (sky130_fd_sc_hd__clkbuf_16)
      279 ps   16 pins  clknet_0_lane_clk\[4\]_regs (sky130_fd_sc_hd__clkbuf_16)
      269 ps   16 pins  clknet_0_clknet_gate_copy_123_1_regs (sky130_fd_sc_hd__clkbuf_16)
   clk: 12222 registers, latency mean 7.44 ns, from 5.57 to 9.11 ns at ss; 51 of 60 port registers beyond 0.5 ns of the mean
   ch_clk: 180 registers, latency mean 0.89 ns, from 0.88 to 0.90 ns at ss; 0 of 170 port registers beyond 0.5 ns of the mean

The worst nets are the roots of gated subtrees, each a ``clkbuf_16``
driving 16 branches spread over the subtree's area. The driver is
already the strongest clock buffer, so upsizing cannot mend them; by
reasoning, not by trial, a level of buffers nearer the branches or a
smaller branching factor at the subtree root would.

Global routing
==============

With run 06's layer settings, as in run 12:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - This run
   * - Global-route overflow
     - 0
     - 0
   * - Usage of the tracks
     - 28.58%
     - 28.91%
   * - Global wire length (um)
     - 6,359,226
     - 6,437,934
   * - Setup WNS on global-route parasitics (ns)
     - -1.167
     - -1.309 (``u_lane[11].work_flag[2]_reg``)
   * - Hold WNS, ss / ff (ns)
     - -0.224 / -0.235
     - +0.048 / -0.098
   * - Instances
     - 151,381
     - 152,637

Detailed routing
================

The first routing (32 passes at most, eight threads) came out clean after
28 passes, in 3 hours 17 minutes. Its violations after each pass:

.. code-block:: text

   78368 51278 48692 13888 4051 2126 1138 898 665 585 454 162 134 91
   89 89 13 13 12 12 10 10 3 3 1 1 1 0

The first four passes took 21 to 24 minutes each, the next four 3 to 9.
Passes 10 to 14 and 17 took seven to thirteen minutes each, with the
router mostly on one thread, on met1 shorts and spacing (259 met1 shorts
and 100 met1 spacing markers of the 454 after the eleventh); the rest
took seconds to four minutes. Wire length is 4,749,667 um with
818,917 vias. This routing is run 13's ``5_2_route``.

Sign-off of the routing
=======================

As in run 12, the routing went straight to the final database (``make gds
views FINAL_SOURCE=5_2_route``), and ``signoff run`` ran on its GDS with
five jobs (``--out build/signoff/route13``), beside the ECO stages. Against
run 12:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 12
     - Run 13
   * - Setup WNS at ss (ns)
     - -0.909, 553 endpoints, 115 ns in all
     - -0.750, 816 of 28,282 endpoints, 169.2 ns in all
   * - Hold WNS ss / tt / ff (ns)
     - -0.264 / -0.295 / -0.156
     - -0.154 / -0.116 / -0.051, 10 to 15 endpoints
   * - Clock slew at tt
     - 722 ps, 164 pins
     - 355 ps, 33 pins (u_lane[13].llr_store[1][58]_reg/CLK)
   * - Port skew, ``clk``, func at ss
     - 0.636 ns, 13 of 58
     - 1.531 ns, 49 of 58 (also over at tt, 0.764 ns, and in shift,
       1.531 against 1.2 ns)
   * - Slew pins over at ss
     - 2,754
     - 2,912, worst 2.259 ns
   * - Capacitance pins over at ss
     - 1 (an SRAM output)
     - 1 (place66020/X, 265.5 fF against 198.7 fF)
   * - Ports without a buffer
     - ``rst_core_n``, ``scan_in[3]``
     - ``out_ready``, ``rst_core_n``, ``scan_in[1]``
   * - Antenna nets
     - 581
     - 600
   * - Router's check
     - 0
     - 0

The tree of this run halves the clock slew and meets hold far better on
the unrepaired routing, but the port registers' latency moves 1.5 ns off
the mean: the tree balances only internal registers, and the repeaters
added after it (v2) widen the spread. The ports that lose their buffer
change from run to run; which step removes them (probably the unbuffer
move of ``repair_timing``) has not been read.

Own checks on this final: ``make check-supply``, ``make scan-final`` (9
chains, 1,653 cycles), ``make sram-margin-final`` (worst hold 0.487 ns,
worst setup 0.796 ns) and the IR check pass; the IR check, run by hand with
this sign-off's activity (``make check-ir`` reads the default sign-off
folder), gave 2.833 mV (0.157%) on VDD and 1.796 mV (0.100%) on VSS.
``make check-rules`` fails on trunk share, 87.8% of 142,113 um on met3 and
met4 (met1 4,094 um, met2 13,181 um), as on run 12.

ECO stages on this routing
==========================

``make extract`` and then ``make eco``. The repair stage
(``5_3_eco_repair``, eight threads, 7 minutes), from its report on the
routing's extraction, ss / ff / tt:

.. code-block:: text

   before    setup -0.625 / +3.444 / +2.454   hold -0.227 / -0.128 / -0.190
   repaired  setup -0.155 / +3.507 / +2.550   hold +0.118 / +0.050 / +0.063

   repair_design   898 slew and 1 capacitance pins, 715 resized, 113 buffers
   tree drivers    10 upsized
   repair_timing   setup -0.625 ns to -0.155 ns, 546 to 4 endpoints,
                   374 resized, 2 buffers, 2 cloned, 106 pin swaps
   repair hold     295 endpoints, 41 buffers, worst +0.050 ns
   legalization    22,571 um in all, at most 210.4 um
   rerouted nets   4,218

The routing stage (``5_3_eco``) began with ``repair_antennas``, which
found 1,485 nets over the ratio, against 600 that sign-off finds on the
routing itself (below); by the example on ``gcd`` below, the 4,218
unwired nets were judged on wires made from their global routes. It
inserted 3,004 diodes (GRT-0243 on
one net). The detailed router then read the guides without DRT-0352 and
was still routing when this record was written.

ECO trial on global routes
==========================

The ECO's repair part was run once on this run's global routes, with
global-route parasitics in place of the extraction, in a build folder of
its own, to find faults before the routing ended:

- ``insert_buffer`` stopped with signal 8 in the detailed placer's
  ``pointOffMacro``. Run once before it, the detailed placer moved no cell
  (total displacement 0.0 um) and the three port buffers went in. The
  stage now does so.
- ``repair_design`` mended 636 slew and 3 capacitance pins (519 resized,
  154 buffers), and the slow tree drivers were upsized (7).
- ``repair_timing -setup`` began at -1.377 ns on 2,425 endpoints and was
  stopped after 15 minutes in its first pass, to free the cores for the
  routing. The rest of the stage was not run in this trial.

ECO antenna order on the flow's example
=======================================

The ECO's new order (timing edits, wires of changed nets removed,
incremental global routing, then ``repair_antennas`` on the remaining
detailed wires, then one detailed routing) was tried on the flow's own
``gcd`` example for sky130hd, routed by the stock flow in a scratch
folder, with scripts that were not committed: ten ``nand2_1`` cells
upsized, legalised, and their nets' wires removed; then, in a second
session, ``repair_antennas -iterations 1 -ratio_margin 80
-allow_congestion`` (the high margin, so that some nets count as
violating) and ``detailed_route``.

- It inserted 7 diodes, and the routing ended with 0 violations and
  ``check_antennas`` found 0 nets. No DRT-0352.
- ``repair_antennas`` made wires from the global routes for the nets that
  had none (320 of 498 signal nets wired before it, 485 after), and left
  them: the router's first pass then found 18,288 violations, against 235
  without the antenna repair, and needed 5 passes (4 minutes) against 4
  (1 minute). On this block that may lengthen the ECO's routing.
- Without ``-allow_congestion`` the example also routed clean, since its
  global routing has no overflow; it does not show the DRT-0352 failure.

Open after this run
===================

- The first routing, then ``make extract eco``, ``make gds views
  FINAL_SOURCE=5_3_eco`` and ``make signoff``. Each figure of the README
  stays run 12's until then.
- The tree: v4's settings route and time better on placement estimates,
  but slew at the subtree roots and the registers' latency spread remain.
  Port registers need their own balancing, since the tree builder
  balances only the internal registers.
- Routing time: the met1 shorts that hold the router for many passes
  have not been located.
