// Polyphase filter bank

module pfb_filter #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [20:0] in_word,
  input  logic        in_valid,
  input  logic        stream_enable,
  input  logic        coef_we,
  input  logic [6:0]  coef_addr,
  input  logic [15:0] coef_data,
  output logic [17:0] out_i,
  output logic [17:0] out_q,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_good,
  output logic        ev_frame_error,
  output logic        aligned
);

  localparam int COEFS  = 16 * TAPS;
  localparam int LENGTH = 16 * (TAPS - 1) + 1;
  localparam int PAIRS  = (TAPS + 1) / 2;
  localparam int SUM_W  = 26 + $clog2(TAPS);

  logic       in_frame;
  logic       take;
  logic [3:0] slot;
  logic       slot_first;
  logic [2:0] blocks;
  logic       block_good;

  assign in_frame   = in_word[20];
  assign take       = in_valid && stream_enable;
  assign slot_first = (slot == 4'd0);
  assign block_good = take && aligned && !in_frame && slot == 4'd15 && blocks == 3'(TAPS - 1);

  // Count slots and follow the frame lane
  // slot holds the slot that the sample in the read register should have.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot           <= 4'd0;
      blocks         <= 3'd0;
      aligned        <= 1'b0;
      ev_frame_error <= 1'b0;
    end else begin
      ev_frame_error <= take && aligned && (in_frame != slot_first);
      if (in_valid) begin
        slot <= in_frame ? 4'd1 : slot + 4'd1;
      end
      if (!take) begin
        aligned <= 1'b0;
      end else if (in_frame) begin
        aligned <= 1'b1;
      end else if (slot_first) begin
        aligned <= 1'b0;
      end
      if (take && in_frame && !(aligned && slot_first)) begin
        blocks <= 3'd0;
      end else if (take && aligned && slot == 4'd15 && blocks != 3'(TAPS - 1)) begin
        blocks <= blocks + 3'd1;
      end
    end
  end

  // Store the coefficients
  // Gate each word alone, because one gate costs less than 16 hold multiplexers.
  logic [15:0] coef_bank [COEFS];

  for (genvar n = 0; n < COEFS; n++) begin : g_coef
    logic        write_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (coef_we && coef_addr == 7'(n)),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      value <= coef_data;
    end

    assign coef_bank[n] = value;
  end

  // Select h[16l + 15 - s] for the sample in the read register
  logic [15:0] coef_sel [TAPS];

  always_ff @(posedge clk) begin
    for (int l = 0; l < TAPS; l++) begin
      coef_sel[l] <= coef_bank[16 * l + 15 - int'(slot)];
    end
  end

  // Shift the delay line on every sample
  logic        line_clk;
  logic [19:0] line [LENGTH];

  clock_gate u_line_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= in_word[19:0];
    for (int k = 1; k < LENGTH; k++) begin
      line[k] <= line[k-1];
    end
  end

  // Multiply the signed high and unsigned low halves
  logic signed [20:0] part_high_i [TAPS];
  logic signed [20:0] part_high_q [TAPS];
  logic signed [20:0] part_low_i  [TAPS];
  logic signed [20:0] part_low_q  [TAPS];

  always_ff @(posedge clk) begin
    for (int l = 0; l < TAPS; l++) begin
      part_high_i[l] <= $signed(line[16 * l][19:15]) * $signed(coef_sel[l]);
      part_high_q[l] <= $signed(line[16 * l][9:5]) * $signed(coef_sel[l]);
      part_low_i[l]  <= $signed({1'b0, line[16 * l][14:10]}) * $signed(coef_sel[l]);
      part_low_q[l]  <= $signed({1'b0, line[16 * l][4:0]}) * $signed(coef_sel[l]);
    end
  end

  // Join the halves
  logic signed [25:0] product_i [TAPS];
  logic signed [25:0] product_q [TAPS];

  always_ff @(posedge clk) begin
    for (int l = 0; l < TAPS; l++) begin
      product_i[l] <= (26'(part_high_i[l]) <<< 5) + 26'(part_low_i[l]);
      product_q[l] <= (26'(part_high_q[l]) <<< 5) + 26'(part_low_q[l]);
    end
  end

  // Add pairs, with the rounding constant
  logic signed [26:0] pair_i [PAIRS];
  logic signed [26:0] pair_q [PAIRS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      if (2 * k + 1 < TAPS) begin
        pair_i[k] <= 27'(product_i[2 * k]) + 27'(product_i[2 * k + 1]) + ((k == 0) ? 27'sd64 : 27'sd0);
        pair_q[k] <= 27'(product_q[2 * k]) + 27'(product_q[2 * k + 1]) + ((k == 0) ? 27'sd64 : 27'sd0);
      end else begin
        pair_i[k] <= 27'(product_i[2 * k]);
        pair_q[k] <= 27'(product_q[2 * k]);
      end
    end
  end

  // Add the pairs, shift and saturate
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic signed [SUM_W-8:0] shifted_i;
  logic signed [SUM_W-8:0] shifted_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int k = 0; k < PAIRS; k++) begin
      sum_i = sum_i + SUM_W'(pair_i[k]);
      sum_q = sum_q + SUM_W'(pair_q[k]);
    end
    shifted_i = sum_i[SUM_W-1:7];
    shifted_q = sum_q[SUM_W-1:7];
  end

  always_ff @(posedge clk) begin
    if (shifted_i[SUM_W-8:17] != {(SUM_W - 24){shifted_i[SUM_W-8]}}) begin
      out_i <= shifted_i[SUM_W-8] ? 18'h20000 : 18'h1ffff;
    end else begin
      out_i <= shifted_i[17:0];
    end
    if (shifted_q[SUM_W-8:17] != {(SUM_W - 24){shifted_q[SUM_W-8]}}) begin
      out_q <= shifted_q[SUM_W-8] ? 18'h20000 : 18'h1ffff;
    end else begin
      out_q <= shifted_q[17:0];
    end
  end

  // Delay the sample tags by five stages
  logic [4:0] valid_pipe;
  logic [4:0] first_pipe;
  logic [4:0] good_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 5'd0;
      first_pipe <= 5'd0;
      good_pipe  <= 5'd0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], in_valid};
      first_pipe <= {first_pipe[3:0], take && in_frame};
      good_pipe  <= {good_pipe[3:0], block_good};
    end
  end

  assign out_valid = valid_pipe[4];
  assign out_first = first_pipe[4];
  assign out_good  = good_pipe[4];

endmodule
