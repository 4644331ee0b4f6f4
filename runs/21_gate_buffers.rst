.. ===========================================================================
.. 21_gate_buffers.rst : slow gate outputs buffered, port registers on copies
.. ===========================================================================

==================================================================
Run 21: Buffered Gate Outputs and Gate Copies for Port Registers
==================================================================

Run 21 repeats run 19's tree repair and global routing from run 19's saved
tree (``4_1_tree.odb``, copied into build folder ``run21``), with two
changes to the repair stage, at 3 threads. Everything before the tree is
run 19's. It has no detailed routing.

Causes
======

Run 19's worst paths were read clock pin by clock pin, on its tree and its
global-route database (scratch sessions, placement estimates):

- After the tree, the worst path (lane 12, ``best_value[8]`` to
  ``unit_choice[4]``, -0.126 ns) had its capture clock 1.46 ns before its
  launch clock. The port-register balance had found one port register
  late behind ``u_lane_gate[12]`` with no earlier net in its domain, and
  moved the gate itself up the tree (``Clock gate u_lane_gate\[12\].u_gate
  moved up to net73597``), which took the lane gate's other registers
  along, 1.46 ns ahead of the lane's registers under its other gates.
- On the global-route database the launch clock of the worst path (lane 7)
  passed ``clkgate_copy_32_1`` (sdlclkp_4), which drove 0.29 pF with
  1.30 ns of slew and 1.36 ns of delay at ss. The tree's slew steps upsize
  and split only buffer-driven nets, and ``make clock-report`` listed gate
  outputs as the slowest clock nets at tt (up to 825 ps).

Changes
=======

- ``flow/lib/ports.tcl``: a late port register behind a gate with no
  earlier net gets a copy of the gate (same enable and test enable) beside
  it, clocked from a tap on an earlier net, instead of moving the gate.
- ``flow/lib/clock_slew.tcl`` and ``flow/lib/cts_repair.tcl``: before the
  gate balance, every clock gate whose loads see more than the 0.18 ns
  slew target at ss gets the strongest clock buffer beside it, driving
  the gate's loads. 67 gates were buffered.

In this run the balance found no port register late behind a gate with no
earlier net, so the first change made no copy. Its procedure was then run
alone in a scratch session on run 21's tree database, on two registers of
lane 12 and the clock port's net: the copy took the gate's enable and test
enable, its clock input went to a new tap on the clock net, and both
registers moved to its output. That session found and fixed one fault
(the copy's clock input must start on a net before the tap moves it), with
no run of the stage since.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, at ss unless named
     - Run 19
     - Run 21
   * - Gate balance, worst domain offset in the last pass
     - 0.563 ns, 46 gates off
     - 0.451 ns, 53 gates off
   * - Setup after the tree's repair
     - -0.126 ns
     - +0.070 ns
   * - Hold after the tree's repair, ss / tt / ff
     - +0.071 / -0.047 / -0.084 ns
     - +0.249 / +0.081 / +0.040 ns (1,570 hold buffers; run 19: 64)
   * - Setup on the global routes, first routing / end of stage
     - -1.145 / -1.283 ns
     - -0.978 / -1.252 ns
   * - Hold on the global routes, ss / tt / ff
     - +0.036 / -0.026 / -0.065 ns
     - +0.178 / +0.024 / -0.017 ns
   * - Hold delay cells, antenna diodes at global routing
     - 106, 2,614
     - 127, 2,482
   * - Global routing overflow
     - 1,085
     - 1,075 (met1 222, met2 123, met3 595, met4 135)
   * - Register clock latency, mean and range
     - 5.86 ns, 4.23 to 6.74 ns
     - 5.81 ns, 4.23 to 6.52 ns
   * - Clock pins over 150 ps at tt
     - 446 of 16,035
     - 314 of 16,037
   * - Instances after global routing
     - 161,602
     - 161,399

Latency and clock slew from ``make clock-report
CLOCK_STAGE=5_1_global_route``; the rest from the stage reports and logs.

What it shows
=============

The tree stage now meets setup and hold at every corner, and hold on the
global routes is within 0.02 ns. Setup on the global routes is still
-1.252 ns, again inside a lane: ``u_lane[13].work_flag[2]`` to
``sign_wide[10]``, 11.38 ns of logic and wire with its launch clock at
6.55 ns against 5.24 ns at capture. The registers of a lane sit behind the
lane gate and up to seven gates inferred inside it, each balanced to the
clock's mean within a tolerance that leaves them 1.3 ns apart on the
global routes. Run 22 takes the lanes' inferred gates out.
