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

The design is **not signed off**. The sign-off figures below come from
run 13, recorded in [runs/13_clock_gates_eco.rst](runs/13_clock_gates_eco.rst),
made with the flow of commit `adf80ff` from a clean build folder, with
run 12's in parentheses where they differ. Run 13's routing went straight
to the final database (`FINAL_SOURCE=5_2_route`, the default), so no ECO
repair and no antenna round is in these figures. `signoff run
signoff/gc_decoder.toml` ran on its GDS in both modes at all corners, except
that its KLayout DRC had not finished when these figures were taken, so no
report was written and `runs/signoff.csv` still holds run 12's figures.
Every figure through an SRAM rests on its typical-only view.

Run 14, recorded in
[runs/14_ring_joins_port_registers.rst](runs/14_ring_joins_port_registers.rst),
made with the flow of commit `2da01df`, joins the SRAM rings to the grid
inside the block and balances the port registers at the tree stage. It has
been taken to global routing, and its stage figures are in the last column
where a stage measures them. Its detailed routing ran its 30 passes in
2 hours 33 minutes and left 2 met4 spacing violations on one net beside
`u_decision1`; the final stage's own report gives setup -0.773 ns at ss and
hold +0.106 / -0.007 / -0.031 ns at ss / tt / ff. Run 14's final has not
been through sign-off.

The targets against the measured figures are given in the following table.

| Target | Limit | Measured, run 13 final | Run 14, tree and global routing |
|---|---|---|---|
| Setup, ss_100C_1v60 | WNS >= 0 | -0.750 ns, 816 of 28,282 endpoints (run 12: -0.909 ns) | -0.041 ns after the tree, -1.546 ns on global routes |
| Hold, ss / tt / ff | WNS >= 0 | -0.154 / -0.116 / -0.051 ns (run 12: -0.264 / -0.295 / -0.156) | +0.218 / +0.095 / +0.051 ns on global routes |
| Port register skew, `clk` | <= 0.5 ns | 1.531 ns, 49 of 58 port registers (run 12: 0.636 ns) | 0 of 60 beyond 0.5 ns, worst 0.24 ns, at the tree |
| Clock slew at tt | <= 150 ps | 355 ps on 33 pins (run 12: 722 ps on 164) | 204 pins over on placement estimates (run 13: 568) |
| Slew and capacitance | Liberty and SDC | 2,912 slew pins and 1 capacitance pin over at ss | |
| Port buffers | every input | `out_ready`, `rst_core_n` and `scan_in[1]` unbuffered | all 28 inputs buffered at the tree stage |
| Throughput (`codeword_cycles`) | <= 1,600 cycles | 1,166 (sustained workload, 11 codewords back to back) | |
| Lone codeword latency | <= 1,929 cycles | 1,614 | |
| Coverage | 90% lines and branches | 100% lines, 99.84% branches | |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3%, 95% | |
| Equivalence, RTL match, gate-level bench | pass | pass (run 13) | |
| Routing and DRC | 0 violations | router's checker 0; the kit's KLayout deck had not finished (run 12: 0) | |
| Antennas | 0 | 600 nets (no repair round in this final) | |
| LVS | pass | signals and ports match; each supply is 7 pieces | rings joined inside the block |
| Power grid in one piece | pass | 7 pieces a supply | signoff `grid` passes on the placed database |
| Static IR drop | <= 3% | signoff stops on the pieces; `make check-ir` 0.16% VDD, 0.10% VSS | needs a routed final |
| Power at the workload | | 80.18 mW at tt, the sum of sign-off's power table (run 12: 112.96 mW) | |
| Die area (bounding box) | goal at freeze | 6,377,236 um2 | same outline |
| Scan shift, 9 chains | pass | pass, 1,653 cycles (`make scan-final`) | |
| Scan share | full scan | 12,366 of 12,390 flops on chains, 24 synchronizer flops off (`make scan-report`) | |
| Clock gating | | 92.1% of registers behind a gate; clock power at tt 33.71 mW, 109.05 mW with every enable on (`make gating-report`) | |
| Four-state reset check | pass | pass, and fails on three broken copies (`make negative-xstate`) | |
| SRAM capture margin | >= 0 | pass, worst hold 0.487 ns, worst setup 0.796 ns (`make sram-margin-final`) | |
| Trunk share, bands, padding | 90%, 0, all | **87.8%**, 0, all 20,745 (`make check-rules`) | trunk guides 95.9% on met3 and met4 (run 13: 95.7%) |

The bench, coverage and mutant figures come from a `signoff run --only
bench,coverage,mutants` on the bench of commit `b59e314`, the scan and
gating reports from run 13's final.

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
  supplies with the macros connected, and sign-off's grid check passes on
  run 14's placed database. `make check-supply`, which checked the pieces
  apart, is retired. `make check-ir` stays until sign-off's own IR check has
  run on a routed final with the chip's feed points.
- Port registers (from run 14): after the tree each is brought within
  0.1 ns of the registers' mean arrival at ss by a delay cell or an earlier
  net of its own gated domain; every input is buffered and the buffers are
  kept from the unbuffer move of timing repair.
