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
``clknet_1_1_0_clk_regs`` and ``clknet_0_clknet_gate_copy_26_1``), where
the strip above ``u_decision1`` and the short leg's edge carry the data
between the two legs; the scratch routing had most of its met1 to met3
overflow there. It was run again with commit ``898988f``, which gives no
track rule to trunks across a band (7 nets) and repairs antennas on the
global routes. That routing was still in its third round when this record
was written, again on the notch-corner trunks.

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

- Global routing of run 17 and its hold and antenna repair. The
  notch-corner trunks cost a round of congestion passes each.
- Detailed routing and sign-off.
- The gate balance leaves 40 to 50 gates over its tolerance.
