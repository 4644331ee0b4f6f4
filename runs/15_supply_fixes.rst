.. ===========================================================================
.. 15_supply_fixes.rst : ring joins and slew repair from a clean build
.. ===========================================================================

==================================
Run 15: Ring Joins and Slew Repair
==================================

Run 15 builds the RTL and netlist flow of run 14 from a clean build folder
with the flow of commit ``25342ba``, which takes in what run 14's sign-off
found (``runs/14_ring_joins_port_registers.rst``):

- The SRAM ring straps keep 0.5 um from other met4, not 1.0 um, so that
  ``u_spectrum0``'s right VDD ring side is joined (sign-off read 4.07% of
  drop on VDD on run 14's final with that side unjoined).
- Ring strap via stacks are left out where they would stand within
  2.0 um of a via stack of the same net (119 DRC shapes on run 14).
- ``repair_design`` runs with ``scan_mode``'s case analysis lifted at
  placement and at the tree stage.
- The port-register delay cells' nets are named apart from the cells, and
  the final stage renames any net that shares a cell's name.

The stages up to the tree ran at 3 threads. Global routing ran at 4 and
detailed routing at 8 threads, from the saved tree-stage database, and the
final stage wrote the GDS with ``FINAL_SOURCE=5_2_route`` (no ECO).

Results
=======

The power grid stage joined every ring side; ``u_spectrum0``'s VDD ring
now has 6 via stacks (3 on run 14) and 7 crowded stacks were left out.
Detailed routing was clean after 14 passes in 2 hours 37 minutes at 8
threads (run 14: 2 violations left after 30 passes in 2 hours 33
minutes). Its passes left 76,148, 49,445, 46,847, 11,305, 2,406, 792,
267, 146, 140, 105, 38, 2, 2 and 0 violations.

The stage figures on the flow's own estimates are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 14
     - Run 15
   * - Setup at ss after the tree's repair
     - -0.041 ns
     - -0.041 ns
   * - Setup at ss, global routes
     - -1.546 ns
     - -1.433 ns
   * - Global routing overflow
     - 0
     - 0
   * - Setup at ss, final (flow extraction)
     - -0.773 ns
     - -1.033 ns
   * - Hold at ss / tt / ff, final (flow extraction)
     - +0.106 / -0.007 / -0.031 ns
     - +0.079 / -0.126 / -0.167 ns

Sign-off
========

``signoff run`` (signoff 1.6d, 8 cores, 86 minutes) ran on run 15's final
and GDS with a scratch copy of ``signoff/gc_decoder.toml`` that names run
15's build folder. Its verdict is SIGNOFF FAIL with 24 checks passed;
``record`` failed there only because the copy's name has no row in
``signoff.csv``, and its figures were then recorded there under the
block's name. The results that changed
from run 14 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run 14 final
     - Run 15 final
   * - ``ir``
     - VDD 4.07%, fail
     - pass
   * - ``routing``
     - 2 met4 spacing, fail
     - pass
   * - ``drc`` (kit deck)
     - 120 shapes, fail
     - pass, 0
   * - ``ir`` figures
     - VDD 4.07%, VSS 1.39%
     - VDD 1.74% (31.3 mV, in ``u_spectrum0.u_sram``), VSS 1.39%
   * - ``slack`` setup at ss
     - -0.963 ns, 624 endpoints
     - -1.262 ns, 648 endpoints, 171.6 ns in all
   * - ``slack`` hold
     - -0.032 ns at ff, 1 endpoint
     - -0.097 ns at tt, 1 or 2 endpoints at each corner
   * - ``electrical`` slew at ss
     - 2,618 pins
     - 2,579 pins
   * - ``electrical`` capacitance
     - pass
     - 1 pin (``u_decision0.u_sram/dout0[29]``, 42.9 fF against 27.6 fF)
   * - ``clocks`` slew at tt
     - 327 ps, 49 pins
     - 328 ps, 55 pins
   * - ``antenna``
     - 573 nets
     - 563 nets

The worst setup path is ``u_lane[2].llr_store[2][3]`` to
``u_lane[2].best_value[8]``, the family that run 16's RTL change takes off
the butterfly. The only hold misses run from ``u_bch.u_level3.fixed[2]``
to the scan input of ``u_bch.u_level3.held_k[0][13]``.

The slew misses were not behind ``scan_mode`` after all. Of the 2,571
pins over 0.5 ns at ss in the report, 1,477 are under 0.55 ns and 887
more under 0.65 ns. They are nets whose routed wires carry more than the
placement estimates on which ``repair_design`` last ran. The SRAM output
over its load drives only its capture flop,
``u_coset.capture0[29]_reg``, whose routed wire alone carries the excess. From commit
``23b2f05`` ``repair_design`` keeps 15% of slew and 20% of load in hand.

The worst clock pin is the same as on run 14,
``u_input.u_write_pipeline.wdata_stage[0][56]_reg/CLK``. On run 14's final
it hangs on the input net of ``clkbuf_leaf_28_clk_regs``, driven by a
repeater of the clock wire 683 um away. The cause was not traced further.

.. image:: ../doc/figures/run15_final.png
   :width: 100%

Open
====

- Setup at ss, hold, slew, one SRAM output load, clock slew and antennas,
  as in the table. The antenna repair after detailed routing and the
  delay cells on hold endpoints (commit ``82ead41``) came after this run.
