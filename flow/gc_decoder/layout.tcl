# ============================================================================
# layout.tcl : gc_decoder clock tree, repair and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set corner_libs {
    slow ss_100C_1v60
    typ  tt_025C_1v80
    fast ff_n40C_1v95
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_buffer   sky130_fd_sc_hd__clkbuf_16
set clock_buffers       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size  24
set clock_cluster_um    60
set clock_buffer_um     600
set clock_tree_options  {}

# Sign-off holds clock pins to 150 ps at tt; ss slews run about 1.7 times
# tt's. The tree builder's segments are characterised to 200 ps at ss, and
# any tree buffer whose loads exceed 180 ps at ss after the tree is built is
# upsized. At 220 ps, routing took 49 clock pins of run 14's final over
# 150 ps at tt (up to 190 ps behind leaf buffers). Clock wires over 700 um get repeaters (repair_clock_nets), the
# 1.5 mm wire from the port on the left edge to the root among them.
# Repeaters are added after the tree is balanced, so each one widens the
# registers' latency spread: on run 13's placement, 300 um repeaters and
# 200 um between tree buffers spread it over 3.5 ns, and 700 um and 600 um
# over 2.4 ns, for 0.4 ns more setup slack after the tree's repair.
set clock_slew_char_s   200e-12
set clock_slew_target_ns 0.18

# Rounds of upsizing, then splitting the nets of the strongest buffers that
# are still slow. On run 13's placement one split of 84 nets took the clock
# pins over 220 ps at ss from 968 to 436.
set clock_slew_rounds    3
set clock_root_wire_um  700

# Clock gates are sized to this cell and split by region: a gate's loads
# are binned on this grid, and each bin with at least this many loads gets
# a gate of its own (clone_gates.tcl)
set clock_gate_cell      sky130_fd_sc_hd__sdlclkp_4
set clock_gate_bin_um    400
set clock_gate_min_sinks 16

# After the tree each gate whose registers' mean clock arrival lies beyond
# this tolerance from the clock's mean at ss is moved up the tree or given a
# delay cell (gate_balance.tcl), in up to this many passes. The delay cells
# are those under Port registers.
set clock_gate_tolerance_ns 0.20
set clock_gate_passes       6

# Tree cells on clock nets without a register that have two or more pins in
# one reserved band move this far outside the band's nearest edge
# (band_clocks.tcl), in up to this many passes
set band_clock_passes       3
set band_clock_clearance_um 2.0

# Each SRAM clock pin gets a buffer of its own on the register tree
set sram_clock_buffer   sky130_fd_sc_hd__clkbuf_8
set sram_clock_offset   6.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin        0.02
set hold_margin         0.05

# Hold endpoints that repair_timing leaves under this slack get a delay
# cell each (flow/lib/hold_mend.tcl), where setup has the room
set hold_mend_threshold  0.02
set hold_mend_setup_room 1.0
set hold_mend_cell       sky130_fd_sc_hd__dlygate4sd1_1
set hold_mend_limit      100
set repair_passes       8

# The ECO stage repairs on the routed block's own extraction. Sign-off read
# run 14's final 0.19 ns worse at ss than the flow's extraction did on the
# same worst path (-0.963 against -0.773 ns), most of it in the clock
# paths' wire delays, so the ECO stage repairs setup to this margin.
set eco_setup_margin    0.25

# repair_design on global-route parasitics had not finished its first pass
# of 110,478 nets after 12 minutes, so the last repair is the tree stage's.
set repair_after_global_route 0

# Hold alone is repaired again on the global routes' parasitics. With the
# junction's overflow the resizer's repair there made no pass in 12 minutes for
# 107 endpoints at ss, tt and ff (run 17), so each register data pin
# under the hold margin gets a delay cell instead (hold_mend.tcl).
set hold_repair_after_global_route 1
set global_route_hold_resizer      0
set global_route_hold_mend_threshold $hold_margin
set global_route_hold_mend_limit   400

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router. These leave 470 overflow at the notch corner, whose detours cost
# the lane paths about 1.2 ns, but they route clean. Keeping every met3 and
# met4 track removed the overflow, but detailed routing then stalled on
# met1 and met2, at 4,122 violations with 20% and 10% left there and at 384
# with 30% and 20%.
set layer_adjustments {
    met1 0.30
    met2 0.20
    met3 0.05
    met4 0.05
}
set clock_layers        {met3 met4}
# Congestion passes of global routing. Most of the overflow lies where the
# legs meet, at gcells of no capacity over the notch and over the upper
# decision macro's edge. On run 17's tree 30 passes detoured nets around
# it, clock nets among them, and the resizer's hold repair on those routes
# ran over 40 minutes without a pass, so 3 passes were kept and the rest
# passed to the detailed router, which did not clear it (run 17: 1,192
# violations after 14 passes). Hold on the global routes is now mended by
# delay cells. On run 21's tree 30 passes left 384 overflow against 1,075
# after 3, for setup at ss of -1.379 against -0.978 ns and hold of -0.844,
# -0.591 and -0.445 ns at ss, tt and ff before the mending (run 24).
set congestion_passes   30

