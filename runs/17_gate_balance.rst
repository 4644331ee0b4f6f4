.. ===========================================================================
.. 17_gate_balance.rst : clock gates at their loads, band-free clock trunks
.. ===========================================================================

======================================================
Run 17: Clock Gate Balance and Band-Free Trunks (open)
======================================================

Run 17 builds the RTL of run 16 (lane change of commit ``faa6afa``) from a
clean build folder with the flow of commit ``827ecdc``, which adds the
repair margins of commit ``23b2f05`` to run 16's flow. Placement ran with
``make place`` at 4 threads. The tree stage was then changed while the run
went on, as recorded below, and each change was run from the saved
database of the stage before it.

Placement
=========

Setup at ss after placement was +0.549 ns (run 16: +0.611 ns, without the
repair margins), at 55.2% utilization of the L's rows.

Clock gates
===========

Run 16's tree left one BCH endpoint at -0.505 ns after repair, with 2.4 ns
of skew between registers of ``u_bch_gate`` and of one of its copies. The
tree on run 16's placement was read net by net:

- 68 of the 195 gates and copies lay more than 150 um from the centre of
  their loads, the worst 888 um. Gates that were not split stayed where
  global placement had put them, copies sat at the centre of their first
  bin before stray loads joined it, and a gate inside another gate's
  domain moved after the outer gate had binned it.
- After the tree the gates' output nets spanned up to 1.5 mm, with up to
  1.58 ns of slew at ss. On run 15's final such a net (274 fF on
  ``clkgate_copy_92_1``) put 1.49 ns of skew into the worst setup path.
- The launch side of the failing BCH path passed six delay buffers of the
  tree builder and two long-wire repeaters ahead of ``u_bch_gate``, and
  the capture side three delay buffers below its copy.

Commit ``2109358`` places every gate and copy at the centre of all its
loads, inner gates first. Commit ``6701d60`` splits the tree stage at the
built tree (``4_1_tree.odb``) and moves each gate whose registers' mean
arrival lies over 0.2 ns from the clock's mean up the tree, or gives it a
delay cell, in up to six passes. The effect is given in the following
table. Each row is the tree stage's repair on placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Tree
     - Setup, ss
     - Hold, ss / tt / ff
   * - Run 16 placement, run 16 flow
     - -0.505 ns
     - +0.245 / +0.076 / +0.027 ns
   * - Run 16 placement, gates at their loads
     - -0.388 ns
     - +0.225 / +0.077 / +0.028 ns
   * - Run 17 tree, gate balance off
     - -0.388 ns
     - +0.225 / +0.077 / +0.028 ns
   * - Run 17 tree, gate balance on
     - +0.002 ns
     - +0.123 / +0.053 / +0.017 ns
   * - Run 17 tree, band move and gate balance
     - +0.038 ns
     - +0.129 / +0.062 / +0.022 ns

The balance brought the worst gate offset from 1.25 to 0.85 ns. It does
not converge further: a late gate whose own subtree is slow has no earlier
net above it in its domain (six such warnings), and gates moved up in one
pass were delayed in the next (163 moves and 64 delay cells on run 17's
tree). Before repair the worst setup at ss was -7.16 ns with balance and
-8.55 ns without.

.. figure:: ../doc/figures/run17_tree_stage.png

   Run 17 after the tree stage, written by ``flow/lib/cts_repair.tcl``

Global routing
==============

The first global routing of run 17, like run 16's, ran two rounds of 30
congestion passes with met4 overflow. Its heat map cannot be drawn without
a display, so the router's usage and capacity per gcell were read from a
scratch routing of 3 passes on the same tree (``dbGCellGrid``). 556 of the
643 met4 gcells over capacity lay inside the two reserved bands, and every
net with met4 guides across a band was a clock net (78 nets, 213 guide
segments). Clock nets that drive no register keep to met3 and met4, and a
band takes met4, so such a net with two or more pins inside one band has
no vertical layer there. Run 15 had no such net.

Two other cures were read on the same scratch routing. Allowing clocks on
met2 removed most of the overflow (met4 74), but the trunks' guides went
59% to met3 and met4 against the 90% that the rules ask. A trunk rule with
six extra met2 pitches of spacing gave 60%. Neither was taken.

