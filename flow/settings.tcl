# Helena-CHN flow settings

# Databases and run-time views
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set views_dir build/flow/views

# Floorplan: die and core fixed at the first full pass's coordinates, and
# the utilization at the floorplan held within a window by the floorplan check
set die_area {0 0 3267.38 2053.60}
set core_area {96.14 65.28 3171.24 1988.32}
set utilization_window {0.44 0.48}
set macro_gap_min 60.0
set macro_halo 2.0

# SRAM rows: every macro edge on the global-route grid. Global routing
# closes both vertical layers on the upper side of a gcell that a macro's
# top edge cuts, which cuts the pins on that edge off from the wires outside.
set macro_grid 6.9
set macro_grid_offset 0.0

# Repeater rows between each macro row and the core edge, and in the gaps,
# kept clear of logic during global placement. The macro nets that cross a
# gap may take at most gap_track_share of its vertical tracks on the signal
# layers, after the global-route adjustment.
set repeater_rows 12
set gap_track_share 0.5

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set supply_top_layer met5

# Scan: flops are replaced after the floorplan, chains stitched after global placement
set scan_chains_stitched 1

# Placement: the buffer put beside each macro input, and the modules of
# the data flow, which start global placement spread over their boxes,
# given as fractions of the band (west, south, east, north), while the
# other cells start in the middle of the band
set place_density 0.55
set macro_input_buffer sky130_fd_sc_hd__buf_2
set place_plan {
  u_fifo {0.0 0.0 0.065 1.0}
  u_filter {0.065 0.0 0.333 1.0}
  u_ifft {0.333 0.333 0.667 0.667}
  u_search {0.333 0.667 0.667 1.0}
  u_spec {0.333 0.0 0.667 0.333}
  u_east {0.902 0.0 1.0 1.0}
  u_regs {0.42 0.7 0.58 1.0}
  u_bridge {0.46 0.8 0.54 1.0}
  u_ring {0.46 0.85 0.54 1.0}
}

# Port flops: distance from the core edge, clear of the tap cells
set port_flop_inset 5.0

# Core clock tree: an inverter H-tree over the band in tree_columns by
# tree_rows regions, then taps, gate copies and leaves. Loads in pF are
# estimated from the pins' capacitance and a star of wires (tree_wire_cap
# pF/um).
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set tree_buffer sky130_fd_sc_hd__clkbuf_16
set tree_columns 8
set tree_rows 2
set tree_wire_cap 0.000215
set buffer_pin_cap 0.0075
set inverter_pin_cap 0.0383
set gate_pin_cap 0.004
set sink_pin_cap 0.0018
set macro_pin_cap 0.0069
set tap_load 0.20
set h3_taps 12

# Cells that each level may take when it is sized by delay, the strongest
# first, and the slew limits at ss on nets inside the tree and on nets to
# clock pins. Nets inside the tree are built to 80% of the constraints'
# 0.40 ns, so that routed parasitics stay within it.
set h3_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
set tap_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set gate_cells {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set leaf_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set clock_slew_limit 0.32
set sink_slew_limit 0.18

# Gate copies: at most gate_leaves leaves and gate_load pF each
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set tie_cell sky130_fd_sc_hd__conb_1
set gate_leaves 3
set gate_load 0.04

# Leaves: sinks per leaf (a macro pin counts as four flops) and span in um
set leaf_sinks 20
set leaf_span 200
set macro_sink_weight 4

# Enable buffers of the gate copies: copies for each buffer
set enable_buffer sky130_fd_sc_hd__buf_4
set enable_fanout 6

# Trim cells ahead of early gates, with their delay in ns at ss, and the
# window below the latest gate that needs none
set trim_cells {
  sky130_fd_sc_hd__clkbuf_2 0.28
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.45
}
set trim_window 0.27
set trim_passes 3

# Front-end and ring trees from the tree builder
set leaf_root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# East matched delay candidates; a braced entry is a chain of cells in series
set east_delay_cells {
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
  sky130_fd_sc_hd__dlygate4sd1_1
  sky130_fd_sc_hd__dlygate4sd2_1
  sky130_fd_sc_hd__dlygate4sd3_1
  {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_1}
  {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1}
  {sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_1}
}

# Timing repair after the tree
set setup_margin 0.1
set hold_margin 0.1

# Routing: global-route capacity kept back per layer, antenna ratio margin
set route_adjustments {met1 0.4 met2 0.3 met3 0.2 met4 0.2}
set antenna_margin 30

# Finishing
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
