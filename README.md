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

![Final layout, run 14 (routing taken straight to the final), written by the final stage](doc/figures/run14_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
interface datasheet [doc/interface.rst](doc/interface.rst), the floorplan
[doc/floorplan.rst](doc/floorplan.rst) and the plan review record
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/).

## Status

The design is **not signed off**. The sign-off figures below come from
run 14, recorded in
[runs/14_ring_joins_port_registers.rst](runs/14_ring_joins_port_registers.rst):
the flow of commits `2da01df` (tree and global routing) and `b7e082a`,
from a clean build folder, with its detailed routing taken straight to the
final (`FINAL_SOURCE=5_2_route`, the default), so no ECO repair and no
antenna repair is in them. `signoff run` ran on its GDS in both modes at
all corners (SIGNOFF FAIL, 22 checks pass), on a copy of the final database
whose nets were renamed apart from cells by the loop that
`flow/lib/finish.tcl` now runs, since Yosys refused the netlist as written.
Run 13's figures are in parentheses where they differ. Every figure
through an SRAM rests on its typical-only view.

The ECO stages were rewritten in this session (useful skew, repair to a
0.25 ns margin, every wire routed again from new global routes with
antennas repaired on them, missing SRAM ring joins laid; commits `fa45922`
to `1a5164d`). They were started on run 14's routing and have not written
a routed database, so no ECO figure is signed off. Run 15
([runs/15_supply_fixes.rst](runs/15_supply_fixes.rst)), a clean build with
the supply and slew fixes of this session, was started and has no figures
yet.

The targets against the measured figures are given in the following table.

| Target | Limit | Measured, run 14 final (run 13) |
|---|---|---|
| Setup, ss_100C_1v60 | WNS >= 0 | -0.963 ns, 624 of 28,282 endpoints (-0.750 ns, 816) |
| Hold, ss / tt / ff | WNS >= 0 | +0.069 / +0.040 / **-0.032** ns, 1 endpoint at ff (-0.154 / -0.116 / -0.051) |
| Port register skew, `clk` | <= 0.5 ns | 0.246 ns (1.531 ns) |
| Clock slew at tt | <= 150 ps | **327 ps** on 49 of 12,390 pins (355 ps on 33) |
| Clock latency at ss | (issue target 3.5 ns) | 6.09 ns |
| Slew and capacitance | Liberty and SDC | **2,618 slew pins** over at ss, most behind the `scan_mode` port buffer; capacitance passes (2,912 and 1) |
| Port buffers | every input | pass (3 unbuffered) |
| Throughput (`codeword_cycles`) | <= 1,600 cycles | 1,166 (sustained workload, 11 codewords back to back) |
| Lone codeword latency | <= 1,929 cycles | 1,614 |
| Coverage | 90% lines and branches | 100% lines, 99.84% branches |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3%, 95% |
| Equivalence, RTL match, gate-level bench | pass | pass |
| Routing | 0 violations | **2** met4 spacing on `dec1_rdata[24]` (0) |
| DRC, the kit's KLayout deck | 0 | **120**: 119 from seven crowded ring strap via stacks on VDD, 1 met4 spacing (not finished on run 13) |
| Antennas | 0 | **573 nets** (600) |
| LVS | pass | pass (each supply 7 pieces) |
| Power grid in one piece | pass | pass (7 pieces a supply) |
| Static IR drop | <= 3% | **VDD 4.07%** (73.3 mV) in `u_spectrum0.u_sram`; VSS passes (did not run) |
| Power at the workload | | 115.0 mW, sign-off's figure |
| Die area (bounding box) | goal at freeze | 6,377,236 um2 |
| Scan shift, 9 chains | pass | pass, 1,653 cycles (`make scan-final`, run 13) |
| Scan share | full scan | 12,366 of 12,390 flops on chains, 24 synchronizer flops off (`make scan-report`, run 13) |
| Clock gating | | 92.1% of registers behind a gate; clock power at tt 33.71 mW, 109.05 mW with every enable on (`make gating-report`, run 13) |
| Four-state reset check | pass | pass, and fails on three broken copies (`make negative-xstate`) |
| SRAM capture margin | >= 0 | pass, worst hold 0.487 ns, worst setup 0.796 ns (`make sram-margin-final`, run 13) |
| Trunk share, bands, padding | 90%, 0, all | **89.1%** of 144.6 mm (met1 3.6 mm, met2 12.2 mm), 0, all 20,745 (`scripts/check_rules.py` on run 14's final; run 13: 87.8%) |

The bench, coverage and mutant figures come from run 14's sign-off (bench
of commit `b59e314`). The project's own reports marked run 13 were not run
again on run 14's final.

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
  chip's feed points (VDD is still over its limit, see Open).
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
- Setup. Run 14's final misses by 0.963 ns at ss in sign-off, 624
  endpoints, in lane paths whose capture clock arrives up to 1 ns before
  the launch clock; the flow's own extraction read 0.773 ns. Run 14's tree
  reached -0.041 ns after repair, so the tree alone does not give the
  +0.5 ns that routing takes. The RTL change to the lane paths has not
  been made. A register inside the one-cycle loop through `work_value`
  would add cycles to every row step, and level 2 has none to spare. A
  reading of the 624 endpoints (run 14's record) finds the worst paths
  joining parts of the butterfly that no one operation uses together, and
  proposes zero-cycle changes to it; none is made or measured yet.
- The ECO stages, rewritten in this session, have not written a routed
  database. On run 14's routing the repair stage gave 875 registers a later
  clock (useful skew, `flow/lib/useful_skew.tcl`), then reached +0.119 ns
  of setup at ss and +0.050 ns of hold at ss, tt and ff on the flow's
  extraction, with 228 hold buffers. Every wire is then removed and the
  block routed globally again, with antennas repaired on those routes,
  since the incremental routing of run 13's ECO did not converge (five
  runs stopped on pins without access points; the last ended its first
  pass with 529,207 violations). The whole block's global routing took
  10.5 minutes with 536 overflow passed to the detailed router; the
  antenna repair on its routes found 1,010 violations and placed 342
  jumpers and 1,943 diodes in its first pass, whose global rerouting of
  5,174 nets was still running 32 minutes later, when this was written.
  The repaired database and its routing had not been written.
  `FINAL_SOURCE` stays `5_2_route`.