- Own checks seen to fail on broken inputs: `make negative` (four-state,
  scan, SRAM margin), `make negative-xstate` (removed resets on
  `out_valid`, `u_channel.expect_header` and `ch_ready`), `make
  negative-final` (IR drop with two feed points a supply, rules report on
  broken copies of the routed database), `make negative-reports` (scan and
  gating reports) and the feed-point script.
- RTL freeze: the outline is fixed at 3,194.24 by 1,996.48 um, a die
  bounding box of 6,377,236 um2, with the notch and the bands in section
  13.1 of the specification.

Open:
- Setup. Run 13's final misses by 0.750 ns in lane paths. Run 14's tree
  reaches -0.041 ns after repair, so the tree alone does not give the
  +0.5 ns that routing takes. The lane paths need an RTL change: the
  butterfly's operand select, add and compare close a loop through
  `work_value` in one cycle, so a stage adds cycles to every step of the
  row schedule. It has not been attempted.
- The ECO stages on run 13's routing. The repair stage reaches -0.155 ns
  of setup and meets hold at all three corners in its own report. Its
  routing stops on pins without an access point (DRT-1231). Locking the
  cells in the detailed placer's set-up run cut them from 25 to one, and
  the stage now moves or mirrors each cell that the log names and runs
  again (`flow/pnr.mk`). On run 13 five routing runs after the lock each
  stopped on one or two new pins; the last finished the first pass with
  529,207 violations, against 75,326 for run 14's whole first routing, and
  stopped in the second. The
  incremental routing of this ECO does not converge as written, and no
  ECO final has been signed off. Routing every net again from the repaired
  database's guides is the next attempt.
- Hold, slew, capacitance and antennas on a routed final: run 13's final
  had no repair after routing.
- Clock slew at tt: 204 clock pins over 150 ps on run 14's placement
  estimates after splitting 128 slow nets; not yet measured on a route.
- Trunk share on met3 and met4: 87.8% on run 13 against 90%. About
  11.6 mm of the 17.3 mm on met1 and met2 is pin access at the tree
  buffers, and about 3 mm crosses the met4 bands on met2. The trunk rule
  of run 14 gives the trunks met3 and met4 first, but with the 600 um tree
  its guides are 95.9% on met3 and met4, about as before.
- Detailed routing of this block takes hours: run 13's first routing was
  clean after 28 passes and 3 hours 17 minutes, mostly on met1 shorts.
- Size: 80,726 cells against the planned 36,000 (lanes about 3,980 cells
  each, the BCH unit about 18,300).
- Hand-off views (`make views`, checked by `make check-views` on run 13's
  final). The Liberty models carry no on-chip variation derate, so against
  sign-off's conditions they are optimistic by up to 0.64 ns at ss (0.35 at
  tt, 0.23 at ff), and they state only the longest clock-to-output, up to
  0.61 ns above the shortest at ss. The integration SDC covers `func` only,
  and its port budgets name an internal reference pin.
- Mutant survivors that no test can catch are argued in
  `runs/02_mutant_baseline.rst`.

Known weaknesses, found by probes and not yet covered:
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
| `make gds` | Filler cells on the routed database (or `FINAL_SOURCE=5_3_eco`), final database, netlists, SPEF and the GDS, in `build/gc_decoder/final/` |
| `make views` | Every hand-off view of the final database in `build/gc_decoder/views/` (listed below) |
| `make check-views` | The LEF abstract against the GDS and the database, and each Liberty model against the block's port timing at its corner |
| `make negative-views` | The view checks on a LEF with a pin moved, a LEF with the bands closed, a Liberty model with an arc changed and the slow model at the fast corner |
| `make extract`, `make eco` | Extraction of the routed block; then port buffers, slew, setup and hold repair at ss, tt and ff (`5_3_eco_repair`), and antenna diodes with one rerouting (`5_3_eco`) |
| `make clock-report` | Clock-pin slew at tt and port-register latency of a tree stage (`CLOCK_STAGE`, default `4_cts`), for trials; judges nothing |
| `make check-ir` | Static drop of the grid fed at the chip's met5 crossings, after `signoff run`, until sign-off's own IR check runs on a routed final |
| `make scan-report`, `make gating-report` | Scan share, chains and flops left off; registers behind gates and clock power with and without gating (after `signoff run`, for its activity) |
| `make negative-xstate`, `make negative-reports` | The four-state check on broken RTL copies; the scan and gating reports on broken inputs |
| `make negative` | Each own check on a broken copy of its input, where it must fail |
| `make record` | Writes the main figures of the last whole sign-off run into `runs/signoff.csv` |
| `make negative-final` | The IR and rules checks on broken inputs built from the routed database |
| `make check-rules` | Clock-trunk layer share, reserved-band occupancy and padding on the routed database |
| `make signoff` | Every stage to GDS, then `signoff run` and the project's own checks |
| `make sram-margin` | SRAM read capture margin with scaled clock-to-output |
| `python3 -m model.generate_cases` | Regenerates `tests/cases/` |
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
