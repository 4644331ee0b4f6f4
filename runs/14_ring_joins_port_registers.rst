.. ===========================================================================
.. 14_ring_joins_port_registers.rst : ring joins, port registers, trunk rule
.. ===========================================================================

====================================================
Run 14: SRAM Ring Joins, Port Registers, Trunk Rule
====================================================

Run 13's netlist is placed again with a new power grid, and the tree,
global routing and ECO stages change. The flow is that of commit
``2da01df`` (tree and global routing) and ``b7e082a`` (ECO stages), from
a clean build folder.

Changes
=======

Power grid (``flow/lib/pdn.tcl``):

- Each SRAM ring has its vertical sides on met4, and the macros' layouts
  hold no met4 beyond them up to the macro's edge, where the abstracts
  show thin obstructions. A 1.74 um strap is laid over every side and
  carried 20 um into the rows, and via stacks join it to the followpin
  rails of its own net (3 to 14 stacks a ring). ``check_power_grid`` now
  runs with the macros connected. The ring sides are no longer block pins,
  and the IR-drop feed points are only the chip's met5 crossings of the
  block's straps (224 for VDD, 233 for VSS).

Tree stage (``flow/lib/cts.tcl``, ``flow/lib/ports.tcl``,
``flow/lib/clock_slew.tcl``):

- 600 um between tree buffers and repeaters on clock wires over 700 um
  only (trial v4 of run 13).
- Clock nets whose driver is already ``clkbuf_16`` and whose loads stay
  over 220 ps at ss are split in two, with a copy of the driver for the
  second half (128 copies in three rounds).
- Each register on a port path is brought within 0.1 ns of the registers'
  mean arrival at ss: a delay cell on its clock pin when early, a move to
  an earlier net of its own gated domain when late.
- Every input port but the clocks gets one buffer at the pin (28), set
  dont_touch against ``repair_timing``'s unbuffer move.
- The typical corner joins the repair.

Global routing (``flow/lib/global_route.tcl``):

- Trunk nets get a routing rule with each layer's own width and spacing,
  so that the router assigns them layers before the signals (914 nets).
- Hold is repaired again on the global routes' parasitics at ss, tt and
  ff, with every other cell locked in legalization.

Results
=======

The figures at each stage, with run 13's at the same stage, are given in
the following table. Both are on the stage's own estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Run 13
     - Run 14
   * - Setup at ss after the tree's repair
     - -0.408 ns
     - -0.041 ns
   * - Hold at ss / tt / ff after the tree's repair
     - +0.031 ns at ff
     - +0.183 / +0.081 / +0.029 ns
   * - ``clk`` latency at ss, mean (range)
     - 7.44 ns (5.57 to 9.11)
     - 6.04 ns (5.00 to 7.54)
   * - Port registers beyond 0.5 ns of the mean
     - 51 of 60
     - 0 of 60
   * - Clock pins over 150 ps at tt
     - 568 of 15,849
     - 204 of 15,777
   * - Delay buffers of the tree builder
     - 335
     - 237
   * - Global routing overflow
     - 0
     - 0
   * - Setup at ss, global routes
     - -1.309 ns
     - -1.546 ns
   * - Hold at ss / tt / ff, global routes
     - +0.048 / not read / -0.098 ns
     - +0.218 / +0.095 / +0.051 ns
   * - Trunk guides on met3 and met4
     - 95.7%
     - 95.9%

The tree stage's picture, written by ``flow/lib/cts.tcl``, shows the cells
still gathered in a cloud at the junction of the legs, with much of the
core above the lanes and beside the LLR macros nearly empty. The placement
was not changed in this run.

.. image:: ../doc/figures/run14_tree_stage.png
   :width: 100%

The grid check of sign-off (``signoff run --only grid`` with the placed
database as the layout) passed all 7 items: both supplies are one piece
with the macros connected. Its IR-drop check needs routed nets and did not
run on the placed database.

The worst setup path on the global routes runs from
``u_lane[7].read_other[7]`` to ``u_lane[7].spectrum_code[120]``, 12.5 ns
of logic at ss through the butterfly and the quantizer:

.. code-block:: text

   Startpoint: u_lane[7].read_other[7]_reg
   Endpoint: u_lane[7].spectrum_code[120]_reg
        6.31    6.31   clock network delay (propagated)
        1.07    9.17 ^ _092338_/Y (sky130_fd_sc_hd__nor3b_4)
        0.37   18.85 v place45658/X (sky130_fd_sc_hd__buf_12)
                -1.55   slack (VIOLATED)

The worst hold endpoints at ff on the global routes are scan inputs
(``u_feed.lane_llr[119]_reg/SCD``, ``u_lane[11].work_value[1][30]_reg/SCD``)
and ``u_input.u_writer.mapping[11]_reg/D``, each at +0.05 ns.

Open
====

- Setup after the tree is -0.041 ns, short of the +0.5 ns that would
  leave room for what routing loses, so the lane paths need a change in
  the RTL. The butterfly's operand select, add and compare close a loop
  through ``work_value`` in one cycle, so a stage there adds cycles to
  every step of the row schedule; it was not attempted in this run.
- The trunk guides' share on met3 and met4 did not rise with the rule on
  this tree (95.9%, against 97.5% on run 13's tree): the longer trunk runs
  of the 600 um tree cross the met4 bands on met2.
- Detailed routing at 8 threads (niced, beside the ECO runs) stopped after
  its 30 passes in 2 hours 33 minutes (run 13: clean after 28 passes in
  3 hours 17 minutes). The passes left 75,326, 49,569, 46,491, 12,047 and
  2,619 violations, then 765 down to 2 by the 17th pass; the last 2, met4
  spacing on ``dec1_rdata[24]`` at (1886.2, 498.3) beside ``u_decision1``,
  stayed through the last 14 passes. The final stage's own report on this
  routing (its extraction, not sign-off's) gives setup -0.773 ns at ss and
  hold +0.106 / -0.007 / -0.031 ns at ss / tt / ff. The final database and
  GDS were written; sign-off, the ECO stages and the view checks were not
  run on them before the session ended.

.. image:: ../doc/figures/run14_final.png
   :width: 100%

ECO stages on run 13's routing
==============================

The ECO stages of this run's flow were run on run 13's routing. The repair
stage gave -0.155 ns of setup and hold met at ss, tt and ff in its own
report, as in run 13. Its routing stopped each time on pins without an
access point (DRT-1231):

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Flow of the routing run
     - Stopped on
   * - as in run 13
     - 25 pins in the first pass, of cells turned back by the placer's
       set-up run (for example ``clkbuf_leaf_109_clk_regs``, MY to R0)
   * - set-up run locked; then also pin access run again after the diodes
       (two runs)
     - ``_123483_/Y``, of a cell that the repair resized and moved a row
   * - that cell moved one site
     - ``fanout_scan_en_0_176/X`` and ``clkbuf_3_0_0_clknet_gate_copy_115_1/X``
       late in the first pass, cells that the repair did not change
   * - those two mirrored in place
     - ``_117423_/Y`` late in the first pass
   * - that cell moved one site
     - the first pass ended with 529,207 violations; the second stopped on
       ``clkbuf_2_0__f__064202_/X`` and ``_068740_/A``

Two more runs were stopped by hand once they were known to meet a listed
pin again. One run before these stopped on a dont_touch port net that the
antenna repair wanted a diode on (ODB-0373), now lifted for that repair.

The repair rerouted 4,206 nets and the antenna repair added 2,493 diodes.
A first pass with seven times the violations of a whole first routing shows
that the incremental routing of this ECO does not converge as written. No
ECO database was written.
