.. ===========================================================================
.. design_review.rst : plan review findings and their fixes
.. ===========================================================================

==========================================
GC Decoder Design Review Record
==========================================

1. Scope
========

The plan of ``gc_decoder`` was reviewed before design work by reviewers who
had no part in it and saw only the requirements and the plan. They worked
concrete cases through the schedule, the memories, the resets, the budgets
and the floorplan, and reported only faults that they could show with a
failing case. A second set of cases was raised later against the same plan.
Each finding below is fixed in the specification or the floorplan, and each
names the test or run that covers it. The status of every test is kept in
the README and in ``runs/``.

2. First review
===============

The findings of the first review, with the fix adopted and the covering test,
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 1
     - The level-3 final pass ran only during the next codeword's level 0, and
       the drain waited for it. A lone codeword, or the last one before a
       pause, never left the block.
     - serious
     - The pass starts as soon as the level-3 loop ends. It runs in step with
       the next codeword's level 0 when one is ready, and alone otherwise.
       The drain follows the pass row by row.
     - Bench run ``idle_single`` (all beats within the stated latency) and the
       RTL assertion that the pass reads each label-store entry before the
       next codeword overwrites it.
   * - 2
     - The status word counted differing label bits, not corrected code
       bits. An error at bit 31 of a row counted 0 and one at bit 0 counted
       31.
     - serious
     - Each row's corrected bits are the set bits of its received hard
       decisions XOR its result, all counted at the lowest level whose label
       of that word is not zero. A parity-only difference counts at level 0.
       Fields saturate at 127.
     - Bench run ``errors`` with single errors at bits 0, 7 and 31 of a row,
       and every status word of every run compared with the reference model.
   * - 3
     - A core reset alone during a channel packet left the framing wrong for
       good, because the parser restarted inside a packet and the header has
       no sync pattern.
     - serious
     - Framing lives in the channel domain and only ``rst_ch_n`` clears it.
       After a core reset the channel side discards the rest of the packet in
       progress and forwards from the next header.
     - Bench run ``reset_core`` at several word positions of a codeword and of
       a configuration packet, each followed by a codeword that must decode.
   * - 4
     - Capture of SRAM read data in half a cycle rested on a 10% derate of a
       typical-only view, while a sister macro's hot view is 13 times slower.
     - serious
     - Capture flops sit at the macro pins with no logic in front. The
       project's capture report scales the macros' clock-to-output by 2.5.
       The 13-times view is not used because no cell of the kit behaves so.
     - SRAM capture margin report at placement and on the routed design,
       marked as an estimate.
   * - 5
     - The SRAM supply rings are closed in by the macros' own obstructions on
       met1 to met4, so no block strap could reach them.
     - serious
     - The rings' met4 sides are exported as block VDD and VSS pins for the
       chip's met5 grid, and the IR analysis feeds them at the met5
       crossings.
     - Unconnected-supply check in CI at placement, and the grid, IR and LVS
       checks of the full sign-off run.
   * - 6
     - Two LLR macros with 40 um on every side needed 1,486 um across a short
       leg of 1,480 um.
     - serious
     - ``u_llr0`` (R180) and ``u_llr1`` (MX) share a 40 um middle channel for
       their port-0 control edges and keep 20 um outside (1,446 um).
     - Floorplan check in CI (orientation, channels, legality).
   * - 7
     - At level 1 the coset unit read the decision word before any write of
       the current codeword, so an older codeword or power-up data entered
       the cosets.
     - minor
     - Level 1 writes the coset word without reading it. Read-modify-write is
       used only at levels 2 and 3 and in the final pass.
     - Bench run ``same_slot`` and the gate-level runs from random memory
       contents.
   * - 8
     - The channel between the decision macros was about 50 um and soft
       blocked, against about 15,500 um2 of coset logic.
     - minor
     - Sides with only tied-off port-1 pins keep 20 um, so the channel widens
       to about 90 um and carries no blockage.
     - Placement density map of the first placed run.
   * - 9
     - Coset subtraction of row 127 ends long after the next level's first
       row, against a literal reading of requirement 4.
     - minor
     - Each row's subtraction is done in the feed, before that row's decode.
       Subtracting all rows inside the loop would need 128 decision-port
       cycles against the loop's 80.
     - RTL assertion that no row is fed before its coset word for the level
       is final.

