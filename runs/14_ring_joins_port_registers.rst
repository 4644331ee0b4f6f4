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

Sign-off of the final
=====================

``signoff run`` (signoff 1.6d, 6 cores, 72 minutes) ran on run 14's final
with a scratch copy of ``signoff/gc_decoder.toml`` that names run 14's
database and GDS. Its first attempt stopped in ``rtl``, ``structure``,
``crossings`` and ``equiv``: Yosys refused the netlist, since
``insert_buffer`` had given 54 ``port_register_delay`` cells and their
output nets the same names. The nets were renamed apart from the cells in
a copy of the final database, by the loop that ``flow/lib/finish.tcl`` now
runs on every final, and the run was made again on that copy with the
same GDS. Its verdict is SIGNOFF FAIL, 22 checks passed; the figures are in
``signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result on run 14's final
   * - grid, lvs
     - pass: VDD and VSS are each one piece with the six SRAM rings, and
       every net matches (run 13: seven pieces a supply)
   * - clocks
     - port skew passes (0.246 ns at ss, run 13: 1.531 ns); clock slew
       327 ps at tt on 49 of 12,390 pins (run 13: 355 ps on 33); latency
       6.09 ns at ss
   * - slack
     - setup -0.963 ns at ss, 624 endpoints, 145.8 ns in all; hold +0.069
       / +0.040 / -0.032 ns at ss / tt / ff, the last on one endpoint
   * - ir
     - VDD 4.07% (73.3 mV) at the middle of ``u_spectrum0.u_sram``,
       against 3%; VSS passes
   * - drc
     - 120 shapes: 119 where a ring strap's via stacks stood 0.91 um
       beside the grid's own on VDD at x 1495 um (via.1a_b, via.2,
       via2.1a_b, via2.2, via3.1_b, via3.2), and the router's met4 spacing
       spot on ``dec1_rdata[24]`` (m4.2)
   * - routing
     - the router's 2 met4 spacing violations
   * - antenna
     - 573 nets (run 13: 600); no antenna repair ran on this routing
   * - electrical
     - 2,618 pins over 0.5 ns of slew at ss, worst 2.498 ns behind
       ``scan_mode_port_buffer68615``, whose net the tree stage's repair
       did not see under ``scan_mode``'s case analysis; capacitance passes
       (run 13: 1 pin)
   * - design, size, structure, bench, placement, equiv, crossings,
       coverage, parasitics, macros, corners, power, exceptions,
       constrained, sdc, gatesim, mutants, rtl, goals
     - pass

Sign-off read setup 0.19 ns worse than the flow's extraction on the same
worst path (-0.963 against -0.773 ns); most of it lies in the clock paths'
wire delays. The path launches at 6.59 ns and captures at 5.57 ns, so
1.0 ns of it is skew between two registers of one lane:

.. code-block:: text

   Startpoint: u_lane[2].llr_store[2][3]_reg
   Endpoint: u_lane[2].best_value[6]_reg
      5.6879 ^ clkgate_copy_92_1/GCLK (sky130_fd_sc_hd__sdlclkp_4)   slew 0.7977
      6.5924 ^ u_lane[2].llr_store[2][3]_reg/CLK (sky130_fd_sc_hd__sdfxtp_1)
     17.9859 v u_lane[2].best_value[6]_reg/D (sky130_fd_sc_hd__sedfxtp_1)
     18.0709 ^ u_lane[2].best_value[6]_reg/CLK   (12.5 ns later edge)
     -0.96283   slack (VIOLATED)

The worst hold path at ff is a scan input:

.. code-block:: text

   Startpoint: scan_in[8] (input port clocked by ch_clk)
   Endpoint: u_input.u_fifo.storage[1][8]_reg
      0.9940   data arrival time at SCD
     -0.0641   library hold time (required 1.0263)
     -0.0324   slack (VIOLATED)

ECO on run 14's routing
=======================

The ECO stages were rewritten after this sign-off (flow of commit
``beba3ef`` and later; ``flow/lib/useful_skew.tcl``, ``eco_reroute_all``
in ``flow/gc_decoder/layout.tcl``) and started on run 14's routing in a
build folder of their own:

- A register whose data pins are under the target at ss gets a delay cell
  on its own clock pin, where the paths that it launches keep 0.2 ns.
- Setup is repaired to 0.25 ns, for the 0.19 ns by which sign-off reads
  worse than the flow's extraction.
- Every signal and clock wire is removed, the block is routed globally
  again, antennas are repaired on those routes, and the detailed router
  lays every net, since run 13's incremental ECO routing did not converge.
