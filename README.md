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

![Final layout, run 13 (routing taken straight to the final), written by the final stage](doc/figures/final_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
interface datasheet [doc/interface.rst](doc/interface.rst), the floorplan
[doc/floorplan.rst](doc/floorplan.rst) and the plan review record
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/).

## Status

The design is **not signed off**. The figures below come from run 13,
recorded in [runs/13_clock_gates_eco.rst](runs/13_clock_gates_eco.rst),
made with the flow of commit `adf80ff` from a clean build folder, with
run 12's in parentheses where they differ. Run 13 routed clean in 28 passes
and its routing went straight to the final database
(`FINAL_SOURCE=5_2_route`, the default), so no ECO repair and no antenna
round is in these figures. `signoff run signoff/gc_decoder.toml` ran on
its GDS in both modes at all corners, with every failed item listed in
`signoff/pending`, except that its KLayout DRC had not finished when this
README was written; the `clocks` check failed on two port-skew items
(at tt, and in shift) that the pending list now covers by `port_skew/*`. `runs/signoff.csv`
still holds run 12's figures, since `make record` reads the report that a
sign-off run writes at its end.
The ECO stages were running on this routing at the same time: their
repair reached -0.155 ns of setup and met hold at all three corners in
their own report, and their rerouting had not finished. Every figure
through an SRAM rests on its typical-only view.

