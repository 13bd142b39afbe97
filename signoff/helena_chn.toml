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

# SRAM, with the run-time LEF whose inputs carry antenna gate area, and the
# views that the flow derives for each corner from the typical one
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_tt_025C_1v80.lib", fast = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "The view's 0.04 ns on these inputs equals the largest input-slew index of its tables (0.00125, 0.005 and 0.04 ns), so every macro figure at the design's slews (0.125 ns on addr0 and addr1, 0.196 ns on clk0 at ss in release 1.1) is the view's extrapolation. Meeting it would take a strong inverter beside each of the 176 pins (22 on each of the 8 macros). A clkinv_16 into 8 fF gives 0.025 to 0.033 ns at ss in the kit's tables while its own input slew stays within 0.1 ns, and its 38 fF input needs a driver of its own. The basis is instead the specification's limit of 0.25 ns for every SRAM input (Macro input slew), which the flow's copy of the view sets for repair and make macro-pins checks on sign-off's parasitics at every corner, together with the setup and hold room and the arcs that the paths tolerate. The SDC's design-wide 1.0 ns is the nearest limit this check can hold them to, because the timer takes no slew limit on a pin."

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

# Sweep cycle counts, a bench beside the locked one
[[extra_bench]]
top = "sweep_counts_tb"
files = ["tests/sweep_counts/sweep_counts_tb.sv"]
inc = ["tb"]
plusargs = ["+test=counts"]
timescale = "1ns/1ps"

# Coverage
[[coverage.exclude]]
module = "east_tx"
text = ["round_i = sum_i[22] ? 16'h8000 : 16'h7fff;", "round_q = sum_q[22] ? 16'h8000 : 16'h7fff;"]
reason = "The transform output is 22 bits, so the rounding sum is at least -2^21 + 32 and can only pass the positive limit; no input reaches the negative saturation arm."

