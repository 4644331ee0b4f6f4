# gc_decoder

`gc_decoder` is the soft-decision read decoder of a radiation-tolerant flash
controller. It decodes 4,096-bit generalized concatenated codewords, built
from nested Reed-Muller row codes and shortened binary BCH outer codes over
GF(2^8), at a core clock of 80 MHz on sky130hd. Soft values arrive on a
16-bit channel stream at 40 MHz, and decided rows and one status word per
codeword leave on a 32-bit valid/ready stream. The block is hardened flat in
an L-shaped outline with six SRAM macros, under the chip's manufacturability
rules (met4 bands reserved for the chip, padding of scan and wide cells,
clock trunks on met3 and met4).

![Final layout, run 15 (routing taken straight to the final), written by the final stage](doc/figures/run15_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
interface datasheet [doc/interface.rst](doc/interface.rst), the floorplan
[doc/floorplan.rst](doc/floorplan.rst) and the plan review record
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/).

## Status

The design is **not signed off**. The sign-off figures below come from
run 15, recorded in [runs/15_supply_fixes.rst](runs/15_supply_fixes.rst):
the RTL before the lane change and the flow of commit `25342ba`, from a
clean build folder, with its detailed routing taken straight to the final
(`FINAL_SOURCE=5_2_route`, the default), so no ECO repair and no antenna
repair is in them. `signoff run` (1.6d) ran on its GDS in both modes at all
corners with a scratch copy of the configuration that names run 15's build
folder: SIGNOFF FAIL, 24 checks pass, with `antenna`, `electrical`,
`slack` and `clocks` failing. `record` also fails there, since the scratch
copy's name has no row in `runs/signoff.csv`; the figures were then
recorded under the block's name. Run 14's figures are in parentheses where they differ.
Every figure through an SRAM rests on its typical-only view.

Run 16 ([runs/16_lane_paths.rst](runs/16_lane_paths.rst)) built the lane
RTL change of commit `faa6afa` with the flow of commit `73da73c`: +0.611 ns
of setup at ss after placement (run 15: -0.084 ns) and -0.505 ns after the
tree's repair, on one endpoint. Its global routing left 686 overflow and
the hold repair on it was stopped at the session's end, so it has no
routed database.

Run 17 ([runs/17_gate_balance.rst](runs/17_gate_balance.rst)) builds the
same RTL from a clean build folder with the flow of commit `827ecdc`, the
tree-stage changes of commits `2109358`, `6701d60` and `3784c4d` and the
global-route stage of commit `ae01184`. Every clock gate now sits at the
centre of its loads, each gate's registers are brought to the clock's mean
arrival after the tree, and the tree's cells on register-free clock nets
leave the reserved bands, whose met4 blockage had given runs 16 and 17
most of their met4 overflow. Setup at ss after the tree's repair is
+0.038 ns (run 16: -0.505 ns), with hold at +0.129, +0.062 and +0.022 ns at
ss, tt and ff. Global routing now runs three congestion passes with no
non-default rule: the remaining overflow (1,383) lies at gcells of no
capacity where the legs meet, and more passes only detoured nets around
it, clock nets among them (hold at ss -1.042 ns after 30 passes). On the
global routes setup at ss is -1.182 ns and hold about -0.12 ns at each
corner, after 105 hold delay cells and 2,361 antenna diodes.
Detailed routing of that database was at 1,325 violations after twelve
passes and 4 hours 48 minutes at 8 threads (run 15: clean after 14 passes
in 2 hours 37 minutes). Started again at 12 threads, it repeated those
counts and stood at 1,192 after 14 passes and 4 hours 49 minutes, each late
pass removing about 5% in 45 minutes, and was stopped: run 17 has no routed
or sign-off figures.

Runs 18 to 22 work on the two causes that run 17 left: the junction of the
legs and the skew inside the lanes. None of them is routed.