The targets against the measured figures are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, ss_100C_1v60 | WNS >= 0 | -0.750 ns, 816 of 28,282 endpoints (run 12: -0.909 ns, 553) | signoff, run 13 |
| Hold, ss / tt / ff | WNS >= 0 | -0.154 / -0.116 / -0.051 ns, 10 to 15 endpoints (run 12: -0.264 / -0.295 / -0.156) | signoff, run 13 |
| Port register skew, `clk` | <= 0.5 ns | 1.531 ns, 49 of 58 port registers (run 12: 0.636 ns, 13) | signoff `clocks`, run 13 |
| Clock slew at tt | <= 150 ps | 355 ps on 33 pins (run 12: 722 ps on 164) | signoff `clocks`, run 13 |
| Slew and capacitance | Liberty and SDC | 2,912 slew pins and 1 capacitance pin over at ss | signoff `electrical`, run 13 |
| Port buffers | every input | `out_ready`, `rst_core_n` and `scan_in[1]` meet logic unbuffered | signoff `electrical`, run 13 |
| Throughput (`codeword_cycles`) | <= 1,600 cycles | 1,159 | signoff `bench` |
| Lone codeword latency | <= 1,929 cycles | 1,614 | signoff `bench` |
| Coverage | 90% lines and branches | 100% lines, 99.84% branches | signoff `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3%, 95% | signoff `mutants` |
| Equivalence, RTL match, gate-level bench | pass | pass | signoff `equiv`, `rtl`, `gatesim` |
| Routing and DRC | 0 violations | router's checker 0 (run 13); the kit's KLayout deck had not finished on run 13 (run 12: 0) | signoff `routing`, `drc` |
| Antennas | 0 | 600 nets (no repair round in this final) | signoff `antenna`, run 13 |
| LVS | pass | signals and ports match; each supply is 7 pieces joined by the chip's met5 | signoff `lvs` |
| Power grid in one piece | pass | fails for the same reason (tool row); `make check-supply` passes | signoff `grid` |
| Static IR drop | <= 3% | signoff stops on the pieces (tool row); `make check-ir` 0.16% VDD, 0.10% VSS | signoff `ir`, `make check-ir`, run 13 |
| Power at the workload | | 112.96 mW (run 12; run 13's passed, figure not read) | signoff `power` |
| Die area (bounding box) | goal at freeze | 6,377,236 um2 | signoff `placement` |
| Scan shift, 9 chains | pass | pass, 1,653 cycles | `make scan-final`, run 13 |
| Four-state reset check | pass | pass | `make xstate` |
| SRAM capture margin | >= 0 | pass, worst hold 0.487 ns (u_decision1), worst setup 0.796 ns (u_llr0) | `make sram-margin-final`, run 13 |
| Trunk share, bands, padding | 90%, 0, all | **87.8%**, 0, all 20,745 (run 12: 87.7%) | `make check-rules`, run 13 |

## Closed and open

Closed:
- Specification, reference model (`python3 -m model.selftest`) and the bench
  vectors it generates.
- Full-size RTL of every unit with 14 lanes, and the self-checking testbench
  (twelve runs, all pass), with coverage in CI.
- Constraints by mode, the sign-off configuration, synthesis, and the flow
  from floorplan to GDS with hand-off views: scan, power grid, placement,
  clock trees, global and detailed routing, extraction, the ECO stages
  (not yet completed on a routed database), filler cells, streaming, Liberty views one corner a
  session and a LEF abstract.
- Whole sign-off runs on routed GDS: run 10 (9.5 ns mapping target) and
  run 12 (6.0 ns target, routed clean in 64 passes).
- Own checks seen to fail on broken inputs: `make negative` (four-state,
  scan, SRAM margin, supply pieces), `make negative-final` (IR drop with
  two feed points a supply, rules report on broken copies of the routed
  database) and the feed-point script.
- Static IR drop stands in for the tool row (`make check-ir`): with the
  SRAM rings set aside and the grid fed only where the chip's met5 straps
  cross its met4 straps, the run 12 final drops 2.53 mV (0.14%) on VDD and
  1.53 mV (0.09%) on VSS at tt with the workload's activity. The rings'
  own drop, inside the macros, is not analysed, and met5 and via4 are not
  modelled.
- RTL freeze: the outline is fixed at 3,194.24 by 1,996.48 um, a die
  bounding box of 6,377,236 um2, with the notch and the bands in section
  13.1 of the specification. The 6.0 ns mapping target changed no RTL.

Open:
- Setup, -0.750 ns on the run 13 final (-0.909 ns on run 12), in lane
  compare paths. The ECO
  stages (`make eco`) repair on routed parasitics; on run 12 the repair
  reported -0.157 ns with 3 endpoints, but its antenna round stopped the
  routing (DRT-0352) and no ECO database was written. By reading the
  router's public source in run 13 (not by a rerun): `repair_antennas`
  clears the global router's allow-congestion setting unless it is given
  again, and where its incremental global routing has overflow it then
  marks the repaired nets' guides congested, which the detailed router
  refuses (DRT-0352). The flow now passes
  `-allow_congestion`, repairs the first routing's antennas ahead of the
  ECO's single routing, and splits the ECO into a repair stage
  (`5_3_eco_repair`) and a routing stage (`5_3_eco`). On run 13 the
  repair stage reached -0.155 ns with 4 endpoints; the routing stage
  inserted 3,004 diodes, read its guides without DRT-0352, and had not
  finished its routing at landing. No ECO database has been signed off.
- Hold (-0.154 ns at ss on run 13, -0.295 ns at tt on run 12), slew
  (2,912 pins on run 13), the port buffers (`out_ready`, `rst_core_n` and
  `scan_in[1]` on run 13; `rst_core_n` and `scan_in[3]` on run 12) and
  600 antenna nets. The ECO stages address each of them, from run 13
  with hold repair at tt too, except the port buffers: they buffer
  `rst_core_n`, `scan_mode` and `scan_in[3]` by name, while the unbuffered
  ports change from run to run (probably removed by `repair_timing`'s
  unbuffer move, not yet read).
- Clocks. Run 12's tree balances the clock gates' subtrees with 319
  delay buffers, for 7.4 ns of insertion delay at ss; port skew is
  0.636 ns and clock slew 722 ps at tt. Run 13's tree signs off at 355 ps
  of clock slew on 33 pins, but 1.531 ns of port skew (49 of 58). It splits each clock gate by
  region and sizes it up, characterises the tree to 200 ps at ss, repeats
  long clock wires and upsizes slow tree drivers: on placement estimates
  its worst clock-pin slew at tt is 286 ps (963 pins over 150 ps before
  these changes, 568 after), but the registers' latency still spreads over
  3.5 ns and 51 of 60 port registers lie beyond 0.5 ns of the mean. A
  trial with 600 um between tree buffers and repeaters only on clock
  wires over 700 um gave 6.0 ns of mean latency, a 2.4 ns spread, slack
  +0.004 ns after the tree stage's repair, but 841 pins over 150 ps; it
  has not been routed.
- Detailed routing of this block takes hours: run 13's first routing was
  clean after 28 passes and 3 hours 17 minutes; its first four passes took
  21 to 24 minutes each, and six later ones seven to thirteen minutes,
  mostly on one thread, on met1 shorts.
- Clock-trunk share on met3 and met4 is 87.8% on run 13 and 87.7% on
  run 12 (at least 90%), with 17 mm of trunk wire on met1 and met2; run
  10 had 90.4%. The cause
  has not been read.
- Supplies. Each SRAM ring joins the grid only through the chip's met5,
  so `grid`, `ir` and `lvs` see seven pieces per supply. These are tool
  rows; `make check-supply` and `make check-ir` stand in.
- Size: 80,726 cells against the planned 36,000 (lanes about 3,980 cells
  each, the BCH unit about 18,300).
- Mutant survivors that no test can catch are argued in
  `runs/02_mutant_baseline.rst`.

Known weaknesses, found by probes and not yet covered:
- The four-state check misses a missing reset on
  `u_input.u_channel.expect_header` and on `ch_ready`, because checking
  starts some cycles after reset and an `if` on an unknown value takes its
  else branch.
- The bench measures only one back-to-back decode pair in the workload.
- Zero-delay simulation cannot show a `ch_ready` that falls between clock
  edges.
- No mode with `scan_mode` = 1 and `scan_en` = 0 is in the constraints.

## Use

The project needs the installed `signoff` command, Yosys, OpenROAD/OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the sky130A
kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI: design, bench, coverage and mutants by `signoff`, placement, early sign-off on the placed database, floorplan and supply checks |
| `make synth` | Yosys synthesis to `build/gc_decoder/synth/gc_decoder.v` |
| `make place` | Outline, rules, floorplan, grid, scan, placement to `build/gc_decoder/3_place.odb` |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts`, `make global-route`, `make route` | Clock trees and repair, global routing, detailed routing |
| `make gds`, `make views` | Filler cells on the routed database (or `FINAL_SOURCE=5_3_eco`), final database, netlists, SPEF and the GDS, then Liberty views and the LEF abstract, in `build/gc_decoder/final/` |
| `make extract`, `make eco` | Extraction of the routed block; then port buffers, slew, setup and hold repair at ss, tt and ff (`5_3_eco_repair`), and antenna diodes with one rerouting (`5_3_eco`) |
| `make clock-report` | Clock-pin slew at tt and port-register latency of a tree stage (`CLOCK_STAGE`, default `4_cts`), for trials; judges nothing |
| `make check-supply` | Supply pieces and SRAM ring pins of the final database |
| `make check-ir` | Static drop of the standard-cell grid fed at the chip's met5 crossings, after `signoff run` |
| `make negative` | Each own check on a broken copy of its input, where it must fail |
| `make record` | Writes the main figures of the last whole sign-off run into `runs/signoff.csv` |
| `make negative-final` | The IR and rules checks on broken inputs built from the routed database |
| `make check-rules` | Clock-trunk layer share, reserved-band occupancy and padding on the routed database |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks |
| `make sram-margin` | SRAM read capture margin with scaled clock-to-output |
| `python3 -m model.generate_cases` | Regenerates `tests/cases/` |
| `tests/xstate/run.sh` | Four-state reset simulation in Icarus |
| `tests/scan/run.sh` | Scan shift simulation through all nine chains |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