# IR drop: the supply is fed at both ends of each met5 strap, where the
# chip grid joins. Generated by scripts/ir_sources.tcl from build/flow/final.odb
[power]
sources.VDD = [
  ["met5", 96.94, 1969.28],
  ["met5", 3170.44, 1969.28],
  ["met5", 96.94, 1942.08],
  ["met5", 3170.44, 1942.08],
  ["met5", 96.94, 1914.88],
  ["met5", 3170.44, 1914.88],
  ["met5", 96.94, 1887.68],
  ["met5", 3170.44, 1887.68],
  ["met5", 96.94, 1860.48],
  ["met5", 3170.44, 1860.48],
  ["met5", 96.94, 1833.28],
  ["met5", 3170.44, 1833.28],
  ["met5", 96.94, 1806.08],
  ["met5", 3170.44, 1806.08],
  ["met5", 96.94, 1778.88],
  ["met5", 3170.44, 1778.88],
  ["met5", 96.94, 1751.68],
  ["met5", 3170.44, 1751.68],
  ["met5", 96.94, 1724.48],
  ["met5", 3170.44, 1724.48],
  ["met5", 96.94, 1697.28],
  ["met5", 3170.44, 1697.28],
  ["met5", 96.94, 1670.08],
  ["met5", 3170.44, 1670.08],
  ["met5", 96.94, 1642.88],
  ["met5", 3170.44, 1642.88],
  ["met5", 96.94, 1615.68],
  ["met5", 3170.44, 1615.68],
  ["met5", 96.94, 1588.48],
  ["met5", 3170.44, 1588.48],
  ["met5", 96.94, 1561.28],
  ["met5", 3170.44, 1561.28],
  ["met5", 96.94, 1534.08],
  ["met5", 3170.44, 1534.08],
  ["met5", 96.94, 1506.88],
  ["met5", 3170.44, 1506.88],
  ["met5", 96.94, 1479.68],
  ["met5", 3170.44, 1479.68],
  ["met5", 96.94, 1452.48],
  ["met5", 3170.44, 1452.48],
  ["met5", 96.94, 1425.28],
  ["met5", 3170.44, 1425.28],
  ["met5", 96.94, 1398.08],
  ["met5", 3170.44, 1398.08],
  ["met5", 96.94, 1370.88],
  ["met5", 3170.44, 1370.88],
  ["met5", 96.94, 1343.68],
  ["met5", 3170.44, 1343.68],
  ["met5", 96.94, 1316.48],
  ["met5", 3170.44, 1316.48],
  ["met5", 96.94, 1289.28],
  ["met5", 3170.44, 1289.28],
  ["met5", 96.94, 1262.08],
  ["met5", 3170.44, 1262.08],
  ["met5", 96.94, 1234.88],
  ["met5", 3170.44, 1234.88],
  ["met5", 96.94, 1207.68],
  ["met5", 3170.44, 1207.68],
  ["met5", 96.94, 1180.48],
  ["met5", 3170.44, 1180.48],
  ["met5", 96.94, 1153.28],
  ["met5", 3170.44, 1153.28],
  ["met5", 96.94, 1126.08],
  ["met5", 3170.44, 1126.08],
  ["met5", 96.94, 1098.88],
  ["met5", 3170.44, 1098.88],
  ["met5", 96.94, 1071.68],
  ["met5", 3170.44, 1071.68],
  ["met5", 96.94, 1044.48],
  ["met5", 3170.44, 1044.48],
  ["met5", 96.94, 1017.28],
  ["met5", 3170.44, 1017.28],
  ["met5", 96.94, 990.08],
  ["met5", 3170.44, 990.08],
  ["met5", 96.94, 962.88],
  ["met5", 3170.44, 962.88],
  ["met5", 96.94, 935.68],
  ["met5", 3170.44, 935.68],
  ["met5", 96.94, 908.48],
  ["met5", 3170.44, 908.48],
  ["met5", 96.94, 881.28],
  ["met5", 3170.44, 881.28],
  ["met5", 96.94, 854.08],
  ["met5", 3170.44, 854.08],
  ["met5", 96.94, 826.88],
  ["met5", 3170.44, 826.88],
  ["met5", 96.94, 799.68],
  ["met5", 3170.44, 799.68],
  ["met5", 96.94, 772.48],
  ["met5", 3170.44, 772.48],
  ["met5", 96.94, 745.28],
  ["met5", 3170.44, 745.28],
  ["met5", 96.94, 718.08],
  ["met5", 3170.44, 718.08],
  ["met5", 96.94, 690.88],
  ["met5", 3170.44, 690.88],
  ["met5", 96.94, 663.68],
  ["met5", 3170.44, 663.68],
  ["met5", 96.94, 636.48],
  ["met5", 3170.44, 636.48],
  ["met5", 96.94, 609.28],
  ["met5", 3170.44, 609.28],
  ["met5", 96.94, 582.08],
  ["met5", 3170.44, 582.08],
  ["met5", 96.94, 554.88],
  ["met5", 3170.44, 554.88],
  ["met5", 96.94, 527.68],
  ["met5", 3170.44, 527.68],
  ["met5", 96.94, 500.48],
  ["met5", 3170.44, 500.48],
  ["met5", 96.94, 473.28],
  ["met5", 3170.44, 473.28],
  ["met5", 96.94, 446.08],
  ["met5", 3170.44, 446.08],
  ["met5", 96.94, 418.88],
  ["met5", 3170.44, 418.88],
  ["met5", 96.94, 391.68],
  ["met5", 3170.44, 391.68],
  ["met5", 96.94, 364.48],
  ["met5", 3170.44, 364.48],
  ["met5", 96.94, 337.28],
  ["met5", 3170.44, 337.28],
  ["met5", 96.94, 310.08],
  ["met5", 3170.44, 310.08],
  ["met5", 96.94, 282.88],
  ["met5", 3170.44, 282.88],
  ["met5", 96.94, 255.68],
  ["met5", 3170.44, 255.68],
  ["met5", 96.94, 228.48],
  ["met5", 3170.44, 228.48],
  ["met5", 96.94, 201.28],
  ["met5", 3170.44, 201.28],
  ["met5", 96.94, 174.08],
  ["met5", 3170.44, 174.08],
  ["met5", 96.94, 146.88],
  ["met5", 3170.44, 146.88],
  ["met5", 96.94, 119.68],
  ["met5", 3170.44, 119.68],
  ["met5", 96.94, 92.48],
  ["met5", 3170.44, 92.48],
]
sources.VSS = [
  ["met5", 96.94, 1982.88],
  ["met5", 3170.44, 1982.88],
  ["met5", 96.94, 1955.68],
  ["met5", 3170.44, 1955.68],
  ["met5", 96.94, 1928.48],
  ["met5", 3170.44, 1928.48],
  ["met5", 96.94, 1901.28],
  ["met5", 3170.44, 1901.28],
  ["met5", 96.94, 1874.08],
  ["met5", 3170.44, 1874.08],
  ["met5", 96.94, 1846.88],
  ["met5", 3170.44, 1846.88],
  ["met5", 96.94, 1819.68],
  ["met5", 3170.44, 1819.68],
  ["met5", 96.94, 1792.48],
  ["met5", 3170.44, 1792.48],
  ["met5", 96.94, 1765.28],
  ["met5", 3170.44, 1765.28],
  ["met5", 96.94, 1738.08],
  ["met5", 3170.44, 1738.08],
  ["met5", 96.94, 1710.88],
  ["met5", 3170.44, 1710.88],
  ["met5", 96.94, 1683.68],
  ["met5", 3170.44, 1683.68],
  ["met5", 96.94, 1656.48],
  ["met5", 3170.44, 1656.48],
  ["met5", 96.94, 1629.28],
  ["met5", 3170.44, 1629.28],
  ["met5", 96.94, 1602.08],
  ["met5", 3170.44, 1602.08],
  ["met5", 96.94, 1574.88],
  ["met5", 3170.44, 1574.88],
  ["met5", 96.94, 1547.68],
  ["met5", 3170.44, 1547.68],
  ["met5", 96.94, 1520.48],
  ["met5", 3170.44, 1520.48],
  ["met5", 96.94, 1493.28],
  ["met5", 3170.44, 1493.28],
  ["met5", 96.94, 1466.08],
  ["met5", 3170.44, 1466.08],
  ["met5", 96.94, 1438.88],
  ["met5", 3170.44, 1438.88],
  ["met5", 96.94, 1411.68],
  ["met5", 3170.44, 1411.68],
  ["met5", 96.94, 1384.48],
  ["met5", 3170.44, 1384.48],
  ["met5", 96.94, 1357.28],
  ["met5", 3170.44, 1357.28],
  ["met5", 96.94, 1330.08],
  ["met5", 3170.44, 1330.08],
  ["met5", 96.94, 1302.88],
  ["met5", 3170.44, 1302.88],
  ["met5", 96.94, 1275.68],
  ["met5", 3170.44, 1275.68],
  ["met5", 96.94, 1248.48],
  ["met5", 3170.44, 1248.48],
  ["met5", 96.94, 1221.28],
  ["met5", 3170.44, 1221.28],
  ["met5", 96.94, 1194.08],
  ["met5", 3170.44, 1194.08],
  ["met5", 96.94, 1166.88],
  ["met5", 3170.44, 1166.88],
  ["met5", 96.94, 1139.68],
  ["met5", 3170.44, 1139.68],
  ["met5", 96.94, 1112.48],
  ["met5", 3170.44, 1112.48],
  ["met5", 96.94, 1085.28],
  ["met5", 3170.44, 1085.28],
  ["met5", 96.94, 1058.08],
  ["met5", 3170.44, 1058.08],
  ["met5", 96.94, 1030.88],
  ["met5", 3170.44, 1030.88],
  ["met5", 96.94, 1003.68],
  ["met5", 3170.44, 1003.68],
  ["met5", 96.94, 976.48],
  ["met5", 3170.44, 976.48],
  ["met5", 96.94, 949.28],
  ["met5", 3170.44, 949.28],
  ["met5", 96.94, 922.08],
  ["met5", 3170.44, 922.08],
  ["met5", 96.94, 894.88],
  ["met5", 3170.44, 894.88],
  ["met5", 96.94, 867.68],
  ["met5", 3170.44, 867.68],
  ["met5", 96.94, 840.48],
  ["met5", 3170.44, 840.48],
  ["met5", 96.94, 813.28],
  ["met5", 3170.44, 813.28],
  ["met5", 96.94, 786.08],
  ["met5", 3170.44, 786.08],
  ["met5", 96.94, 758.88],
  ["met5", 3170.44, 758.88],
  ["met5", 96.94, 731.68],
  ["met5", 3170.44, 731.68],
  ["met5", 96.94, 704.48],
  ["met5", 3170.44, 704.48],
  ["met5", 96.94, 677.28],
  ["met5", 3170.44, 677.28],
  ["met5", 96.94, 650.08],
  ["met5", 3170.44, 650.08],
  ["met5", 96.94, 622.88],
  ["met5", 3170.44, 622.88],
  ["met5", 96.94, 595.68],
  ["met5", 3170.44, 595.68],
  ["met5", 96.94, 568.48],
  ["met5", 3170.44, 568.48],
  ["met5", 96.94, 541.28],
  ["met5", 3170.44, 541.28],
  ["met5", 96.94, 514.08],
  ["met5", 3170.44, 514.08],
  ["met5", 96.94, 486.88],
  ["met5", 3170.44, 486.88],
  ["met5", 96.94, 459.68],
  ["met5", 3170.44, 459.68],
  ["met5", 96.94, 432.48],
  ["met5", 3170.44, 432.48],
  ["met5", 96.94, 405.28],
  ["met5", 3170.44, 405.28],
  ["met5", 96.94, 378.08],
  ["met5", 3170.44, 378.08],
  ["met5", 96.94, 350.88],
  ["met5", 3170.44, 350.88],
  ["met5", 96.94, 323.68],
  ["met5", 3170.44, 323.68],
  ["met5", 96.94, 296.48],
  ["met5", 3170.44, 296.48],
  ["met5", 96.94, 269.28],
  ["met5", 3170.44, 269.28],
  ["met5", 96.94, 242.08],
  ["met5", 3170.44, 242.08],
  ["met5", 96.94, 214.88],
  ["met5", 3170.44, 214.88],
  ["met5", 96.94, 187.68],
  ["met5", 3170.44, 187.68],
  ["met5", 96.94, 160.48],
  ["met5", 3170.44, 160.48],
  ["met5", 96.94, 133.28],
  ["met5", 3170.44, 133.28],
  ["met5", 96.94, 106.08],
  ["met5", 3170.44, 106.08],
  ["met5", 96.94, 78.88],
  ["met5", 3170.44, 78.88],
]