- Runs 18 and 20 ([runs/18_junction_strip.rst](runs/18_junction_strip.rst),
  [runs/20_decision_right.rst](runs/20_decision_right.rst)) were placement
  trials of the floorplan, judged by a 3-pass global routing of the placed
  database: a soft blockage over the strip above the decision macros
  (overflow 4,746 against 775), and the decision macros moved to the first
  band (4,058 against 269). Neither was taken: the cells or the wall moved,
  and the nets across the macros stayed.
- Run 19 ([runs/19_flat_gates.rst](runs/19_flat_gates.rst), commit
  `2e45bfe`) takes every clock gate that sat behind a unit's gate onto the
  ungated clock, with the AND of both enables; sign-off's `rtl` proof passes
  on that netlist. The registers' mean clock latency at ss on the global
  routes fell from 7.58 to 5.86 ns, against the issue's target of 3.5 ns.
- Run 21 ([runs/21_gate_buffers.rst](runs/21_gate_buffers.rst), commit
  `759f8bb`) buffers clock gates that drive slow loads and gives a late
  port register its own gate copy. From run 19's tree it meets setup
  (+0.070 ns) and hold at every corner after the tree's repair; on the
  global routes hold is +0.178, +0.024 and -0.017 ns at ss, tt and ff and
  setup -1.252 ns, with 1,075 overflow. The worst paths run inside a lane
  whose registers under different gates arrive 1.3 ns apart.
- Run 22 ([runs/22_lane_gates.rst](runs/22_lane_gates.rst), a trial not in
  the committed flow) keeps synthesis from inferring gates inside the
  lanes. After the tree the lanes' own paths were within 0.06 ns, but the
  lane gates' copies missed on their enables by up to 1.90 ns, and the
  placement spread three lanes across the decision macros (12,796 overflow
  in the placement probe, 16,754 on the global routes). Not taken; it
  also showed that the port-register gate copies of run 21 did not
  converge, which commit `22eb39f` fixes (checked in a scratch session of
  the repair stage, not yet in a run).

Run 24 ([runs/24_route_passes.rst](runs/24_route_passes.rst)) first tried
a fence that keeps the lanes left of the decision macros and the units
right of the junction inside, in four placement trials. The placer's own
regions count every macro and the notch against the region (a target
density of -0.15, and the placement diverged), and moving the cells
across after placement raised the wire length by 37%. Neither was kept.
It then routed run 21's tree globally with 30 congestion passes (commit
`97c9ef5`): 384 overflow against 1,075 after 3 passes, setup at ss
-2.150 ns and hold -0.024, -0.124 and -0.127 ns at ss, tt and ff after
363 hold delay cells and 2,497 antenna diodes. The worst path is again
inside lane 9, with 1.26 ns between its gated domains. Its detailed
routing at 12 threads went from 94,090 violations after the first pass
to 621 after the thirteenth, in 2 hours 57 minutes (run 17: 1,192 after
fourteen passes in 4 hours 49 minutes, stopped), and 372 after the
sixteenth in 4 hours 9 minutes. That pass removed only 25, and the
routing was stopped as not converging within the session, so run 24 has
no routed database or sign-off figures.
Two more placement trials of the junction were not taken: one channel of
181.5 um between the decision macros filled and was crossed (5,796
overflow in the placement probe, against 269), and soft blockages over
the strip and the channel kept every lane left but sent the coset unit
and part of the feed across the macros (572).

Run 25 ([runs/25_gate_taps.rst](runs/25_gate_taps.rst), commit `4c2a011`)
repeats the tree repair and global routing on run 21's tree with a fix to
the gate balance: a late gate already on a tap of its own moved up and
took a new tap, whose delay took back the gain, so 53 gates stayed up to
0.45 ns off. With the fix 23 gates are off after the last pass, and at
the end of the global route stage setup at ss is -1.815 ns (run 24:
-2.150 ns) and hold +0.101, +0.008 and -0.031 ns, with 424 overflow. The
gated domains inside a lane still lie up to 0.74 ns apart there. Run 25
is not routed.

