.. ===========================================================================
.. 25_gate_taps.rst : late gates move up from their own tap
.. ===========================================================================

==========================================================
Run 25: Late Gates Move Up From Their Own Tap
==========================================================

Run 25 repeats the tree repair and the global routing of run 24 from run
21's tree (``4_1_tree.odb``, run 19's), with one change to the gate
balance (commit ``4c2a011``), in build folder ``run25`` at 3 threads. It has
no detailed routing yet.

Cause
=====

The gate balance moves a late gate's clock pin up the tree through a new
tap buffer beside the driver of an earlier net. A gate that was still late
in the next pass was moved up again from its own tap, and the new tap
brought its buffer and wire delay again, so each pass gained nothing: on
run 21's tree the balance ended its six passes with 53 gates off by up to
0.451 ns, and the domains that stayed late were gates of 32 registers
inferred inside the lanes (+0.47 to +0.63 ns about the clock's mean at ss
after the stage's repair, read with placement estimates in a scratch
session). On the global routes they were +0.60 to +0.88 ns, and the lane
paths between such a gate and the lane's own gate missed setup.

Run 17 had tried a related allowance (a target earlier by the pin's delay
behind the net above it) with nested gates, which left 32 gates off and
was not taken.

Change
======

In ``flow/lib/gate_balance.tcl`` a late gate whose clock net is driven by
a tap of its own moves up from the tap's input, with the target less the
tap's delay, as the port-register gate copies of commit ``22eb39f`` do.
The new tap then replaces the old one, which goes once idle.

Figures
=======

The figures of run 25 against run 24, both on run 21's tree, are given in
the following table. Setup is at ss, hold at ss, tt and ff.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 24 (run 21's repair)
     - Run 25
   * - Gate balance, last pass
     - 0.451 ns worst, 53 gates off
     - 0.562 ns worst, 23 gates off
   * - Moves up the tree, delay cells
     - 394, 62
     - 293, 72
   * - Setup after the tree's repair
     - +0.070 ns
     - +0.061 ns
   * - Hold after the tree's repair
     - +0.249 / +0.081 / +0.040 ns
     - +0.198 / +0.061 / +0.009 ns
   * - Global routes, first routing: setup, hold
     - -1.379; -0.844 / -0.591 / -0.445 ns
     - -1.192; -0.279 / -0.272 / -0.231 ns
   * - Overflow after 30 passes
     - 384
     - 424 (met1 45, met2 28, met3 219, met4 132)
   * - Hold delay cells on the global routes
     - 363
     - 400, the stage's limit
   * - End of the stage: setup, hold
     - -2.150; -0.024 / -0.124 / -0.127 ns
     - -1.815; +0.101 / +0.008 / -0.031 ns
   * - Diodes, jumpers
     - 2,497, 463
     - 2,807, 442

In the scratch session of the stage that preceded run 25 (same tree and
change) the gate domains ended the balance within -0.162 and +0.305 ns of
the clock's mean at ss.

The worst path at the end of run 25's global route stage runs inside
lane 2, from ``read_even[7]`` to ``spectrum_code[120]``, with its launch
clock 0.74 ns after its capture clock, and 1.51 ns of it in one
``o21ai_0`` that drives 1.75 ns of slew: no repair of slew follows the
global routes (``repair_after_global_route`` is 0), so such cells wait for
the ECO stage. Lane 9's ``label`` paths follow at -1.73 ns.

What it shows
=============

The change brings half as many gates to the end of the balance off their
target and gains 0.34 ns of setup and 0.1 to 0.15 ns of hold at the end of
the global route stage, but the gated domains inside a lane still lie up
to 0.74 ns apart on the global routes. The hold mending stopped at its
limit of 400 cells with endpoints left under the margin.

Detailed routing of run 25's global routes was started at 8 threads on
the next day and stopped by hand after 16 minutes, inside its first pass,
since the global routes still had 424 overflow and setup at ss missed by
1.8 ns. Its wire and setup losses were then taken up in run 26.
