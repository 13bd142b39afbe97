// Crossing FIFO

module cdc_fifo #(
  parameter int WIDTH = 21,
  parameter int DEPTH = 16,
  parameter int START = 6
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic             ev_empty,
  output logic             ev_full
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W  = ADDR_W + 1;

  // The write pointer is the reference. While the write side holds it, the
  // read side discards its words by copying the write pointer, and the write
  // side moves its pointer only to write. Each hold flag stays up for SETTLE
  // cycles after its own reset, so the other side sees every reset and the
  // pointers have met before either side trusts the other's pointer again.
  localparam logic [3:0] SETTLE = 4'd12;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int k = PTR_W - 2; k >= 0; k--) begin
      result[k] = result[k+1] ^ value[k];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];
  logic [PTR_W-1:0] rd_gray;
  logic             rd_hold;

  // Write on every front-end cycle
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [3:0]       wr_settle;
  logic             wr_hold;
  logic             wr_full;
  logic             rd_held;
  logic [PTR_W-1:0] rd_gray_seen;
  logic [PTR_W-1:0] wr_fill;
  logic             wr_blocked;
  logic             wr_write;

  sync_2ff #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_rd_held (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_hold),
    .q     (rd_held)
  );

  sync_2ff #(
    .WIDTH       (PTR_W),
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_rd_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign wr_fill    = wr_bin - from_gray(rd_gray_seen);
  assign wr_blocked = (wr_settle != 4'd0) || rd_held || wr_full;
  assign wr_write   = !wr_blocked && wr_fill != PTR_W'(DEPTH);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      wr_settle    <= SETTLE;
      wr_hold      <= 1'b1;
      wr_full      <= 1'b0;
    end else begin
      if (wr_settle != 4'd0) begin
        wr_settle <= wr_settle - 4'd1;
      end
      wr_hold <= (wr_settle != 4'd0) || wr_full;

      // Stop when full until the read side has discarded its words
      if (!wr_blocked && wr_fill == PTR_W'(DEPTH)) begin
        wr_full <= 1'b1;
      end else if (wr_full && wr_fill == '0) begin
        wr_full <= 1'b0;
      end

      if (wr_write) begin
        wr_bin  <= wr_bin + PTR_W'(1);
        wr_gray <= to_gray(wr_bin + PTR_W'(1));
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_write) begin
      memory[wr_bin[ADDR_W-1:0]] <= wr_data;
    end
  end

  // Read every core cycle once started
  logic [PTR_W-1:0] rd_bin;
  logic [3:0]       rd_settle;
  logic             started;
  logic             wr_held;
  logic             wr_full_seen;
  logic             wr_full_last;
  logic [PTR_W-1:0] wr_gray_seen;
  logic [PTR_W-1:0] wr_bin_seen;
  logic [PTR_W-1:0] rd_fill;
  logic             rd_blocked;
  logic             rd_read;

  sync_2ff #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_wr_held (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_hold),
    .q     (wr_held)
  );

  sync_2ff #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_wr_full (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_full),
    .q     (wr_full_seen)
  );

  sync_2ff #(
    .WIDTH       (PTR_W),
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_wr_gray (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign wr_bin_seen = from_gray(wr_gray_seen);
  assign rd_fill     = wr_bin_seen - rd_bin;
  assign rd_blocked  = (rd_settle != 4'd0) || wr_held;
  assign rd_read     = !rd_blocked && started && rd_fill != '0;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      rd_settle    <= SETTLE;
      rd_hold      <= 1'b1;
      started      <= 1'b0;
      rd_valid     <= 1'b0;
      ev_empty     <= 1'b0;
      ev_full      <= 1'b0;
      wr_full_last <= 1'b0;
    end else begin
      wr_full_last <= wr_full_seen;
      if (rd_settle != 4'd0) begin
        rd_settle <= rd_settle - 4'd1;
      end
      rd_hold  <= (rd_settle != 4'd0);
      rd_valid <= rd_read;
      ev_empty <= !rd_blocked && started && rd_fill == '0;
      ev_full  <= (rd_settle == 4'd0) && wr_full_seen && !wr_full_last;

      // Discard while held, start at START words, stop when empty
      if (rd_blocked) begin
        rd_bin  <= wr_bin_seen;
        rd_gray <= wr_gray_seen;
        started <= 1'b0;
      end else if (!started) begin
        started <= rd_fill >= PTR_W'(START);
      end else if (rd_fill == '0) begin
        started <= 1'b0;
      end else begin
        rd_bin  <= rd_bin + PTR_W'(1);
        rd_gray <= to_gray(rd_bin + PTR_W'(1));
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_read) begin
      rd_data <= memory[rd_bin[ADDR_W-1:0]];
    end
  end

  // Check that no side sees more than DEPTH words
  always_ff @(posedge rd_clk) begin
    if (!rd_blocked) begin
      assert (rd_fill <= PTR_W'(DEPTH));
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_blocked) begin
      assert (wr_fill <= PTR_W'(DEPTH));
    end
  end

endmodule