Run 26 ([runs/26_junction_split.rst](runs/26_junction_split.rst), RTL of
commit `1d82d64`, flow of commit `090903e` for the tree stage and of
commit `914c344` for the global route stage) takes up three causes that
earlier runs left:
- The placement estimate gave signal nets about two thirds of their
  routed capacitance (median 1.43 times over 4,649 nets of run 25), so
  every repair before the global routes sized the lanes for light loads
  and run 25 lost 1.3 ns of setup between the tree and the global routes.
  Signal wires are now estimated at 1.43 times the platform's met1
  capacitance (commit `81536fe`).
- The lanes' `spectrum_code` and level-3 `label` paths ran through the
  whole butterfly and then the quantizer or the label select. The
  quantizers now code registered sums a step later, and the level-3
  label comes from two registered bits in an added finish step (commit
  `1d82d64`, level-3 lane latency 23 cycles).
- The decision macros stacked under the notch walled off the long leg
  where the legs meet. They are now split across the junction, 579 um
  apart with the coset unit between them (commit `85e528c`). The
  placement probe found 318 overflow, none at the junction, against
  13,062 with the stacked pair on the same RTL and flow.

Run 26's first global routing shows no overflow in its summary (run 25:
424), and the final one's congestion report lists 105, all in the lanes'
centre and none at the junction. Setup at ss on the global routes is
-0.985 ns before any repair there (run 25: -1.192 ns). The gate balance now takes half steps (commit `090903e`),
which brought setup after the tree from -1.596 to -0.866 ns and hold
there to +0.245, +0.069 and +0.031 ns at ss, tt and ff. The global route
stage then lost timing in its incremental rounds: the antenna repair put
163 diodes on clock nets (commit `906ac2f` keeps clock nets out of it),
and the hold mending's and the repair's rerouting sent some nets on long
detours, one clock net up into the short leg and back. With every net
routed again at the end of the stage (commit `914c344`) run 26's global
route stage ends at -1.294 ns of setup at ss (run 25: -1.815 ns) and
-0.239, -0.278 and -0.242 ns of hold at ss, tt and ff, with 391 antenna
nets left to the routing stage. The worst paths still run inside lane 12,
with the launch clock about 1.6 ns after the capture clock behind a tap
net that the gate balance loaded with 58 taps (1.19 ns of slew). A trial
that split such nets and balanced the gates again left the domains within
0.318 ns after the tree, but read -2.531 ns on its first global routing
and was not taken. Run 26
is not routed: setup and hold on its global routes are too far off for a
detailed routing of about three hours.

![Run 26 after the tree stage, with the decision macros split across the junction, written by the tree stage](doc/figures/run26_tree_stage.png)

The figures in the table below are still run 15's, the last routed and
signed-off run. Run 26's tree and global-route figures, at commits
`090903e` and `914c344`, are the latest of the committed flow.

The targets against the measured figures are given in the following table.

