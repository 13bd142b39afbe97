# Helena-CHN functional mode

# Core clock
create_clock -name clk -period 12.5 [get_ports clk]

# Front-end forwarded clock
create_clock -name fe_clk -period 12.5 [get_ports fe_clk]

# Ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# East forwarded clock, driven from clk through u_east/u_east_clk_buf
create_generated_clock -name east_clk -source [get_ports clk] -divide_by 1 [get_ports east_clk]

# Uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock nets, held at ss to what the tree is built for
set_max_transition -clock_path 0.40 [get_clocks {clk fe_clk ring_clk}]

# Test inputs are held low in functional mode, so the scan multiplexers,
# the reset bypass and the clock-gate test enables are static.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Budgets counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# West lanes, pin timing against fe_clk
set west_lanes [get_ports {fe_i[*] fe_q[*] fe_frame}]
set_input_delay -clock fe_clk -min 5.0 $west_lanes
set_input_delay -clock fe_clk -max 6.5 $west_lanes

# East lanes, within 0.8 ns of east_clk at the pins
set east_lanes [get_ports {east_i[*] east_q[*] east_chan[*] east_valid east_frame}]
set_output_delay -clock east_clk -min 0.8 $east_lanes
set_output_delay -clock east_clk -max -0.8 $east_lanes

# The east data are checked against the east_clk edge that they leave with,
# not the next one, so setup moves back one cycle and hold follows it.
set_multicycle_path 0 -setup -to $east_lanes
set_multicycle_path -1 -hold -to $east_lanes

# Register ring
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -min 0.0 [get_ports {ring_in[*] ring_in_valid}]
set_input_delay {*}$ring_side -max 20.0 [get_ports {ring_in[*] ring_in_valid}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring_side -max 25.0 [get_ports {ring_out[*] ring_out_valid}]

# Report interrupt
set core_side [at_mean_arrival clk]
set_output_delay {*}$core_side -min 0.0 [get_ports irq]
set_output_delay {*}$core_side -max 5.0 [get_ports irq]

# Scan ports, each against its chain's clock. They are idle in this mode,
# and the budget of half the core period only bounds their wires.
set_input_delay {*}[at_mean_arrival fe_clk] -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival fe_clk] -max 6.25 [get_ports {scan_in[0]}]
set_output_delay {*}[at_mean_arrival fe_clk] -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival fe_clk] -max 6.25 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_side -max 6.25 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_side -max 6.25 [get_ports {scan_out[1]}]
set core_scan_inputs [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -min 0.0 $core_scan_inputs
set_input_delay {*}$core_side -max 6.25 $core_scan_inputs
set_output_delay {*}$core_side -min 0.0 $core_scan_outputs
set_output_delay {*}$core_side -max 6.25 $core_scan_outputs

# Asynchronous resets
#
# The raw resets reach only the reset synchronizers, which assert at once
# and release in their own domain. The bound keeps the wire to them short,
# and the release carries no hold requirement.
set_max_delay 12.5 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 12.5 -from [get_ports fe_rst_n]
set_false_path -hold -from [get_ports fe_rst_n]
set_max_delay 50.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossing FIFO, fe_clk to clk
#
# The write pointer crosses in Gray code through three flops, so the bound
# of one core period keeps its bits within one sample of each other.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_cells u_fifo/u_wr_gray/*]
set_false_path -hold -from [get_clocks fe_clk] -to [get_cells u_fifo/u_wr_gray/*]

# The write side's hold and full flags are single bits through two-flop
# synchronizers, so only their delay needs a bound.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_cells {u_fifo/u_wr_held/* u_fifo/u_wr_full/*}]
set_false_path -hold -from [get_clocks fe_clk] -to [get_cells {u_fifo/u_wr_held/* u_fifo/u_wr_full/*}]

# FIFO words are read at least three core cycles after they are written,
# once their pointer has crossed, so one core period bounds them.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_fifo/memory*] -to [get_cells u_fifo/rd_data*]
set_false_path -hold -from [get_cells u_fifo/memory*] -to [get_cells u_fifo/rd_data*]

# Crossing FIFO, clk to fe_clk
#
# The read pointer crosses in Gray code through three flops.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_fifo/u_rd_gray/*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_fifo/u_rd_gray/*]

# The read side's hold flag tells the write side that the core end is in
# reset; it is a single bit through a two-flop synchronizer.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_fifo/u_rd_held/*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_fifo/u_rd_held/*]

# Register bridge, ring_clk to clk
#
# The request toggle crosses through three flops.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_bridge/u_request_sync/*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_bridge/u_request_sync/*]

# The ring end's synchronized reset tells the core end to drop the bridge;
# it is a single bit through a two-flop synchronizer.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_bridge/u_ring_held/*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_bridge/u_ring_held/*]

# Command, address and data are held from the request toggle until the
# acknowledge, and are read three core cycles after the toggle at the
# earliest, so one core period bounds them.
set bridge_request [get_cells {u_bridge/core_req_write* u_bridge/core_req_addr* u_bridge/core_req_wdata*}]
set_max_delay 12.5 -ignore_clock_latency -from $bridge_request -to [get_clocks clk]
set_false_path -hold -from $bridge_request -to [get_clocks clk]

# Register bridge, clk to ring_clk
#
# The acknowledge toggle crosses through three flops.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_bridge/u_ack_sync/*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_bridge/u_ack_sync/*]

# The core end's ready flag tells the ring end that the core is out of
# reset; it is a single bit through a two-flop synchronizer.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_bridge/u_core_held/*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_bridge/u_core_held/*]

# Status and read data are held from the acknowledge toggle until the next
# request, and the ring end reads them three ring cycles after the toggle.
set bridge_answer [get_cells {u_bridge/answer_status* u_bridge/ring_rsp_rdata*}]
set_max_delay 12.5 -ignore_clock_latency -from $bridge_answer -to [get_clocks ring_clk]
set_false_path -hold -from $bridge_answer -to [get_clocks ring_clk]
