# gc_decoder: the specification's targets

kind = "block"
kit = "sky130hd"
cells = 72000                     # twice the planned 36,000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"                # met5 belongs to the chip
top_supply_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[timing]
max_delay_ns = 12.5               # Gray pointers and reset releases into the core clock

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ch_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.75, 0.75]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ch_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.75, 0.75]

# Ports by interface and mode

[[timing.port]]
name = ["ch_*"]                   # flash interface PHY, adjacent
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["out_*"]                  # buffer manager, across the die
modes = ["func"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 6.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 50

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput of the sustained workload

[[goal]]
figure = "bench_codeword_cycles"
max = 1600

# Outline fixed at RTL freeze: 3,194.24 by 1,996.48 um, from the 46%
# starting utilization of standard cells and macros over the L-shaped core

[[goal]]
figure = "die_area_um2"
max = 6377237
