include = "signoff/helena_chn.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/helena_chn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helena_chn.shift.sdc"]

# SRAM, with the run-time LEF whose inputs carry antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "The SRAM view limits these inputs to 0.04 ns of slew, which no kit cell drives at the slow corner; the SDC's 1.0 ns limit holds them instead, and the view's setup and hold tables are flat across slew."

# Scan ports in functional mode, where they are idle: half the core period
# each side, as the shift budget is half the shift period
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.25]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and their chains are added after synthesis; with scan_en low every scan flop takes its functional input, so the layout equals the synthesized netlist in functional mode."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "fe_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each raw reset reaches only the two-flop reset synchronizer of its own domain, which asserts at once and releases on its own clock."

[[crossing]]
scheme = "other"
from = ["rst_n", "fe_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In shift mode test_mode bypasses the reset synchronizers, so the tester's resets reach the flops directly; they are timed as inputs at half the shift period."

# Crossing FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo/wr_gray*", "u_fifo/wr_bin*"]
to = ["u_fifo/u_wr_gray/*"]
stages = 3
reason = "FIFO write pointer, Gray coded, into the core clock through three flops; synthesis shares the top Gray bit with the binary count."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo/rd_gray*", "u_fifo/rd_bin*"]
to = ["u_fifo/u_rd_gray/*"]
stages = 3
reason = "FIFO read pointer, Gray coded, into fe_clk through three flops; synthesis shares the top Gray bit with the binary count."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo/wr_hold*", "u_fifo/rd_hold*"]
reason = "Hold flags of the FIFO ends, set while an end is in reset or settling, each into the other clock through two flops."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo/wr_full*"]
reason = "The write side's full flag, into the core clock through two flops, where it raises FIFO_FULL."

[[crossing]]
scheme = "qualified"
from = ["u_fifo/memory*"]
reason = "FIFO words hold the captured west lanes (fe_i, fe_q, fe_frame); the read side reads a word only after the write pointer that covers it has come through its synchronizer."

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge/request_toggle*", "u_bridge/ack_toggle*"]
stages = 3
reason = "Request and acknowledge toggles of the two-phase bridge handshake, each through three flops."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge/core_ready*", "u_rst_ring/stage*"]
reason = "Peer-reset synchronizers: the core end's ready flag into ring_clk and the ring end's synchronized reset into clk, each through two flops."

[[crossing]]
scheme = "qualified"
from = ["u_bridge/core_req_write*", "u_bridge/core_req_addr*", "u_bridge/core_req_wdata*"]
reason = "Command, address and write data are held by the ring end from the request toggle until the acknowledge; the core end uses them only after the toggle has come through its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_bridge/answer_status*", "u_bridge/ring_rsp_rdata*"]
reason = "Status and read data are held by the core end from the acknowledge toggle until the next request; the ring end uses them only after the toggle has come through its synchronizer."

# Coverage
[[coverage.exclude]]
module = "east_tx"
text = ["round_i = sum_i[22] ? 16'h8000 : 16'h7fff;", "round_q = sum_q[22] ? 16'h8000 : 16'h7fff;"]
reason = "The transform output is 22 bits, so the rounding sum is at least -2^21 + 32 and can only pass the positive limit; no input reaches the negative saturation arm."