# The notch corner's overflow is passed to the detailed router
set allow_congestion    1

set diode_cell          sky130_fd_sc_hd__diode_2
set antenna_passes      2
set antenna_margin      30

# Diodes go in on the global routes, so that the first detailed routing
# lays their nets with the rest. A round on the routed block costs a
# routing of the opened nets (1 h 56 min at 4 threads on run 14), against
# a global reroute of the repaired nets here, which on run 6's global
# routes was still running after 15 minutes for 2,008 diodes.
set antenna_repair_at_global_route 1

# The first routing stops after 32 passes. On run 12 it had 4 violations
# left after 30 and needed 64 to clear the last met1 short, about four
# hours in all; the ECO stage's routing, which rips up the nets it changes,
# clears such leftovers with its own.
set route_end_passes     32
set eco_route_end_passes 40

# Antenna repair rounds on the routed block, each followed by a routing of
# the opened nets in the same session (flow/lib/detail_route.tcl). On run
# 14's routing one round placed 2,370 diodes on 977 violations and opened
# 1,169 nets, whose routing began at 15,765 violations, against 75,326 for
# the whole first routing, and reached 2 after 1 h 56 min at 4 threads. That
# trial ran in a new session and stopped on signal 11 while writing the
# wires back (odb::dbWireEncoder::newPath), so the first routing is saved
# apart before the rounds. With diodes from the global routes one round
# takes what the detailed wires break anew.
set route_antenna_rounds 1

# Antenna repair and rerouting rounds in the ECO stage after its routing.
# Each costs a routing of at least three full passes (about 20 minutes a
# pass on this block), so none is run: the first routing's antenna nets are
# repaired ahead of the ECO's routing, and what its rerouted nets break is
# reported.
set antenna_rounds       0

# The ECO stage's own routing. Run 13's ECO kept the wires of the nets that
# it had not changed and rerouted 4,206 nets around them: the router then
# stopped on pins without access points five times, and the last attempt
# ended its first pass with 529,207 violations, against 75,326 for run 14's
# whole first routing. With eco_reroute_all the ECO stage removes every
# signal and clock wire, routes the repaired block globally as the global
# route stage does, repairs antennas on those routes, and the detailed
# router lays every net from the new guides.
set eco_reroute_all      1

# Antenna repair passes on the ECO stage's global routes. Each pass reroutes
# the repaired nets globally; at the global route stage one pass over 2,008
# diodes ran over 15 minutes, so the ECO stage runs two.
set eco_antenna_passes   2

# ----------------------------------------------------------------------------
# Useful skew (ECO stage)
# ----------------------------------------------------------------------------

# A register whose data pins are under the target at ss gets a delay cell
# on its clock pin, if every path that it launches keeps the margin after
# the shift (flow/lib/useful_skew.tcl). The delays are each cell's at ss
# driving one register, as under Port registers.
set useful_skew                  1
set useful_skew_target_ns        0.30
set useful_skew_launch_margin_ns 0.20
set useful_skew_passes           2
set useful_skew_register_masters sky130_fd_sc_hd__*df*
set useful_skew_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.77
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.44
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.31
    sky130_fd_sc_hd__clkbuf_1        0.13
}


# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

set fill_cells {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds registers on port paths within 0.5 ns of the registers'
# mean clock arrival at every corner. After the tree is built they are
# brought within this much of it at ss, which leaves room for the other
# corners, where the delay cells scale apart from the tree, and for routing.
set port_register_tolerance_ns 0.10
set port_register_passes       8

# Delay cells for early port registers, with their delay in ns at ss
# driving one register
set port_register_delays {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.77
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.44
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.31
    sky130_fd_sc_hd__clkbuf_1        0.13
}

# Input port buffers, placed this many um from the pin toward its loads
set port_buffer_cell           sky130_fd_sc_hd__buf_4
set port_buffer_inset          10.0
