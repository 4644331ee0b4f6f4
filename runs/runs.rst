.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

==========
Flow Runs
==========

Each run of the flow that decided something is listed in the following
table, with its record. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95.
Up to run 04 the clocks are ideal and the parasitics are placement
estimates. From run 05 the clocks are propagated through the built tree,
with placement estimates unless the row names global routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 01, 16 lanes
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 134,212 cells
   * - 01, 14 lanes
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 78,249 cells
   * - 03
     - global placement, stalled
     - not run
     - not run
     - not run
     - not run
     - not run
     - 78,249 cells
   * - 04, before
     - detailed placement
     - -1.786
     - -386.7
     - not run
     - not run
     - not run
     - 866,870 um2 cells, 51.69%
   * - 04, after
     - detailed placement
     - -0.332
     - -8.6
     - not run
     - not run
     - not run
     - 983,232 um2 cells, 54.18%

   * - 05, gates from 4 flops
     - clock tree and repair
     - -1.109
     - not read
     - 0.004
     - not run
     - not run
     - 151,422 instances
   * - 05, gates from 32 flops
     - clock tree and repair
     - -0.360
     - not read
     - 0.031
     - not run
     - not run
     - 152,085 instances
   * - 06, first settings
     - global routing
     - not read
     - not read
     - not read
     - 4,985
     - not run
     - 152,085 instances
   * - 06, taken
     - global routing, global-route parasitics
     - -2.756
     - not read
     - -0.140
     - 470
     - not run
     - 152,085 instances
   * - 07
     - detailed routing
     - see record
     - see record
     - see record
     - none
     - 0 after 43 passes
     - 152,085 instances and 633 antenna nets

   * - 08, met3 and met4 kept
     - global routing, global-route parasitics
     - -1.591
     - not read
     - -0.007
     - 0
     - not run
     - 152,085 instances
   * - 10, met1 and met2 at 20%, 10%
     - detailed routing, stopped
     - not read
     - not read
     - not read
     - 0
     - 4,122 after 10 passes
     - 152,085 instances
   * - 10, met1 and met2 at 30%, 20%
     - detailed routing, stopped
     - not read (-2.260 at global routing)
     - not read
     - not read
     - 0
     - 384 after 16 passes
     - 152,085 instances
   * - 10, run 06's settings
     - sign-off of the routed GDS
     - -2.272
     - -460.3
     - -0.216 (ss), -0.110 (ff)
     - 470
     - 0, 633 antenna nets
     - 78,147 synthesized cells, 112.78 mW
   * - 11, 6.0 ns mapping target
     - global routing, global-route parasitics
     - -1.022
     - not read
     - -0.052
     - 0
     - not run
     - 151,381 instances
   * - 12, run 06's settings, global routing
     - global routing, global-route parasitics
     - -1.167
     - not read
     - -0.235
     - 0
     - not run
     - 151,381 instances
   * - 12, sign-off of the routing
     - sign-off of the routed GDS, no ECO
     - -0.909
     - -115.0
     - -0.264 (ss), -0.295 (tt), -0.156 (ff)
     - 0
     - 0, 581 antenna nets
     - 80,726 synthesized cells, 112.96 mW
   * - 13, global routing
     - global routing, global-route parasitics
     - -1.309
     - not read
     - +0.048 (ss), -0.098 (ff)
     - 0
     - not run
     - 152,637 instances
   * - 13, detailed routing
     - detailed routing, clean after 28 passes
     - not run
     - not run
     - not run
     - 0
     - 0 (router)
     - 152,637 instances
   * - 14, clock tree
     - tree and repair, placement estimates
     - -0.041
     - not read
     - +0.183 (ss), +0.081 (tt), +0.029 (ff)
     - not run
     - not run
     - 151,804 instances
   * - 14, global routing
     - global routing and hold repair, global-route parasitics
     - -1.546
     - not read
     - +0.218 (ss), +0.095 (tt), +0.051 (ff)
     - 0
     - not run
     - 151,957 instances
   * - 14, final, sign-off
     - detailed routing (30 passes, 2 left) to the final; ``signoff run``
     - -0.963
     - -145.8
     - +0.069 (ss), +0.040 (tt), -0.032 (ff)
     - 0
     - 2 (router), 120 (kit deck), 573 antenna nets
     - 109,867 placed cells, 114.99 mW
   * - 15, final, sign-off
     - detailed routing (14 passes, clean) to the final; ``signoff run``
     - -1.262
     - -171.6
     - -0.023 (ss), -0.097 (tt), -0.034 (ff)
     - 0
     - 0 (router), 0 (kit deck), 563 antenna nets
     - 109,899 placed cells, 115.05 mW
   * - 16, placement
     - placement, lane RTL change
     - +0.611
     - 0
     - not run
     - not run
     - not run
     - 1,055,072 um2 cell area
   * - 16, tree
     - tree and repair
     - -0.505
     - not read
     - +0.245 (ss), +0.076 (tt), +0.027 (ff)
     - not run
     - not run
     - 159,017 instances
   * - 17, placement
     - placement, repair margins
     - +0.549
     - 0
     - not run
     - not run
     - not run
     - 1,061,040 um2 cell area
   * - 17, tree
     - tree, band move, gate balance and repair
     - +0.038
     - not read
     - +0.129 (ss), +0.062 (tt), +0.022 (ff)
     - not run
     - not run
     - 159,093 instances
   * - 17, global routes
     - tree again with the second band move, 3 congestion passes, hold
       delay cells, antenna repair
     - -1.182
     - not read
     - -0.120 (ss), -0.124 (tt), -0.108 (ff)
     - 1,383
     - not run
     - 161,561 instances
   * - 18, placement trial
     - detailed placement with a blockage over the strip above the
       decision macros; overflow from a 3-pass global routing of the
       placed database without a tree (run 17's placement: 775); not
       taken
     - -0.002
     - not read
     - not run
     - 4,746
     - not run
     - 1,067,762 um2 cell area
   * - 19, placement
     - detailed placement, one level of clock gates
     - +0.251
     - not read
     - not run
     - 269 (3 passes, no tree)
     - not run
     - 1,075,065 um2 cell area
   * - 19, tree
     - tree, band move, gate balance and repair
     - -0.126
     - not read
     - +0.071 (ss), -0.047 (tt), -0.084 (ff)
     - not run
     - not run
     - 158,882 instances
   * - 19, global routes
     - 3 congestion passes, 106 hold delay cells, antenna repair
     - -1.283
     - not read
     - +0.036 (ss), -0.026 (tt), -0.065 (ff)
     - 1,085
     - not run
     - 161,602 instances
   * - 20, placement trial
     - detailed placement with the decision macros at the first band and
       the interface pins left of them; overflow as for run 18; not taken
     - -0.042
     - not read
     - not run
     - 4,058 (3 passes, no tree)
     - not run
     - not read
   * - 21, tree
     - run 19's tree, gate outputs buffered, gate balance and repair
     - +0.070
     - not read
     - +0.249 (ss), +0.081 (tt), +0.040 (ff)
     - not run
     - not run
     - 158,790 instances
   * - 21, global routes
     - 3 congestion passes, 127 hold delay cells, antenna repair
     - -1.252
     - not read
     - +0.178 (ss), +0.024 (tt), -0.017 (ff)
     - 1,075
     - not run
     - 161,399 instances
   * - 22, placement (trial)
     - detailed placement, no inferred gates inside the lanes (not in
       the committed flow)
     - -0.395
     - not read
     - not run
     - 12,796 (3 passes, no tree)
     - not run
     - 1,140,040 um2 cell area
   * - 22, tree (trial)
     - tree, gate outputs buffered, gate balance and repair
     - -1.901
     - not read
     - +0.210 (ss), +0.065 (tt), +0.042 (ff)
     - not run
     - not run
     - 159,662 instances
   * - 23, placement (trial)
     - run 22's netlist placed at density 0.70 (run 22's record)
     - -1.286
     - not read
     - not run
     - 2,792 (3 passes, no tree)
     - not run
     - not read
   * - 24, placement (trials a to c)
     - run 19's netlist, the placer's exclusive region for the units right
       of the junction; diverged (``GPL-0307``) or stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - 24, placement (trial d)
     - run 19's placement with the cells moved across the fence's edge
       and legalized by side (run 24's record)
     - -78.11
     - -26,248.77
     - not run
     - 203,331 (3 passes, no tree)
     - not run
     - not read
   * - 24, placement (trial e)
     - run 19's netlist, the upper decision macro at the leg's top, one
       channel of 181.5 um
     - -1.03
     - -33.41
     - not run
     - 5,796 (3 passes, no tree)
     - not run
     - not read
   * - 24, placement (trial f)
     - run 19's netlist, soft blockages over the strip and the decision
       channel
     - -1.18
     - -34.51
     - not run
     - 572 (3 passes, no tree)
     - not run
     - not read
   * - 24, global routes
     - run 21's tree, 30 congestion passes, hold mending, antenna repair
     - -2.150
     - not read
     - -0.127
     - 384
     - 372 after 16 passes, stopped
     - 161,650 cells
   * - 25, global routes
     - run 21's tree, late gates moved up from their own tap, 30
       congestion passes, hold mending, antenna repair
     - -1.815
     - not read
     - -0.031
     - 424
     - not run
     - 161,797 cells
   * - 26 a, placement
     - run 25's RTL, scaled wire estimate, stacked decision pair
     - -0.364
     - -3.144
     - not read
     - 3,372 (probe)
     - not run
     - 58.72% utilization
   * - 26 stacked, placement
     - lane retiming, scaled wire estimate, stacked decision pair
     - -0.326
     - -2.217
     - not read
     - 13,062 (probe)
     - not run
     - 59.14% utilization
   * - 26 stacked, tree
     - as above, after the tree stage's repair
     - -2.744
     - not read
     - +0.030
     - not run
     - not run
     - 169,739 cells
   * - 26, placement
     - lane retiming, scaled wire estimate, split decision pair
     - -0.185
     - -1.343
     - not read
     - 318 (probe)
     - not run
     - 58.99% utilization
   * - 26, tree
     - half-step gate balance (commit ``090903e``), after the stage's
       repair
     - -0.866
     - not read
     - +0.031
     - not run
     - not run
     - 169,279 cells
   * - 26, global routes
     - clock nets out of the antenna repair, every net routed again at the
       end (commit ``914c344``), 30 congestion passes, hold mending,
       antenna repair
     - -1.294 (-0.985 before repair)
     - not read
     - -0.242
     - 0 first, 105 final (report)
     - not run
     - 171,911 cells

Records: ``01_trial_synthesis.rst``, ``02_mutant_baseline.rst``,
``03_placement_stall.rst``, ``04_first_placement.rst``,
``05_clock_tree.rst``, ``06_global_route.rst``, ``07_detailed_route.rst``,
``08_global_route_layers.rst``, ``09_lane_mapping.rst``,
``10_detailed_route.rst``, ``11_mapping_target.rst``,
``12_mapping_target_route.rst``, ``13_clock_gates_eco.rst``, ``14_ring_joins_port_registers.rst``,
``15_supply_fixes.rst``, ``16_lane_paths.rst`` (not routed),
``17_gate_balance.rst`` (open), ``18_junction_strip.rst`` (placement
trial), ``19_flat_gates.rst`` (open, not routed),
``20_decision_right.rst`` (placement trial), ``21_gate_buffers.rst`` (open,
not routed), ``22_lane_gates.rst`` (trial), ``24_route_passes.rst`` (open), ``25_gate_taps.rst`` (open, not routed),
``26_junction_split.rst`` (open). Run 09 measured
synthesis alone and has no row. Sign-off figures are in ``signoff.csv``.
