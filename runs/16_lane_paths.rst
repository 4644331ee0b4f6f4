.. ===========================================================================
.. 16_lane_paths.rst : lane path RTL change, routed antenna repair
.. ===========================================================================

===============================================
Run 16: Lane Path RTL Change (open)
===============================================

Run 16 builds the RTL of commit ``faa6afa`` with the flow of commit
``73da73c`` from a clean build folder. The tree stage's settings file
differs from that commit only in a comment. The run was started with
``make place`` at 4 threads and continued with ``make gds`` (4 threads,
8 for detailed routing).

RTL change
==========

Run 14's sign-off failed setup at ss by 0.963 ns on 624 endpoints, nearly
all inside the lanes, and its tree reached only -0.041 ns after repair, not
the +0.5 ns that routing takes. The worst paths ran from the operand and
control registers through the butterfly's subtract choice into the adders
and the compare. Four changes were made, none of which adds a cycle:

- The butterfly forms sum and difference with fixed subtracts in the fused
  and final stages and picks between them by the fused test after the
  adders, so the operand zero test no longer sets the adders' inputs.
- The quantizer compares a negative value against 256 minus each threshold
  instead of negating it first. It reads -256 as 1111 instead of 1000; the
  lane never forms -256, since its transform values lie within -224 to
  +224.
- Each butterfly's add/subtract choice is registered one step early from
  the next step's control, with the decisions and the top word of the
  current step forwarded (9 flops a lane).
- ``best_value`` is copied from slot 0 of the workspace at level 3 step 11,
  a step after the round that writes the winner there, instead of from the
  compare's output at step 10.

The lane latency (12, 25, 26 and 22 cycles by level), the ports, the
throughput and the outputs are unchanged. The checks run on the change are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Check
     - Result
   * - Lane unit benches (``tests/unit/lane/run.sh``)
     - PASS lane (4,000 rows) and PASS feed collect, before and after
   * - ``tests/unit/lane/equiv.sh 10db689`` (Yosys miter and SAT)
     - butterfly equal in every operation, quantizer equal except at -256;
       fails on a copy with one pick inverted
   * - Cycle-by-cycle probe of the registered choice against the old
       decode (scratch bench, two seeds)
     - 0 mismatches in 98,816 and 98,990 cycles; fails on three broken
       copies
   * - ``signoff run --only lock,design,bench,mutants``
     - pass; ``codeword_cycles`` 1,166, latency 1,614, as before
   * - Mutants (same draw)
     - one new survivor in the quantizer, now caught by the
       ``negative_spectrum`` case (commit ``ef1b894``)

The cost is given in the following table, from synthesis and placement of
this run against run 15, which built the RTL before the change with the
same synthesis script.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 15
     - Run 16
   * - Synthesized cells
     - 80,732
     - 86,052 (+6.6%)
   * - Synthesized area
     - 2,179,541 um2
     - 2,198,033 um2 (+0.85%)
   * - Placed cell area
     - 1,025,895 um2
     - 1,055,072 um2 (+2.8%)
   * - Setup at ss after placement (ideal clocks)
     - -0.084 ns
     - +0.611 ns
   * - Setup at ss after the tree's repair
     - -0.041 ns
     - -0.505 ns
   * - Hold at ss / tt / ff after the tree's repair
     - +0.183 / +0.081 / +0.036 ns
     - +0.245 / +0.076 / +0.027 ns
   * - Delay buffers of the tree builder
     - 237
     - 274

The worst placed path is now the new early load of the choice
(``u_lane[2].read_even[0]`` to ``u_lane[2].unit_choice[4]``, +0.61 ns),
with ``work_value`` next at +0.62 ns.

Tree stage
==========

After the tree's repair one endpoint misses setup, and the next meets it
by 0.08 ns. That endpoint is in the BCH unit, between registers of
``u_bch_gate`` and of one of its clones, with 2.5 ns of skew between them:

.. code-block:: text

   Startpoint: u_bch.u_bm.next_plane[0]_reg
   Endpoint: u_bch.u_bm.d_gamma_inverse[1]_reg
        7.94    7.94   clock network delay (propagated)
        5.46   17.96   clock network delay (propagated)
                -0.51   slack (VIOLATED)

The launch register's clock passes six delay buffers of the tree builder
ahead of ``u_bch_gate`` (2.2 ns), while the clone ``clkgate_copy_119_3``
gets three after it. On run 15's tree the same pair met setup by 2.02 ns
with different delay buffers. The tree builder balances each gate's
subtree apart from its clones, so registers of one unit split between a
gate and its clone see skew that changes from run to run.

The tree stage was run a second time on this placement with the slew
target of 220 ps that run 15 used instead of 180 ps (scratch build
folder). It gave -0.474 ns, so the lower slew target is not the cause.

Global routing
==============

Global routing left 686 overflow, 613 of it on met4 (run 15: 0), after
two rounds of 30 congestion passes. The hold repair on its routes then
ran for over 1 hour 30 minutes. A stack trace of the running process
showed ``repair_timing -hold`` rerouting the dirty nets through FastRoute's
maze router for each hold buffer (``RepairHold::makeHoldDelay`` to
``GlobalRouter::updateDirtyRoutes``), which the overflow makes slow. The
stage was stopped at the session's end, so run 16 has no routed database.
Run 17 found where the overflow lies (``17_gate_balance.rst``).

Open
====

- Global routing overflow on met4 and the slow hold repair that follows
  it; detailed routing has not started.
- The skew between a gate and its clones has no fix yet. The ECO stage's
  useful skew acts only on capture registers that miss setup.
