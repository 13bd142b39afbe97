// East channel port

module east_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [21:0] in_i,
  input  logic [21:0] in_q,
  input  logic        in_valid,
  input  logic [3:0]  in_chan,
  input  logic        in_good,
  output logic        east_clk,
  output logic [15:0] east_i,
  output logic [15:0] east_q,
  output logic [3:0]  east_chan,
  output logic        east_valid,
  output logic        east_frame,
  output logic [15:0] tap_i,
  output logic [15:0] tap_q,
  output logic [3:0]  tap_chan,
  output logic        tap_valid
);

  // Register the hop from the transform
  logic [21:0] hop_i;
  logic [21:0] hop_q;
  logic [3:0]  hop_chan;
  logic        hop_valid;

  always_ff @(posedge clk) begin
    hop_i    <= in_i;
    hop_q    <= in_q;
    hop_chan <= in_chan;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_valid <= 1'b0;
    end else begin
      hop_valid <= in_valid && in_good;
    end
  end

  // Round by 6 bits and saturate
  // The rounding leaves the low 6 bits of the sums unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] sum_i;
  logic [22:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] round_i;
  logic [15:0] round_q;

  always_comb begin
    sum_i = {hop_i[21], hop_i} + 23'd32;
    sum_q = {hop_q[21], hop_q} + 23'd32;
    if (sum_i[22] != sum_i[21]) begin
      round_i = sum_i[22] ? 16'h8000 : 16'h7fff;
    end else begin
      round_i = sum_i[21:6];
    end
    if (sum_q[22] != sum_q[21]) begin
      round_q = sum_q[22] ? 16'h8000 : 16'h7fff;
    end else begin
      round_q = sum_q[21:6];
    end
  end

  // Register the samples for the pins and the snapshot
  logic tap_frame;

  always_ff @(posedge clk) begin
    tap_i    <= round_i;
    tap_q    <= round_q;
    tap_chan <= hop_chan;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_frame <= 1'b0;
    end else begin
      tap_valid <= hop_valid;
      tap_frame <= hop_valid && hop_chan == 4'd0;
    end
  end

  // Drive the east pins
  always_ff @(posedge clk) begin
    east_i    <= tap_i;
    east_q    <= tap_q;
    east_chan <= tap_chan;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_frame <= 1'b0;
    end else begin
      east_valid <= tap_valid;
      east_frame <= tap_frame;
    end
  end

  // Forward the clock through one named buffer
  sky130_fd_sc_hd__clkbuf_4 u_east_clk_buf (
    .A (clk),
    .X (east_clk)
  );

endmodule