- Hold at ff: -0.032 ns on one scan input path on run 14's final.
- Slew: 2,618 pins over 0.5 ns at ss on run 14's final, most behind the
  `scan_mode` port buffer, whose net the tree stage's repair does not see
  under `scan_mode`'s case analysis. The ECO stage repairs it with the
  case lifted (779 slew violations mended before its routing); the buffer
  trees at placement that the closure issue asks for are not built.
- Clock slew at tt: 327 ps on 49 of 12,390 clock pins on run 14's final.
- Antennas: 573 nets on run 14's final, which had no antenna repair.
- IR drop on VDD: 4.07% against 3% on run 14's final, inside
  `u_spectrum0.u_sram` at the block's lower-left corner; VSS 1.39%. The
  ring's right VDD side was left unjoined by a 1.0 um clearance to the VSS
  strap above it (0.80 um away). The clearance is now 0.5 um, which joins
  it; sign-off's IR script, run on run 14's final with that join added in
  memory, read 1.74%. No run has been made with it yet.
- DRC: 119 shapes from seven ring strap via stacks that stood 0.91 um
  beside the grid's own on VDD beside `u_llr1` (the power grid stage now
  leaves them out and the ECO stage removes them, not yet through
  sign-off), and the router's met4 spacing spot on `dec1_rdata[24]`.
- Trunk share on met3 and met4: 89.1% on run 14's final (87.8% on run 13)
  against 90%. On run 13, about
  11.6 mm of the 17.3 mm on met1 and met2 is pin access at the tree
  buffers, and about 3 mm crosses the met4 bands on met2. The trunk rule
  of run 14 gives the trunks met3 and met4 first, but with the 600 um tree
  its guides are 95.9% on met3 and met4, about as before.
- Detailed routing of this block takes hours: run 13's first routing was
  clean after 28 passes and 3 hours 17 minutes, mostly on met1 shorts.
- Size: 80,726 cells against the planned 36,000 (lanes about 3,980 cells
  each, the BCH unit about 18,300).
- Hand-off views (`make views`, checked by `make check-views` on run 13's
  final; not yet written from run 14's). The Liberty models carry no on-chip variation derate, so against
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
