// Helena-CHN top level

module helena_chn #(
  parameter int TAPS = 4
) (
  // west front-end lanes
  input  logic        fe_clk,
  input  logic [9:0]  fe_i,
  input  logic [9:0]  fe_q,
  input  logic        fe_frame,

  // east channel port
  output logic        east_clk,
  output logic [15:0] east_i,
  output logic [15:0] east_q,
  output logic [3:0]  east_chan,
  output logic        east_valid,
  output logic        east_frame,

  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // register ring
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // domain resets
  logic core_rst_n;
  logic fe_side_rst_n;
  logic ring_side_rst_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_fe (
    .clk       (fe_clk),
    .rst_in_n  (fe_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fe_side_rst_n)
  );

  reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_side_rst_n)
  );

  // settings and events
  logic        stream_enable;
  logic        coef_we;
  logic [6:0]  coef_addr;
  logic [15:0] coef_data;
  logic        ev_frame_error;
  logic        ev_fifo_empty;
  logic        ev_fifo_full;
  logic        stream_aligned;

  logic        sweep_cmd;
  logic [23:0] sweep_interval;
  logic        interval_enable;
  logic [7:0]  acc_k_minus1;
  logic [3:0]  power_shift;
  logic [7:0]  threshold;
  logic        sweep_busy;
  logic        ev_start_dropped;
  logic [15:0] last_sweep_cycles;
  logic [15:0] last_search_cycles;
  logic [7:0]  sweep_count;

  logic        report_pop;
  logic [31:0] report_data;
  logic [4:0]  report_count;
  logic        ev_report_overflow;
  logic        irq_pending;

  logic        spec_rd_req;
  logic [10:0] spec_rd_addr;
  logic        spec_rd_done;
  logic [31:0] spec_rd_data;

  // front-end capture and crossing
  logic [20:0] cap_word;
  logic [20:0] fifo_word;
  logic        fifo_valid;

  fe_capture u_fe_capture (
    .fe_clk   (fe_clk),
    .fe_i     (fe_i),
    .fe_q     (fe_q),
    .fe_frame (fe_frame),
    .word     (cap_word)
  );

  cdc_fifo #(
    .WIDTH (21),
    .DEPTH (16),
    .START (6)
  ) u_fifo (
    .wr_clk   (fe_clk),
    .wr_rst_n (fe_side_rst_n),
    .wr_data  (cap_word),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_data  (fifo_word),
    .rd_valid (fifo_valid),
    .ev_empty (ev_fifo_empty),
    .ev_full  (ev_fifo_full)
  );

  // channel stream
  logic [17:0] fil_i;
  logic [17:0] fil_q;
  logic        fil_valid;
  logic        fil_first;
  logic        fil_good;

  logic [21:0] fft_i;
  logic [21:0] fft_q;
  logic        fft_valid;
  logic [3:0]  fft_chan;
  logic        fft_good;

  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic [3:0]  tap_chan;
  logic        tap_valid;

  pfb_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_word        (fifo_word),
    .in_valid       (fifo_valid),
    .stream_enable  (stream_enable),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .out_i          (fil_i),
    .out_q          (fil_q),
    .out_valid      (fil_valid),
    .out_first      (fil_first),
    .out_good       (fil_good),
    .ev_frame_error (ev_frame_error),
    .aligned        (stream_aligned)
  );

  ifft16 u_ifft (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_i      (fil_i),
    .in_q      (fil_q),
    .in_valid  (fil_valid),
    .in_first  (fil_first),
    .in_good   (fil_good),
    .out_i     (fft_i),
    .out_q     (fft_q),
    .out_valid (fft_valid),
    .out_chan  (fft_chan),
    .out_good  (fft_good)
  );

  east_tx u_east (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_i       (fft_i),
    .in_q       (fft_q),
    .in_valid   (fft_valid),
    .in_chan    (fft_chan),
    .in_good    (fft_good),
    .east_clk   (east_clk),
    .east_i     (east_i),
    .east_q     (east_q),
    .east_chan  (east_chan),
    .east_valid (east_valid),
    .east_frame (east_frame),
    .tap_i      (tap_i),
    .tap_q      (tap_q),
    .tap_chan   (tap_chan),
    .tap_valid  (tap_valid)
  );

  // search engine and spectrum
  logic             capture_start;
  logic             capture_done;
  logic             cap_we;
  logic [1:0]       cap_macro;
  logic [8:0]       cap_addr;
  logic [31:0]      cap_data;

  logic [3:0]       snap_we;
  logic [3:0][8:0]  snap_waddr;
  logic [3:0][31:0] snap_wdata;
  logic [3:0]       snap_re;
  logic [3:0][8:0]  snap_raddr;
  logic [3:0][31:0] snap_rdata;

  logic             pw_valid;
  logic [3:0]       pw_chan;
  logic [5:0]       pw_bin;
  logic [15:0]      pw_lo_i;
  logic [15:0]      pw_lo_q;
  logic [15:0]      pw_hi_i;
  logic [15:0]      pw_hi_q;
  logic             chan_end;
  logic             chan_ready;
  logic             sweep_end;

  logic [3:0]       spec_we;
  logic [3:0][8:0]  spec_waddr;
  logic [3:0][31:0] spec_wdata;
  logic [3:0]       spec_re;
  logic [3:0][8:0]  spec_raddr;
  logic [3:0][31:0] spec_rdata;

  snap_writer u_snap_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .tap_chan      (tap_chan),
    .tap_valid     (tap_valid),
    .capture_start (capture_start),
    .capture_done  (capture_done),
    .wr_en         (cap_we),
    .wr_macro      (cap_macro),
    .wr_addr       (cap_addr),
    .wr_data       (cap_data)
  );

  search_fft u_search (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sweep_cmd          (sweep_cmd),
    .interval           (sweep_interval),
    .interval_enable    (interval_enable),
    .sweep_busy         (sweep_busy),
    .ev_start_dropped   (ev_start_dropped),
    .last_sweep_cycles  (last_sweep_cycles),
    .last_search_cycles (last_search_cycles),
    .capture_start      (capture_start),
    .capture_done       (capture_done),
    .cap_we             (cap_we),
    .cap_macro          (cap_macro),
    .cap_addr           (cap_addr),
    .cap_data           (cap_data),
    .snap_we            (snap_we),
    .snap_waddr         (snap_waddr),
    .snap_wdata         (snap_wdata),
    .snap_re            (snap_re),
    .snap_raddr         (snap_raddr),
    .snap_rdata         (snap_rdata),
    .pw_valid           (pw_valid),
    .pw_chan            (pw_chan),
    .pw_bin             (pw_bin),
    .pw_lo_i            (pw_lo_i),
    .pw_lo_q            (pw_lo_q),
    .pw_hi_i            (pw_hi_i),
    .pw_hi_q            (pw_hi_q),
    .chan_end           (chan_end),
    .chan_ready         (chan_ready),
    .sweep_end          (sweep_end)
  );

  spec_acc u_spec (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .acc_k_minus1       (acc_k_minus1),
    .power_shift        (power_shift),
    .threshold          (threshold),
    .sweep_begin        (capture_start),
    .pw_valid           (pw_valid),
    .pw_chan            (pw_chan),
    .pw_bin             (pw_bin),
    .pw_lo_i            (pw_lo_i),
    .pw_lo_q            (pw_lo_q),
    .pw_hi_i            (pw_hi_i),
    .pw_hi_q            (pw_hi_q),
    .chan_end           (chan_end),
    .chan_ready         (chan_ready),
    .sweep_end          (sweep_end),
    .sweep_count        (sweep_count),
    .report_pop         (report_pop),
    .report_data        (report_data),
    .report_count       (report_count),
    .ev_report_overflow (ev_report_overflow),
    .irq_pending        (irq_pending),
    .spec_rd_req        (spec_rd_req),
    .spec_rd_addr       (spec_rd_addr),
    .spec_rd_done       (spec_rd_done),
    .spec_rd_data       (spec_rd_data),
    .spec_we            (spec_we),
    .spec_waddr         (spec_waddr),
    .spec_wdata         (spec_wdata),
    .spec_re            (spec_re),
    .spec_raddr         (spec_raddr),
    .spec_rdata         (spec_rdata)
  );

  // snapshot macros, north row
  sram_512x32 u_snap_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .w_en    (snap_we[0]),
    .w_addr  (snap_waddr[0]),
    .w_data  (snap_wdata[0]),
    .r_en    (snap_re[0]),
    .r_addr  (snap_raddr[0]),
    .r_data  (snap_rdata[0])
  );

  sram_512x32 u_snap_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .w_en    (snap_we[1]),
    .w_addr  (snap_waddr[1]),
    .w_data  (snap_wdata[1]),
    .r_en    (snap_re[1]),
    .r_addr  (snap_raddr[1]),
    .r_data  (snap_rdata[1])
  );

  sram_512x32 u_snap_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .w_en    (snap_we[2]),
    .w_addr  (snap_waddr[2]),
    .w_data  (snap_wdata[2]),
    .r_en    (snap_re[2]),
    .r_addr  (snap_raddr[2]),
    .r_data  (snap_rdata[2])
  );

  sram_512x32 u_snap_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .w_en    (snap_we[3]),
    .w_addr  (snap_waddr[3]),
    .w_data  (snap_wdata[3]),
    .r_en    (snap_re[3]),
    .r_addr  (snap_raddr[3]),
    .r_data  (snap_rdata[3])
  );

  // spectrum macros, south row
  sram_512x32 u_spec_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .w_en    (spec_we[0]),
    .w_addr  (spec_waddr[0]),
    .w_data  (spec_wdata[0]),
    .r_en    (spec_re[0]),
    .r_addr  (spec_raddr[0]),
    .r_data  (spec_rdata[0])
  );

  sram_512x32 u_spec_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .w_en    (spec_we[1]),
    .w_addr  (spec_waddr[1]),
    .w_data  (spec_wdata[1]),
    .r_en    (spec_re[1]),
    .r_addr  (spec_raddr[1]),
    .r_data  (spec_rdata[1])
  );

  sram_512x32 u_spec_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .w_en    (spec_we[2]),
    .w_addr  (spec_waddr[2]),
    .w_data  (spec_wdata[2]),
    .r_en    (spec_re[2]),
    .r_addr  (spec_raddr[2]),
    .r_data  (spec_rdata[2])
  );

  sram_512x32 u_spec_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .w_en    (spec_we[3]),
    .w_addr  (spec_waddr[3]),
    .w_data  (spec_wdata[3]),
    .r_en    (spec_re[3]),
    .r_addr  (spec_raddr[3]),
    .r_data  (spec_rdata[3])
  );

  // register ring
  logic        ring_req;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_rsp_done;
  logic [3:0]  ring_rsp_status;
  logic [31:0] ring_rsp_rdata;
  logic        bridge_ready;
  logic        core_in_reset;

  logic        core_req;
  logic        core_req_write;
  logic [15:0] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_rsp;
  logic [3:0]  core_rsp_status;
  logic [31:0] core_rsp_rdata;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (ring_side_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .rsp_done       (ring_rsp_done),
    .rsp_status     (ring_rsp_status),
    .rsp_rdata      (ring_rsp_rdata),
    .bridge_ready   (bridge_ready),
    .core_in_reset  (core_in_reset)
  );

  reg_bridge u_bridge (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_side_rst_n),
    .ring_req        (ring_req),
    .ring_req_write  (ring_req_write),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_rsp_done   (ring_rsp_done),
    .ring_rsp_status (ring_rsp_status),
    .ring_rsp_rdata  (ring_rsp_rdata),
    .bridge_ready    (bridge_ready),
    .core_in_reset   (core_in_reset),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_req        (core_req),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_rsp        (core_rsp),
    .core_rsp_status (core_rsp_status),
    .core_rsp_rdata  (core_rsp_rdata)
  );

  reg_file #(
    .TAPS (TAPS)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .req                (core_req),
    .req_write          (core_req_write),
    .req_addr           (core_req_addr),
    .req_wdata          (core_req_wdata),
    .rsp                (core_rsp),
    .rsp_status         (core_rsp_status),
    .rsp_rdata          (core_rsp_rdata),
    .stream_enable      (stream_enable),
    .coef_we            (coef_we),
    .coef_addr          (coef_addr),
    .coef_data          (coef_data),
    .ev_frame_error     (ev_frame_error),
    .ev_fifo_empty      (ev_fifo_empty),
    .ev_fifo_full       (ev_fifo_full),
    .stream_aligned     (stream_aligned),
    .sweep_cmd          (sweep_cmd),
    .sweep_interval     (sweep_interval),
    .interval_enable    (interval_enable),
    .acc_k_minus1       (acc_k_minus1),
    .power_shift        (power_shift),
    .threshold          (threshold),
    .sweep_busy         (sweep_busy),
    .ev_start_dropped   (ev_start_dropped),
    .last_sweep_cycles  (last_sweep_cycles),
    .last_search_cycles (last_search_cycles),
    .sweep_count        (sweep_count),
    .report_pop         (report_pop),
    .report_data        (report_data),
    .report_count       (report_count),
    .ev_report_overflow (ev_report_overflow),
    .irq_pending        (irq_pending),
    .spec_rd_req        (spec_rd_req),
    .spec_rd_addr       (spec_rd_addr),
    .spec_rd_done       (spec_rd_done),
    .spec_rd_data       (spec_rd_data),
    .irq                (irq)
  );

  // scan outputs stay low until the chains are stitched
  assign scan_out = 8'h00;

endmodule
