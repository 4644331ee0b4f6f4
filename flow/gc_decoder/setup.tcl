# ============================================================================
# setup.tcl : gc_decoder physical settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# L shape, a rectangle with its top-right quarter removed
set utilization         0.46
set aspect_ratio        1.6
set core_margin         10.0
set place_site          unithd

# Fixed at RTL freeze as {width height} in um
set outline_frozen      {3194.24 1996.48}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers       {met1 met4}
set pin_layer_edge      {horizontal met3 vertical met2}

# Placement estimate of signal wires, per um. The kit's platform takes met1
# figures, and on run 25's global routes a 4% sample of signal nets (4,649)
# carried a median of 1.43 times the wire capacitance that the placement
# estimate gave them (1.63 on the worst lane path, which lost 1.3 ns of
# setup there). The capacitance is scaled so that repair at placement and
# after the tree sizes for the routed loads.
set signal_wire_res     8.929e-04
set signal_wire_cap     [expr {1.72375e-04 * 1.43}]

# Reserved bands, as fractions of the die width, over the long leg
set reserved_layer      met4
set reserved_bands      {{0.75 0.85} {0.90 1.00}}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

set padding_sites       1
set padding_pins        5
set padding_prefix      sky130_fd_sc_hd__sdf

# A tie cell beside some small gates breaks the kit's npc.2 spacing rule,
# so it keeps a free site on each side as well.
set spacing_masters     {sky130_fd_sc_hd__conb_1}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_masters       {sky130_sram_*}
set llr_macros          {u_llr0 u_llr1}
set spectrum_macros     {u_spectrum0 u_spectrum1}
set decision_macros     {u_decision0 u_decision1}

# Channels in um
set channel_active      40.0
set channel_tied        20.0
set decision_edge_channel 60.0
set macro_halo          2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Left edge, as fractions of the die height
set clock_pin           {clk 0.25}
set control_pins        {rst_core_n rst_ch_n scan_mode scan_en}
set control_step        5.0
set scan_pin_span       {0.30 0.70}

# Notch and bottom edges, between the decision macros and the first band
set channel_pins        {ch_clk ch_valid ch_ready ch_data*}
set stream_pins         {out_ready out_valid out_last out_data*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains         9
set core_chains         8
set core_clock_port     clk
set channel_clock_port  ch_clk
set scan_enable         scan_en
set scan_input          scan_in
set scan_output         scan_out

# Synchronizer flops stay plain and out of every chain
set scan_exclude        {*sync_stage*}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

# Taps 14 um apart, alternating between neighbouring rows, keep every cell
# inside the kit's 15 um of a tap on both of its wells
set tap_master          sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance        14

set power_net           VDD
set ground_net          VSS
set rail_width          0.48

# Straps alternate between the supplies every 30 um. The chip's met5 grid,
# 180 um apart for each supply, crosses each strap of that supply every
# 180 um of its length.
set strap_layer         met4
set strap_width         1.6
set strap_pitch         60.0

# Straps over the SRAM rings' met4 sides reach this far into the rows, past
# three or four rails of their own net, and keep this clear of other met4.
# At 1.0 um the right VDD side of u_spectrum0 stayed unjoined, since the VSS
# block strap above it lies 0.80 um away, and its whole current came down
# the left side from 3 via stacks: sign-off read 4.07% of drop on VDD on run
# 14's final. 0.5 um keeps above the kit's met4 spacing of 0.3 um (0.4 um
# beside metal over 3 um wide) and joins that side with 3 more stacks; with
# the join added to run 14's final, sign-off's IR script read 1.74%.
set ring_strap_reach     20.0
set ring_strap_clearance 0.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60

# repair_design works on placement estimates and routing lengthens the
# wires: run 15's final had 2,579 pins over the SDC's 0.5 ns at ss, 2,364
# of them under 0.65 ns, and one SRAM output at 42.9 fF against 27.6 fF.
# Slews and loads are repaired to these percentages under the limits. At a
# slew margin of 30 the placement's repair strung chains of clkbuf_1 along
# long wires (-5.04 ns on run 16's placement); 15 gave +0.549 ns there
# against +0.611 ns without, for 931 buffers against 547.
set repair_slew_margin  15
set repair_cap_margin   20
set tie_cell            sky130_fd_sc_hd__conb_1
set dont_use            {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# Nets above this many loads get a placed buffer tree before repair
set fanout_tree_loads   400
set fanout_tree_group   48
set fanout_tree_bin     120.0
set fanout_tree_buffer  sky130_fd_sc_hd__buf_4
