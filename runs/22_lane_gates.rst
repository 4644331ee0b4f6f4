.. ===========================================================================
.. 22_lane_gates.rst : a trial without inferred gates inside the lanes
.. ===========================================================================

====================================================
Run 22: No Inferred Gates Inside the Lanes (trial)
====================================================

Run 22 is a trial of one synthesis change on the flow of run 21, run from
synthesis to the tree stage and global routing in build folder ``run22``
at 3 threads. The change is not in the committed flow; it is described
below so that it can be made again.

Cause
=====

On runs 19 and 21 the worst setup paths on the global routes ran inside
one lane, between registers of two gates of that lane (the lane's own gate
and the gates that synthesis inferred for its register enables), with the
launch clock 1.3 to 1.5 ns after the capture clock. The gate balance brings
each gate's registers to the clock's mean within a tolerance, but a lane's
paths take 11.4 to 11.6 ns of the 12.5 ns period at ss and leave no room
for skew between its gates.

Change tried
============

In ``flow/synth.tcl``, ahead of the clockgate pass, the flops that a lane
gate's output reaches (``t:sky130_fd_sc_hd__sdlclkp_2 c:u_lane_gate* %i
%co2``) have their enables unmapped into multiplexers (``dffunmap
-ce-only``), and after the pass ``opt_dff`` takes the multiplexers back as
flop enables. (clockgate itself does nothing on a partial selection: a
first attempt with a selection inferred no gate at all.) The lanes then
have no inferred gates, and each lane hangs on its own gate.

- Inferred gates: 20 (run 19: 118), 8 of them moved off the BCH unit's
  gate by ``flow/flatten_gates.py``.
- 8,788 enable scan flops (``edfxtp`` before scan) against 2,838, and
  2,261,494 um2 synthesized (run 19: 2,199,972 um2, +2.8%).
- ``signoff run --only rtl,equiv`` on a scratch database of the netlist:
  ``rtl`` passed, 6 of 6 items, in 882 s.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, at ss
     - Run 19 / 21
     - Run 22
   * - Setup after placement (ideal clocks)
     - +0.251 ns (run 19)
     - -0.395 ns (lane 7, ``unit_choice``)
   * - Cell area after placement, utilization
     - 1,075,065 um2, 55.5% (run 19)
     - 1,140,040 um2, 56.9%
   * - Overflow, 3-pass routing of the placed database, no tree
     - 269 (run 19)
     - 12,796
   * - Worst lane path after the tree's repair
     - -0.126 ns (run 19), +0.070 ns overall (run 21)
     - -0.06 ns (``u_lane[7].unit_choice[2]``)
   * - Worst path after the tree's repair
     - as above
     - -1.901 ns, the enable of ``clkgate_copy_32_3`` (``GATE``)

After the tree the lanes' own paths were within 0.06 ns of meeting, so the
skew inside a lane was gone. The worst paths moved to the enables of the
lane gates' copies: each lane gate now drives its lane's 590 registers, so
the tree stage split it into copies across the lane, and the enable from
``u_feed.lane_valid`` reaches ``clkgate_copy_32_3`` at 17.94 ns against a
gate clock at 4.18 ns (launch clock 5.23 ns). The placement also spread
three lanes across the decision macros (``u_lane[6]``: 123 registers right
of them, ``u_lane[7]``: 115), and the placed database's global routing
overflowed on gcells of no capacity over the macros, as in runs 18 and 20.

The port-register balance of this run also showed that its gate copies
(commit ``759f8bb``) did not converge: the same four port registers got a
copy of the copy on the same net in each of seven passes, worst offset
0.70 ns, and the other 36 late registers were not treated in those
passes. The procedure now moves a copy that is still late up from its tap
and goes on with the rest of the pass. A scratch session of the repair
stage up to the port registers, on run 22's tree with that fix, made the
copy in pass 1, moved it up in pass 2, and ended after pass 3 with the
worst port register 0.135 ns off the mean (0.701 and 0.337 ns in passes 1
and 2), no register late or early.

What it shows
=============

Taking the inferred gates out of the lanes removes the skew inside them,
at 2.8% of synthesized area, and moves the worst path to the lane gates'
enables; a lane gate then needs its enable early, or copies that the
enable can reach. The trial is not taken while its placement crosses the
decision macros. The junction of the legs is the first cause to remove:
runs 18, 20 and 22 each changed which cells stand there, and each time
global routing crossed the macros.

Follow-up: run 23, placement density 0.70
=========================================

To test whether the lanes spread past the macros for lack of room, run 22's
netlist and flow were placed again with ``place_density`` 0.70 instead of
0.60 (build folder ``run23``, 4 threads) and probed the same way:

- no lane register right of the decision macros (run 22: 123 of
  ``u_lane[6]``, 115 of ``u_lane[7]``); 80 of ``u_lane[4]`` and 60 of
  ``u_lane[6]`` between x 1,597 and 2,077 um, in the strip or channel;
- overflow 2,792 in the probe (run 22: 12,796);
- setup at ss after placement -1.286 ns (run 22: -0.395 ns) and -2.84 ns on
  the probe's global routes with ideal clocks.

A denser placement keeps the lanes on their side but costs over 0.9 ns of
setup at placement, so density alone is no fix; the setting was not
changed.