3. Second review
================

The cases raised in the second review, each worked against the plan as
written, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 10
     - A core reset cleared ``ch_ready`` asynchronously. With 9 ns to the PHY,
       the PHY could see ready high at the edge where the block saw it low,
       so one word was sent but not counted and the framing slipped for good.
     - serious
     - The core reset reaches the channel domain through a two-flop
       synchronizer, and ``ch_ready`` is a flop that falls only on a
       ``ch_clk`` edge. Words accepted until then are counted and discarded.
       ``rst_ch_n`` is seen in the core domain the same way.
     - Bench run ``reset_core`` checks that the framing holds after each
       reset. Zero-delay simulation cannot show the original fault, so the
       structure is held by the crossing check of the sign-off run.
   * - 11
     - The throughput figure ran from decode start to decode end, so a
       decoder that held the next decode back until the final pass ended
       (1,776 cycles a codeword) still reported 1,520.
     - serious
     - The figure is the longest interval between the last beats of
       consecutive codewords while the decoder is the bottleneck. The
       workload stalls the output until both LLR slots are full and then
       releases it, so back-to-back decodes and the pass overlap are
       exercised.
     - Bench run ``workload`` (``FIGURE codeword_cycles``).
   * - 12
     - The planned fallback of falling-edge capture samples the SRAM output
       after the kit's model has made it unknown, and STA shows a full cycle
       of slack for it.
     - serious
     - The fallback is removed. Capture stays on the rising edge, and the
       capture report also checks that the capture clock arrives within the
       macro's output hold time.
     - SRAM capture margin report (setup with scaled clock-to-output, and
       hold against the output hold time).
   * - 13
     - Rotating the LLR macros, the fallback for a narrow short leg, turns
       their met4 ring sides parallel to the chip's met5 straps, so the
       macros lose their supply.
     - serious
     - No macro is rotated by 90 degrees. If the LLR row does not fit the
       short leg at RTL freeze, the two LLR macros are stacked unrotated
       along the left edge.
     - Floorplan check in CI (orientation of every macro).

4. Layout findings
==================