- The seven crowded ring strap via stacks are removed.

The first two starts compared ns slacks with delays in seconds, so every
register under 0 ns took the longest delay cell (0.77 ns): 427 cells in two
passes gave setup -0.163 ns and hold -0.472 / -0.362 / -0.279 ns at ss / tt
/ ff before repair, on the flow's extraction. The first of them ran from 10:56
to 14:43 before it was stopped for the margin change. Its output showed
the whole block's global routing in its overflow passes at 11:10; its
log was removed at the restart, so where the remaining time went (global
routing or the antenna repair on its routes) is not known. The fixed stage (flow of commit ``8cf6355``, started at
14:50) gave, in its own report on the
flow's extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ring strap via stacks
     - 7 removed on VDD
   * - repair_design, ``scan_mode`` case lifted
     - 779 slew violations; 599 cells resized, 105 buffers
   * - useful skew
     - 984 registers under 0.3 ns, 641 then 234 given a later clock, 875
       delay cells; setup -0.773 to -0.731 ns, hold at ss / tt / ff
       -0.183 / -0.197 / -0.174 ns
   * - repair_timing, setup to 0.25 ns
     - +0.119 ns, 7 endpoints under the margin; 152 cells upsized
   * - repair_timing, hold to 0.05 ns
     - 237 endpoints, 228 buffers, +0.050 ns
   * - global routing of the whole block
     - 10 minutes 28 seconds; 536 overflow (511 on met4), passed to the
       detailed router
   * - antenna repair on the global routes, first pass
     - 1,013 violations; 346 jumpers on 306 nets, then 1,939 diodes, and
       5,174 nets routed globally again

The worst registers' own launch paths leave them little room, so the
skew moved the worst path by 0.04 ns only; the timing repair did the
rest.

That start was stopped during its antenna repair at 15:17, and the stage
was started again with the flow of commit ``1a5164d``, which also lays
the missing ring strap of ``u_spectrum0``'s right VDD side (3 via stacks)
before the global routing. Its routing takes about two and a half hours
and had not finished when this session's work was landed; what it reached
is in the README.

Failing setup endpoints at ss, read by family
=============================================

Sign-off's per-endpoint setup report of run 14's final and the lane RTL
were read, and lane paths were timed again in a separate OpenSTA session
on the final database with sign-off's ss parasitics and SDC (matching its
-0.963 ns). Nothing was synthesized or simulated for this reading.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16

   * - Register family (``u_lane[*]``)
     - Endpoints
     - Worst (ns)
     - Total (ns)
   * - ``spectrum_code``
     - 243
     - -0.778
     - -56.9
   * - ``work_value``
     - 172
     - -0.688
     - -40.9
   * - ``best_value``
     - 52
     - -0.963
     - -14.2
   * - ``sign_wide``, ``sign_narrow``
     - 54
     - -0.664
     - -14.4
   * - ``label``
     - 38
     - -0.669
     - -9.2
   * - index and ``a0`` decisions
     - 39
     - -0.469
     - -6.0
   * - ``work_flag``
     - 26
     - -0.416
     - -4.2

The worst paths run through the butterfly's shared adders and join parts
that no one operation uses together: the zero test that sets ``fused``
drives the subtract of the fused steps, while the compare after the adder
is used only by the min-sum and round steps, whose subtract comes from the
operands' sign bits. Paths from ``llr_store`` and ``read_even`` to
``best_value``, the decisions, the level-3 label and ``spectrum_code`` are
of that kind. They are not excepted in the constraints: the project has no
proof or assertion for them, and the fix belongs in the RTL. In lane 2,
``work_value`` to ``work_value``, the one-cycle loop, meets at +0.11 ns.

Changes that add no cycle, for a later run (none made):

- In the fused and final steps, give the adders fixed subtracts and pick
  the result by ``fused`` after them (``gc_lane_butterfly.sv``), about 2 ns
  off every path through it, about 1,700 cells, no flops.
- Register each butterfly's add or subtract choice one step early
  (``gc_lane.sv``), about 1.5 ns off the ``top_a0`` paths, 126 flops.
- Take ``best_value`` one step later as a copy of ``work_value[0]``, which
  takes its 52 endpoints off the butterfly.
- Register the spectrum sums and quantize a step later (1,050 flops), or
  first try a quantizer that compares against both thresholds instead of
  negating.

The level-2 lane latency is at its limit of 26 cycles at 14 lanes, so a
register inside the one-cycle loop is not possible there. These figures
are estimates from path reports; a flow run with the change must confirm
them, and the lane bench and an equivalence check of the butterfly are the
checks for it.