| Target | Limit | Measured, run 15 final (run 14) |
|---|---|---|
| Setup, ss_100C_1v60 | WNS >= 0 | **-1.262 ns**, 648 of 28,282 endpoints, 171.6 ns in all (-0.963 ns, 624) |
| Hold, ss / tt / ff | WNS >= 0 | **-0.023 / -0.097 / -0.034 ns**, 1 or 2 endpoints, all at the scan input of `u_bch.u_level3.held_k[0][13]` (+0.069 / +0.040 / -0.032) |
| Port register skew, `clk` | <= 0.5 ns | 0.144 ns (0.246 ns) |
| Clock slew at tt | <= 150 ps | **328 ps** on 55 of 12,390 pins (327 ps on 49) |
| Clock latency at ss | (issue target 3.5 ns) | 6.06 ns mean at the port registers (6.09 ns) |
| Slew and capacitance | Liberty and SDC | **2,579 slew pins** over at ss, 2,364 of them under 0.65 ns; **1 SRAM output** at 42.9 fF (2,618 pins, capacitance passed) |
| Port buffers | every input | pass |
| Throughput (`codeword_cycles`) | <= 1,600 cycles | 1,166 (sustained workload, 11 codewords back to back) |
| Lone codeword latency | <= 1,929 cycles | 1,614 |
| Coverage | 90% lines and branches | pass |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3%, 95% |
| Equivalence, RTL match, gate-level bench | pass | pass |
| Routing | 0 violations | pass, clean after 14 passes (2 met4 spacing) |
| DRC, the kit's KLayout deck | 0 | pass, 0 (120); density not checked by sign-off |
| Antennas | 0 | **563 nets** (573) |
| LVS | pass | pass |
| Power grid in one piece | pass | pass |
| Static IR drop | <= 3% | pass, VDD 1.74% (31.3 mV) in `u_spectrum0.u_sram`, VSS 1.39% (VDD 4.07%) |
| Power at the workload | | 115.0 mW, sign-off's figure, 20.7 mW of it clock |
| Die area (bounding box) | goal at freeze | 6,377,236 um2 |
| Scan shift, 9 chains | pass | pass, 1,653 cycles (`make scan-final`, run 13) |
| Scan share | full scan | 12,366 of 12,390 flops on chains, 24 synchronizer flops off (`make scan-report`, run 13) |
| Clock gating | | 92.1% of registers behind a gate; clock power at tt 33.71 mW, 109.05 mW with every enable on (`make gating-report`, run 13) |
| Four-state reset check | pass | pass, and fails on three broken copies (`make negative-xstate`) |
| SRAM capture margin | >= 0 | pass, worst hold 0.487 ns, worst setup 0.796 ns (`make sram-margin-final`, run 13) |
| Trunk share, bands, padding | 90%, 0, all | **89.1%** of 144.6 mm, 0, all 20,745 (`scripts/check_rules.py` on run 14's final; not run on run 15's) |

The bench, coverage and mutant figures come from run 15's sign-off, on
the RTL before the lane change. On the RTL of commit `ef1b894` the bench
passes with the same `codeword_cycles` and latency, and the mutants of the
same draw were run with 28 of 30 caught and 95% of control
(`signoff run --only lock,design,bench,mutants`). The project's own
reports marked run 13 were not run again on run 14's or run 15's final.

## Closed and open

Closed:
- Specification, reference model (`python3 -m model.selftest`) and the bench
  vectors it generates.
- Full-size RTL of every unit with 14 lanes, and the self-checking testbench
  (twelve runs, all pass), with coverage in CI. The sustained workload sends
  36 codewords with nine output stalls released at varied points and must
  hold at least eight back to back.
- Constraints by mode, the sign-off configuration, synthesis, and the flow
  from floorplan to GDS with hand-off views: scan, power grid, placement,
  clock trees, global and detailed routing, extraction, the ECO stages,
  filler cells, streaming, Liberty views one corner a session and a LEF
  abstract.
- Whole sign-off runs on routed GDS: run 10 (9.5 ns mapping target) and
  run 12 (6.0 ns target, routed clean in 64 passes).
- Supplies in one piece (from run 14). Each SRAM ring side is joined to the
  rails by a strap carried into the rows; the power grid stage checks both
  supplies with the macros connected, and sign-off's `grid` and `lvs`
  checks pass on run 14's final. `make check-supply` and `make check-ir`,
  the project's own checks while sign-off could not judge the pieces, are
  retired: sign-off's `ir` check now runs on the routed final with the
  chip's feed points.
- Static IR drop (from run 15): with every SRAM ring side joined, sign-off's
  `ir` check passes on run 15's final (run 14: VDD 4.07%).
