# Helena-CHN scan shift mode

# Shift clocks from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name fe_clk -period 40.0 [get_ports fe_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# East forwarded clock, driven from clk through u_east/u_east_clk_buf
create_generated_clock -name east_clk -source [get_ports clk] -divide_by 1 [get_ports east_clk]

# Uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock nets, held at ss to what the tree is built for
set_max_transition -clock_path 0.40 [get_clocks {clk fe_clk ring_clk}]

# The tester holds both test inputs high while it shifts, so every flop
# takes its scan input, every clock gate passes its clock and every reset
# synchronizer passes its raw reset.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads on every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay


# Slew limit for the whole design. The SRAM inputs are held to 0.25 ns by
# the flow's copy of the SRAM view instead, because the timer here takes no
# slew limit on a pin, and the macro pin report checks them.
set_max_transition 1.0 [current_design]

# Every port at half the shift period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set front_side [at_mean_arrival fe_clk]
set ring_side [at_mean_arrival ring_clk]

# Chain 0 and the west lanes on fe_clk; the reset reaches the flops
# directly while test_mode is high
set front_inputs [get_ports {fe_i[*] fe_q[*] fe_frame fe_rst_n scan_in[0]}]
set_input_delay {*}$front_side -min 0.0 $front_inputs
set_input_delay {*}$front_side -max 20.0 $front_inputs
set_output_delay {*}$front_side -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$front_side -max 20.0 [get_ports {scan_out[0]}]

# Chain 1 and the ring on ring_clk
set ring_inputs [get_ports {ring_in[*] ring_in_valid ring_rst_n scan_in[1]}]
set_input_delay {*}$ring_side -min 0.0 $ring_inputs
set_input_delay {*}$ring_side -max 20.0 $ring_inputs
set ring_outputs [get_ports {ring_out[*] ring_out_valid scan_out[1]}]
set_output_delay {*}$ring_side -min 0.0 $ring_outputs
set_output_delay {*}$ring_side -max 20.0 $ring_outputs

# Chains 2 to 7, the east lanes and irq on clk
set core_inputs [get_ports {rst_n scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_input_delay {*}$core_side -max 20.0 $core_inputs
set core_outputs [get_ports {east_i[*] east_q[*] east_chan[*] east_valid east_frame irq
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_side -min 0.0 $core_outputs
set_output_delay {*}$core_side -max 20.0 $core_outputs

# Crossing FIFO, fe_clk to clk
#
# The shift clocks come from one tester but the chains never cross, so the
# functional crossings keep the bounds that they have in functional mode.
# The write pointer crosses in Gray code through three flops.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_cells u_fifo/u_wr_gray/*]
set_false_path -hold -from [get_clocks fe_clk] -to [get_cells u_fifo/u_wr_gray/*]

# The write side's hold and full flags are single bits through two-flop
# synchronizers.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_cells {u_fifo/u_wr_held/* u_fifo/u_wr_full/*}]
set_false_path -hold -from [get_clocks fe_clk] -to [get_cells {u_fifo/u_wr_held/* u_fifo/u_wr_full/*}]

# FIFO words are read only after their pointer has crossed.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_fifo/memory*] -to [get_cells u_fifo/rd_data*]
set_false_path -hold -from [get_cells u_fifo/memory*] -to [get_cells u_fifo/rd_data*]

# Crossing FIFO, clk to fe_clk
#
# The read pointer crosses in Gray code through three flops.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_fifo/u_rd_gray/*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_fifo/u_rd_gray/*]

# The read side's hold flag is a single bit through a two-flop synchronizer.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_fifo/u_rd_held/*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_fifo/u_rd_held/*]

# Register bridge, ring_clk to clk
#
# The request toggle crosses through three flops.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_bridge/u_request_sync/*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_bridge/u_request_sync/*]

# The ring end's synchronized reset is a single bit through a two-flop
# synchronizer.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_bridge/u_ring_held/*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_bridge/u_ring_held/*]

# With test_mode high the ring reset port bypasses u_rst_ring and reaches
# that synchronizer directly. The port's own 20 ns input budget counts in
# the bound, so the bound is the budget plus one core period.
set_max_delay 32.5 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_bridge/u_ring_held/*]

# Command, address and data are held from the request toggle until the
# acknowledge.
set bridge_request [get_cells {u_bridge/core_req_write* u_bridge/core_req_addr* u_bridge/core_req_wdata*}]
set_max_delay 12.5 -ignore_clock_latency -from $bridge_request -to [get_clocks clk]
set_false_path -hold -from $bridge_request -to [get_clocks clk]

# Register bridge, clk to ring_clk
#
# The acknowledge toggle crosses through three flops.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_bridge/u_ack_sync/*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_bridge/u_ack_sync/*]

# The core end's ready flag is a single bit through a two-flop synchronizer.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_bridge/u_core_held/*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_bridge/u_core_held/*]

# Status and read data are held from the acknowledge toggle until the next
# request.
set bridge_answer [get_cells {u_bridge/answer_status* u_bridge/ring_rsp_rdata*}]
set_max_delay 12.5 -ignore_clock_latency -from $bridge_answer -to [get_clocks ring_clk]
set_false_path -hold -from $bridge_answer -to [get_clocks ring_clk]
