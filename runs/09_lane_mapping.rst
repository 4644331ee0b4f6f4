.. ===========================================================================
.. 09_lane_mapping.rst : mapping target of the lane compare cone
.. ===========================================================================

=====================================
Run 09: Mapping Target of the Lanes
=====================================

After run 08 the worst path runs inside one lane, from ``top_index`` to
``work_flag``. This run measured how far the synthesis mapping alone
shortens it, without any change to the RTL. Each lane was synthesized alone
with ``flow/synth.tcl`` and copies of it, and timed in OpenSTA at
ss_100C_1v60 with an ideal 12.5 ns clock and no wire load. The flat block
was then synthesized with the three most promising mappings. Delays are
data arrival from the launching clock edge.

Lane alone
==========

The following table gives the worst register-to-register delay, the
``top_index`` to ``work_flag`` cone and its cell levels, the ``work_flag``
to ``sign_wide`` cone, and the lane's cells and area for each mapping.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Worst (ns)
     - top_index to work_flag (ns)
     - Levels
     - work_flag to sign_wide (ns)
     - Cells
     - Area (um2)
   * - Flow script, ``-D 9500``
     - 10.48
     - 9.83
     - 30
     - 8.73
     - 3,980
     - 30,021
   * - Flow script, ``-D 7000``
     - 8.94
     - 8.52
     - 30
     - 8.04
     - 3,947
     - 30,717
   * - Flow script, ``-D 6000``
     - 8.08
     - 7.97
     - 26
     - 7.13
     - 4,135
     - 32,152
   * - Flow script, ``-D 5000``
     - 7.18
     - 7.38
     - 25
     - 6.56
     - 4,969
     - 35,923
   * - ``&syn2``, ``&if -g``, ``&dch`` before the same mapping, ``-D 6000``
     - 7.74
     - 7.33
     - 23
     - 6.52
     - 4,350
     - 32,539
   * - Yosys default ABC script
     - 17.09
     - 13.30
     - 21
     - 13.83
     - 2,958
     - 28,562

Flat block
==========

The flat synthesis with ``-D 9500`` reproduced the committed netlist. The
following table gives lane 7 within the flat block.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Lane 7 worst (ns)
     - top_index to work_flag (ns)
     - Cells
     - Cell and macro area (um2)
   * - Flow script, ``-D 9500``
     - 10.02
     - 9.81
     - 78,153
     - 2,149,443
   * - Flow script, ``-D 6000``
     - 8.40
     - 8.04
     - 80,732
     - 2,179,541
   * - ``&syn2`` mapping, ``-D 6000``
     - 8.05
     - 8.02
     - 87,478
     - 2,197,517

A target of 6.0 ns takes 1.8 ns off the cone for 4.8% more cell area. The
``&syn2`` script gains little more in the flat block and costs 2.8 points
of area. ABC results move by a few tenths of a nanosecond from one target
to the next, so the 7.0 and 6.0 ns rows are not strictly ordered.

RTL reading
===========

The cone was split on a hierarchical netlist. The following table gives its
parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ns)
     - Levels
   * - Clock to output of ``top_index``
     - 0.9
     -
   * - Pattern expansion of ``top_index``
     - 1.0
     - 2
   * - Operand selection and fanout into the subtractor
     - 1.7
     - 7
   * - 9-bit adder
     - 2.5
     - 7
   * - Zero test of the sum
     - 1.7
     - 2
   * - Winner and flag selection to ``work_flag``
     - 2.1
     - 10

The timed path cannot occur in operation. The expanded choice only matters
in the stage operation, where ``first_flag`` is ``x_flag``, and the compare
operations ignore the choice. A false path needs a proof or a bench
assertion first, so none is declared. Two RTL changes without an extra cycle
would shorten the real compare paths as well. The zero test can be computed
from the operands beside the adder, since a sum is zero exactly when every
bit has ``a[i] ^ b[i]`` equal to ``a[i-1] | b[i-1]`` (exhaustive for 9 bits,
about 1.3 to 1.6 ns, about 160 cells a lane). The expanded top word can be
loaded into ``top_word`` at the top decision, so that the later level-2
steps use the word pattern (about 1 ns on this cone). An extra pipeline
cycle does not fit, since level 2 already uses 25 of its 32 cycles.

Not run
=======

No placement or routing was run on these netlists here. ``abc -fast`` is no
longer an option of the installed Yosys.
