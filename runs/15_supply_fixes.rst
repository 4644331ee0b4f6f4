.. ===========================================================================
.. 15_supply_fixes.rst : ring joins and slew repair from a clean build
.. ===========================================================================

=========================================
Run 15: Ring Joins and Slew Repair (open)
=========================================

Run 15 builds the same RTL and netlist flow from a clean build folder
with the flow of commit ``25342ba``, which takes in what run 14's sign-off
found (``runs/14_ring_joins_port_registers.rst``):

- The SRAM ring straps keep 0.5 um from other met4, not 1.0 um, so that
  ``u_spectrum0``'s right VDD ring side is joined (sign-off read 4.07% of
  drop on VDD on run 14's final with that side unjoined).
- Ring strap via stacks are left out where they would stand within
  2.0 um of a via stack of the same net (119 DRC shapes on run 14).
- ``repair_design`` runs with ``scan_mode``'s case analysis lifted at
  placement and at the tree stage (2,618 slew pins on run 14's final).
- The port-register delay cells' nets are named apart from the cells, and
  the final stage renames any net that shares a cell's name.

The run was started with ``make route`` at 3 threads (8 for detailed
routing). The stages that it finished before the session ended are kept
in its build folder, so that a later session can go on from the last of
them; none of its figures has been read yet, and it has no results here.