The faults found in the routed layouts of runs 12 and 13, each with its
cause, are given in the following table. Runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 14
     - Each SRAM ring reached the grid only through the chip's met5, so each
       supply was seven pieces in the block and the grid, IR-drop and LVS
       checks of sign-off could not pass.
     - serious
     - The rings' met4 sides are open in the macros' layouts. Straps over
       them are carried into the rows and joined to the rails by via
       stacks, and the grid stage checks both supplies with the macros
       connected.
     - Sign-off ``grid`` on run 14's placed database; ``grid``, ``ir`` and
       ``lvs`` on its routed final are still to be run.
   * - 15
     - Registers on port paths reached up to 1.5 ns from the registers'
       mean clock arrival (run 13), against 0.5 ns, because the tree
       balances each gated domain apart from the others.
     - serious
     - After the tree, each port register gets a delay cell on its clock
       pin or moves to an earlier net of its own gated domain, until it is
       within 0.1 ns of the mean at ss.
     - ``make clock-report`` at the tree stage; sign-off ``clocks`` on
       run 14.
   * - 16
     - Inputs lost their port buffers between placement and the final
       (``out_ready``, ``rst_core_n``, ``scan_in[1]`` on run 13), and the
       ECO stage buffered a fixed list of names.
     - moderate
     - Every input but the clocks is buffered after the tree and in the
       ECO stage, and each stage checks that every input meets its loads
       through one buffer.
     - Tree and ECO stages (their own check stops the stage); sign-off
       ``electrical`` on run 14.
   * - 17
     - The ECO stage's routing stopped on pins without an access point
       (DRT-1231), because the detailed placer, run once to set itself up,
       turned mirrored cells back and left their wires off their pins.
     - serious
     - That placer run now has every cell locked, orientation counts as a
       change of a cell, and the routing is started again on the nets of
       any pin still reported.
     - ECO stage on run 13's routing.
   * - 18
     - About 12% of the clock trunk lay on met1 and met2 (87.8% on met3 and
       met4 on run 13, against 90%): pin access near the tree buffers,
       vertical runs over the bands, where met4 is closed, and runs where
       the signals had taken met3 and met4 first.
     - moderate
     - Trunk nets get a routing rule with each layer's own width and
       spacing, so the global router gives them met3 and met4 before the
       signals. Runs over the bands are not yet kept off met2.
     - ``make check-rules`` on run 14's final.
   * - 19
     - Yosys refused run 14's final netlist: ``insert_buffer`` had given 54
       port-register delay cells and their output nets the same names, so
       sign-off's ``rtl``, ``structure``, ``crossings`` and ``equiv``
       could not run.
     - serious
     - The delay cells' nets get names of their own, and the final stage
       renames any net that shares a cell's name.
     - Sign-off of run 14's final on a copy renamed by the same loop:
       those four checks pass.
   * - 20
     - Where a ring side lay within a via stack's width of a block strap
       of the same net, the strap over the ring side got via stacks of its
       own 0.91 um beside the grid's; the kit's deck reads the overlapping
       cuts as one cut too long or too close (119 shapes on VDD beside
       ``u_llr1``).
     - serious
     - The power grid stage leaves such stacks out (the strap keeps its
       met4 overlap with the block strap), and the ECO stage removes them
       from databases built before.
     - Sign-off ``drc`` on run 14's final found them; the ECO stage
       removed the 7 stacks; not yet through sign-off.
   * - 21
     - Sign-off reads setup 0.19 ns worse at ss than the flow's extraction
       on the same path (run 14), mostly in clock wire delays, so a flow
       that repairs to a small margin still misses at sign-off.
     - serious
     - The ECO stage repairs setup to 0.25 ns on the flow's extraction.
     - Sign-off of run 14's final against its final stage's report.
   * - 22
     - Run 14's worst setup path lost 1.0 ns to skew between two registers
       of one lane, since the tree balances gated and free branches only
       coarsely.
     - serious
     - The ECO stage gives a register that misses setup a delay cell on
       its clock pin where the paths it launches keep 0.2 ns (875 cells on
       run 14). Its first version compared slacks in ns with delays in
       seconds and gave every failing register the longest delay cell.
     - ECO repair stage on run 14's routing; its routing and sign-off are
       still to run.
   * - 23
     - Sign-off's IR check reads 4.07% on VDD (limit 3%) inside
       ``u_spectrum0.u_sram`` on run 14's final, against 1.39% on VSS.
     - serious
     - The ring's right VDD side was not joined: the VSS block strap above
       it lay 0.80 um away, inside the 1.0 um clearance that the ring
       straps kept, so the macro's whole current came down the left side
       from 3 via stacks. The clearance is now 0.5 um (the kit's met4
       spacing is 0.3 um), which joins that side with 3 more stacks.
       Making the ring straps supply pins, so that the chip's met5 feeds
       them, read 0.35% and is the stronger change; it is not made, since
       it puts feed points over the macros.
     - Sign-off ``ir`` on run 14's final; sign-off's own IR script on that
       final with the join added in memory read 1.74% on VDD (no routing
       redone); not yet through a run.
   * - 24
     - The lane paths from the operand and control registers through the
       butterfly's subtract choice missed setup at ss by 0.963 ns on run
       14's final (624 endpoints), and the tree alone reached only
       -0.041 ns, short of the +0.5 ns that routing takes.
     - serious
     - RTL change of zero cycles: fused pick after the adders, quantizer
       without negation, add/subtract choice registered a step early (9
       flops a lane), ``best_value`` copied a step later. 5,320 more
       synthesized cells (+0.85% area).
     - ``tests/unit/lane/run.sh``, ``tests/unit/lane/equiv.sh``, the bench
       and the mutants; run 16: +0.611 ns after placement (run 15:
       -0.084 ns).
   * - 25
     - The first routing's antenna nets were left to the ECO stage, which
       has not finished a routing, so every final so far had 573 to 600
       antenna nets.
     - serious
     - Antennas are repaired on the routed wires in the router's own
       session, with up to two rounds of routing of the opened nets; the
       first routing is saved apart since a trial round in a new session
       stopped on signal 11 while writing its wires.
     - Trial round on run 14's routing (2,370 diodes, 15,765 violations
       down to 2); run 16.
   * - 26
     - ``repair_timing -hold`` stops with RSZ-0064 on a few endpoints: one
       stayed at -0.045 ns on run 15's global routes and one scan input
       missed by 0.032 ns at ff on run 14's final.
     - moderate
     - Each register data pin left under 0.02 ns of hold, with 1 ns of
       setup to spare, gets a delay cell (``flow/lib/hold_mend.tcl``).
     - Trial on run 15's global-route database at a 0.06 ns threshold
       (ff hold +0.036 to +0.059 ns on placement parasitics); run 16.
   * - 27
     - ``repair_design`` last ran on placement estimates, and routing
       lengthened the wires: run 15's final had 2,579 pins over the SDC's
       0.5 ns slew at ss and one SRAM output over its load, though the
       ``scan_mode`` net was repaired.
     - moderate
     - ``repair_design`` keeps 15% of slew and 20% of load in hand (30%
       strung chains of clkbuf_1 on long wires).
     - Placement trial on run 16's database (+0.549 ns against +0.611
       ns); no routed run yet.
   * - 28
     - Clock gates sat where global placement left them or at the centre of
       their first bin: 68 of 195 lay over 150 um from their loads, and
       their output nets spanned up to 1.5 mm with up to 1.58 ns of slew at
       ss.
     - serious
     - Every gate and copy is placed at the centre of all its loads, inner
       gates first (``flow/lib/clone_gates.tcl``).
     - Tree stage on run 16's placement: -0.388 ns of setup after repair
       (-0.505 ns before); run 17.
   * - 29
     - The tree builder balances each gate's subtree apart, and the
       repeaters and slew splits after it shift the latencies: registers of
       ``u_bch_gate`` were clocked 2.4 ns after those of its copy.
     - serious
     - After the tree each gate whose registers' mean arrival lies over
       0.2 ns from the clock's mean is moved up the tree or delayed
       (``flow/lib/gate_balance.tcl``).
     - Run 17's tree: setup after repair +0.002 ns against -0.388 ns with
       the balance off; 40 to 50 gates stay over the tolerance.
   * - 30
     - Register-free clock nets keep to met3 and met4, and a net with two or
       more pins inside one reserved band has no vertical layer there: 78
       such nets on run 17's tree gave most of the met4 overflow of runs 16
       and 17.
     - serious
     - The tree's cells on such nets move just outside the nearest band
       edge (``flow/lib/band_clocks.tcl``).
     - Scratch global routing of 3 passes on run 17's tree: met4 overflow
       118 against 679; run 17's global routing.
   * - 31
     - Global routing takes a non-default rule off one congested net per
       round of its congestion passes and starts the passes again
       (GRT-0273). The trunk rule of run 14 made run 17's routing take
       one notch-corner trunk per round of 30 passes, six rounds in 80
       minutes without an end.
     - serious
     - No net has a non-default rule in global routing; the trunks keep
       the clock layers. The rule had not raised the trunks' met3 and
       met4 guide share (95.9% against 95.7% without it, run 14).
     - Run 17's global routing: one round.
   * - 32
     - Most of the global routing overflow lies where the legs meet, over
       the notch and the upper decision macro's edge, at gcells of no
       capacity that no pass clears. The congestion passes ripped up and
       detoured the nets around it, clock nets among them.
     - serious
     - Three congestion passes; the rest is left to the detailed router.
     - Scratch routings of run 17's tree at 3, 10 and 30 passes: hold at
       ss +0.028, -0.598 and -1.042 ns, setup at ss -1.108, -1.262 and
       -2.202 ns, overflow 1,383, 521 and 383.
   * - 33
     - With overflow in the routes, every buffer that the resizer or
       ``insert_buffer`` adds on global-route parasitics reroutes the nets
       near every congested gcell (``FastRouteCore::getCongestionNets``):
       the hold repair at global routing made no pass in 12 minutes.
     - serious
     - At global routing each register data pin under the hold margin
       gets a delay cell (``flow/lib/hold_mend.tcl``), put in on
       placement estimates once the pins are listed, and routed in one
       incremental round.
     - Run 17's global routing: 105 delay cells, and the stage ran to its end.
   * - 34
     - The antenna repair's own legalization put diodes beside padded
       cells: 58 padding failures in the check after it.
     - moderate
     - The block is legalized again with the padding after the repair and
       the moved nets routed again.
     - Run 17's global routing.
   * - 35
     - Synthesis puts a gate for each large register enable inside a lane,
       the BCH unit and the label store behind that unit's own gate: 106
       of 134 gates sat behind another. The tree placed such registers up
       to 1.5 ns after those of one gate level, on the launch side of run
       17's worst setup paths on the global routes, and the gate balance
       could not bring the inner gates to the clock's mean.
     - serious
     - Synthesis moves each inner gate onto the ungated clock with the AND
       of both enables (``flow/flatten_gates.py``), which passes the same
       clock edges.
     - ``tests/flatten_gates/test.py`` and its broken copies
       (``negative.sh``) in CI; ``signoff run --only rtl,equiv`` on a
       scratch database of the flattened netlist: rtl passed, 6 of 6
       items, in 853 s; run 19.
   * - 36
     - A soft blockage over the strip between the upper decision macro and
       the notch emptied the strip but filled the channel between the
       macros (61% of its area against 35%), and global routing then took
       3,246 gcells of no capacity across the lower macro.
     - moderate
     - Not taken: the floorplan is unchanged, and a fix that keeps each
       unit on one side of the macros needs a placement trial of its own.
     - Run 18 (placement trial): overflow 4,746 against 775 on run 17's
       placement, both routed in 3 passes without a tree.
   * - 37
     - Moving the decision macros to the first band (run 20) moved the wall
       between the legs but not the traffic: the BCH unit and control stayed
       right of the macros, 475 nets crossed them, and global routing again
       crossed the lower macro on gcells of no capacity.
     - moderate
     - Not taken. The next candidate keeps the BCH unit on the lanes' side
       of the decision macros, which changes the plan's regions.
     - Run 20 (placement trial): overflow 4,058 against 269 on run 19's
       placement, both routed in 3 passes without a tree.
   * - 38
     - The port-register balance moved a whole gate up the tree for one
       late port register behind it, taking the gate's other registers
       along: ``u_lane_gate[12]``'s registers then arrived 1.46 ns before
       the rest of lane 12 (run 19's worst path after the tree).
     - serious
     - Such a register gets a copy of the gate on an earlier net; the gate
       stays.
     - Not yet exercised: run 21's balance had no such register.
   * - 39
     - The tree's slew steps treat only buffer-driven nets, so a clock gate
       could drive a long net alone: ``clkgate_copy_32_1`` drove 0.29 pF
       with 1.30 ns of slew at ss on run 19's global routes.
     - serious
     - Every gate whose loads exceed the slew target gets the strongest
       clock buffer beside it before the gate balance.
     - Run 21: 67 gates buffered; clock pins over 150 ps at tt 314 against
       446, setup after the tree +0.070 ns against -0.126 ns.
   * - 40
     - Gates inferred inside a lane leave the lane's registers up to 1.5 ns
       apart, against lane paths of 11.4 to 11.6 ns in the 12.5 ns period.
     - serious
     - Open. Without them (run 22, a trial) the lane paths were within
       0.06 ns after the tree, the lane gates' copies missed on their
       enables by up to 1.90 ns, and the placement crossed the decision
       macros; not taken.
     - Run 22 (trial).
   * - 41
     - The port-register balance's gate copies did not converge: the same
       registers got a copy of the copy on the same net in each pass, and
       the pass then treated no other register.
     - serious
     - A copy that is still late moves up from its tap, less the tap's
       delay, and the pass goes on with the other registers; the copies
       follow the delay cells, as odb edits must.
     - Run 22's tree stage showed the fault. A scratch session of the
       repair stage on run 22's tree with the fix: a copy in pass 1, the
       copy moved up in pass 2, worst port-register offset 0.701, 0.337
       and 0.135 ns in passes 1 to 3 (run 22's stage: 0.70 ns after 8
       passes).
   * - 42
     - The placer spreads lane cells into the strip above the decision
       macros, into their channel and past them (run 19: 243 of lane 9's
       727 named registers at x above 1,597 um), and every net between
       the legs then crosses there.
     - serious
     - Closed by item 47. Before it a fence for the units right of the
       junction was tried two
       ways: the placer's exclusive region counted every macro and the
       notch against the region's area (target density -0.15, divergence),
       and moving the cells across after placement raised the wire length
       by 37% and left 203,331 overflow. One channel of 181.5 um
       filled and was crossed (5,796), and blockages over the strip and
       the channel sent the coset unit and part of the feed across the
       macros (572, against 269 without). None was kept.
     - Run 24, trials a to f.
   * - 43
     - Three congestion passes left 1,075 overflow on run 21's tree, and a
       detailed routing from 1,383 did not converge (run 17).
     - serious
     - Global routing runs 30 passes (384 overflow); the hold misses that
       the detours bring are mended by delay cells on the global routes.
     - Run 24: 363 delay cells, hold -0.024 / -0.124 / -0.127 ns at ss,
       tt and ff after antenna repair.
   * - 44
     - A late clock gate already on a tap of its own moved up from the tap
       and got a new tap, whose delay took back what the move gained: on
       run 21's tree 53 gates were still off by up to 0.45 ns after six
       passes.
     - serious
     - Such a gate moves up from its tap's input, less the tap's delay, as
       the port-register gate copies do.
     - Scratch session of the repair stage on run 21's tree: 23 gates off
       after six passes, domain means from -0.162 to +0.305 ns about the
       clock's mean after the balance; run 25.
   * - 45
     - Every repair before the global routes used the platform's met1 wire
       estimate, which gave signal nets about two thirds of the routed
       capacitance (median 1.43 times over 4,649 nets of run 25), so the
       lane paths lost 1.3 ns of setup between the tree and the global
       routes.
     - serious
     - Signal wires are estimated at 1.43 times the platform's met1
       capacitance at every stage before the global routes.
     - Run 25's tree read -1.18 ns with the scaled estimate against
       -1.192 ns on its global routes; run 26.
   * - 46
     - The lanes' spectrum-code and level-3 label paths ran through the
       whole butterfly and then the quantizer or the label select, the
       worst endpoints on run 25's global routes (-1.815 and -1.730 ns).
     - serious
     - The quantizers code registered sums a step later, and the level-3
       label is formed from two registered bits in an added finish step
       (level-3 lane latency 23 cycles).
     - Lane unit benches, four-state check, bench and mutants; run 26.
   * - 47
     - The decision macros stacked under the notch walled off the long leg
       where the legs meet, leaving 181 um of its height for every net
       between the halves of the logic (items 42 and 43).
     - serious
     - The pair is split across the junction: the lower macro beside the
       spectrum row, the upper one in the short leg's bottom corner, 579 um
       apart with the coset unit between them.
     - Placement probe: 318 overflow, none at the junction, against 13,062
       with the stacked pair on the same RTL and flow; run 26.
   * - 48
     - The gate balance took each gate's whole offset in every pass, and
       the moves and delay cells shifted the other gates on the same nets,
       so the passes swung: on run 26's tree a last-pass delay cell left
       lane 12's gate 1.0 ns late, and setup after the tree was -1.596 ns.
     - serious
     - Each pass takes half of every gate's offset, and the offsets are
       reported after the balance and after the repair.
     - Run 26's tree database: setup after the stage -0.866 ns, hold
       +0.245, +0.069 and +0.031 ns at ss, tt and ff.
   * - 49
     - The antenna repair on the global routes put diodes and jumpers on
       clock nets (163 diodes on 102 nets of run 26), which slowed their
       branches: setup at ss fell from -1.000 to -2.983 ns.
     - serious
     - Clock nets are marked special while the repair runs, which it
       skips, and only the diodes move in the legalization after it.
     - Run 26's global routes: 2,437 diodes, none on a clock net, setup
       -2.155 ns at the end of the stage against -2.983 ns (before item
       50's fix).
   * - 50
     - The hold mending on the global routes left hold worse than it found
       it (-0.437 to -1.340 ns at ss on run 26), on a scan path between
       two lane gates that was not a violation before: its incremental
       rounds rerouted a clock net into a detour up the short leg, and a
       buffer behind it took 1.87 ns.
     - serious
     - Every net is routed again at the end of the global route stage;
       the worst hold path is logged before and after the mending.
     - Run 26's global routes: setup -1.294 ns and hold -0.239, -0.278
       and -0.242 ns at the end of the stage, against -2.155 ns and
       -1.325, -1.109 and -0.905 ns.