Commit ``3784c4d`` moves the tree's cells on such nets just outside the
nearest band edge, in the repair stage, before the gate balance. On run 17
it moved 238 cells from 67 nets. The scratch routing of 3 passes then had
118 met4 overflow against 679, with 16 clock nets still across a band,
most of them taps that the gate and port balance placed beside drivers in
a band after the move. The move is now made again after the port
registers, which no run has yet.

Run 17's own global routing was stopped after five rounds of 30 congestion
passes, in each of which the router took the track rule off one congested
trunk and started again. The trunks named were at the notch corner
(``clknet_split_145``, ``delaynet_98_clk``, ``clknet_split_133``,
``clknet_1_1_0_clk_regs`` and ``clknet_0_clknet_gate_copy_26_1``). It was
run again with commit ``898988f``, which gives no track rule to trunks
across a band (7 nets) and repairs antennas on the global routes; that
routing was stopped in its sixth round, again on notch-corner trunks.

The tree stage was then run again from the saved tree with commit
``3784c4d``'s second band move after the port registers (build folder
``run17b``): 19 more cells left the bands, with the same figures after
repair (+0.038 ns setup, +0.129, +0.062 and +0.022 ns hold at ss, tt and
ff, 159,095 instances). Every later figure of run 17 is on this tree.

Where the legs meet
-------------------

