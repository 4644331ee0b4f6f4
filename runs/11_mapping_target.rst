.. ===========================================================================
.. 11_mapping_target.rst : whole flow with the 6.0 ns mapping target
.. ===========================================================================

======================================
Run 11: Flow With a 6.0 ns Mapping Target
======================================

Run 09 found that a mapping target of 6.0 ns in place of 9.5 ns takes
1.8 ns off the lanes' compare cone in synthesis. This run took that netlist
through the flow of run 08, from the frozen outline to global routing, in a
build of its own. Only ``period_ps`` in ``flow/synth.tcl`` differed.

Results
=======

The following table gives both flows stage by stage. Setup is at
ss_100C_1v60 and hold at ff_n40C_1v95, with placement estimates up to the
clock tree and global-route parasitics after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target 9.5 ns (run 08)
     - Target 6.0 ns
   * - Synthesized cells
     - 78,153
     - 80,732
   * - Cell and macro area (um2)
     - 2,149,443
     - 2,179,541
   * - Starting utilization over the L core
     - 46.0%
     - 46.6%
   * - Setup WNS after placement (ns)
     - -0.368
     - -0.084
   * - Setup TNS after placement (ns)
     - -10.344
     - -0.084
   * - Utilization after placement
     - 54.42%
     - 54.46%
   * - Setup WNS after the tree and repair (ns)
     - -0.360
     - -0.073
   * - Hold WNS after the tree and repair (ns)
     - +0.031
     - +0.018
   * - Instances after the tree
     - 152,085
     - 151,381
   * - Global-route overflow
     - 0
     - 0
   * - Setup WNS on global-route parasitics (ns)
     - -1.591
     - -1.022
   * - Hold WNS on global-route parasitics (ns)
     - -0.007
     - -0.052

Worst path
==========

The worst path on global-route parasitics is again a lane compare path,
from ``read_even`` to ``work_flag`` in lane 7. Its clock arrives 1.06 ns
later at launch than at capture, 0.58 ns once reconvergence is removed.
Eleven buffers from placement repair lie on it, most of them with one
load, and add about 3.7 ns.

.. code-block:: text

   7.88   clock network delay (propagated), launch
   8.67   u_lane[7].read_even[5]_reg/Q (sdfxtp_2)
  19.98   u_lane[7].work_flag[10]_reg/D (sdfxtp_1)
   6.82   clock network delay (propagated), capture
  -1.02   slack (VIOLATED)

Also tried
==========

The tree builder's ``-balance_levels`` option, on the placement of run 08,
gave the same result as without it: setup -0.360 ns and hold +0.031 ns after
repair, with 152,085 instances.

Open
====

The detailed routing of this netlist was started with the settings of run
08 and stopped after two passes (96,683 and 68,922 violations), since those
settings did not converge in run 10. The repair of the routed block has not run on this netlist, so whether the
buffers come off and how far the skew inside a lane can be cut is not
known. The lanes' clock skew and the buffers on the compare paths are the
next causes to remove, whichever target is used.
