// Snapshot writer

module snap_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // channel stream, one cycle ahead of the east pins
  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q,
  input  logic [3:0]  tap_chan,
  input  logic        tap_valid,

  // capture control
  input  logic        capture_start,
  output logic        capture_done,

  // snapshot write port
  output logic        wr_en,
  output logic [1:0]  wr_macro,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data
);

  logic       writer_clk;
  logic       writer_enable;
  logic       armed;
  logic       writing;
  logic [6:0] block;
  logic       take;
  logic       last_word;

  // Keep the clock running one cycle after the last write so that wr_en falls.
  assign writer_enable = capture_start | armed | writing | wr_en;

  clock_gate u_writer_gate (
    .clk     (clk),
    .enable  (writer_enable),
    .scan_en (scan_en),
    .gclk    (writer_clk)
  );

  // word selection
  assign take      = tap_valid & (writing | (armed & (tap_chan == 4'd0)));
  assign last_word = take & (block == 7'd127) & (tap_chan == 4'd15);

  // capture state
  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      writing      <= 1'b0;
      wr_en        <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      wr_en        <= take;
      capture_done <= last_word;
      if (capture_start) begin
        armed   <= 1'b1;
        writing <= 1'b0;
      end else if (take && !writing) begin
        armed   <= 1'b0;
        writing <= 1'b1;
      end else if (last_word) begin
        writing <= 1'b0;
      end
    end
  end

  // Clear the block count on every cycle without a word. Valid blocks are whole,
  // so after a drop of tap_valid the capture starts again at block 0, channel 0.
  always_ff @(posedge writer_clk) begin
    if (!take) begin
      block <= '0;
    end else if (tap_chan == 4'd15) begin
      block <= block + 7'd1;
    end
  end

  // Bank is the parity of the sample index, macro 2 c[3] + bank, address {c[2:0], n[6:1]}.
  always_ff @(posedge writer_clk) begin
    wr_macro <= {tap_chan[3], ^block};
    wr_addr  <= {tap_chan[2:0], block[6:1]};
    wr_data  <= {tap_i, tap_q};
  end

endmodule