- Lane setup paths in the RTL (commit `faa6afa`): four zero-cycle changes
  to the butterfly, the quantizer and the lane's choice and best-value
  registers, proved equal to the earlier butterfly and quantizer by
  `tests/unit/lane/equiv.sh` and passed by the lane unit benches, the bench
  and the mutants (run 16's record).
- Lane `label` and `spectrum_code` paths in the RTL (commit `1d82d64`):
  registered quantizer inputs and a registered level-3 label, one cycle
  at level 3 (lane latency 23 against the specification's 26),
  `codeword_cycles` 1,167 and bench latency 1,615, 27 of 30 mutants and 19
  of 20 control (`signoff run --only lock,design,bench,mutants`); lane
  unit benches pass, and fail with the old latency.
- Global routing overflow where the legs meet (from run 26): the
  decision macros, stacked under the notch, left 181 um of the long leg's
  height for every net between the halves of the logic, and runs 17 to
  25 kept 384 to 1,383 overflow there. Split across the junction (commit
  `85e528c`), they leave none at the junction after 30 congestion
  passes (run 26). Runs
  18, 20 and 24's trials, a strip blockage, the macros at the first band,
  fences and one wide channel, had not helped.
- Port registers (from run 14): after the tree each is brought within
  0.1 ns of the registers' mean arrival at ss by a delay cell or an earlier
  net of its own gated domain; every input is buffered and the buffers are
  kept from the unbuffer move of timing repair. Sign-off's port skew
  (0.246 ns at ss) and port buffer checks pass on run 14's final.
- Own checks seen to fail on broken inputs: `make negative` (four-state,
  scan, SRAM margin), `make negative-xstate` (removed resets on
  `out_valid`, `u_channel.expect_header` and `ch_ready`), `make
  negative-final` (rules report on broken copies of the routed database), `make negative-reports` (scan and
  gating reports) and the feed-point script.
- RTL freeze: the outline is fixed at 3,194.24 by 1,996.48 um, a die
  bounding box of 6,377,236 um2, with the notch and the bands in section
  13.1 of the specification.

Open:
- Setup. Run 15's final misses by 1.262 ns at ss in sign-off, 648
  endpoints, worst in the lane paths to `best_value`; run 14's missed by
  0.963 ns. Three changes were made at the cause, each run: the lane RTL
  change of commit `faa6afa` (zero cycles, +0.611 ns after placement
  against -0.084 ns, for 5,320 more synthesized cells, +0.85% area), the
  clock gates placed at their loads and balanced (run 17, +0.038 ns after
  the tree against -0.505 ns), and the useful-skew ECO repair (on run 14's
  and run 15's routing, not yet through a converged rerouting). On run
  17's global routes the lane paths still miss by up to 1.18 ns: the worst
  takes 11.6 ns of logic in the 12.5 ns period, and its launch clock,
  behind two gate levels, arrives 1.5 ns after its capture clock. The gate
  balance leaves domains up to 1.04 ns off the clock's mean (inner gates
  late behind their outer gates' trees; more passes and a tap allowance
  were tried on the tree stage and did not help), and the
  lane's loop leaves no cycle for an added stage at level 2 (lane latency
  26 cycles against the specification's 2 x lanes - 2 at 14 lanes).
  Runs 19 and 21 took the nested gates out (one level of gates), buffered
  slow gate outputs and stopped the port-register balance from moving a
  whole gate: setup after the tree is +0.070 ns (run 21), but -1.252 ns
  on the global routes, again inside a lane, 11.38 ns of logic and wire
  with 1.31 ns between the lane's gated domains. With 30 congestion
  passes the global route stage ends at -2.150 ns (run 24), and -1.815 ns
  once late gates move up from their own tap (run 25), where a lane's
  gated domains still lie up to 0.74 ns apart and some slow cells wait
  for the ECO stage's slew repair. After the tree setup is +0.061 ns,
  short of the +0.5 ns that routing has taken since run 12. Run 26 made
  the lane's `label` and `spectrum_code` change in the RTL and scaled the
  placement estimate to the routed loads, and its global routes read
  -0.985 ns before any repair there and -1.294 ns at the end of the
  stage (see run 26 above); its worst paths run inside lane 12 with the
  launch clock 1.6 ns after the capture clock.
- The ECO stages have not written a routed database. On run 14's routing
  the repair stage gave 875 registers a later clock (useful skew,
  `flow/lib/useful_skew.tcl`), then reached +0.119 ns of setup at ss and
  +0.050 ns of hold at ss, tt and ff on the flow's extraction, with 228
  hold buffers. Its reroute of every wire, with antennas repaired on new
  global routes, was stopped at the session's end while the antenna
  repair's global rerouting of 5,174 nets was still running after 32
  minutes. `FINAL_SOURCE` stays `5_2_route`.
  A trial of the incremental stage (`eco_reroute_all` 0) on run 15's
  routing, in a scratch folder, repaired to +0.152 ns of setup at ss and
  +0.050 ns of hold at ff on the flow's extraction and opened 9,547 nets;
  its routing stopped three times on pins without access points
  (DRT-1231), each time on other pins (19 in all). The fourth attempt's
  first pass stood at 994,935 violations at 90% of the block before it
  stopped the same way, so the incremental stage does not converge at
  this size of change.
- Hold: 1 or 2 endpoints at each corner on run 15's final, all into the
  scan input of `u_bch.u_level3.held_k[0][13]` (worst -0.097 ns at tt).
  From commit `ae01184` the global route stage gives each register data
  pin under the 0.05 ns hold margin a delay cell (`flow/lib/hold_mend.tcl`)
  instead of the resizer's repair, which made no pass in 12 minutes on the
  overflowed routes. On run 17's global routes 105 cells went in, and hold
  still ended at about -0.12 ns at each corner, since the incremental
  rounds after them reroute the nets near the junction's congestion too.
  On run 21's global routes (127 cells) hold is +0.178, +0.024 and
  -0.017 ns at ss, tt and ff.
- Slew: 2,579 pins over 0.5 ns at ss on run 15's final, nearly all under
  0.65 ns, where routed wires carry more than the placement estimates of
  the last `repair_design`. One SRAM output (`u_decision0.u_sram/dout0[29]`)
  carries 42.9 fF against 27.6 fF on the wire to its capture flop. From
  commit `23b2f05` `repair_design` keeps 15% of slew and 20% of load in
  hand; no run has it yet.
- Clock slew at tt: 328 ps on 55 of 12,390 clock pins on run 15's final,
  worst on `u_input.u_write_pipeline.wdata_stage[0][56]_reg`, which on run
  14 hung 683 um from the repeater of the clock wire that drives it. The
  tree stage's slew target is 180 ps at ss from commit `82ead41` (220 ps
  before); run 16 has it, with no routed figure yet. Clock gates drove
  slow loads alone: from commit `759f8bb` each such gate gets a clock
  buffer, and on run 21's global routes 314 of 16,037 clock pins are over
  150 ps at tt (run 19: 446).
- Antennas: 563 nets on run 15's final, which had no antenna repair. From
  commit `82ead41` detailed routing repairs antennas on its own wires in
  up to two rounds. A trial round on run 14's routing, read back in a new
  session, placed 2,370 diodes and routed the opened nets from 15,765
  violations down to 2 in 1 hour 56 minutes at 4 threads, then stopped on
  signal 11 while writing its wires; the first routing is now saved apart
  before the rounds (one round from commit `898988f`). From that commit
  antennas are also repaired on the global routes: run 17's stage put in
  2,361 diodes and 379 jumpers there.
- Trunk share on met3 and met4: 89.1% on run 14's final (87.8% on run 13)
  against 90%. On run 13, about
  11.6 mm of the 17.3 mm on met1 and met2 is pin access at the tree
  buffers, and about 3 mm crosses the met4 bands on met2. The trunk rule
  of run 14 left the trunks' guides at 95.9% on met3 and met4, about as
  before, and from commit `ae01184` no net has a rule in global routing.
- Detailed routing of this block takes hours: run 15's was clean after 14
  passes in 2 hours 37 minutes at 8 threads (run 13: 28 passes, 3 hours
  17 minutes), and run 17's, from the junction's 1,383 overflow, was at
  1,325 violations after twelve passes in 4 hours 48 minutes and, run
  again at 12 threads, at 1,192 after 14 passes in 4 hours 49 minutes,
  when it was stopped for not converging. Run 24's, from 384 overflow at
  12 threads, stood at 372 after 16 passes in 4 hours 9 minutes and was
  stopped: its last pass removed only 25.
- CI time: `.ci/run` took 34 minutes 37 seconds on a clean clone of
  commit `f6efcf8`, 43 minutes 34 seconds on commit `a713eef`, 38
  minutes 26 seconds on commit `1f4b650` and 36 minutes 10 seconds on
  commit `26dcc4d`, 31 minutes 7 seconds on commit `620e930`, 35
  minutes 56 seconds on commit `6bc3baf`, 31 minutes 11 seconds on
  commit `090903e`, 34 minutes 16 seconds on commit `914c344` and 25
  minutes 26 seconds on commit `b1012d4` (all steps passed), the seven
  before the last beside a detailed routing, a placement trial or a tree
  or global route stage, against an aim of 20 minutes.
  Synthesis and global placement take most of it; the function checks
  run beside them.
- Size: 88,011 synthesized cells with the lane retiming of run 26 (86,052
  with the lane change of commit `faa6afa`, 80,726 before)
  against the planned 36,000.
- Hand-off views (`make views`, checked by `make check-views` on run 13's
  final; not yet written from run 14's). The Liberty models carry no on-chip variation derate, so against
  sign-off's conditions they are optimistic by up to 0.64 ns at ss (0.35 at
  tt, 0.23 at ff), and they state only the longest clock-to-output, up to
  0.61 ns above the shortest at ss. The integration SDC covers `func` only,
  and its port budgets name an internal reference pin.
- Mutant survivors that no test can catch are argued in
  `runs/02_mutant_baseline.rst`.

Known weaknesses, found by probes and not yet covered:
- The feed points of sign-off's IR check (`signoff/gc_decoder.power.toml`,
  224 VDD and 233 VSS points) were last generated at commit `960e399`,
  before run 14, and run 15's check used them. On the floorplan database
  built at commit `b1012d4` (run 26's floorplan, the decision macros split
  across the junction), `scripts/power_sources.py` gives 224 VDD and 235
  VSS points, and 22 VDD and 30 VSS of the committed points lie where that
  floorplan has no strap of their net, 44 of them over the decision
  macros' new places. They must be generated again (`make power-sources`) before the
  next IR sign-off; they were not regenerated here.