The legs meet along x = 1,597 um, the short leg's right edge. The
decision macros fill the long leg from there to x = 2,077 um except for a
strip of 102 um above ``u_decision1``, the 90 um channel between them and
11 um under ``u_decision0``. The macros block met1 to met3, and met2 and
met4 run vertically, so the nets between the legs cross on met1 and met3
in about 200 um. Read from the tree stage's database, 500 signal nets
have pins on both sides of that edge. The congestion report of a 3-pass
routing lists 860 gcells over capacity, 628 of them within x 1,600 to
1,800 um and y 800 to 1,200 um, and 488 of the 860 at gcells of no
capacity (over the notch and over the upper decision macro's edge), which
no congestion pass can clear.

The same tree was routed in scratch sessions with the trunk rule off and
3, 10 and 30 congestion passes:

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 16 16 22

   * - Passes
     - Overflow
     - Setup, ss
     - Hold, ss
     - Hold, ff
     - Run time
   * - 3
     - 1,383
     - -1.108 ns
     - +0.028 ns
     - -0.022 ns
     - 1 min 10 s
   * - 10
     - 521
     - -1.262 ns
     - -0.598 ns
     - -0.366 ns
     - 3 min 47 s
   * - 30
     - 383
     - -2.202 ns
     - -1.042 ns
     - -0.519 ns
     - 12 min 26 s

Two other settings of the router were tried on the same tree in scratch
sessions after the stage had been changed. With
``-critical_nets_percentage 10`` and 30 passes the routing and its
figures were those of 30 passes without it. The CUGR router
(``-use_cugr``) left 72,269 of wire overflow and 7.97 m of wire (6.69 m
after 3 FastRoute passes), with -3.939 ns of setup and -3.226 ns of hold
at ss. Neither was taken.

The passes ripped up and detoured the nets around the junction, clock
nets among them: at 10 passes the capture clock of
``u_collect.spec_wdata1[26]`` arrived 1.7 ns after the placement estimate.
The stage's own 30-pass routing of this tree found 439 endpoints under
the hold margin, and that of the first tree (one band move) 304, with
setup at -1.570 ns and hold at -0.517 ns at ss (overflow 408). The hold repair on such routes is also
slow, since after each buffer the router reroutes the nets near every
congested gcell: a stack trace of the stage showed
``RepairHold::makeHoldDelay`` in ``FastRouteCore::getCongestionNets``,
and the repair made no pass in 12 minutes on the 3-pass routes either.
Both stages were stopped in that repair.

Commit ``ae01184`` takes these findings into the stage: no net keeps a
non-default rule (the trunk rule had left the trunks' met3 and met4 guide
share at 95.9% against 95.7% without it on run 14), three congestion
passes, and at global routing a delay cell on each register data pin
under the 0.05 ns hold margin, put in on placement estimates once the
pins are listed (``flow/lib/hold_mend.tcl``). A first attempt stopped on
signal 8 in ``Opendp::pointOffMacro`` (``insert_buffer`` legalizes each
cell and needs a detailed placement in the session first), and a second
in ``check_placement`` with 58 padding failures beside the antenna
repair's diodes, which the stage now legalizes again. The third attempt
ran through, with these figures from ``5_1_global_route.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Setup, ss
     - Hold, ss / tt / ff
     - Cells
   * - Global routes, 3 passes
     - -1.108 ns
     - +0.028 / +0.003 / -0.022 ns
     - 159,095
   * - 105 hold delay cells, routed incrementally
     - -1.183 ns
     - -0.023 / -0.110 / -0.111 ns
     -
   * - 2,361 diodes and 379 jumpers, legalized and routed again
     - -1.182 ns
     - -0.120 / -0.124 / -0.108 ns
     - 161,561

Hold after the delay cells is worse than before them: the incremental
rounds reroute the nets near the congested gcells too, and the worst
endpoints moved to ``u_lane[3].done_row`` and ``u_lane[2].done_row``,
which the 30-pass routing had also made late. Overflow after the first
routing was 1,383 (met1 543, met2 146, met3 571, met4 123).

The worst setup path at ss on the global routes, from ``5_1_paths.rpt``
(the clock-path detail from the 3-pass scratch routing, whose worst path
is the same), runs inside lane 7. Its launch clock passes two gate levels
and three of the balance's delay cells, its capture clock one gate:

.. code-block:: text

   Startpoint: u_lane[7].work_flag[4]_reg
   Endpoint: u_lane[7].sign_wide[12]_reg
     8.54 ^ u_lane[7].work_flag[4]_reg/CLK   (u_lane_gate[7], then _142580_)
    20.18   data arrival time
    -0.40   clock uncertainty
     0.35   clock reconvergence pessimism
    19.49 ^ u_lane[7].sign_wide[12]_reg/CLK  (clkgate_copy_132_1)
    -0.49   library setup time
    -1.18   slack (VIOLATED)

The logic takes 11.6 ns of the
12.5 ns period, so the 1.5 ns between the two gated domains is what
fails it. The gate balance left the worst domain 1.04 ns off the clock's
mean in its last pass (0.78 ns in the pass before), with
``_142624_`` late and no earlier net above it in its domain.

Clock domains after the balance
-------------------------------

The balance was run again in a scratch session on the same tree, and
each gate's own registers were timed at ss on placement estimates after
its six passes. The clock's 12,336 registers arrive at 7.536 ns on
average, from 5.664 to 8.692 ns, and 49 gates stay over the 0.2 ns
tolerance. The latest are nested gates: ``_142624_`` (79 registers,
+0.989 ns, inside ``clkgate_copy_129_1``) and the gates inside
``u_lane_gate[7]`` (+0.41 to +0.59 ns). The lane gate's own 32 registers
are on time (+0.169 ns at 7.69 ns). Its clock input is at 4.965 ns and
the clock pins of the gates inside it at 7.02 to 7.34 ns, only 0.35 to
0.67 ns ahead of its own registers, while the subtrees below those gates
take about 1.1 ns. The tree under the lane gate is built with the inner
gates' clock pins as sinks among its registers, and the balance can move
an inner gate up only within its outer gate's domain.

With twelve passes instead of six (same scratch session, a second run)
the balance stopped changing after its eighth pass. It left 33 gates off,
every one of them an inner gate and late: 32 by 0.20 to 0.40 ns, under
the lane gates, ``u_bch_gate`` and three gate copies, and ``_142624_`` by
0.989 ns with no earlier net above it. More passes are therefore no cure.
The inner gates' own subtrees have to start earlier, so that the tree
under an outer gate counts the delay below each inner gate, which the
tree stage does not yet do.

In those late passes the 32 gates were tapped in every pass without
effect (391 taps in twelve passes against 189 in six): each tap's own
buffer and wire cost what the move up gained. A trial of the whole
repair stage (scratch session, same tree) in which a late gate's target
allowed for that lag, measured as the pin's delay behind the net above
it, left 32 gates off after six passes, the worst still 1.04 ns late,
and gave -0.101 ns of setup at ss after repair (hold +0.143, +0.073 and
+0.032 ns at ss, tt and ff) against +0.038 ns without it. It was not
taken.

Detailed routing
================

Detailed routing (``make route``, 8 threads) started from this database.
Its passes left the following violations, with the time of each pass:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pass
     - Violations
     - Time
   * - 1
     - 95,815
     - 19 min 49 s
   * - 2
     - 67,077
     - 28 min 37 s
   * - 3
     - 64,271
     - 31 min 51 s
   * - 4
     - 25,240
     - 41 min 53 s
   * - 5
     - 11,707
     - 19 min 36 s
   * - 6
     - 7,529
     - 13 min 26 s
   * - 7
     - 5,785
     - 10 min 9 s
   * - 8
     - 5,097
     - 12 min 15 s
   * - 9
     - 4,241
     - 15 min 24 s
   * - 10
     - 3,175
     - 30 min 58 s
   * - 11
     - 2,037
     - 22 min 46 s
   * - 12
     - 1,325
     - 41 min 13 s

Passes 2 and 3 ran partly beside a CI check at low priority, and pass 10
beside two scratch global routings. Run 15's
routing, from 470 overflow, was clean after 14 passes in 2 hours 37 minutes; this
one starts from 1,383 and converges more slowly: 4 hours 48 minutes for
twelve passes, with 1,325 violations left, when the session's end stopped
it.

The routing was started again from the same global-route database at 12
threads in the next session, beside the trials of runs 18 to 22 (3 threads
each) and a CI check. It repeated the 8-thread passes' violation counts
exactly, with these times:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Passes
     - Violations after the last
     - Times of the passes
   * - 1 to 5
     - 95,815 to 11,707
     - 15, 18, 17, 22 and 11 min
   * - 6 to 10
     - 7,529 to 3,175
     - 8, 7, 9, 9 and 20 min
   * - 11 and 12
     - 2,037, 1,325
     - 18 and 38 min
   * - 13
     - 1,251
     - 47 min
   * - 14
     - 1,192
     - 42 min

After 14 passes and 4 hours 49 minutes the passes removed about 5% of the
violations in 45 minutes each, so the routing was stopped in its
fifteenth pass: it would not have ended within the session, and the
router writes no database before it ends. Run 17 therefore has no routed
database or sign-off figures, and the global routing of a floorplan that
clears the junction is where the next routing starts.

Incremental ECO trial
=====================

Beside run 17, the ECO stage ran in its incremental mode
(``eco_reroute_all`` 0) on run 15's routing in a scratch folder, at 6
threads. The repair reached +0.152 ns of setup at ss and +0.231, +0.082
and +0.050 ns of hold at ss, tt and ff on the flow's extraction (before:
-1.033 ns, and -0.126 and -0.167 ns of hold at tt and ff), with 957
useful-skew delay cells, and opened 9,547 nets. Detailed legalization
moved new cells up to 328 um. The routing stopped on pins without access
points (DRT-1231) in each of its four attempts, on other pins each time
(19 in all). The fourth attempt's first pass stood at 994,935 violations
at 90% of the block when it stopped, against 76,148 for run 15's whole
first routing, so the incremental mode does not converge at this size of
change.

Open
====

- Detailed routing and sign-off: the routing was stopped after 14 passes
  at 1,192 violations, with no routed database.
- Setup at ss: -1.18 ns on the global routes. The lane paths leave under
  1 ns of the period for skew, and the gate balance leaves domains up to
  1.04 ns off the clock's mean: a late nested gate has no earlier net in
  its outer gate's domain, and the delay cells that bring early gates up
  lengthen every path through them.
- Hold at ss, tt and ff: about -0.12 ns on the global routes after the
  delay cells, since the incremental rounds reroute the nets near the
  junction's congestion too.
- The junction of the legs: about 200 um of met1 and met3 for 500 nets,
  with 1,383 overflow after 3 passes. The floorplan puts the decision
  macros there, under the notch beside the lanes (GC Decoder Floorplan,
  section 2, Regions); no floorplan change was tried.
- The gate balance leaves 40 to 50 gates over its tolerance.
