{
  "top": "helena_chn",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/fe_capture.sv",
    "rtl/cdc_fifo.sv",
    "rtl/pfb_filter.sv",
    "rtl/ifft16.sv",
    "rtl/east_tx.sv",
    "rtl/snap_writer.sv",
    "rtl/search_fft.sv",
    "rtl/spec_acc.sv",
    "rtl/ring_node.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/helena_chn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "fe_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fe_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_helena",
    "files": ["tb/tb_helena.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=tones", "+test=phases", "+test=clockfault",
                 "+test=saturation", "+test=sweeps", "+test=reload", "+test=ring",
                 "+test=resets", "+test=core_reset",
                 "+test=test_mode"]
  },
  "spec": "doc/specification.rst",
  "model": "model/helena_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/helena_chn.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Flexible Channel Extractor for Wideband Systems Based on Polyphase Filter Bank",
    "Channel Core Flex: An Advanced Channeliser for Next Generation Digital Radio Receivers"
  ]}
}