- Zero-delay simulation cannot show a `ch_ready` that falls between clock
  edges.
- No mode with `scan_mode` = 1 and `scan_en` = 0 (capture) is in the
  constraints. The specification's modes are `func` and `shift`, and the
  locked limits give budgets for those two only. In capture the reset ports
  reach every reset pin through the synchronizer bypass, which no mode
  times.
- The workload counts five pairs for `codeword_cycles`. A trial without the
  close stalls measured 1,187 cycles on a pair that the committed workload
  does not count, so the worst interval may lie above 1,166.
- The four-state probes cover registers with an asynchronous reset only.
- After the lane retiming the mutants' run left one new survivor in
  older lane logic (`eight_parity[4]` stuck at 1 in `gc_lane.sv`), which
  earlier runs had proved equivalent; its proof log in that run was empty,
  so it is counted as a survivor. By the schedule the eight-point decision
  is never taken in the step right before a step that uses its choice.

## Use

The project needs the installed `signoff` command, Yosys, OpenROAD/OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the sky130A
kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI: the gate-flattening tests, design, bench, coverage and mutants by `signoff`, placement, early sign-off on the placed database, floorplan and supply checks |
| `python3 tests/flatten_gates/test.py`, `tests/flatten_gates/negative.sh` | The synthesis step that takes clock gates behind unit gates onto the ungated clock, on small designs; and the same tests on three broken copies of the step, where each must fail |
| `make synth` | Yosys synthesis to `build/gc_decoder/synth/gc_decoder.v` |
| `make place` | Outline, rules, floorplan, grid, scan, placement to `build/gc_decoder/3_place.odb` |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts`, `make global-route`, `make route` | Clock trees and repair, global routing, detailed routing |
| `make gds` | Filler cells on the routed database (or `FINAL_SOURCE=5_3_eco`), final database, netlists, SPEF and the GDS, in `build/gc_decoder/final/` |
| `make views` | Every hand-off view of the final database in `build/gc_decoder/views/` (listed below) |
| `make check-views` | The LEF abstract against the GDS and the database, and each Liberty model against the block's port timing at its corner |
| `make negative-views` | The view checks on a LEF with a pin moved, a LEF with the bands closed, a Liberty model with an arc changed and the slow model at the fast corner |
| `make extract`, `make eco` | Extraction of the routed block; then port buffers, slew, setup and hold repair at ss, tt and ff (`5_3_eco_repair`), and antenna diodes with one rerouting (`5_3_eco`) |
| `make clock-report` | Clock-pin slew at tt and port-register latency of a tree stage (`CLOCK_STAGE`, default `4_cts`), for trials; judges nothing |
| `make scan-report`, `make gating-report` | Scan share, chains and flops left off; registers behind gates and clock power with and without gating (after `signoff run`, for its activity) |
| `make negative-xstate`, `make negative-reports` | The four-state check on broken RTL copies; the scan and gating reports on broken inputs |
| `make negative` | Each own check on a broken copy of its input, where it must fail |
| `make record` | Writes the main figures of the last whole sign-off run into `runs/signoff.csv` |
| `make negative-final` | The rules check on broken inputs built from the routed database |
| `make check-rules` | Clock-trunk layer share, reserved-band occupancy and padding on the routed database |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks |
| `make sram-margin` | SRAM read capture margin with scaled clock-to-output |
| `python3 -m model.generate_cases` | Regenerates `tests/cases/` but `negative_spectrum` |
| `python3 tests/cases/negative_spectrum/generate.py` | Regenerates `tests/cases/negative_spectrum/` |
| `tests/xstate/run.sh` | Four-state reset simulation in Icarus |
| `tests/scan/run.sh` | Scan shift simulation through all nine chains |

The hand-off views that `make views` writes are given in the following
table. The timing views of each corner come from an OpenROAD session that
loads only that corner's cells.

| View | File in `build/gc_decoder/views/` | Generator |
|---|---|---|
| GDS | `gc_decoder.gds` | `flow/lib/stream.py` (KLayout), copied from the final stage |
| LEF abstract | `gc_decoder.lef` | `flow/lib/views.tcl`, from the die polygon, pins and band blockages |
| Liberty models | `gc_decoder_ss_100C_1v60.lib`, `_tt_025C_1v80.lib`, `_ff_n40C_1v95.lib` | `flow/lib/views.tcl` (`write_timing_model`) |
| SPEF | `gc_decoder_ss_100C_1v60.spef`, `_tt_025C_1v80.spef`, `_ff_n40C_1v95.spef` | `flow/lib/views.tcl` (OpenRCX with the kit's max, nominal and min rules) |
| Netlist | `gc_decoder.v`, and `gc_decoder_power.v` with supply pins | `flow/lib/views.tcl` (`write_verilog`) |
| Integration SDC | `gc_decoder_func.sdc`, port budgets at tt | `flow/lib/views.tcl` (`write_sdc`) |
| Scan description | `gc_decoder_scan.txt` | `flow/lib/views.tcl`, chains traced in the database |
| Pin list | `gc_decoder_pins.csv` | `flow/lib/views.tcl` |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
