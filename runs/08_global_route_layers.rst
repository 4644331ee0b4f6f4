.. ===========================================================================
.. 08_global_route_layers.rst : layer adjustments and the notch corner
.. ===========================================================================

======================================
Run 08: Global Routing Without Detours
======================================

Run 06 left 470 overflow at the notch corner, and the lane paths read 2.4 ns
worse on global-route parasitics than on placement estimates. The worst path
of run 06 was read net by net. Two of its nets carried most of the loss.

.. code-block:: text

   Fanout   Cap   Slew  Delay   Time  Description
        2  0.42   1.85   1.84  10.05  u_lane[7].work_flag[14]_reg/Q (sdfxtp_4)
        1  0.34   1.45   1.28  19.99  wire74686/X (buf_4)

The second net runs from (1,592, 800) um to (1,756, 900) um, 264 um apart,
yet carries 0.34 pF, which is about 2 mm of wire. Both nets cross the
overflowing gcells, and the global router had taken them around the
congestion. The congestion report also showed one net routed through notch
gcells of no capacity, which lie outside the die.

Change
======

The global router was set to keep all tracks of met3 and met4 and to leave
20% of met1 and 10% of met2 to pin access, since usage was a quarter of the
tracks. The floorplan's polygon die already blocks every
layer over the notch, which is why the global router gives it no capacity.
Routing obstructions added there again changed nothing (second row below),
so none are added.

Trials
======

Each trial started from the same clock tree database (run 05, gates from 32
flops). The following table gives overflow and slack on global-route
parasitics, setup at ss_100C_1v60 and hold at ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - Adjustments 0.30, 0.20, 0.05, 0.05 (run 06)
     - 470
     - -2.756
     - -0.140
   * - The same, with obstructions added over the notch
     - 470
     - -2.756
     - -0.140
   * - The same, obstructions added, ``-critical_nets_percentage 10``
     - 470
     - -2.756
     - -0.140
   * - Adjustments 0.20, 0.10, 0, 0, obstructions added, ``-critical_nets_percentage 10``
     - 0
     - -1.591
     - -0.007
   * - Adjustments 0.20, 0.10, 0, 0, obstructions added
     - 0
     - -1.591
     - -0.007

The option ``-critical_nets_percentage`` changed nothing in either pair, so
it is not used. The adjustments of the last row were taken, without the
added obstructions. Usage of the taken settings was 31.8% on met1, 27.0% on
met2, 22.2% on met3 and 9.5% on met4. Total global-route wire length was
6.16 m with 757,516 vias.

Remaining path
==============

The worst path is now inside one lane, from ``top_index`` to ``work_flag``,
with 36 cells and short wires. It has 12.2 ns of cell delay, and its clock
arrives 0.19 ns later at launch than at capture once reconvergence is
removed, so it misses by 1.59 ns before any repair on routed parasitics.

.. code-block:: text

   8.05   clock network delay (propagated), launch
   9.00   u_lane[7].top_index[2]_reg/Q (sedfxtp_1)
  21.21   u_lane[7].work_flag[5]_reg/D (sdfxtp_1)
  19.62   data required time
  -1.59   slack (VIOLATED)

Outcome
=======

The trials were judged at global routing only. Detailed routing of the
taken settings did not converge, nor did it with 30% and 20% left on met1
and met2 (run 10), so the flow went back to run 06's settings. The
placement around the notch corner has to change before met3 and met4 can
give up their reserve.
